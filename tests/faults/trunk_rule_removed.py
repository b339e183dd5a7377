#!/usr/bin/env python3
"""Deliberate test fault: takes the clock trunk rule off the clk root net of a routed DEF."""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
changed, count = re.subn(r"^(    - clk \( PIN clk \).*?) \+ NONDEFAULTRULE clock_trunk", r"\1", text, count=1,
                         flags=re.MULTILINE)
if count != 1:
    sys.exit(f"{path}: the clk net carries no rule clock_trunk")
path.write_text(changed)
