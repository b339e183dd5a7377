#!/usr/bin/env python3
"""Deliberate test fault: moves the pin of m_axis_tvalid from the east edge to the west edge of a placed DEF."""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
pattern = re.compile(r"(- m_axis_tvalid \+ NET m_axis_tvalid.*?\+ (?:PLACED|FIXED) \( )(\d+)( \d+ \) )(\w+)", re.DOTALL)
moved, count = pattern.subn(lambda m: m.group(1) + "360" + m.group(3) + m.group(4), text, count=1)
if count != 1:
    sys.exit(f"{path}: no placed pin m_axis_tvalid")
path.write_text(moved)
