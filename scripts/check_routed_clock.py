#!/usr/bin/env python3
"""Holds the routed clock trees to the specification's insertion and skew limits, from the clock reports."""

import sys
from pathlib import Path

INSERTION_NS = 3.0
SKEW_NS = 0.6
CORNERS = ("slow", "fast")
CLOCKS = ("clk", "aclk")
SUMMARY_PREFIXES = ("clock ", "midway ", "latest ", "earliest ")


def fail(message):
    sys.exit(f"FAIL {message}")


def read_report(path):
    if not path.is_file():
        fail(f"{path}: no such report")
    lines = path.read_text().splitlines()
    if not lines or len(lines[0].split()) != 2 or lines[0].split()[0] != "corner":
        fail(f"{path}: no corner line at the top")
    corner = lines[0].split()[1]

    arrivals = {}
    pins = set()
    declared = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if fields and fields[0] == "sink":
            if len(fields) != 6 or fields[2] not in ("register", "SRAM"):
                fail(f"{path}:{number}: unreadable sink line")
            _, clock, kind, pin, early, late = fields
            try:
                early, late = float(early), float(late)
            except ValueError:
                fail(f"{path}:{number}: unreadable arrival")
            arrivals.setdefault(clock, []).append((late, early, kind, pin))
            pins.add(pin)
        elif fields and fields[0] == "unclocked":
            fail(f"{path}:{number}: no clock reaches {' '.join(fields[1:])}")
        elif line.endswith(": no sinks"):
            fail(f"{path}:{number}: {line}")
        elif line.startswith("end of report: "):
            try:
                declared = int(line.split()[3])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unreadable end line")
        elif not line.startswith(SUMMARY_PREFIXES):
            fail(f"{path}:{number}: unparsed line")

    # A report cut short has no end line, or fewer sinks than it counted
    if declared is None:
        fail(f"{path}: no end line")
    if declared != len(pins):
        fail(f"{path}: {len(pins)} sinks listed, {declared} counted")
    return corner, arrivals


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_routed_clock.py REPORT...")

    reports = {}
    for name in sys.argv[1:]:
        corner, arrivals = read_report(Path(name))
        if corner in reports:
            fail(f"{name}: a second report for the {corner} corner")
        reports[corner] = (name, arrivals)
    missing = [corner for corner in CORNERS if corner not in reports]
    if missing:
        fail(f"no report for the {' and '.join(missing)} corner")

    failed = False
    for corner in CORNERS:
        name, arrivals = reports[corner]
        for clock in CLOCKS:
            if not arrivals.get(clock):
                fail(f"{name}: no sinks of {clock}")
        if not any(kind == "SRAM" for sinks in arrivals.values() for _, _, kind, _ in sinks):
            fail(f"{name}: no SRAM clock pin among the sinks")

        groups = [(clock, arrivals[clock]) for clock in CLOCKS]
        groups.append(("both", [sink for clock in CLOCKS for sink in arrivals[clock]]))
        for title, sinks in groups:
            earliest = min(sinks)
            latest = max(sinks)
            skew = latest[0] - earliest[0]
            good = latest[0] <= INSERTION_NS and skew <= SKEW_NS
            failed = failed or not good
            print(f"{'PASS' if good else 'FAIL'} {corner} {title}: insertion {earliest[0]:.3f} to {latest[0]:.3f} ns "
                  f"(at most {INSERTION_NS}), skew {skew:.3f} ns (at most {SKEW_NS}), {len(sinks)} sinks, "
                  f"latest {latest[3]}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
