"""Activ and GatPoly fill of the merged block GDS, laid by the kit's own filler."""

import argparse
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
FILLER = 22
NOFILL = 23
EDGE_SEAL = (39, 0)

# Layers the kit's Activ and GatPoly filler reads besides its own, as layer and datatype
FRONT_LAYERS = {(1, 0), (1, 2), (1, 20), (1, 22), (1, 23), (5, 0), (5, 2), (5, 22), (5, 23), (6, 0), (7, 0),
                (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (31, 2), (32, 0), (32, 21), (46, 0), (46, 21)}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Adds the kit's Activ and GatPoly fill to a block GDS.")
    parser.add_argument("input", type=Path, help="merged GDS of the block")
    parser.add_argument("output", type=Path, help="GDS to write, the input with the fill in its top cell")
    parser.add_argument("--work", type=Path, help="folder for the filler's copy of the layout (default a temporary one)")
    return parser.parse_args()


def kit_paths():
    kit = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
    paths = {
        "filler": kit / "tech" / "scripts" / "filler.py",
        "macro": kit / "tech" / "macros" / "sg13g2_filler_ActGatP.lym",
        "rules": kit / "tech" / "drc" / "rule_decks" / "sg13g2_tech_default.json",
    }
    for path in paths.values():
        if not path.is_file():
            sys.exit(f"fill_front: {path} is missing")
    return paths


def clearance(rules_path):
    """Largest space that the kit asks between Activ or GatPoly fill and other front-end layers, um."""
    rules = json.loads(rules_path.read_text())["drc_rules"]
    names = ["AFil_c", "AFil_c1", "AFil_d", "AFil_e", "AFil_i", "GFil_c", "GFil_d", "GFil_e", "GFil_f"]
    missing = [name for name in names if name not in rules]
    if missing:
        sys.exit(f"fill_front: the kit's rules have no {' '.join(missing)}")
    return max(float(rules[name]) for name in names)


def macro_boxes(top):
    return [instance.bbox() for instance in top.each_inst() if instance.cell.name.startswith("RM_IHPSG13_")]


def filler_copy(source, scratch, margin):
    """The layout with only what the filler reads, a seal ring just inside the die and nofill over the SRAMs."""
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cell()
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in FRONT_LAYERS:
            layout.delete_layer(index)

    # The filler lays fill only inside the holes of EdgeSeal
    die = top.bbox()
    inner = die.enlarged(-margin, -margin)
    ring = db.Region(die.enlarged(10 * margin, 10 * margin)) - db.Region(inner)
    top.shapes(layout.layer(*EDGE_SEAL)).insert(ring)

    # Nofill over each SRAM outline, widened by the clearance
    macros = macro_boxes(top)
    for layer, _ in (ACTIV, GATPOLY):
        shapes = top.shapes(layout.layer(layer, NOFILL))
        for box in macros:
            shapes.insert(box.enlarged(margin, margin))

    layout.write(str(scratch))
    return die, inner, macros


def check_fill(fill, layer, inner, macros, margin):
    """Stops when a fill shape of the layer leaves the die's inner edge or comes within margin of an SRAM."""
    stray = fill.count() - fill.inside(db.Region(inner)).count()
    if stray:
        sys.exit(f"fill_front: {stray} fill shapes on {layer}/{FILLER} outside the die's inner edge")
    keepout = db.Region()
    for box in macros:
        keepout.insert(box.enlarged(margin, margin))
    crossing = fill.interacting(keepout).count()
    if crossing:
        sys.exit(f"fill_front: {crossing} fill shapes on {layer}/{FILLER} reach an SRAM")


def run_filler(paths, scratch, filled):
    # The kit's filler script finds its macros under PDK_ROOT/PDK and keeps to the hole of the seal ring
    environment = dict(os.environ, PDK="ihp-sg13g2")
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(paths["filler"]), "-rd", f"output_file={filled}",
               "-rd", "no_metal=1", "-rd", "no_topmetal=1", str(scratch)]
    print("fill_front: " + " ".join(command), flush=True)
    result = subprocess.run(command, env=environment, text=True, capture_output=True)
    sys.stdout.write(result.stdout)
    sys.stderr.write(result.stderr)
    if result.returncode != 0 or not filled.is_file():
        sys.exit(f"fill_front: the kit's filler failed with exit code {result.returncode}")


def main():
    arguments = parse_arguments()
    paths = kit_paths()
    margin_um = clearance(paths["rules"])

    with tempfile.TemporaryDirectory() as temporary:
        work = arguments.work or Path(temporary)
        work.mkdir(parents=True, exist_ok=True)
        scratch = work / "front_scratch.gds"
        filled = work / "front_filled.gds"

        layout = db.Layout()
        layout.read(str(arguments.input))
        top = layout.top_cell()
        margin = int(round(margin_um / layout.dbu))
        die, inner, macros = filler_copy(arguments.input, scratch, margin)
        run_filler(paths, scratch, filled)

        result = db.Layout()
        result.read(str(filled))
        if abs(result.dbu - layout.dbu) > 1e-12:
            sys.exit("fill_front: the filler changed the database unit")
        fill_top = result.top_cell()

        # Only the fill comes back, flat, into the design's top cell
        for layer, _ in (ACTIV, GATPOLY):
            index = result.find_layer(layer, FILLER)
            fill = db.Region() if index is None else db.Region(fill_top.begin_shapes_rec(index))
            check_fill(fill, layer, inner, macros, margin)
            top.shapes(layout.layer(layer, FILLER)).insert(fill)
            area = fill.area() * layout.dbu ** 2
            print(f"fill_front: layer {layer}/{FILLER} {fill.count()} shapes {area:.0f} um2, "
                  f"{100 * area / (die.area() * layout.dbu ** 2):.2f} % of the die")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.select_cell(top.cell_index())
    layout.write(str(arguments.output), save)


if __name__ == "__main__":
    main()
