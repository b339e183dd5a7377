#!/usr/bin/env python3
"""Hold buffers of a routed netlist by the endpoints they serve and by the stage that added them.

Each hold buffer (instance hold<N>) is traced forward through further hold buffers and logic to the register,
SRAM or port pins it reaches. The stage is the first stage database whose list (hold_instances.tcl) holds the
buffer. With --slack, each stage's endpoints are matched with their hold slack before that stage
(hold_slack.tcl on the stage's input), and --after gives each class's worst slack after a stage.
"""

import argparse
import collections
import re

import cones

STAGES = {"7_clock_tree": "clock tree", "8_global_route": "global route", "9_route_repair": "route repair",
          "9_route_eco": "route ECO"}
MARGINS = {"route repair": 0.055, "route ECO": 0.01}
CLASSES = ["SRAM inputs", "scan shift", "register file", "self-test", "datapath and ports"]


def endpoint_class(netlist, instance, pin):
    if instance and netlist.cell[instance].macro:
        return "SRAM inputs"
    if pin in ("SCD", "SCE"):
        return "scan shift"
    if instance.startswith("u_regs."):
        return "register file"
    if instance.startswith("u_mbist."):
        return "self-test"
    return "datapath and ports"


def endpoint_name(instance, pin):
    return f"{instance}/{pin}" if instance else pin


def reached(netlist, buffer):
    endpoints = set()
    seen = {buffer}
    stack = [buffer]
    while stack:
        for net in netlist.outputs(stack.pop()):
            for instance, pin in netlist.loads.get(net, ()):
                if netlist.combinational(instance):
                    if instance not in seen:
                        seen.add(instance)
                        stack.append(instance)
                else:
                    endpoints.add((instance, pin))
    return endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("lists", help="stem of the stage lists, stem<stage>.txt")
    parser.add_argument("--slack", nargs=2, action="append", default=[], metavar=("STAGE", "FILE"),
                        help="hold slack before a stage (9_route_repair or 9_route_eco)")
    parser.add_argument("--after", nargs=2, action="append", default=[], metavar=("STAGE", "FILE"),
                        help="hold slack after a stage, for the worst slack of each class")
    args = parser.parse_args()

    masters = cones.read_masters()
    netlist = cones.Netlist(args.netlist, masters)

    stage_of = {}
    for stage in STAGES:
        for line in open(f"{args.lists}{stage}.txt"):
            stage_of.setdefault(line.split()[0], STAGES[stage])
    slack_before = {}
    for stage, path in args.slack:
        slack_before[STAGES[stage]] = cones.read_slacks(path)

    # Self-test or functional startpoints behind each buffer
    def startpoint_label(instance, pin):
        return "self-test" if instance.startswith("u_mbist.") else "functional"
    sources = cones.backward_labels(netlist, startpoint_label)

    buffers = collections.Counter()
    area = collections.Counter()
    served = collections.defaultdict(set)
    several = 0
    sram = collections.Counter()
    for buffer in sorted(instance for instance in netlist.cell if re.fullmatch(r"hold\d+", instance)):
        stage = stage_of[buffer]
        endpoints = reached(netlist, buffer)
        classes = {endpoint_class(netlist, *endpoint) for endpoint in endpoints}
        several += len(classes) > 1
        group = next(name for name in CLASSES if name in classes)
        buffers[group, stage] += 1
        area[group, stage] += netlist.cell[buffer].area
        for endpoint in endpoints:
            served[endpoint_class(netlist, *endpoint), stage].add(endpoint_name(*endpoint))
        if group == "SRAM inputs":
            pins = {re.sub(r"\[\d+\]$", "", pin) for instance, pin in endpoints
                    if instance and netlist.cell[instance].macro}
            leg = {frozenset({"self-test"}): "self-test only", frozenset({"functional"}): "functional only"}.get(
                sources[buffer], "both, after the multiplexer")
            sram["/".join(sorted(pins)), leg, stage] += 1

    stages = [name for name in STAGES.values() if any(key[1] == name for key in buffers)]
    print(f"hold buffers: {sum(buffers.values())}, {sum(area.values()):.1f} um2; "
          f"{several} reach endpoints of more than one class, counted under the first")
    print("class | " + " | ".join(f"{stage} buffers, um2" for stage in stages) + " | all buffers, um2")
    for group in CLASSES + ["all"]:
        keys = [(name, stage) for name in (CLASSES if group == "all" else [group]) for stage in stages]
        cells = [f"{sum(buffers[k] for k in keys if k[1] == stage)}, "
                 f"{sum(area[k] for k in keys if k[1] == stage):.1f}" for stage in stages]
        print(f"{group} | " + " | ".join(cells) +
              f" | {sum(buffers[k] for k in keys)}, {sum(area[k] for k in keys):.1f}")

    print("\nclass | stage | endpoints served | of them under the stage's margin before it | of them under 0.1 ns "
          "| all endpoints under the margin before it | all under 0.1 ns")
    for stage in stages:
        slacks = slack_before.get(stage)
        every = collections.Counter()
        for name, value in (slacks or {}).items():
            instance, pin = name.rsplit("/", 1) if "/" in name else ("", name)
            if instance and instance not in netlist.cell:
                continue
            group = endpoint_class(netlist, instance, pin)
            every[group, "margin"] += value < MARGINS[stage]
            every[group, "0.1"] += value < 0.1
        for group in CLASSES:
            endpoints = served.get((group, stage), set())
            if not endpoints and not every[group, "0.1"]:
                continue
            if slacks is None:
                print(f"{group} | {stage} | {len(endpoints)} | | | |")
                continue
            print(f"{group} | {stage} | {len(endpoints)} | "
                  f"{sum(1 for name in endpoints if slacks.get(name, 1.0) < MARGINS[stage])} | "
                  f"{sum(1 for name in endpoints if slacks.get(name, 1.0) < 0.1)} | "
                  f"{every[group, 'margin']} | {every[group, '0.1']}")

    for stage, path in args.after:
        print(f"\nclass | worst hold slack after {STAGES[stage]} (ns) | endpoints under 0.1 ns")
        worst = {}
        under = collections.Counter()
        for name, value in cones.read_slacks(path).items():
            instance, pin = name.rsplit("/", 1) if "/" in name else ("", name)
            if instance and instance not in netlist.cell:
                continue
            group = endpoint_class(netlist, instance, pin)
            worst[group] = min(value, worst.get(group, value))
            under[group] += value < 0.1
        for group in CLASSES:
            if group in worst:
                print(f"{group} | {worst[group]:.4f} | {under[group]}")

    print("\nSRAM hold buffers | pins | startpoints | stage | buffers")
    for (pins, leg, stage), count in sorted(sram.items(), key=lambda item: (-item[1], item[0])):
        print(f"{pins} | {leg} | {stage} | {count}")


if __name__ == "__main__":
    main()
