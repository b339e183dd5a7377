#!/usr/bin/env python3
"""Deliberate test fault: takes the clock trunk rule off the net from the clk input buffer in a routed DEF."""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
changed, count = re.subn(r"^(    - \S+ \( clk_input\S* X \).*?) \+ NONDEFAULTRULE clock_trunk", r"\1", text, count=1,
                         flags=re.MULTILINE)
if count != 1:
    sys.exit(f"{path}: the net of the clk input buffer carries no rule clock_trunk")
path.write_text(changed)
