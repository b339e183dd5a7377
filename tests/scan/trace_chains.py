#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced back from each scan_out to its scan_in."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.MULTILINE)
OUTPUTS = {"Q", "X", "Y"}


def net_name(text):
    return text.strip()


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    assigns = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
    return cells, drivers, assigns


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def trace(cells, drivers, assigns, chain):
    """Flops from scan_out back to scan_in; returns (flops in shift order, inverted, latches)."""
    net = assigns.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    flops = []
    latches = 0
    inverted = False
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen or net not in drivers:
            where = f"net {net}" if net not in drivers else f"a loop at {net}"
            raise ValueError(f"chain {chain} leaves the scan path at {where}")
        seen.add(net)
        name, _ = drivers[net]
        master, pins = cells[name]
        if is_scan_flop(master):
            flops.append(name)
            net = pins["SCD"]
        elif master.startswith("sg13g2_dllrq") or master.startswith("sg13g2_dlhq"):
            latches += 1
            net = pins["D"]
        elif master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate"):
            net = pins["A"]
        elif master.startswith("sg13g2_inv"):
            inverted = not inverted
            net = pins["A"]
        else:
            raise ValueError(f"chain {chain} passes through {master} {name}")
        net = assigns.get(net, net)
    flops.reverse()
    return flops, inverted, latches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=10)
    parser.add_argument("--plusargs", help="write the chain lengths as plusargs to this file")
    args = parser.parse_args()

    cells, drivers, assigns = read_netlist(args.netlist)
    scan_flops = {name for name, (master, _) in cells.items() if is_scan_flop(master)}
    on_chains = set()
    lines = []
    failed = False
    for chain in range(args.chains):
        try:
            flops, inverted, latches = trace(cells, drivers, assigns, chain)
        except ValueError as error:
            print(f"FAIL {error}")
            failed = True
            continue
        twice = on_chains.intersection(flops)
        if twice:
            print(f"FAIL chain {chain} shares {len(twice)} flops with another chain")
            failed = True
        on_chains.update(flops)
        print(f"chain {chain}: {len(flops)} flops, {latches} lockup latches{', inverted' if inverted else ''}")
        lines.append(f"+length{chain}={len(flops)}")
        lines.append(f"+inverted{chain}={int(inverted)}")
    missing = scan_flops - on_chains
    if missing:
        print(f"FAIL {len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
        failed = True
    print(f"{len(on_chains)} of {len(scan_flops)} scan flops on {args.chains} chains")
    if args.plusargs:
        Path(args.plusargs).write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
