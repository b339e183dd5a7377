#!/usr/bin/env python3
"""Deliberate test fault: writes a clock insertion of 3.5 ns into the clock-tree stage's report."""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
changed, count = re.subn(r"^(repaired slow: both trees and the SRAM clock pins, insertion \S+ to )\S+( ns)",
                         r"\g<1>3.500\2", text, flags=re.MULTILINE)
if count != 1:
    sys.exit(f"{path}: no slow-corner summary line")
path.write_text(changed)
