#!/usr/bin/env python3
"""Deliberate test fault: takes the bvalid flop out of the reset of the AXI4-Lite slave."""

import sys
from pathlib import Path

path = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("rtl/dfe_axil_slave.sv")
text = path.read_text()
branch = text.find("if (aclk_axi_reset) begin")
end = text.find("end else begin", branch)
line = "      bvalid_register <= 1'b0;\n"
where = text.find(line, branch, end)
if branch < 0 or where < 0:
    sys.exit(f"{path}: no reset of bvalid_register")
path.write_text(text[:where] + text[where + len(line):])
print(f"{path}: bvalid_register has no reset")
