#!/usr/bin/env python3
"""Deliberate test fault: closes TopMetal2 over the block in its abstract."""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
changed = re.sub(r"^(  OBS\s*\n)", rf"\1    LAYER TopMetal2 ;\n     RECT  0 0 {size[1]} {size[2]} ;\n", text, count=1,
                 flags=re.M) if size else text
if changed == text:
    sys.exit(f"{path}: no SIZE or OBS to damage")
path.write_text(changed)
