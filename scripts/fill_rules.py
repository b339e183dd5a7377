#!/usr/bin/env python3
"""Generates the metal fill rules (JSON for density_fill) from the kit's DRC rule values."""

import argparse
import json
import os
import sys
from pathlib import Path

# Space from fill to the layer's own metal, um
# Fill is floating metal beside the signal wires, so each layer keeps the largest space at which its
# global density stays above 36 % and every 800 um window above 28 %. Metal2 and Metal3 carry most
# of the short wiring on a 0.48 um pitch and reach that only close to the kit's minimum. The memory
# self-test's buses added wires on Metal3 to Metal5 across the die, and at the spaces of Release 1.2
# (0.6, 1.3 and 1.3 um) Metal5 fell to 34.7 %, under the kit's 35 %, and Metal3 to 35.4 %.
SIGNAL_SPACE = {
    "Metal1": 1.0,
    "Metal2": 0.5,
    "Metal3": 0.5,
    "Metal4": 1.1,
    "Metal5": 1.0,
    "TopMetal1": 7.0,
}

# Smallest metal fill side, um
# The layout rules (MFil.a1) and the kit's filler check ask 1.0 um, and the kit's own filler lays
# 1 um squares. The rule file's MFil_a1 of 2.0 um is read by no deck, and with it Metal2 stays
# near 32 % however close the fill comes to the wires.
NARROWEST_METAL_FILL = 1.0

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def kit_rules():
    """Rule values as the kit's density deck takes them: the defaults, overlaid by the technology's own."""
    tech = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
    default = tech / "tech" / "drc" / "rule_decks" / "sg13g2_tech_default.json"
    overlay = tech / "python" / "sg13g2_pycell_lib" / "sg13g2_tech_mod.json"
    if not default.is_file():
        sys.exit(f"fill_rules: {default} is missing")
    rules = dict(json.loads(default.read_text())["drc_rules"])
    if overlay.is_file():
        rules.update(json.loads(overlay.read_text()).get("drc_rules", {}))
    return rules


def value(rules, name):
    if name not in rules:
        sys.exit(f"fill_rules: the kit's rules have no {name}")
    return float(rules[name])


def shape_sizes(widest, narrowest, step):
    """Rectangles from the widest square down to the narrowest, largest area first."""
    sides = []
    side = widest
    while side > narrowest + 1e-6:
        sides.append(round(side, 3))
        side -= step
    sides.append(narrowest)
    pairs = [(long, short) for long in sides for short in sides if short <= long]
    return sorted(pairs, key=lambda pair: (-pair[0] * pair[1], -pair[0]))


def metal_layer(rules, name, signal_space):
    own_width = value(rules, "M1_a" if name == "Metal1" else "Mn_a")
    own_area = value(rules, "M1_d" if name == "Metal1" else "Mn_d")
    if NARROWEST_METAL_FILL < own_width or NARROWEST_METAL_FILL ** 2 < own_area:
        sys.exit(f"fill_rules: {NARROWEST_METAL_FILL} um fill breaks the width or area rule of {name}")
    sizes = shape_sizes(value(rules, "MFil_a2"), NARROWEST_METAL_FILL, 0.5)
    own_space = value(rules, "M1_b" if name == "Metal1" else "Mn_b")
    return {
        "name": name,
        "space_to_outline": signal_space,
        "non-opc": {
            "datatype": [22],
            "width": [long for long, short in sizes],
            "height": [short for long, short in sizes],
            "space_to_fill": max(value(rules, "MFil_b"), own_space),
            "space_to_non_fill": signal_space,
        },
        "minimum_space_to_non_fill": value(rules, "MFil_c"),
    }


def top_metal_layer(rules, signal_space):
    widest = value(rules, "TM1Fil_a1")
    narrowest = value(rules, "TM1Fil_a")
    return {
        "name": "TopMetal1",
        "space_to_outline": signal_space,
        "non-opc": {
            "datatype": [22],
            "width": [widest, widest, narrowest],
            "height": [widest, narrowest, narrowest],
            "space_to_fill": max(value(rules, "TM1Fil_b"), value(rules, "TM1_b")),
            "space_to_non_fill": signal_space,
        },
        "minimum_space_to_non_fill": value(rules, "TM1Fil_c"),
    }


def parse_arguments():
    parser = argparse.ArgumentParser(description="Writes density_fill rules for Metal1 to Metal5 and TopMetal1.")
    parser.add_argument("output", type=Path, help="JSON file to write")
    parser.add_argument("--space", action="append", default=[], metavar="LAYER=UM",
                        help="space from fill to the layer's metal, instead of the table's")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    spaces = dict(SIGNAL_SPACE)
    for setting in arguments.space:
        layer, _, text = setting.partition("=")
        if layer not in spaces:
            sys.exit(f"fill_rules: no fill on {layer}")
        spaces[layer] = float(text)

    rules = kit_rules()
    layers = {name: metal_layer(rules, name, spaces[name]) for name in METALS}
    layers["TopMetal1"] = top_metal_layer(rules, spaces["TopMetal1"])

    # Every chosen space must keep the kit's minimum
    for name, layer in layers.items():
        minimum = layer.pop("minimum_space_to_non_fill")
        if layer["non-opc"]["space_to_non_fill"] < minimum:
            sys.exit(f"fill_rules: {name} fill {layer['non-opc']['space_to_non_fill']} um from metal, "
                     f"below the kit's {minimum} um")

    arguments.output.write_text(json.dumps({"layers": layers}, indent=2) + "\n")
    for name, layer in layers.items():
        sizes = list(zip(layer["non-opc"]["width"], layer["non-opc"]["height"]))
        shapes = f"{len(sizes)} shapes from {sizes[0][0]:g}x{sizes[0][1]:g} to {sizes[-1][0]:g}x{sizes[-1][1]:g}"
        print(f"fill_rules: {name} {shapes} um, {layer['non-opc']['space_to_fill']:g} um apart, "
              f"{layer['non-opc']['space_to_non_fill']:g} um from metal")


if __name__ == "__main__":
    main()
