#!/usr/bin/env python3
"""Deliberate test fault: writes one router violation into the detailed routing stage's log."""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
changed, count = re.subn(r"^router violations: \d+$", "router violations: 1", text, flags=re.MULTILINE)
if count != 1:
    sys.exit(f"{path}: no 'router violations' line")
path.write_text(changed)
