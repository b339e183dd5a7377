#!/usr/bin/env python3
"""Deliberate test fault: puts the PN511 generator of releases 1.0 to 1.3 back into the reference model."""
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
edits = [
    ("state = 0b0_0000_0010", "state = 0b0_1000_0000"),
    ("(state >> 8) ^ (state >> 7) ^ (state >> 5) ^ (state >> 4) ^ (state >> 2) ^ (state >> 1)",
     "(state >> 8) ^ (state >> 6) ^ (state >> 5) ^ (state >> 3) ^ (state >> 2) ^ state"),
]
for new, old in edits:
    if text.count(new) != 1:
        sys.exit(f"{path}: the corrected generator line is not there once: {new}")
    text = text.replace(new, old)
path.write_text(text)
