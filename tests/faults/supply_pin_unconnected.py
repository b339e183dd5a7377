#!/usr/bin/env python3
"""Deliberate test fault: leaves the VDDARRAY! pins of the SRAMs off the VDD net of a routed DEF."""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
changed, count = re.subn(r"^(    - VDD .*?) \( \* VDDARRAY! \)", r"\1", text, count=1, flags=re.MULTILINE)
if count != 1:
    sys.exit(f"{path}: the VDD net does not connect VDDARRAY!")
path.write_text(changed)
