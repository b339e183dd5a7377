#!/usr/bin/env python3
"""Checks the hand-off views of the routed block, and with --readback what the timer and router read back from them."""

import argparse
import hashlib
import math
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db

PROJECT = Path(__file__).resolve().parent.parent
PARTS = ("netlist", "lef", "liberty", "copies", "readback")
MODES = ("func", "shift")
CORNERS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}
BLOCK_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
SIGNAL_LAYERS = BLOCK_LAYERS[:5]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = ("TopVia2", "TopMetal2")
PHYSICAL_MASTER = re.compile(r"^(sg13g2_fill_\d+|sg13g2_decap_\d+|sg13g2_antennanp)$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", re.MULTILINE)

# Model against flat netlist, ns. Every arc must bound the flat netlist: setup, hold and the late clock-to-output
# time no shorter, the early clock-to-output time no longer. Beyond that the model may be pessimistic by the guard
# of its bounds, its setup and hold tables also by the error of interpolating the block between their entries (up
# to 13 ps at slow edges), and its late arcs at the slow corner by the grade's aging, which the chip's derate of the
# model's arc puts on the block's wires too. That share grows with the output path: 18 ps at most in Release 1.2,
# and 25.1 ps at mbist_done, whose flip-flop drives its east pin from the middle of the block (3.42 ns). The hold
# arc of s_axil_bready in Release 1.5 comes from the writer 19.4 ps above the block at ideal edges at the slow
# corner, and the table's straight lines add 11 ps more at 0.3 ns edges (30.5 ps in all).
PESSIMISM = {"setup": 0.020, "hold": 0.035, "early": 0.005, "late": 0.030}
TABLE_PORTS = ("s_axis_tdata[0]", "s_axis_tvalid", "s_axil_wdata[0]", "m_axis_tdata[0]", "m_axis_tvalid",
               "s_axil_rdata[0]", "scan_in[0]", "scan_out[0]", "rst_n", "aresetn")

# Points at which the model and the flat netlist are compared: ideal edges with the constraints' 20 fF, and the
# second point of flow/handoff_probe.tcl, as read-back report suffixes
PROBE_POINTS = {"": "ideal edges", "_edges": "0.3 ns edges, 50 fF"}

# Worst slack of the netlist and SPEF against the database and SPEF that the models came from, under the same
# constraints, ns (the session logs give three digits)
SLACK_TOLERANCE = 0.002

# Inputs that switch in a mode, so that its model must give them arcs whatever its constraints hold
SWITCHING = {"shift": {"scan_en"}}

# Insertion that the model's session logs against the model's clock tree paths, ns (the log gives four digits)
INSERTION_TOLERANCE = 0.0005

failures = []


class Unreadable(Exception):
    pass


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def passed(text):
    print(f"PASS {text}")


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"{path}: missing or empty")
    return path.read_text(errors="replace")


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()


def glob_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def ports_named(argument, ports):
    names = argument.strip("{}").split()
    found = set()
    for name in names:
        matched = {port for port in ports if glob_regex(name).match(port)}
        if not matched:
            raise Unreadable(f"constraint names no port of the netlist: {name}")
        found |= matched
    return found


def sdc_ports(text, command_pattern, ports):
    found = set()
    for argument in re.findall(command_pattern + r".*?\[get_ports\s+(\{[^}]*\}|\S+?)\]", text, re.MULTILINE):
        found |= ports_named(argument, ports)
    return found


# Netlist ports, bit by bit
def netlist_ports(text):
    header = re.search(r"^module dfe\s*\((.*?)\);(.*?)^\s*(?:wire|sg13g2_|RM_|assign|endmodule)", text, re.S | re.M)
    if not header:
        raise Unreadable("no module dfe")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                header[2], re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise Unreadable("module dfe declares no ports")
    return ports


def check_netlists(handoff, ports):
    logical = read(handoff / "dfe.v")
    physical = read(handoff / "dfe_physical.v")
    logical_masters = INSTANCE.findall(logical)
    physical_masters = INSTANCE.findall(physical)
    left_in = [master for master in logical_masters if PHYSICAL_MASTER.match(master)]
    physical_only = [master for master in physical_masters if PHYSICAL_MASTER.match(master)]
    if left_in:
        fail(f"netlist: dfe.v holds {len(left_in)} physical-only cells")
    elif not physical_only:
        fail("netlist: dfe_physical.v holds no fill or antenna cell")
    elif len(physical_masters) - len(physical_only) != len(logical_masters):
        fail(f"netlist: dfe_physical.v has {len(physical_masters) - len(physical_only)} logical cells, "
             f"dfe.v {len(logical_masters)}")
    elif not re.search(r"^\s*inout\s+VDD\s*;", physical, re.M) or not re.search(r"^\s*inout\s+VSS\s*;", physical, re.M):
        fail("netlist: dfe_physical.v has no VDD and VSS ports")
    else:
        passed(f"netlist: {len(ports)} ports, {len(logical_masters)} cells, "
               f"{len(physical_only)} physical-only cells in dfe_physical.v alone")


# Abstract
def parse_lef(text):
    macro = re.search(r"^MACRO dfe\s*$(.*?)^END dfe\s*$", text, re.S | re.M)
    if not macro:
        raise Unreadable("no MACRO dfe")
    body = macro[1]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    block_class = re.search(r"^\s*CLASS\s+(\S+)\s*;", body, re.M)
    if not size or not block_class:
        raise Unreadable("no SIZE or CLASS")
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[name] = {"direction": direction[1] if direction else "", "use": use[1] if use else "SIGNAL",
                      "shapes": layer_rects(pin_body)}
    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.S | re.M)
    return {"class": block_class[1], "size": (float(size[1]), float(size[2])), "pins": pins,
            "obstructions": layer_rects(obstruction[1]) if obstruction else []}


def layer_rects(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [float(word) for word in words[1:] if word != "MASK"]
            if layer is None or len(values) < 4:
                raise Unreadable(f"unparsed shape: {line.strip()}")
            x1, y1, x2, y2 = values[-4:]
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            raise Unreadable(f"shape kind not checked here: {line.strip()}")
    return shapes


def covers(rects, width, height):
    xs = sorted({0.0, width} | {min(max(x, 0.0), width) for rect in rects for x in (rect[0], rect[2])})
    ys = sorted({0.0, height} | {min(max(y, 0.0), height) for rect in rects for y in (rect[1], rect[3])})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects):
                return False
    return True


def die_size(def_path):
    units = None
    with def_path.open() as stream:
        for line in stream:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found[1])
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                x1, y1, x2, y2 = (int(value) / units for value in found.groups())
                return x2 - x1, y2 - y1
            if line.startswith("COMPONENTS"):
                break
    raise Unreadable(f"{def_path}: no DIEAREA")


def check_lef(handoff, ports, design_build):
    lef = parse_lef(read(handoff / "dfe.lef"))
    width, height = lef["size"]
    problems = []
    if lef["class"] != "BLOCK":
        problems.append(f"class {lef['class']}")
    if design_build:
        die = die_size(design_build / "final.def")
        if max(abs(die[0] - width), abs(die[1] - height)) > 0.001:
            problems.append(f"size {width} x {height}, the routed die {die[0]} x {die[1]}")

    # Signal pins
    for name, direction in ports.items():
        pin = lef["pins"].get(name)
        if pin is None:
            problems.append(f"no pin {name}")
            continue
        if pin["direction"].lower() != direction:
            problems.append(f"{name} is {pin['direction']}, the netlist says {direction}")
        edge_shapes = [rect for layer, rect in pin["shapes"] if layer in SIGNAL_LAYERS
                       and (abs(rect[0]) < 0.001 or abs(rect[1]) < 0.001
                            or abs(rect[2] - width) < 0.001 or abs(rect[3] - height) < 0.001)]
        if not edge_shapes:
            problems.append(f"{name} has no shape on Metal1 to Metal5 at the outline")
    extra = set(lef["pins"]) - set(ports) - {"VDD", "VSS"}
    if extra:
        problems.append(f"pins not in the netlist: {sorted(extra)}")

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if pin is None:
            problems.append(f"no supply pin {name}")
            continue
        layers = {layer for layer, rect in pin["shapes"]}
        if pin["use"] != use or layers != {SUPPLY_LAYER}:
            problems.append(f"{name} has USE {pin['use']} on {sorted(layers)}, not {use} on {SUPPLY_LAYER}")

    # Obstructions
    for layer in BLOCK_LAYERS:
        rects = [rect for shape_layer, rect in lef["obstructions"] if shape_layer == layer]
        if not rects or not covers(rects, width, height):
            problems.append(f"{layer} is not obstructed over the whole block")
    for layer in CHIP_LAYERS:
        used = [name for name, pin in lef["pins"].items() if any(shape[0] == layer for shape in pin["shapes"])]
        if used or any(shape[0] == layer for shape in lef["obstructions"]):
            problems.append(f"{layer} carries a pin or an obstruction of the block ({', '.join(used) or 'OBS'})")

    if problems:
        for problem in problems:
            fail(f"lef: {problem}")
    else:
        supplies = {name: len(lef["pins"][name]["shapes"]) for name in ("VDD", "VSS")}
        signal_layers = {}
        for name in ports:
            for layer, rect in lef["pins"][name]["shapes"]:
                signal_layers[layer] = signal_layers.get(layer, 0) + 1
        passed(f"lef: {width} x {height} um block, {len(ports)} signal pins {signal_layers}, "
               f"VDD {supplies['VDD']} and VSS {supplies['VSS']} {SUPPLY_LAYER} shapes, "
               f"Metal1 to TopMetal1 closed, TopMetal2 open")


# Liberty
GROUP_HEAD = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{|\s*(\})|\s*(\w+)\s*:\s*([^;]*?)\s*;|\s*(\w+)\s*\(([^)]*)\)\s*;')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "", "name": "", "attributes": {}, "values": [], "groups": []}
    stack = [root]
    position = 0
    while text[position:].strip():
        found = GROUP_HEAD.match(text, position)
        if not found:
            raise Unreadable(f"unparsed Liberty near {text[position:position + 60].strip()!r}")
        if found[1]:
            group = {"type": found[1], "name": found[2].strip().strip('"'), "attributes": {}, "values": [],
                     "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif found[3]:
            if len(stack) == 1:
                raise Unreadable("unbalanced braces in Liberty")
            stack.pop()
        elif found[4]:
            stack[-1]["attributes"][found[4]] = found[5].strip().strip('"')
        elif found[6] == "values":
            numbers = re.findall(r"[^\s\",]+", found[7])
            stack[-1]["values"].extend(float(number) for number in numbers)
        position = found.end()
    if len(stack) != 1:
        raise Unreadable("Liberty ends inside a group")
    return root


def pin_groups(group):
    for child in group["groups"]:
        if child["type"] == "pin":
            yield child
        elif child["type"] == "bus":
            yield from pin_groups(child)


def arcs_of(pin):
    arcs = []
    for timing in (group for group in pin["groups"] if group["type"] == "timing"):
        tables = [group for group in timing["groups"] if group["values"]]
        numbers = [value for table in tables for value in table["values"]]
        if not tables or not all(math.isfinite(value) for value in numbers):
            raise Unreadable(f"pin {pin['name']}: a timing group without finite values")
        arcs.append((timing["attributes"].get("related_pin", ""), timing["attributes"].get("timing_type", ""),
                     "sdf_cond" in timing["attributes"]))
    return arcs


def clock_tree_paths(pin):
    found = {}
    for timing in (group for group in pin["groups"] if group["type"] == "timing"):
        kind = timing["attributes"].get("timing_type", "")
        rise = [group for group in timing["groups"] if group["type"] == "cell_rise" and group["values"]]
        if kind in ("min_clock_tree_path", "max_clock_tree_path") and rise:
            found[kind] = rise[0]["values"][0]
    return found


def check_insertion(handoff, mode, corner, clocks, pins):
    log = handoff / f"dfe_{mode}_{corner}.lib.log"
    logged = {}
    if log.is_file():
        for clock, minimum, mean, maximum in re.findall(
                r"^insertion (\w+) minimum (\S+) mean (\S+) maximum (\S+)$", log.read_text(errors="replace"), re.M):
            logged[clock] = (float(minimum), float(mean), float(maximum))
    for clock in sorted(clocks):
        if clock not in logged:
            fail(f"insertion {mode} {corner}: {log.name} gives no insertion of {clock}")
            continue
        minimum, mean, maximum = logged[clock]
        paths = clock_tree_paths(pins[clock]) if clock in pins else {}
        model = (paths.get("min_clock_tree_path"), paths.get("max_clock_tree_path"))
        if None in model:
            fail(f"insertion {mode} {corner}: {clock} has no rising clock tree paths in the model")
        elif abs(model[0] - minimum) > INSERTION_TOLERANCE or abs(model[1] - maximum) > INSERTION_TOLERANCE:
            fail(f"insertion {mode} {corner}: {clock} {model[0]:.4f} to {model[1]:.4f} ns in the model, "
                 f"{minimum:.4f} to {maximum:.4f} in the log")
        elif not minimum <= mean <= maximum:
            fail(f"insertion {mode} {corner}: {clock} mean {mean:.4f} ns outside {minimum:.4f} to {maximum:.4f}")
        else:
            passed(f"insertion {mode} {corner}: {clock} {minimum:.4f} to {maximum:.4f} ns as in the model, "
                   f"mean {mean:.4f}")


def check_liberty(handoff, mode, corner, ports):
    path = handoff / f"dfe_{mode}_{corner}.lib"
    libraries = [group for group in parse_liberty(read(path))["groups"] if group["type"] == "library"]
    sdc = read(handoff / f"dfe_{mode}.sdc")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    problems = []
    voltage, temperature = CORNERS[corner]
    if library["name"] != f"dfe_{mode}_{corner}":
        problems.append(f"library {library['name']}")
    if library["attributes"].get("time_unit") != "1ns":
        problems.append(f"time unit {library['attributes'].get('time_unit')}")
    nominal = (float(library["attributes"].get("nom_voltage", "nan")),
               float(library["attributes"].get("nom_temperature", "nan")))
    if not (math.isclose(nominal[0], voltage) and math.isclose(nominal[1], temperature)):
        problems.append(f"nominal {nominal}, not {voltage} V {temperature} C")
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if [cell["name"] for cell in cells] != ["dfe"]:
        raise Unreadable(f"{path}: cells {[cell['name'] for cell in cells]}, not dfe alone")
    pins = {pin["name"]: pin for pin in pin_groups(cells[0])}

    # What the mode's constraints leave without arcs
    clocks = sdc_ports(sdc, r"^\s*create_clock\s", ports)
    held = sdc_ports(sdc, r"^\s*set_case_analysis\s", ports)
    no_hold = sdc_ports(sdc, r"^\s*set_false_path\s+-hold\s+-from\s", ports)
    configuration = tomllib.loads((PROJECT / "signoff" / "dfe.toml").read_text())
    unread = {name for entry in configuration.get("allow", []) if entry.get("what") == "unread_input"
              for name in entry.get("names", [])}

    if set(pins) != set(ports):
        problems.append(f"pins differ from the netlist: {sorted(set(pins) ^ set(ports))}")
    counts = {"setup": 0, "hold": 0, "output": 0}
    for name, direction in ports.items():
        pin = pins.get(name)
        if pin is None:
            continue
        if pin["attributes"].get("direction") != direction:
            problems.append(f"{name} is {pin['attributes'].get('direction')}")
        arcs = arcs_of(pin)
        kinds = {kind for related, kind, early in arcs}
        if name in clocks:
            if pin["attributes"].get("clock") != "true" or not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
                problems.append(f"clock {name} lacks its clock flag or clock tree paths")
        elif direction == "input":
            if (name in held and name not in SWITCHING.get(mode, set())) or name in unread:
                continue
            setup = any(kind.startswith("setup_") for kind in kinds)
            hold = any(kind.startswith("hold_") for kind in kinds)
            counts["setup"] += setup
            counts["hold"] += hold
            if not setup or (not hold and name not in no_hold):
                problems.append(f"input {name} has arcs {sorted(kinds)}")
        else:
            late = any(kind in ("rising_edge", "falling_edge") and not early for related, kind, early in arcs)
            early = any(kind in ("rising_edge", "falling_edge") and early for related, kind, early in arcs)
            counts["output"] += late and early
            if not late or not early:
                problems.append(f"output {name} lacks a late or early clock-to-output arc")

    if problems:
        for problem in problems:
            fail(f"liberty {mode} {corner}: {problem}")
    else:
        passed(f"liberty {mode} {corner}: {len(pins)} pins, setup arcs at {counts['setup']} and hold arcs at "
               f"{counts['hold']} inputs, late and early clock-to-output at {counts['output']} outputs; "
               f"no arcs at {sorted(held)} (held by the mode) and {len(unread)} unread inputs")
    check_insertion(handoff, mode, corner, clocks, pins)


def check_copies(handoff, design_build):
    grade = handoff / "grade.tcl"
    if read(grade) != read(PROJECT / "flow" / "grade.tcl"):
        fail("grade: grade.tcl differs from the project's")
    else:
        passed("grade: grade.tcl as in the project")

    gds = handoff / "dfe.gds"
    if not gds.is_file():
        raise Unreadable(f"{gds}: missing")
    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if [cell.name for cell in tops] != ["dfe"]:
        fail(f"gds: top cells {[cell.name for cell in tops]}, not dfe alone")
    elif design_build and sha256(gds) != sha256(design_build / "final.gds"):
        fail("gds: dfe.gds differs from the merged GDS of the routed design")
    else:
        passed(f"gds: top cell dfe, {tops[0].dbbox()}")

    for corner in CORNERS:
        spef = handoff / f"dfe_{corner}.spef"
        if not spef.is_file():
            raise Unreadable(f"{spef}: missing")
        with spef.open() as stream:
            head = "".join(stream.readline() for _ in range(20))
        if not re.search(r'^\*DESIGN "dfe"', head, re.M):
            raise Unreadable(f"{spef}: no SPEF header of dfe")
        nets = sum(1 for line in spef.open() if line.startswith("*D_NET"))
        source = design_build / "spef" / f"final_{corner}.spef" if design_build else None
        if nets == 0:
            fail(f"spef {corner}: no nets")
        elif source and source.is_file() and sha256(source) != sha256(spef):
            fail(f"spef {corner}: differs from the extraction {source}")
        else:
            passed(f"spef {corner}: {nets} nets")

    for mode in MODES:
        text = read(handoff / f"dfe_{mode}.sdc")
        problems = []
        if not text.startswith(f"# dfe {mode} mode"):
            problems.append("no header")
        if "/opt/signoff" in text or "at_mean_arrival" in text:
            problems.append("it still needs the sign-off tool's procedure")
        if "source [file join [file dirname [info script]] grade.tcl]" not in text:
            problems.append("it does not source the grade beside it")
        if not re.search(r"^set_propagated_clock \[all_clocks\]$", text, re.M):
            problems.append("clocks are not propagated")
        references = re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", text)
        if not references:
            problems.append("no reference pin for the port budgets")
        for problem in problems:
            fail(f"sdc {mode}: {problem}")
        if not problems:
            passed(f"sdc {mode}: budgets from {', '.join(references)}")


# Read-back
def figures(path):
    found = {}
    for line in read(path).splitlines():
        words = line.split()
        if len(words) != 5 or words[0] not in ("input", "output"):
            raise Unreadable(f"{path}: unparsed line {line!r}")
        found[(words[1], words[2], words[3])] = float(words[4])
    return found


def slack_report(path):
    text = read(path)
    found = {check: re.search(rf"^{check} (\S+)$", text, re.M) for check in ("setup", "hold")}
    if not all(found.values()):
        raise Unreadable(f"{path}: no setup or hold line")
    return {check: float(value[1]) for check, value in found.items()}


def session_slack(log, side):
    found = re.findall(rf"^worst slack {side} (\S+)$", read(log), re.M)
    if len(found) != 1:
        raise Unreadable(f"{log}: {len(found)} 'worst slack {side}' lines")
    return float(found[0])


def check_readback(handoff, work, ports, design_build):
    # Router
    for mode in MODES:
        for corner in CORNERS:
            text = read(work / f"top_{mode}_{corner}.txt")
            counts = re.search(r"^pins lef (\d+) model (\d+)$", text, re.M)
            if not counts:
                raise Unreadable(f"top_{mode}_{corner}.txt: no pin counts")
            missing = re.findall(r"^pin missing from .*$", text, re.M)
            if missing or int(counts[1]) != len(ports) or int(counts[2]) != len(ports):
                fail(f"top {mode} {corner}: abstract {counts[1]} and model {counts[2]} pins, netlist {len(ports)}; "
                     f"{missing}")
    text = read(work / "top_func_slow.txt")
    placed = re.search(r"^placed u_dfe (\w+) at", text, re.M)
    vias = dict(re.findall(r"^supply vias (VDD|VSS) (\d+)$", text, re.M))
    routed = re.search(r"^routed nets (\d+) of (\d+)$", text, re.M)
    violations = re.search(r"^router violations (\d+)$", text, re.M)
    if not (placed and len(vias) == 2 and routed and violations):
        raise Unreadable("top_func_slow.txt: placement, supply or routing lines missing")
    if placed[1] != "FIRM" or min(int(count) for count in vias.values()) == 0 \
            or routed[1] != routed[2] or int(routed[2]) != len(ports) or int(violations[1]) != 0:
        fail(f"router: u_dfe {placed[1]}, TopVia2 vias {vias}, {routed[1]} of {routed[2]} nets routed, "
             f"{violations[1]} violations")
    else:
        passed(f"router: dfe placed in a top, TopMetal2 straps joined by {vias['VDD']} VDD and {vias['VSS']} VSS "
               f"vias, {routed[1]} of {routed[2]} signal nets routed to its pins, no violation")

    # Netlist, SPEF and constraints
    flow = None
    if design_build and (design_build / "9_route_repair.odb.log").is_file():
        flow_log = (design_build / "9_route_repair.odb.log").read_text()
        flow = {side: re.findall(rf"^worst slack {side} (\S+)$", flow_log, re.M) for side in ("max", "min")}
    print("\nWorst slack, func mode (ns)")
    print(f"{'corner':8}{'check':7}{'delivered SDC':>15}{'model SDC':>11}{'database':>10}")
    for corner in CORNERS:
        delivered = slack_report(work / f"flat_func_{corner}.txt")
        views = slack_report(work / f"flat_views_func_{corner}.txt")
        for check, side in (("setup", "max"), ("hold", "min")):
            database = session_slack(handoff / f"dfe_func_{corner}.lib.log", side)
            print(f"{corner:8}{check:7}{delivered[check]:15.3f}{views[check]:11.3f}{database:10.3f}")
            if abs(views[check] - database) > SLACK_TOLERANCE:
                fail(f"netlist {corner} {check}: {views[check]:.3f} ns, the database gave {database:.3f} "
                     f"under the same constraints")
    if flow and all(len(found) == 1 for found in flow.values()):
        print(f"flow, routed and repaired: setup {flow['max'][0]}, hold {flow['min'][0]}")

    # Model against flat netlist
    print("\nPort figures, model against flat netlist (ns): setup and hold at inputs, clock-to-output at outputs; the")
    print("margin is how far the model is on the safe side of the flat netlist, and must not be negative")
    print(f"{'mode':6}{'corner':7}{'point':21}{'check':7}{'compared':>9}{'least margin':>14}  {'port':18}"
          f"{'most margin':>12}  port")
    table = []
    for mode in MODES:
        for corner in CORNERS:
            for suffix, point in PROBE_POINTS.items():
                flat = figures(work / f"probe_flat_{mode}_{corner}{suffix}.txt")
                model = figures(work / f"probe_model_{mode}_{corner}{suffix}.txt")
                if set(flat) != set(model):
                    fail(f"model {mode} {corner}: checks in one run only at {point}: {sorted(set(flat) ^ set(model))}")
                if not flat:
                    raise Unreadable(f"probe_flat_{mode}_{corner}{suffix}.txt: no figures")
                for check, pessimism in PESSIMISM.items():
                    keys = [key for key in set(flat) & set(model) if key[2] == check]
                    if not keys:
                        raise Unreadable(f"model {mode} {corner}: no {check} figure at {point}")
                    sign = -1.0 if check == "early" else 1.0
                    margins = {key: sign * (model[key] - flat[key]) for key in keys}
                    least = min(keys, key=lambda key: (margins[key], key))
                    most = max(keys, key=lambda key: (margins[key], key))
                    print(f"{mode:6}{corner:7}{point:21}{check:7}{len(keys):9}{margins[least]:+14.4f}  {least[0]:18}"
                          f"{margins[most]:+12.4f}  {most[0]}")
                    short = [key for key in keys if margins[key] < 0.0]
                    if short:
                        fail(f"model {mode} {corner}: {check} at {least[0]} does not bound the flat netlist: "
                             f"{model[least]:.4f} ns against {flat[least]:.4f} at {point} ({len(short)} of "
                             f"{len(keys)} ports short)")
                    if margins[most] > pessimism:
                        fail(f"model {mode} {corner}: {check} at {most[0]} is {margins[most] * 1000:.1f} ps beyond the "
                             f"flat netlist, more than {pessimism * 1000:.0f}: {model[most]:.4f} ns against "
                             f"{flat[most]:.4f} at {point}")
                for key in sorted(flat):
                    if mode == "func" and key[0] in TABLE_PORTS and key in model:
                        table.append((key[0], key[1], key[2], corner, point, flat[key], model[key]))
    print("\nfunc mode, selected ports (ns)")
    print(f"{'port':18}{'clock':6}{'check':7}{'corner':7}{'point':21}{'flat':>9}{'model':>9}{'difference':>12}")
    for port, clock, check, corner, point, flat_value, model_value in sorted(
            table, key=lambda row: (row[0], row[2], row[3], row[4])):
        print(f"{port:18}{clock:6}{check:7}{corner:7}{point:21}{flat_value:9.4f}{model_value:9.4f}"
              f"{model_value - flat_value:+12.4f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", type=Path, help="folder of the views")
    parser.add_argument("--design-build", type=Path, help="build folder of the routed design they came from")
    parser.add_argument("--readback", type=Path, help="folder of the read-back reports")
    parser.add_argument("--only", help=f"comma-separated parts to check, of {','.join(PARTS)}")
    arguments = parser.parse_args()

    if arguments.only:
        parts = set(arguments.only.split(","))
    else:
        parts = set(PARTS) if arguments.readback else set(PARTS) - {"readback"}
    if not parts <= set(PARTS) or ("readback" in parts and not arguments.readback):
        sys.exit(f"usage: --only takes {','.join(PARTS)}, and readback needs --readback")
    try:
        ports = netlist_ports(read(arguments.handoff / "dfe.v"))
        if "netlist" in parts:
            check_netlists(arguments.handoff, ports)
        if "lef" in parts:
            check_lef(arguments.handoff, ports, arguments.design_build)
        if "liberty" in parts:
            for mode in MODES:
                for corner in CORNERS:
                    check_liberty(arguments.handoff, mode, corner, ports)
        if "copies" in parts:
            check_copies(arguments.handoff, arguments.design_build)
        if "readback" in parts:
            check_readback(arguments.handoff, arguments.readback, ports, arguments.design_build)
    except (Unreadable, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot check: {error}")

    if failures:
        sys.exit(f"FAIL hand-off: {len(failures)} problems")
    print("PASS hand-off")


if __name__ == "__main__":
    main()
