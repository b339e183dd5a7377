#!/usr/bin/env python3
"""Deliberate test fault: puts the PN511 generator of releases 1.0 to 1.3 back into the estimator."""
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
edits = [
    ("pn_register <= 9'b0_0000_0010;", "pn_register <= 9'b0_1000_0000;"),
    ("pn_register[8] ^ pn_register[7] ^ pn_register[5] ^ pn_register[4] ^ pn_register[2] ^ pn_register[1]",
     "pn_register[8] ^ pn_register[6] ^ pn_register[5] ^ pn_register[3] ^ pn_register[2] ^ pn_register[0]"),
]
for new, old in edits:
    if text.count(new) != 1:
        sys.exit(f"{path}: the corrected generator line is not there once: {new}")
    text = text.replace(new, old)
path.write_text(text)
