#!/usr/bin/env python3
"""Deliberate test fault: takes s_axil_bvalid out of the reset of the AXI4-Lite slave."""

import sys
from pathlib import Path

path = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("rtl/dfe_axil_slave.sv")
text = path.read_text()
branch = text.find("if (!aclk_rst_n) begin")
end = text.find("end else begin", branch)
line = "      s_axil_bvalid <= 1'b0;\n"
where = text.find(line, branch, end)
if branch < 0 or where < 0:
    sys.exit(f"{path}: no reset of s_axil_bvalid")
path.write_text(text[:where] + text[where + len(line):])
print(f"{path}: s_axil_bvalid has no reset")
