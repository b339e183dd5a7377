#!/usr/bin/env python3
"""Hold a placed DEF and the layout scripts to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

TARGET_UTILIZATION = 62.6
# Repair after the outline is fixed adds cells, and the outline rounds to whole rows
UTILIZATION_TOLERANCE = 3.0
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.02
HALO = 40.0
PIN_SIDE_ROWS = 10.0
HISTORY_CHANNEL = 140.0
CHAIN_COUNT = 10
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
# Grid: rails on Metal1, straps on Metal5 and TopMetal1, each net once a pitch
RAIL_LAYER = "Metal1"
STRAP_LAYERS = {"Metal5": ("horizontal", 2.0), "TopMetal1": ("vertical", 5.0)}
STRAP_PITCH = 75.6
SUPPLY_NETS = ["VDD", "VSS"]
PLAN_CORE_WIDTH = 2805.0
AXIL_SPAN = (1900.0, 2200.0)
SYNC_FIRST_STAGE = "first_stage"
SRAM_MASTERS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
]

# label, master, unit, wrapper under the plan's name or the RTL's, side that the pins face
MACRO_PLAN = [
    ("C0", "RM_IHPSG13_1P_512x64_c2_bm_bist", "u_estimator", "u_c0|u_capture_0", "east"),
    ("C1", "RM_IHPSG13_1P_512x64_c2_bm_bist", "u_estimator", "u_c1|u_capture_1", "east"),
    ("E0", "RM_IHPSG13_1P_512x64_c2_bm_bist", "u_estimator", "u_e0|u_estimate_0", "south"),
    ("E1", "RM_IHPSG13_1P_512x64_c2_bm_bist", "u_estimator", "u_e1|u_estimate_1", "south"),
    ("D0", "RM_IHPSG13_2P_256x32_c2_bm_bist", "u_delay", "u_d0", "north"),
    ("D1", "RM_IHPSG13_2P_256x32_c2_bm_bist", "u_delay", "u_d1", "north"),
    ("H0", "RM_IHPSG13_2P_512x16_c2_bm_bist", "u_history", r"u_h0|g_macro\W+0\W+u_sram", "north"),
    ("H1", "RM_IHPSG13_2P_512x16_c2_bm_bist", "u_history", r"u_h1|g_macro\W+1\W+u_sram", "north"),
    ("H2", "RM_IHPSG13_2P_512x16_c2_bm_bist", "u_history", r"u_h2|g_macro\W+2\W+u_sram", "south"),
    ("H3", "RM_IHPSG13_2P_512x16_c2_bm_bist", "u_history", r"u_h3|g_macro\W+3\W+u_sram", "south"),
]

# Sides that face the pins of C0 and C1 across the narrow west gap keep a 10 um halo only
NARROW_SIDES = {"D0": {"west": 10.0}, "E0": {"west": 10.0}}

PORT_SIDES = [
    ("s_axis_*", "west"),
    ("scan_in*", "west"),
    ("m_axis_*", "east"),
    ("scan_out*", "east"),
    ("s_axil_*", "north"),
    ("clk", "north"),
    ("aclk", "north"),
    ("rst_n", "north"),
    ("aresetn", "north"),
    ("scan_en", "south"),
    ("scan_mode", "south"),
    ("mbist_start", "south"),
    ("mbist_done", "east"),
    ("mbist_fail", "east"),
]

# Self-test collars and the read data registers that each compares: memory, collar prefix, register pattern.
# Every flip-flop of a collar must lie within COLLAR_MARGIN of the box of its registers.
COLLARS = [
    ("C0", "u_mbist.g_wide[0].u_capture.", r"u_estimator\.capture_read_data\[0\]\["),
    ("C1", "u_mbist.g_wide[1].u_capture.", r"u_estimator\.capture_read_data\[1\]\["),
    ("E0", "u_mbist.g_wide[0].u_estimate.", r"u_estimator\.estimate_read_data\[0\]\["),
    ("E1", "u_mbist.g_wide[1].u_estimate.", r"u_estimator\.estimate_read_data\[1\]\["),
    ("D0", "u_mbist.g_wide[0].u_delay.", r"u_delay\.u_(head|refill)_reader\.even_word\["),
    ("D1", "u_mbist.g_wide[1].u_delay.", r"u_delay\.u_(head|refill)_reader\.odd_word\["),
] + [(f"H{bank}", f"u_mbist.g_history[{bank}].u_collar.", rf"u_history\.[ab]_data\[{bank}\]\[")
     for bank in range(4)]
COLLAR_MARGIN = 60.0

# Settings that the layout scripts must carry: file, pattern, expected value
FLOW_SETTINGS = [
    ("common.tcl", r"^\s*set_routing_layers\s+-signal\s+(\S+)\s*$", "Metal1-Metal5"),
    ("floorplan.tcl", r"^\s*set\s+target_utilization\s+(\S+)\s*$", "0.626"),
    ("floorplan.tcl", r"^\s*set\s+aspect_ratio\s+(\S+)\s*$", "1.6"),
    ("floorplan.tcl", r"^\s*set\s+halo\s+(\S+)\s*$", "40.0"),
    ("scan_stitch.tcl", r"^\s*set\s+chain_count\s+(\S+)\s*$", "10"),
]

SITES = {}

ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


class CheckError(Exception):
    pass


def fnmatch(pattern, name):
    regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
    return re.match(regex, name) is not None


def unescape(name):
    return name.replace("\\", "")


# LEF: sizes, pin directions and the block pins' box
def read_lef(path, macros):
    if not path.is_file():
        raise CheckError(f"missing LEF {path}")
    text = re.sub(r"#.*", "", path.read_text())
    text = re.sub(r"^\s*PROPERTYDEFINITIONS.*?^\s*END\s+PROPERTYDEFINITIONS", "", text, flags=re.S | re.M)
    for site in re.finditer(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", site.group(2))
        if size:
            SITES[site.group(1)] = (float(size.group(1)), float(size.group(2)))
    for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        kind = re.search(r"^\s*CLASS\s+(\w+)(?:\s+(\w+))?", body, re.M)
        if not size or not kind:
            raise CheckError(f"{path}: macro {name} without SIZE or CLASS")
        pins = {}
        box = None
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                x0, y0, x1, y1 = map(float, rect.groups())
                if box is None:
                    box = [x0, y0, x1, y1]
                else:
                    box = [min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)]
        # Filler and decap cells of a routed design take no part in utilization or keep-outs
        macros[name] = {"class": "SPACER" if kind.group(2) == "SPACER" else kind.group(1), "width": float(size.group(1)),
                        "height": float(size.group(2)), "pins": pins, "pin_box": box}


# DEF: every statement is read, and one that is not understood stops the check
def tokenize(path):
    if not path.is_file():
        raise CheckError(f"missing DEF {path}")
    tokens = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0] if not line.lstrip().startswith('"') else line
        for token in re.findall(r'"[^"]*"|\S+', line):
            tokens.append((token, number))
    return tokens


def statements(tokens, start):
    """Yield statements (token lists) from start up to the matching END."""
    current = []
    index = start
    while index < len(tokens):
        token, number = tokens[index]
        if not current and token == "END":
            return
        current.append((token, number))
        if token == ";":
            yield current
            current = []
        index += 1
    raise CheckError("DEF ends inside a section")


def read_def(path):
    tokens = tokenize(path)
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "special_wires": [], "route_layers": set(), "die": None, "units": None}
    index = 0
    simple = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
              "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}
    sections = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS",
                "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS", "FILLS", "STYLES",
                "PINPROPERTIES", "COMPONENTMASKSHIFT"}
    while index < len(tokens):
        token, number = tokens[index]
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1][0] == "DESIGN":
            return design
        if token in simple:
            end = index
            while tokens[end][0] != ";":
                end += 1
            words = [t for t, _ in tokens[index:end]]
            if token == "UNITS":
                design["units"] = float(words[3])
            elif token == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif token == "ROW":
                x, y = float(words[3]), float(words[4])
                count = int(words[7]) if words[6] == "DO" else 1
                step = float(words[11]) if "STEP" in words else 0.0
                design["rows"].append((words[2], x, y, count, step))
            index = end + 1
            continue
        if token in sections:
            declared = None
            end = index
            while tokens[end][0] != ";":
                end += 1
            if end == index + 2:
                declared = int(tokens[index + 1][0])
            entries = 0
            for statement in statements(tokens, end + 1):
                words = [t for t, _ in statement]
                if words[0] != "-":
                    if token == "PROPERTYDEFINITIONS":
                        entries += 1
                        continue
                    raise CheckError(f"{path}:{statement[0][1]}: unparsed {token} line")
                entries += 1
                read_entry(token, words, design, path, statement[0][1])
            last = index
            while not (tokens[last][0] == "END" and tokens[last + 1][0] == token):
                last += 1
                if last + 1 >= len(tokens):
                    raise CheckError(f"{path}: section {token} has no END")
            if declared is not None and token != "PROPERTYDEFINITIONS" and entries != declared:
                raise CheckError(f"{path}: {token} declares {declared} entries, holds {entries}")
            index = last + 2
            continue
        raise CheckError(f"{path}:{number}: unparsed statement '{token}'")
    raise CheckError(f"{path}: no END DESIGN")


def read_entry(section, words, design, path, number):
    if section == "COMPONENTS":
        name, master = unescape(words[1]), words[2]
        entry = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
        index = 3
        while index < len(words) - 1:
            if words[index] != "+":
                raise CheckError(f"{path}:{number}: unparsed component attribute '{words[index]}'")
            keyword = words[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER", "FIRM"):
                entry.update(status=keyword, x=float(words[index + 3]), y=float(words[index + 4]),
                             orient=words[index + 6])
                index += 7
            elif keyword == "UNPLACED":
                index += 2
            elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                index += 3
            elif keyword in ("HALO", "ROUTEHALO", "PROPERTY"):
                index += 2
                while index < len(words) - 1 and words[index] != "+":
                    index += 1
            else:
                raise CheckError(f"{path}:{number}: unparsed component attribute '{keyword}'")
        design["components"][name] = entry
    elif section == "PINS":
        name = unescape(words[1])
        pin = {"layers": [], "rects": [], "location": None, "net": None, "direction": None, "use": None}
        index = 2
        while index < len(words) - 1:
            if words[index] != "+":
                raise CheckError(f"{path}:{number}: unparsed pin attribute '{words[index]}'")
            keyword = words[index + 1]
            if keyword == "NET":
                pin["net"] = unescape(words[index + 2])
                index += 3
            elif keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = words[index + 2]
                index += 3
            elif keyword in ("SPECIAL", "PORT"):
                index += 2
            elif keyword == "LAYER":
                layer = words[index + 2]
                numbers = []
                index += 3
                while index < len(words) - 1 and words[index] != "+":
                    if re.fullmatch(r"-?\d+", words[index]):
                        numbers.append(float(words[index]))
                    index += 1
                pin["layers"].append(layer)
                pin["rects"].append(numbers[:4])
            elif keyword in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (float(words[index + 3]), float(words[index + 4]), words[index + 6])
                index += 7
            else:
                raise CheckError(f"{path}:{number}: unparsed pin attribute '{keyword}'")
        design["pins"][name] = pin
    elif section == "NETS":
        name = unescape(words[1])
        connections = []
        index = 2
        while index < len(words) - 1 and words[index] == "(":
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        rest = words[index:-1]
        for position, word in enumerate(rest):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(rest):
                design["route_layers"].add(rest[position + 1])
        design["nets"][name] = connections
    elif section == "SPECIALNETS":
        net = unescape(words[1])
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(words):
                design["special_layers"].add(words[position + 1])
                design["special_wires"].append(read_special_wire(net, words, position + 1, path, number))


def read_special_wire(net, words, index, path, number):
    """One wire of special wiring: net, layer, width, shape and its points; a via has no points."""
    try:
        layer, width = words[index], float(words[index + 1])
    except (IndexError, ValueError):
        raise CheckError(f"{path}:{number}: unparsed special wire of {net}") from None
    index += 2
    shape = None
    points = []
    previous = None
    while index < len(words) and words[index] not in ("NEW", ";"):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] == "SHAPE":
            shape = words[index + 2]
            index += 3
        elif word == "(":
            values = words[index + 1:index + 3]
            if len(values) < 2 or words[index + 3] != ")":
                raise CheckError(f"{path}:{number}: unparsed point in a special wire of {net}")
            point = tuple(float(v) if v != "*" else previous[axis] for axis, v in enumerate(values))
            points.append(point)
            previous = point
            index += 4
        else:
            index += 1
    return {"net": net, "layer": layer, "width": width, "shape": shape, "points": points}


def box_of(component, macros, units):
    master = macros[component["master"]]
    width, height = master["width"], master["height"]
    if ORIENT_NAMES[component["orient"]] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x, y = component["x"] / units, component["y"] / units
    return (x, y, x + width, y + height)


def pin_side(component, macros):
    """Side of the placed macro that holds its signal pins."""
    master = macros[component["master"]]
    x0, y0, x1, y1 = master["pin_box"]
    distances = {"south": y0, "north": master["height"] - y1, "west": x0, "east": master["width"] - x1}
    side = min(distances, key=distances.get)
    turn = {
        "R0": {}, "R180": {"south": "north", "north": "south", "west": "east", "east": "west"},
        "MX": {"south": "north", "north": "south"}, "MY": {"west": "east", "east": "west"},
        "R90": {"south": "east", "east": "north", "north": "west", "west": "south"},
        "R270": {"south": "west", "west": "north", "north": "east", "east": "south"},
        "MXR90": {"south": "west", "west": "south", "north": "east", "east": "north"},
        "MYR90": {"south": "east", "east": "south", "north": "west", "west": "north"},
    }[ORIENT_NAMES[component["orient"]]]
    return turn.get(side, side)


def covered_share(intervals, low, high):
    """Share of [low, high] that the intervals cover."""
    covered = 0.0
    reach = low
    for start, end in sorted(intervals):
        start, end = max(start, reach), min(end, high)
        if end > start:
            covered += end - start
            reach = end
    return covered / (high - low)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_flow(flow_dir, report):
    for file_name, pattern, expected in FLOW_SETTINGS:
        path = flow_dir / file_name
        if not path.is_file():
            raise CheckError(f"missing flow script {path}")
        values = [m.group(1) for m in re.finditer(pattern, path.read_text(), re.M)]
        if not values:
            raise CheckError(f"{path}: setting {pattern} not found")
        ok = all(value == expected for value in values)
        report.check(f"setting {file_name}", ok, f"{values} (target {expected})")
    grid = flow_dir / "power_grid.tcl"
    if not grid.is_file():
        raise CheckError(f"missing flow script {grid}")
    report.check("grid layers", CHIP_LAYER not in grid.read_text(), f"power_grid.tcl leaves {CHIP_LAYER} to the chip")


def check_design(design, macros, report):
    units = design["units"]
    components = design["components"]
    for name, component in components.items():
        if component["master"] not in macros:
            raise CheckError(f"component {name} of unknown master {component['master']}")
        if component["x"] is None:
            raise CheckError(f"component {name} is not placed")

    # Core from the rows and the macros
    row_boxes = []
    for site, x, y, count, step in design["rows"]:
        if site not in SITES:
            raise CheckError(f"row of unknown site {site}")
        site_width, site_height = SITES[site]
        row_boxes.append((x / units, y / units, x / units + count * site_width, y / units + site_height))
    if not row_boxes:
        raise CheckError("DEF has no rows")
    blocks = {n: c for n, c in components.items() if macros[c["master"]]["class"] == "BLOCK"}
    block_boxes = {n: box_of(c, macros, units) for n, c in blocks.items()}
    every = row_boxes + list(block_boxes.values())
    core = (min(b[0] for b in every), min(b[1] for b in every), max(b[2] for b in every), max(b[3] for b in every))
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # Outline and utilization
    aspect = core_width / core_height
    report.check("outline", abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE and core_width > core_height,
                 f"core {core_width:.1f} x {core_height:.1f} um, {aspect:.3f}:1, long side west-east")
    cell_area = sum(macros[c["master"]]["width"] * macros[c["master"]]["height"]
                    for c in components.values() if macros[c["master"]]["class"] == "CORE")
    macro_area = sum(macros[c["master"]]["width"] * macros[c["master"]]["height"] for c in blocks.values())
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    report.check("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% (target {TARGET_UTILIZATION:.1f} +- {UTILIZATION_TOLERANCE:.0f})")

    # Macros by plan
    labels = {}
    for label, master, unit, wrapper, side in MACRO_PLAN:
        pattern = re.compile(rf"^{unit}\W(.*\W)?({wrapper})\W+u_macro$")
        found = [n for n, c in blocks.items() if c["master"] == master and pattern.match(n)]
        if len(found) != 1:
            report.check(f"macro {label}", False, f"{len(found)} instances of {master} for {unit}/{wrapper}")
            continue
        labels[label] = found[0]
        actual = pin_side(blocks[found[0]], macros)
        report.check(f"macro {label} orientation", actual == side,
                     f"{found[0]} {ORIENT_NAMES[blocks[found[0]]['orient']]}, pins face {actual} (plan {side})")
    report.check("macro count", len(blocks) == len(MACRO_PLAN), f"{len(blocks)} macros, plan {len(MACRO_PLAN)}")

    if all(label in labels for label in ("H0", "H1", "H2", "H3")):
        lower = max(block_boxes[labels[label]][3] for label in ("H0", "H1"))
        upper = min(block_boxes[labels[label]][1] for label in ("H2", "H3"))
        report.check("history pin channel", abs(upper - lower - HISTORY_CHANNEL) <= 1.0,
                     f"{upper - lower:.1f} um (plan {HISTORY_CHANNEL:.0f})")

    # Keep-outs: no row and no cell in the halo, rows within reach of the pins
    cells = [(n, box_of(c, macros, units)) for n, c in components.items()
             if macros[c["master"]]["class"] == "CORE"]
    for label, name in sorted(labels.items()):
        box = block_boxes[name]
        side = pin_side(blocks[name], macros)
        margin = {s: HALO for s in ("south", "north", "west", "east")}
        margin.update(NARROW_SIDES.get(label, {}))
        margin[side] = 0.0
        halo = (max(core[0], box[0] - margin["west"]), max(core[1], box[1] - margin["south"]),
                min(core[2], box[2] + margin["east"]), min(core[3], box[3] + margin["north"]))
        intruders = [n for n, b in cells if overlaps(b, halo)]
        rows_in = [r for r in row_boxes if overlaps(r, halo)]
        report.check(f"macro {label} halo", not intruders and not rows_in,
                     f"{len(intruders)} cells and {len(rows_in)} rows within {HALO:.0f} um of the sides without pins"
                     + (f", such as {intruders[0]}" if intruders else ""))
        if side in ("north", "south"):
            edge = box[3] if side == "north" else box[1]
            near = [r for r in row_boxes
                    if (0.0 <= r[1] - edge <= PIN_SIDE_ROWS if side == "north" else 0.0 <= edge - r[3] <= PIN_SIDE_ROWS)]
            share = covered_share([(r[0], r[2]) for r in near], box[0], box[2])
        else:
            edge = box[2] if side == "east" else box[0]
            levels = {r[1] for r in row_boxes if r[1] >= box[1] - 1e-6 and r[3] <= box[3] + 1e-6}
            near = {r[1] for r in row_boxes if r[1] in levels
                    and (0.0 <= r[0] - edge <= PIN_SIDE_ROWS if side == "east" else 0.0 <= edge - r[2] <= PIN_SIDE_ROWS)}
            share = len(near) / max(1, len(levels))
        report.check(f"macro {label} pin-side rows", share >= 0.95,
                     f"{100 * share:.0f}% of the {side} edge has a row within {PIN_SIDE_ROWS:.0f} um")

    # Pins by edge and layer
    die = tuple(v / units for v in design["die"])
    misplaced = []
    for port, pin in design["pins"].items():
        if pin["location"] is None or not pin["rects"]:
            misplaced.append(f"{port} is not placed")
            continue
        x, y = pin["location"][0] / units, pin["location"][1] / units
        if pin["use"] in ("POWER", "GROUND"):
            report.check(f"supply pin {port}", set(pin["layers"]) == {SUPPLY_PIN_LAYER},
                         f"on {sorted(set(pin['layers']))}")
            continue
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        expected = [s for pattern, s in PORT_SIDES if fnmatch(pattern, port.split("[")[0]) or fnmatch(pattern, port)]
        if not expected:
            misplaced.append(f"{port} is not in the plan")
            continue
        ok = side == expected[0] and distances[side] <= 1.0 and all(l in SIGNAL_LAYERS for l in pin["layers"])
        if ok and fnmatch("s_axil_*", port):
            left = core[0] + AXIL_SPAN[0] / PLAN_CORE_WIDTH * core_width
            right = core[0] + AXIL_SPAN[1] / PLAN_CORE_WIDTH * core_width
            ok = left - 5.0 <= x <= right + 10.0
        if not ok:
            misplaced.append(f"{port} on the {side} edge at ({x:.1f}, {y:.1f}) on {pin['layers']}, plan {expected[0]}")
    report.check("pins", not misplaced, f"{len(design['pins'])} ports, {len(misplaced)} off their edge, span or layers"
                 + (f": {'; '.join(misplaced[:3])}" if misplaced else ""))

    # Layers
    signal_routes = design["route_layers"] - set(SIGNAL_LAYERS)
    report.check("signal layers", not signal_routes, f"signal wiring above Metal5: {sorted(signal_routes) or 'none'}")
    report.check("chip layer", CHIP_LAYER not in design["special_layers"],
                 f"supply layers {sorted(design['special_layers'])}")

    check_grid(design, core, list(block_boxes.values()), report)
    check_chains(design, macros, report)
    check_collars(design, units, report)


def check_collars(design, units, report):
    components = design["components"]
    for label, prefix, pattern in COLLARS:
        flops = [(c["x"] / units, c["y"] / units) for n, c in components.items()
                 if n.startswith(prefix) and c["master"].startswith("sg13g2_sdf")]
        registers = [(c["x"] / units, c["y"] / units) for n, c in components.items() if re.match(pattern, n)]
        if not flops or not registers:
            report.check(f"self-test collar {label}", False, f"{len(flops)} flip-flops, {len(registers)} read registers")
            continue
        low_x = min(x for x, _ in registers) - COLLAR_MARGIN
        high_x = max(x for x, _ in registers) + COLLAR_MARGIN
        low_y = min(y for _, y in registers) - COLLAR_MARGIN
        high_y = max(y for _, y in registers) + COLLAR_MARGIN
        outside = [(x, y) for x, y in flops if not (low_x <= x <= high_x and low_y <= y <= high_y)]
        report.check(f"self-test collar {label}", not outside,
                     f"{len(flops)} flip-flops, {len(outside)} beyond {COLLAR_MARGIN:.0f} um of its {len(registers)} read "
                     f"registers" + (f", first at ({outside[0][0]:.1f}, {outside[0][1]:.1f})" if outside else ""))


def check_grid(design, core, block_boxes, report):
    units = design["units"]
    wires = [w for w in design["special_wires"] if w["net"] in SUPPLY_NETS and len(w["points"]) == 2]
    rails = [w for w in wires if w["shape"] == "FOLLOWPIN"]
    rail_layers = sorted({w["layer"] for w in rails})
    report.check("grid rails", rail_layers == [RAIL_LAYER], f"rails on {rail_layers}")

    # Straps outside the macros, by layer and net, at their centre lines
    rail_rows = {net: {round(w["points"][0][1] / units, 2) for w in rails if w["net"] == net} for net in SUPPLY_NETS}
    straps = [w for w in wires if w["shape"] == "STRIPE" and w["width"] > 0]
    strap_layers = sorted({w["layer"] for w in straps})
    report.check("grid strap layers", set(strap_layers) == set(STRAP_LAYERS),
                 f"straps on {strap_layers} (plan {sorted(STRAP_LAYERS)})")
    for layer, (direction, width) in STRAP_LAYERS.items():
        axis = 1 if direction == "horizontal" else 0
        core_low, core_high = (core[1], core[3]) if axis else (core[0], core[2])
        expected = int((core_high - core_low) // STRAP_PITCH)
        lines = {}
        problems = []
        for wire in straps:
            if wire["layer"] != layer:
                continue
            (x0, y0), (x1, y1) = [(x / units, y / units) for x, y in wire["points"]]
            if (y0 != y1) if axis else (x0 != x1):
                problems.append(f"{wire['net']} strap off the {direction} direction")
                continue
            middle = ((x0 + x1) / 2, y0) if axis else (x0, (y0 + y1) / 2)
            if any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in block_boxes):
                continue
            if abs(wire["width"] / units - width) > 1e-3:
                problems.append(f"{wire['net']} strap {wire['width'] / units:.2f} um wide")
            lines.setdefault(wire["net"], set()).add(round(middle[axis], 2))
        for net in SUPPLY_NETS:
            centres = sorted(lines.get(net, ()))
            phases = [round(round(c % STRAP_PITCH, 2) % round(STRAP_PITCH, 2), 2) for c in centres]
            phase = max(set(phases), key=phases.count) if phases else None
            on_pitch = [c for c, p in zip(centres, phases) if p == phase]
            if len(on_pitch) < expected:
                problems.append(f"{len(on_pitch)} {net} straps at the pitch across the core, plan {expected} or more")
            # The grid generator adds a strap of its own in a channel between macros that its pitch misses
            beside = [min(abs(c - box[edge]) for box in block_boxes for edge in ((1, 3) if axis else (0, 2)))
                      for c in centres if c not in on_pitch]
            if any(distance > HALO for distance in beside):
                problems.append(f"{net} straps off the {STRAP_PITCH} um pitch away from the macros")
            if axis and not set(centres) <= rail_rows[net]:
                problems.append(f"{net} straps off the rails of {net}")
        report.check(f"grid {layer} straps", not problems,
                     f"{sum(len(v) for v in lines.values())} strap lines, {width} um wide, one a net every "
                     f"{STRAP_PITCH} um" + (f": {'; '.join(problems[:3])}" if problems else ""))


def check_chains(design, macros, report):
    pin_nets = {}
    loads = {}
    outputs = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_nets[pin] = net
                continue
            master = macros[design["components"][inst]["master"]]
            direction = master["pins"].get(pin)
            if direction is None:
                raise CheckError(f"net {net}: {inst} has no pin {pin}")
            if direction == "OUTPUT":
                outputs[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin))

    def master_of(inst):
        return design["components"][inst]["master"]

    def is_scan_flop(inst):
        pins = macros[master_of(inst)]["pins"]
        return "SCD" in pins and "SCE" in pins

    def next_hop(net, ends):
        """The one chain pin that a net reaches, through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ends:
                found.append(("PIN", ends[current]))
            for inst, pin in loads.get(current, []):
                master = master_of(inst)
                if pin == "SCD" and is_scan_flop(inst):
                    found.append((inst, "Q"))
                elif master.startswith("sg13g2_dllrq") and pin == "D":
                    found.append((inst, "Q"))
                elif re.match(r"sg13g2_(buf|inv|dlygate)", master) and pin == "A":
                    output = "Y" if "inv" in master else "X"
                    if (inst, output) in outputs:
                        pending.append(outputs[(inst, output)])
        return found

    flops = {n for n in design["components"] if is_scan_flop(n)}
    scan_out_nets = {net: port for port, net in pin_nets.items() if port.startswith("scan_out")}
    lengths = []
    visited = set()
    problems = []
    for chain in range(CHAIN_COUNT):
        port = f"scan_in[{chain}]"
        if port not in pin_nets:
            problems.append(f"{port} is not connected")
            lengths.append(0)
            continue
        net = pin_nets[port]
        count = 0
        last = None
        while True:
            hops = next_hop(net, scan_out_nets)
            if len(hops) != 1:
                problems.append(f"chain {chain} forks or stops after {last or port} ({len(hops)} successors)")
                break
            inst, pin = hops[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {pin}")
                break
            if inst in visited:
                problems.append(f"chain {chain} meets {inst} twice")
                break
            visited.add(inst)
            if inst in flops:
                count += 1
                last = inst
            net = outputs.get((inst, pin))
            if net is None:
                problems.append(f"chain {chain} stops at {inst}, whose {pin} is open")
                break
        if last and SYNC_FIRST_STAGE in last:
            problems.append(f"chain {chain} ends on the synchronizer stage {last}")
        lengths.append(count)
    missing = flops - visited
    report.check("scan chains", not problems and not missing,
                 f"{CHAIN_COUNT} chains, {len(flops)} scan flops, {len(missing)} outside the chains"
                 + (f"; {problems[0]}" if problems else ""))
    report.check("scan balance", max(lengths) - min(lengths) <= 1,
                 f"{min(lengths)} to {max(lengths)} flops a chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="placed design (DEF)")
    parser.add_argument("--flow", type=Path, default=Path(__file__).resolve().parent.parent / "flow",
                        help="folder of the layout scripts")
    arguments = parser.parse_args()

    report = Report()
    try:
        kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
        macros = {}
        read_lef(kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef", macros)
        for master in SRAM_MASTERS:
            read_lef(kit / "sg13g2_sram" / "lef" / f"{master}.lef", macros)
        check_flow(arguments.flow, report)
        design = read_def(arguments.def_file)
        if design["units"] is None or design["die"] is None:
            raise CheckError(f"{arguments.def_file}: no UNITS or DIEAREA")
        check_design(design, macros, report)
    except CheckError as error:
        report.check("input", False, str(error))
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
