"""Stream the routed DEF into GDS, with the kit's layouts of the standard cells and SRAMs."""

import os
import re
import sys
from pathlib import Path

import klayout.db as db


def kit_views(masters):
    """LEF and GDS files: the flow platform's where it has a view, else the kit's, as the layout stages read them."""
    platform = Path(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [platform / "lef" / "sg13g2_tech.lef", platform / "lef" / "sg13g2_stdcell.lef"]
    layouts = [kit / "sg13g2_stdcell" / "gds" / "sg13g2_stdcell.gds"]
    for master in masters:
        lef = platform / "lef" / f"{master}.lef"
        lefs.append(lef if lef.exists() else kit / "sg13g2_sram" / "lef" / f"{master}.lef")
        gds = platform / "gds" / f"{master}.gds"
        layouts.append(gds if gds.exists() else kit / "sg13g2_sram" / "gds" / f"{master}.gds")
    for path in lefs + layouts:
        if not path.exists():
            sys.exit(f"merge_gds: {path} is missing")
    return lefs, layouts, platform / "sg13g2.map"


def main():
    def_file, gds_file = Path(sys.argv[1]), Path(sys.argv[2])
    text = def_file.read_text()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)[1]
    masters = sorted(set(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)", text, re.M)))
    lefs, layouts, layer_map = kit_views(masters)

    # The layer map puts pins on datatype 2 and their names on datatype 25, where the kit's LVS reads them.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = str(layer_map)
    config.lef_files = [str(path) for path in lefs]
    config.read_lef_with_def = False
    config.macro_layout_files = [str(path) for path in layouts]
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.paths_relative_to_cwd = True
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    options.warn_level = 1

    layout = db.Layout()
    layout.read(str(def_file), options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"merge_gds: {def_file} gave no cell {design}")

    # Every placed cell must have its layout
    missing = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()})
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    # Port names on the top cell
    labels = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == 25:
            labels += top.shapes(index).size()
    print(f"merge_gds: {design} with {len(list(top.each_child_cell()))} cell masters and {labels} pin labels")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.select_cell(top.cell_index())
    layout.write(str(gds_file), save)


if __name__ == "__main__":
    main()
