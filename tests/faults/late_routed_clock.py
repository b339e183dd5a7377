#!/usr/bin/env python3
"""Deliberate test fault: writes a late clock arrival of 3.5 ns at one clk register in a routed clock report."""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
changed, count = re.subn(r"^(sink clk register \S+ \S+ )\S+$", r"\g<1>3.5000", text, count=1, flags=re.MULTILINE)
if count != 1:
    sys.exit(f"{path}: no clk register among the sinks")
path.write_text(changed)
