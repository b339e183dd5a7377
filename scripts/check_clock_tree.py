#!/usr/bin/env python3
"""Holds the clock trees to the specification's insertion and skew limits, from the clock-tree stage's report."""

import re
import sys
from pathlib import Path

INSERTION_NS = 3.0
SKEW_NS = 0.6


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_clock_tree.py CLOCK_TREE_LOG")
    log = Path(sys.argv[1])
    if not log.is_file():
        sys.exit(f"FAIL {log}: no such log")

    # One line a corner for both trees with the SRAM clock pins, after repair
    pattern = re.compile(r"^repaired (\w+): both trees and the SRAM clock pins, insertion (\S+) to (\S+) ns, skew (\S+)$",
                         re.MULTILINE)
    corners = pattern.findall(log.read_text())
    if {corner for corner, *_ in corners} != {"slow", "fast"} or len(corners) != 2:
        sys.exit(f"FAIL {log}: expected one summary line for each of the slow and fast corners, found {len(corners)}")

    failed = False
    for corner, earliest, latest, skew in corners:
        try:
            earliest, latest, skew = float(earliest), float(latest), float(skew)
        except ValueError:
            sys.exit(f"FAIL {log}: unreadable figures for the {corner} corner")
        good = latest <= INSERTION_NS and skew <= SKEW_NS
        failed = failed or not good
        print(f"{'PASS' if good else 'FAIL'} {corner}: insertion {earliest:.3f} to {latest:.3f} ns "
              f"(at most {INSERTION_NS}), skew {skew:.3f} ns (at most {SKEW_NS})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
