#!/usr/bin/env python3
"""Deliberate test fault: makes the model's late clock-to-output time at m_axis_tvalid 2 ps shorter than the flat
netlist's in a fast read-back, well within what the read-back once let pass."""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
flat = re.search(r"^output m_axis_tvalid clk late (\S+)$", path.with_name(path.name.replace("_model_", "_flat_"))
                 .read_text(), re.M)
if not flat:
    sys.exit(f"{path}: no flat late figure of m_axis_tvalid beside it")
text = path.read_text()
changed = re.sub(r"^(output m_axis_tvalid clk late )(\S+)$", lambda found: f"{found[1]}{float(flat[1]) - 0.002:.4f}",
                 text, count=1, flags=re.M)
if changed == text:
    sys.exit(f"{path}: no late figure of m_axis_tvalid")
planted = path.with_name(path.name + ".planted")
planted.write_text(changed)
planted.replace(path)
