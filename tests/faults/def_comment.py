#!/usr/bin/env python3
"""Deliberate test fault: adds a comment line to a DEF, which changes its hash and nothing else."""
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
if not text.startswith("VERSION"):
    sys.exit(f"{path}: not a DEF that starts with VERSION")
path.write_text("# deliberate test fault\n" + text)
