#!/usr/bin/env python3
"""Deliberate test fault: takes the wiring off the first routed signal net of a routed DEF."""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    sys.exit(f"{path}: no NETS section")

statements = text[start:end].split("\n    - ")
for number, statement in enumerate(statements[1:], 1):
    header, routed, _ = statement.partition("\n      + ROUTED ")
    if routed and "+ USE SIGNAL" in header and len(re.findall(r"\( \S+ \S+ \)", header)) >= 2:
        statements[number] = header + " ;"
        print(f"{path}: net {header.split()[0]} has no wiring")
        break
else:
    sys.exit(f"{path}: no routed signal net with two or more pins")
path.write_text(text[:start] + "\n    - ".join(statements) + text[end:])
