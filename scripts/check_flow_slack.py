#!/usr/bin/env python3
"""Fails when a layout stage's log shows negative setup slack that signoff/pending does not list."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_flow_slack.py STAGE_LOG PENDING")
    log = Path(sys.argv[1])
    pending = Path(sys.argv[2])
    if not log.is_file():
        sys.exit(f"FAIL {log}: no such log")
    text = log.read_text()

    worst = re.findall(r"^worst slack max (\S+)$", text, re.MULTILINE)
    total = re.findall(r"^tns max (\S+)$", text, re.MULTILINE)
    if len(worst) != 1 or len(total) != 1:
        sys.exit(f"FAIL {log}: expected one 'worst slack max' and one 'tns max' line, found {len(worst)} and {len(total)}")
    try:
        wns = float(worst[0])
        tns = float(total[0])
    except ValueError:
        sys.exit(f"FAIL {log}: slack is not a number: {worst[0]}, {total[0]}")

    # A pending row for the flow's own slack has the key flow_setup
    listed = False
    if pending.is_file():
        for line in pending.read_text().splitlines():
            if line.split() and line.split()[0] == "flow_setup":
                listed = True

    print(f"{log.name}: worst setup slack {wns:.2f} ns, total {tns:.2f} ns")
    if wns < 0 and not listed:
        sys.exit("FAIL negative setup slack, and signoff/pending has no row flow_setup")
    if wns < 0:
        print("negative setup slack, listed in signoff/pending")
    print("PASS")


if __name__ == "__main__":
    main()
