#!/usr/bin/env python3
"""Deliberate test fault: writes a negative setup slack into a placement log."""

import sys
from pathlib import Path

path = Path(sys.argv[1])
lines = path.read_text().splitlines()
changed = [("worst slack max -0.50" if line.startswith("worst slack max ") else line) for line in lines]
if changed == lines:
    sys.exit(f"{path}: no 'worst slack max' line")
path.write_text("\n".join(changed) + "\n")
