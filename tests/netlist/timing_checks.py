#!/usr/bin/env python3
"""Sorts the timing-check violations of a timed netlist run into classes and fails on any after a reset's release."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PERIOD_PS = 8000
FIRST_FALL_PS = 120_000
POWER_ON_RELEASE_PS = 80_000
KIND_RESET = 4
KIND_CHANNEL_RESET = 5
HEADER = "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"
SCOPE = "dfe_tb.dut."

# Synchronized releases of each reset input in each clock domain: the signal as the trace names it, and its value
# once released. A domain's window closes at the last of its releases.
RELEASES = {
    ("rst_n", "clk"): [("clk_rst_n", "1"), ("clk_datapath_seen", "0")],
    ("rst_n", "aclk"): [("aclk_datapath_seen", "0")],
    ("aresetn", "clk"): [("clk_axi_seen", "0")],
    ("aresetn", "aclk"): [("aclk_rst_n", "1"), ("aclk_axi_seen", "0")],
}
TRACED = {"rst_n", "aresetn", "closed", "mbist_busy"} | {name for releases in RELEASES.values() for name, _ in releases}

# The memory self-test holds the datapath's registers in reset while it is busy, through their asynchronous resets,
# as rst_n would (block implementation specification, Memory self-test). Registers without a reset that the held ones
# feed may then miss setup at the first clk edge after the hold begins, as they do after an rst_n assertion. That
# edge alone is a window, and only for the datapath's own cells that are not SRAMs: the test runs the SRAMs and
# their read data registers from the next edge on, and the hold's release is a synchronous one that must be clean.
HOLD_MODULES = ("u_input.", "u_delay.", "u_ffe.", "u_history.", "u_feedback.", "u_slicer.", "u_estimator.",
                "u_placement.")
HOLD_EDGE_PS = PERIOD_PS + 1_000

# Cells that pass a clock on: output and input pin
CLOCK_STAGES = {"sg13g2_buf_": ("X", "A"), "sg13g2_inv_": ("Y", "A"), "sg13g2_dlygate": ("X", "A"),
                "sg13g2_slgcp_": ("GCLK", "CLK"), "sg13g2_lgcp_": ("GCLK", "CLK")}
CLOCK_PINS = {"sg13g2_sdf": ["CLK"], "sg13g2_df": ["CLK"], "sg13g2_slgcp_": ["CLK"], "sg13g2_lgcp_": ["CLK"],
              "sg13g2_dll": ["GATE_N"], "sg13g2_dlh": ["GATE"], "RM_IHPSG13_1P_": ["A_CLK"],
              "RM_IHPSG13_2P_": ["A_CLK", "B_CLK"]}

# Pins of sequential cells and SRAMs that timing checks watch
CHECKED_PINS = {"CLK", "D", "SCD", "SCE", "RESET_B", "GATE", "GATE_N", "A_CLK", "A_MEN", "A_REN", "A_WEN", "A_ADDR",
                "A_DIN", "A_BM", "B_CLK", "B_MEN", "B_REN", "B_WEN", "B_ADDR", "B_DIN", "B_BM"}

# Check of the violation report, and the SDF entry and limit that gives it
SDF_LIMITS = {"$setup": [("SETUPHOLD", 0), ("SETUP", 0)], "$hold": [("SETUPHOLD", 1), ("HOLD", 0)],
              "$recovery": [("RECREM", 0), ("RECOVERY", 0)], "$removal": [("RECREM", 1), ("REMOVAL", 0)],
              "$width": [("WIDTH", 0)], "$period": [("PERIOD", 0)]}


def by_prefix(table, cell):
    for prefix, value in table.items():
        if cell.startswith(prefix):
            return value
    return None


def plain_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Netlist: cell and pin nets of every instance
def read_netlist(path):
    text = path.read_text()
    instances = {}
    statement = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for cell, name, body in statement.findall(text):
        instances[plain_name(name)] = (cell, {pin: plain_name(net) for pin, net in connection.findall(body)})
    return instances


def bits(connection):
    """Nets of a connection, least significant bit first, with constants as None."""
    if connection.startswith("{"):
        parts = [plain_name(part) for part in connection.strip("{}").split(",")]
        return [None if "'" in part else part for part in reversed(parts)]
    return [None if "'" in connection or not connection else connection]


def pin_net(pins, pin):
    """Net on a pin as the SDF names it, a bus bit included."""
    name, _, index = pin.partition("[")
    nets = bits(pins.get(name, ""))
    number = int(index.rstrip("]")) if index else 0
    return nets[number] if number < len(nets) else None


def clock_domains(instances):
    passes = {}
    for cell, pins in instances.values():
        stage = by_prefix(CLOCK_STAGES, cell)
        if stage and stage[0] in pins and stage[1] in pins:
            passes[pins[stage[0]]] = pins[stage[1]]

    def source(net):
        seen = set()
        while net in passes and net not in seen:
            seen.add(net)
            net = passes[net]
        return net if net in ("clk", "aclk") else None

    return source


# SDF: timing checks and wire delays into the named instances, in ps, at the values the simulator took
def read_sdf(path, names, values):
    checks = {}
    wires = {}
    cells = 0
    instance = None
    entry = re.compile(r"^\s*\((SETUPHOLD|SETUP|HOLD|RECREM|RECOVERY|REMOVAL|WIDTH|PERIOD|SKEW)\s+(.*)\)\s*$")
    wire = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")
    port = re.compile(r"\(\s*(?:posedge|negedge)\s+([^()\s]+)\s*\)|\(COND\s+[^()]*\(|([A-Za-z_][\w\[\]\\.]*)")
    triple = re.compile(r"\(([-0-9.:]*)\)")

    def pick(value):
        parts = [part for part in value.split(":") if part != ""]
        if not parts:
            return None
        return round(float(parts[0 if values == "min" else -1]) * 1000)

    with path.open() as sdf:
        for line in sdf:
            if "(CELLTYPE" in line:
                cells += 1
                instance = None
            elif "(INSTANCE" in line:
                found = re.search(r"\(INSTANCE\s*(.*?)\s*\)", line)
                name = found.group(1).replace("\\", "") if found else ""
                instance = name if name in names else None
            elif "(INTERCONNECT" in line:
                found = wire.match(line)
                if found:
                    load = found.group(2).replace("\\", "")
                    load_instance, _, load_pin = load.rpartition("/")
                    if load_instance in names:
                        wires[(load_instance, load_pin)] = [pick(value) for value in triple.findall(found.group(3))]
            elif instance is not None:
                found = entry.match(line)
                if found:
                    kind, rest = found.groups()
                    limits = [pick(value) for value in triple.findall(rest)]
                    rest = triple.sub(" ", rest)
                    pins = [first or second for first, second in port.findall(rest) if first or second]
                    checks.setdefault(instance, []).append((kind, pins, limits))
    return checks, wires, cells


def pins_by_limit(check, limit, entries):
    """Pins whose SDF limit for the check is the one reported, or every pin with the check for no limit. A negative
    setup or hold limit acts through the models' delayed inputs, and the check itself then runs, and is reported,
    with a limit of 0 (IEEE 1364-2005, negative timing checks)."""
    pins = set()
    for kind, index in SDF_LIMITS.get(check, []):
        for entry_kind, entry_pins, limits in entries:
            if entry_kind != kind or index >= len(limits) or limits[index] is None or not entry_pins:
                continue
            applied = max(limits[index], 0) if check in ("$setup", "$hold") else limits[index]
            if limit is None or abs(applied - limit) <= 1:
                pins.add(entry_pins[0])
    return pins


def pin_of(row, entries, pins, wires, changes):
    """The pin whose limit the violation names and whose net changed at one of its two times."""
    time, name, cell, check, reference, event, limit, short = row
    candidates = pins_by_limit(check, limit, entries)
    # With delayed inputs on a cell, the simulator may also move a positive setup or hold limit by the difference of
    # the delays of the clock and the data, so the reported limit fits no SDF limit. Every pin with such a check is
    # then a candidate, and the trace must show which one changed.
    if not candidates and check in ("$setup", "$hold"):
        candidates = pins_by_limit(check, None, entries)
    # The report gives the data pin's time as t_event for setup and hold, the reset pin's as t_ref for recovery and
    # removal, and both ends of a pulse for width.
    moments = {"$setup": [event], "$hold": [event], "$recovery": [reference], "$removal": [reference]}
    seen = set()
    for pin in candidates:
        net = pin_net(pins, pin)
        delays = [delay for delay in wires.get((name, pin), [0]) if delay is not None] or [0]
        for moment in moments.get(check, [reference, event]):
            for delay in delays:
                if any(abs(moment - delay - change) <= 1 for change in changes.get(net, {})):
                    seen.add(pin)
    return candidates, seen


# Reset pulses at the ports from the case's timeline, in ps
def scheduled_pulses(case):
    pulses = {"rst_n": [(0, POWER_ON_RELEASE_PS)], "aresetn": [(0, POWER_ON_RELEASE_PS)]}
    cycle = 0
    for line in (case / "timeline.hex").read_text().split():
        word = int(line, 16)
        cycle += word >> 48
        kind = (word >> 44) & 0xF
        if kind in (KIND_RESET, KIND_CHANNEL_RESET):
            start = PERIOD_PS * cycle + FIRST_FALL_PS
            port = "rst_n" if kind == KIND_RESET else "aresetn"
            pulses[port].append((start, start + PERIOD_PS * (word & 0xFFFFFFFF)))
    return pulses


def traced_pulses(events):
    pulses = {"rst_n": [], "aresetn": []}
    for port in pulses:
        fall = None
        for name, value, time in events:
            if name != port:
                continue
            if value == "0" and fall is None:
                fall = time
            elif value == "1" and fall is not None:
                pulses[port].append((fall, time))
                fall = None
        if fall is not None:
            pulses[port].append((fall, None))
    return pulses


def windows_of(pulses, events, problems):
    """Windows from each assertion to the synchronized release in each domain: (domain, start, rise, end, reset)."""
    windows = []
    for (port, domain), releases in RELEASES.items():
        for fall, rise in pulses[port]:
            if rise is None:
                problems.append(f"{port} never rises after {fall} ps")
                continue
            end = 0
            for name, released in releases:
                times = [time for signal, value, time in events if signal == name and value == released and time >= rise]
                if not times:
                    problems.append(f"{name} is not released after {port} rises at {rise} ps")
                    continue
                end = max(end, min(times))
            windows.append((domain, fall, rise, end, "power-on" if fall == 0 else port))
    return windows


def hold_windows(events):
    """The first clk edge after each start of the self-test's hold: (domain, start, rise, end, reset, modules)."""
    windows = []
    busy = "0"
    for name, value, time in events:
        if name != "mbist_busy":
            continue
        if value == "1" and busy != "1":
            windows.append(("clk", time, time + HOLD_EDGE_PS, time + HOLD_EDGE_PS, "self-test", HOLD_MODULES))
        busy = value
    return windows


def applies(window, name, cell):
    """Whether a window covers an instance: every one of its domain, or only the listed modules' cells."""
    modules = window[5] if len(window) > 5 else None
    return modules is None or (name.startswith(modules) and not cell.startswith("RM_IHPSG13_"))


def read_run(log, problems):
    """Reset trace, annotation counts and violation rows of one simulation, with any problem found in them."""
    report = log.with_suffix(".violations")
    for path in (log, report):
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"{path} is missing or empty")
            return None
    run = {"events": [], "annotation": None, "summary": None, "rows": [], "cells": None, "changes": {}, "stop": None}
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("PIN "):
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("0", "1", "x", "z") or not fields[2].isdigit():
                problems.append(f"{log}: unreadable trace line: {line}")
                continue
            run["changes"].setdefault(fields[3], {})[int(fields[2])] = fields[1]
        elif line.startswith("RESET stop "):
            run["stop"] = int(line.split()[3])
        elif line.startswith("RESET "):
            fields = line.split()
            if len(fields) != 4 or fields[1] not in TRACED or fields[2] not in ("0", "1", "x", "z") \
                    or not fields[3].isdigit():
                problems.append(f"{log}: unreadable trace line: {line}")
                continue
            run["events"].append((fields[1], fields[2], int(fields[3])))
        elif line.startswith("[sdf] ") and run["annotation"] is None:
            run["annotation"] = line
        elif line.startswith("[tchk] "):
            run["summary"] = line

    # Annotation: every cell of the SDF matched, every check applied, and none of them zero
    pattern = (r"cells (\d+)/(\d+) matched.*IOPATH (\d+) \((\d+) applied\).*TIMINGCHECK (\d+) \((\d+) applied\)"
               r".*parse errors (\d+)")
    annotated = re.search(pattern, run["annotation"] or "")
    if not annotated:
        problems.append(f"{log}: no annotation summary")
    else:
        matched, total, paths, paths_applied, checks, checks_applied, errors = map(int, annotated.groups())
        run["cells"] = total
        if not (matched == total > 0 and paths_applied == paths > 0 and checks_applied == checks > 0 and errors == 0):
            problems.append(f"{log}: annotation incomplete or empty: {matched} of {total} cells, {paths_applied} of "
                            f"{paths} paths, {checks_applied} of {checks} checks, {errors} parse errors")
    counted = re.search(r"notifier x-injection ON, unit 1ps\): (\d+) violation", run["summary"] or "")
    if not counted:
        problems.append(f"{log}: no timing-check summary with notifiers on and a unit of 1 ps")

    # Violation report
    lines = report.read_text().splitlines()
    if not lines or lines[0] != HEADER:
        problems.append(f"{report}: unexpected header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 8 or not fields[1].startswith(SCOPE) or not fields[3].startswith("$") \
                or not all(re.fullmatch(r"-?\d+", field) for field in fields[:1] + fields[4:]):
            problems.append(f"{report}: unparsed violation line: {line}")
            continue
        run["rows"].append((int(fields[0]), plain_name(fields[1][len(SCOPE):]), fields[2], fields[3], int(fields[4]),
                            int(fields[5]), int(fields[6]), int(fields[7])))
    if counted and int(counted.group(1)) != len(lines) - 1:
        problems.append(f"{log}: the simulator counts {counted.group(1)} violations, its report lists {len(lines) - 1}")
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("sdf", type=Path)
    parser.add_argument("case", type=Path, help="case folder with timeline.hex")
    parser.add_argument("log", type=Path, help="log of the run with its RESET lines; the violation report lies "
                                               "beside it")
    parser.add_argument("--trace", type=Path, help="log of the same run up to its stop, with PIN lines")
    parser.add_argument("--needs", type=Path, help="where to list the instances whose pins need a trace")
    parser.add_argument("--classes", type=Path, help="table of classes to write")
    arguments = parser.parse_args()
    problems = []

    for path in (arguments.netlist, arguments.sdf, arguments.case / "timeline.hex"):
        if not path.is_file() or path.stat().st_size == 0:
            print(f"FAIL timing checks: {path} is missing or empty")
            return 1
    run = read_run(arguments.log, problems)
    traced = read_run(arguments.trace, problems) if arguments.trace else None
    if run is None or (arguments.trace and traced is None):
        print(f"FAIL timing checks: {'; '.join(problems)}")
        return 1
    rows = run["rows"]

    # The traced run must be the same run up to its stop
    changes = {}
    stop = -1
    if traced:
        stop = traced["stop"]
        changes = traced["changes"]
        if stop is None:
            problems.append(f"{arguments.trace}: the traced run did not stop where it was asked to")
            stop = -1
        elif sorted(row for row in rows if row[0] <= stop) != sorted(traced["rows"]) or \
                [event for event in run["events"] if event[2] <= stop and event[0] != "closed"] != \
                [event for event in traced["events"] if event[0] != "closed"]:
            problems.append(f"{arguments.trace}: the traced run differs from the run before {stop} ps")

    # Reset windows from the trace, held against the timeline
    pulses = traced_pulses(run["events"])
    expected = scheduled_pulses(arguments.case)
    for port in pulses:
        if pulses[port] != expected[port]:
            problems.append(f"{port} pulses in the trace {pulses[port]} differ from the case's {expected[port]}")
    windows = windows_of(pulses, run["events"], problems) + hold_windows(run["events"])

    # Netlist and SDF of the instances named
    instances = read_netlist(arguments.netlist)
    source = clock_domains(instances)
    values = "min" if "(Min, scope" in (run["annotation"] or "") else "max"
    names = {row[1] for row in rows}
    sdf_checks, wires, sdf_cells = read_sdf(arguments.sdf, names, values)
    if run["cells"] is not None and sdf_cells != run["cells"]:
        problems.append(f"the SDF holds {sdf_cells} cells, the simulator read {run['cells']}")

    # Classes
    # Equal rows are as many checks of one cell that fired together, one for each pin whose net changed.
    inside = Counter()
    after = []
    needed = {}
    taken = Counter()
    repeats = Counter(rows)
    for row in rows:
        time, name, cell, check, reference, event, limit, short = row
        where = f"{check} at {time} ps on {name} ({cell})"
        if name not in instances or instances[name][0] != cell:
            problems.append(f"{where}: no such instance in the netlist")
            continue
        candidates, seen = pin_of(row, sdf_checks.get(name, []), instances[name][1], wires,
                                  changes if time <= stop else {})
        if len(candidates) == 1:
            pin = next(iter(candidates))
        elif len(seen) == repeats[row]:
            pin = sorted(seen)[taken[row]]
            taken[row] += 1
        else:
            pin = None

        # Clock domain, on a two-port SRAM that of the pin's own port
        clock_pins = by_prefix(CLOCK_PINS, cell) or []
        if cell.startswith("RM_IHPSG13_2P_"):
            clock_pins = [side for side in clock_pins if pin and side[0] == pin[0]]
        domains = {source(instances[name][1].get(clock_pin, "")) for clock_pin in clock_pins}
        domain = domains.pop() if len(domains) == 1 else None

        holding = [window for window in windows
                   if window[0] == domain and window[1] <= time < window[3] and applies(window, name, cell)]
        if not holding and not any(window[1] <= time < window[3] and applies(window, name, cell)
                                   for window in windows):
            after.append(f"{where}, pin {pin or '?'}, {domain or '?'} domain, t_ref {reference} t_event {event} "
                         f"limit {limit} short by {short}")
            continue
        if pin is None and holding and domain is not None and seen and len(seen) > repeats[row] \
                and not cell.startswith("RM_IHPSG13_2P_"):
            # The trace shows more of the candidate pins changing together than checks fired, so the one that fired
            # stays open. On a flip-flop or a single-port SRAM every candidate has the same clock and so the same
            # window, which holds the violation: it is classed under all of them.
            pin = "/".join(sorted(seen))
        if pin is None:
            if arguments.needs and not traced and len(candidates) > 1:
                needed[name] = max(needed.get(name, 0), time)
            else:
                problems.append(f"{where}: limit {limit} ps fits pins {sorted(candidates)} of the SDF, "
                                f"the trace shows {sorted(seen) or 'none of them'} changing")
            continue
        if domain is None:
            problems.append(f"{where}: no single clock domain ({sorted(map(str, domains))})")
            continue
        if not holding:
            after.append(f"{where}, pin {pin}, after the {domain} domain's release, t_ref {reference} "
                         f"t_event {event} limit {limit} short by {short}")
            continue
        resets = sorted({window[4] for window in holding})
        phase = "asserted" if any(time < window[2] for window in holding) else "released"
        inside[(" and ".join(resets), phase, domain, check, cell, pin)] += 1

    # Report
    for key, count in sorted(inside.items()):
        print("inside " + " ".join(key) + f" {count}")
    for line in after:
        print(f"after release: {line}")
    for line in problems:
        print(f"problem: {line}")
    if arguments.classes:
        with arguments.classes.open("w") as table:
            table.write("reset\tphase\tdomain\tcheck\tcell\tpin\tcount\n")
            for key, count in sorted(inside.items()):
                table.write("\t".join(key) + f"\t{count}\n")
    figures = (f"{len(rows)} violations, {sum(inside.values())} inside the reset windows in {len(inside)} classes, "
               f"{len(after)} after the synchronized release")
    if after or problems:
        print(f"FAIL timing checks: {figures}, {len(problems)} problems")
        return 1
    if needed:
        # A trace is asked for only where the run would otherwise pass.
        until = max(needed.values()) + PERIOD_PS
        arguments.needs.write_text("".join(f"instance {name}\n" for name in sorted(needed)) + f"until {until}\n")
        print(f"TRACE timing checks: {figures}, {sum(1 for row in rows if row[1] in needed)} of them on "
              f"{len(needed)} instances whose pins the SDF limits leave open, to be traced up to {until} ps")
        return 0
    print(f"PASS timing checks: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
