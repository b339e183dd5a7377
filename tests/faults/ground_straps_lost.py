#!/usr/bin/env python3
"""Deliberate test fault: moves every TopMetal1 wire of VSS in a routed DEF down to Metal5."""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
section = text.find("\nSPECIALNETS ")
start = text.find("\n    - VSS ", section)
if section < 0 or start < 0:
    sys.exit(f"{path}: no special net VSS")
end = text.index(";", start)
moved, count = re.subn(r"\b(ROUTED|NEW) TopMetal1 (\d+)", r"\1 Metal5 \2", text[start:end])
if count == 0:
    sys.exit(f"{path}: VSS has no TopMetal1 wire")
path.write_text(text[:start] + moved + text[end:])
