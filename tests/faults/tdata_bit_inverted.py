#!/usr/bin/env python3
"""Deliberate test fault: inverts bit 3 of m_axis_tdata in a routed netlist while m_axis_tvalid is high."""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
net = "fault_tdata_3_inverted"
text = path.read_text()


# output buffer of a port, and the net at its input
def port_buffer(port):
    found = re.search(r"\n\s*sg13g2_buf_\w+\s+(\S+)\s*\(([^;]*?)\.X\(" + re.escape(port) + r"\)\);", text)
    if not found:
        sys.exit(f"{path}: no buffer drives {port}")
    source = re.search(r"\.A\(([^()]*)\)", found.group(2))
    if not source:
        sys.exit(f"{path}: no input on {found.group(1)}")
    return found, source


# Only the bit of a valid symbol is inverted, so that the output still holds steady between symbols.
driver, source = port_buffer("m_axis_tdata[3]")
_, valid = port_buffer("m_axis_tvalid")

body = driver.group(0).replace(source.group(0), f".A({net})", 1)
text = text[:driver.start()] + body + text[driver.end():]
first_wire = text.index("\n wire ")
text = text[:first_wire] + f"\n wire {net};" + text[first_wire:]
last = text.rindex("endmodule")
gate = f" sg13g2_xor2_1 fault_inverter (.A({source.group(1)}),\n    .B({valid.group(1)}),\n    .X({net}));\n"
text = text[:last] + gate + text[last:]
path.write_text(text)
print(f"m_axis_tdata[3] inverted while valid, after {source.group(1).strip()}, ahead of {driver.group(1)}")
