#!/usr/bin/env python3
"""Scan chain hops by where their two flip-flops meet in the clock tree, with their hold slack before route
repair and the hold buffers that the layout put on them.

A hop runs from a flip-flop's Q, through buffers only, to the next flip-flop's SCD. Its flip-flops share a leaf
when one clock buffer drives both, a parent when the leaves' drivers hang from one buffer, and are apart
otherwise. Skew is the capture flip-flop's early clock arrival less the launching one's (clock_arrival.tcl).
"""

import argparse
import collections
import re

import cones



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the routed netlist")
    parser.add_argument("slack", help="hold slack before route repair (hold_slack.tcl)")
    parser.add_argument("arrivals", help="early clock arrivals (clock_arrival.tcl)")
    args = parser.parse_args()

    masters = cones.read_masters()
    netlist = cones.Netlist(args.netlist, masters)
    slack = cones.read_slacks(args.slack)
    arrival = {line.split()[0].rsplit("/", 1)[0]: float(line.split()[1]) for line in open(args.arrivals)}

    def clock_driver(instance):
        master = netlist.cell[instance]
        pins = [pin for pin in netlist.pins[instance] if pin in master.clocks] or ["A"]
        driver = netlist.driver.get(netlist.pins[instance].get(pins[0]))
        return driver[0] if driver else None

    hops = collections.Counter()
    tight = collections.Counter()
    buffers = collections.Counter()
    area = collections.Counter()
    skews = collections.Counter()
    skew_tight = collections.Counter()
    for capture, master in netlist.cell.items():
        if not master.sequential or "SCD" not in netlist.pins[capture]:
            continue
        on_hop = []
        driver = netlist.driver.get(netlist.pins[capture]["SCD"])
        while driver and driver[0] and netlist.combinational(driver[0]) and len(netlist.inputs(driver[0])) == 1:
            on_hop.append(driver[0])
            driver = netlist.driver.get(netlist.inputs(driver[0])[0])
        if not driver or not driver[0] or not netlist.cell[driver[0]].sequential:
            continue
        launch = driver[0]
        leaves = clock_driver(launch), clock_driver(capture)
        if leaves[0] == leaves[1]:
            relation = "same leaf"
        elif clock_driver(leaves[0]) == clock_driver(leaves[1]):
            relation = "same parent"
        else:
            relation = "apart"
        under = slack.get(f"{capture}/SCD", 1.0) < 0.1
        hops[relation] += 1
        tight[relation] += under
        for cell in on_hop:
            if re.fullmatch(r"hold\d+", cell):
                buffers[relation] += 1
                area[relation] += netlist.cell[cell].area
        if launch in arrival and capture in arrival:
            step = min(max(int((arrival[capture] - arrival[launch]) // 0.02), -1), 3)
            skews[step] += 1
            skew_tight[step] += under

    print("flip-flops of the hop | hops | under 0.1 ns before route repair | hold buffers | their area (um2)")
    for relation in ["same leaf", "same parent", "apart"]:
        print(f"{relation} | {hops[relation]} | {tight[relation]} | {buffers[relation]} | {area[relation]:.1f}")
    print(f"all | {sum(hops.values())} | {sum(tight.values())} | {sum(buffers.values())} | {sum(area.values()):.1f}")
    print("\ncapture less launch clock, early (ns) | hops | under 0.1 ns before route repair")
    for step in sorted(skews):
        if step < 0:
            label = "below 0"
        elif step < 3:
            label = f"{step * 0.02:.2f} to {(step + 1) * 0.02:.2f}"
        else:
            label = "0.06 and more"
        print(f"{label} | {skews[step]} | {skew_tight[step]}")


if __name__ == "__main__":
    main()
