#!/usr/bin/env python3
"""Times in ns, as START:END, from each assertion of a reset in a bench case until its effects have settled."""

import sys
from pathlib import Path

PERIOD_NS = 8
FIRST_FALL_NS = 120
SETTLE_NS = 32
KIND_RESET = 4
KIND_CHANNEL_RESET = 5

# The bench holds both resets from the start until the falling edge of clk at 80 ns.
windows = ["0:80"]

# Events are applied on the falling edge of clk in their cycle, and cycle 0 has its falling edge at 120 ns.
cycle = 0
for line in Path(sys.argv[1], "timeline.hex").read_text().split():
    word = int(line, 16)
    cycle += word >> 48
    if (word >> 44) & 0xF in (KIND_RESET, KIND_CHANNEL_RESET):
        start = PERIOD_NS * cycle + FIRST_FALL_NS
        windows.append(f"{start}:{start + SETTLE_NS}")
print(" ".join(windows))
