#!/usr/bin/env python3
"""Deliberate test fault: ties low the scan enable of the flop halfway along chain 4 of a stitched netlist."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan"))
from trace_chains import read_netlist, trace  # noqa: E402

path = Path(sys.argv[1])
cells, drivers, assigns = read_netlist(path)
flops, _, _ = trace(cells, drivers, assigns, 4)
victim = flops[len(flops) // 2]

text = path.read_text()
found = re.search(r"\s" + re.escape(victim) + r"\s*\(", text)
if not found:
    sys.exit(f"{path}: no instance {victim}")
start = found.start()
end = text.index(");", start)
body, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(1'b0)", text[start:end], count=1)
if count != 1:
    sys.exit(f"{path}: no scan enable on {victim}")
path.write_text(text[:start] + body + text[end:])
print(f"scan enable of {victim.strip()} tied low")
