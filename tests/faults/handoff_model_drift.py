#!/usr/bin/env python3
"""Deliberate test fault: makes the model's clock-to-output time at m_axis_tvalid 100 ps longer in a read-back."""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
changed = re.sub(r"^(output m_axis_tvalid clk late )(\S+)$", lambda found: f"{found[1]}{float(found[2]) + 0.1:.4f}",
                 text, count=1, flags=re.M)
if changed == text:
    sys.exit(f"{path}: no late figure of m_axis_tvalid")
path.write_text(changed)
