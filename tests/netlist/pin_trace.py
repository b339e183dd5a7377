#!/usr/bin/env python3
"""Writes a testbench module that reports the nets on the timing-check pins of the instances listed, in reset windows."""

import argparse
import re
import sys
from pathlib import Path

from timing_checks import CHECKED_PINS, bits, read_netlist


def reference(net, vectors):
    """Hierarchical name of a net of the netlist, as a bit of a declared vector or as a plain or escaped name."""
    found = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", net)
    if (found and found.group(1) in vectors) or re.fullmatch(r"[A-Za-z_]\w*", net):
        return f"dfe_tb.dut.{net}"
    return f"dfe_tb.dut.\\{net} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("needs", type=Path, help="list of the timing checks: one instance a line, as 'instance NAME'")
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    names = [line.split(None, 1)[1] for line in arguments.needs.read_text().splitlines() if line.startswith("instance ")]
    instances = read_netlist(arguments.netlist)
    missing = [name for name in names if name not in instances]
    if not names or missing:
        sys.exit(f"FAIL {arguments.needs}: {'no instance listed' if not names else 'not in the netlist: ' + missing[0]}")
    nets = sorted({net for name in names for pin, connection in instances[name][1].items() if pin in CHECKED_PINS
                   for net in bits(connection) if net})
    vectors = set(re.findall(r"^\s*(?:input|output|inout|wire)\s*\[\d+:\d+\]\s*(\w+)\s*;",
                             arguments.netlist.read_text(), re.MULTILINE))

    # A net reached by a hierarchical name loses the simulator's optimizations, which costs about half as much
    # time again with every such net of the design, so only the listed instances are traced.
    lines = ["`timescale 1ps / 1ps", "", "module dfe_tb_pin_trace;", ""]
    for net in nets:
        name = reference(net, vectors)
        lines.append(f"  always @({name}) if (dfe_tb.u_reset_trace.open) $display(\"PIN %b %0d {net}\", {name}, $time);")
    lines += ["", "endmodule", "", "bind dfe_tb dfe_tb_pin_trace u_pin_trace ();", ""]
    arguments.output.write_text("\n".join(lines))
    print(f"{len(nets)} nets of {len(names)} instances traced")


if __name__ == "__main__":
    main()
