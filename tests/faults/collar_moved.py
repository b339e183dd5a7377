#!/usr/bin/env python3
"""Deliberate test fault: moves the fail flag of the self-test collar of H2 to the middle of the die in a placed DEF."""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
pattern = re.compile(r"(- u_mbist\.g_history\\\[2\\\]\.u_collar\.fail\S* sg13g2_\w+ \+ PLACED \( )(\d+) (\d+)( \))")
moved, count = pattern.subn(lambda m: m.group(1) + "1380000 860000" + m.group(4), text, count=1)
if count != 1:
    sys.exit(f"{path}: no placed fail flag of the H2 collar")
path.write_text(moved)
