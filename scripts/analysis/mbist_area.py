#!/usr/bin/env python3
"""Cell area of the memory self-test by part, from a flat netlist.

Flip-flops carry their RTL names, so they are sorted by name. Logic cells carry none, so each is sorted by the
registers, SRAM pins and ports that its cone reaches (endpoints) and that reach it (startpoints): logic that only
feeds self-test flip-flops belongs to their part, logic that only the self-test drives and that ends at SRAM pins
is the test drive, and logic where self-test and functional startpoints meet ahead of SRAM pins is the wrappers'
multiplexers. Area is the LEF's width by height, with flip-flops counted as their scan twins, as the floorplan
counts it.
"""

import argparse
import collections
import re

import cones

SELF_TEST = ("sequencers", "collars", "control")
PARTS = [
    "sequencers", "collars", "control", "shared by self-test parts", "test drive to SRAM pins",
    "wrapper multiplexers", "register file, self-test", "datapath hold", "other, partly self-test",
    "SRAM drive, functional", "register file and slave, functional", "scan chains", "rest of the block",
]


def region(instance):
    """Part of a flip-flop, by its name."""
    if instance.startswith(("u_mbist.u_wide.", "u_mbist.u_delay.", "u_mbist.u_history.")):
        return "sequencers"
    if instance.startswith(("u_mbist.g_wide", "u_mbist.g_history")):
        return "collars"
    if instance.startswith("u_mbist."):
        return "control"
    if instance.startswith("u_regs."):
        return "regs"
    return "datapath"


def part_of_logic(ends, starts):
    """Part of a logic cell from the labels of its endpoints and startpoints."""
    test_ends = ends & set(SELF_TEST)
    test_starts = starts & set(SELF_TEST)
    if ends and ends <= {"scan"}:
        return "scan chains"
    if ends and ends <= set(SELF_TEST):
        if not test_starts:
            return "register file, self-test" if "regs" in starts else "control"
        return next(iter(ends)) if len(ends) == 1 else "shared by self-test parts"
    if starts and starts <= set(SELF_TEST):
        if "sram" in ends:
            return "test drive to SRAM pins"
        if "regs" in ends:
            return "register file, self-test"
        return "datapath hold" if "reset" in ends else "control"
    if test_starts:
        if ends <= {"sram"}:
            return "wrapper multiplexers"
        if ends <= {"regs"}:
            return "register file, self-test"
        if ends <= {"datapath", "reset", "scan"}:
            return "datapath hold"
        return "other, partly self-test"
    if test_ends:
        return "rest of the block"
    if ends and ends <= {"sram"}:
        return "SRAM drive, functional"
    if ends and ends <= {"regs"}:
        return "register file and slave, functional"
    return "rest of the block"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    masters = cones.read_masters()
    netlist = cones.Netlist(args.netlist, masters)

    def endpoint_label(instance, pin):
        if not instance:
            return "port"
        if netlist.cell[instance].macro:
            return "sram"
        if pin in ("SCD", "SCE"):
            return "scan"
        if pin.startswith(("RESET", "SET")):
            return "reset"
        return region(instance)

    def startpoint_label(instance, pin):
        if not instance:
            return "port"
        if netlist.cell[instance].macro:
            return "sram"
        return region(instance)

    ends = cones.forward_labels(netlist, endpoint_label)
    starts = cones.backward_labels(netlist, startpoint_label)
    macros = cones.forward_labels(netlist, lambda instance, pin: instance if netlist.cell.get(instance) and
                                  netlist.cell[instance].macro else None)

    cells = collections.Counter()
    area = collections.Counter()
    flops = collections.Counter()
    flop_area = collections.Counter()
    twin_extra = collections.Counter()
    holds = collections.Counter()
    hold_area = collections.Counter()
    shared = collections.Counter()
    for instance, master in netlist.cell.items():
        if master.macro or master.name.startswith(("sg13g2_fill_", "sg13g2_antenna")):
            continue
        counted = cones.scan_twin(master, masters)
        if master.sequential:
            part = {"regs": "register file and slave, functional", "datapath": "rest of the block"}.get(
                region(instance), region(instance))
            flops[part] += 1
            flop_area[part] += counted.area
            twin_extra[part] += counted.area - master.area
        else:
            part = part_of_logic(ends[instance], starts[instance])
            shared[part] += len(macros[instance]) > 1
            if re.fullmatch(r"hold\d+", instance):
                holds[part] += 1
                hold_area[part] += counted.area
        cells[part] += 1
        area[part] += counted.area

    columns = [(cells, "{}"), (area, "{:.1f}"), (flops, "{}"), (flop_area, "{:.1f}"), (twin_extra, "{:.1f}"),
               (holds, "{}"), (hold_area, "{:.1f}"), (shared, "{}")]
    print("part | cells | area (um2) | storage cells | their area (um2) | scan twins' share (um2) | hold buffers | "
          "their area (um2) | logic cells reaching more than one SRAM")
    test_parts = PARTS[:PARTS.index("other, partly self-test") + 1]
    for part, members in [(part, [part]) for part in PARTS] + [("self-test", test_parts), ("all", PARTS)]:
        print(" | ".join([part] + [style.format(sum(column[p] for p in members)) for column, style in columns]))


if __name__ == "__main__":
    main()
