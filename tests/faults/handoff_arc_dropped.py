#!/usr/bin/env python3
"""Deliberate test fault: drops the setup and hold arcs of s_axis_tvalid from a timing model."""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
pin = re.search(r'^    pin\("s_axis_tvalid"\) \{\n.*?^    \}\n', text, re.S | re.M)
if not pin:
    sys.exit(f"{path}: no pin s_axis_tvalid")
kept = re.sub(r"^      timing\(\) \{\n.*?^      \}\n", "", pin[0], flags=re.S | re.M)
if kept == pin[0]:
    sys.exit(f"{path}: s_axis_tvalid has no timing group")
path.write_text(text[:pin.start()] + kept + text[pin.end():])
