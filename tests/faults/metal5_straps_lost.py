#!/usr/bin/env python3
"""Deliberate test fault: moves every 2 um Metal5 strap of VDD in a placed DEF up to TopMetal2."""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
section = text.find("\nSPECIALNETS ")
start = text.find("\n    - VDD ", section)
if section < 0 or start < 0:
    sys.exit(f"{path}: no special net VDD")
end = text.index(";", start)
moved, count = re.subn(r"\b(ROUTED|NEW) Metal5 2000 ", r"\1 TopMetal2 2000 ", text[start:end])
if count == 0:
    sys.exit(f"{path}: VDD has no Metal5 strap")
path.write_text(text[:start] + moved + text[end:])
