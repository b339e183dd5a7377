"""Flat gate-level netlist with the cells' Liberty and LEF views, and the logic cones between registers."""

import re
from collections import defaultdict

CELL_LIBERTY = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
CELL_LEF = "/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
SRAM_MASTERS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
                "RM_IHPSG13_2P_512x16_c2_bm_bist"]


class Master:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.outputs = set()
        self.clocks = set()
        self.sequential = False
        self.macro = name.startswith("RM_")

    def is_output(self, pin):
        if self.macro:
            return "DOUT" in pin
        return pin in self.outputs


def read_masters(liberty=CELL_LIBERTY, lef=CELL_LEF):
    """Output pins, clock pins and storage of every cell from the top-level groups of its Liberty cell, and its
    area as the LEF's width by height, which the floorplan and the sign-off's cell area count."""
    masters = {name: Master(name) for name in SRAM_MASTERS}
    depth = 0
    cell = None
    pin = None
    for line in open(liberty):
        text = line.split("/*")[0]
        opened = text.count("{")
        if depth == 1 and opened:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)", text)
            cell = masters.setdefault(match.group(1), Master(match.group(1))) if match else None
        elif depth == 2 and cell is not None:
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)", text)
            if opened and match:
                pin = match.group(1)
            elif opened and re.match(r"\s*(ff|latch|statetable)\s*\(", text):
                cell.sequential = True
            elif "clock_gating_integrated_cell" in text:
                cell.sequential = True
        elif depth == 3 and cell is not None and pin is not None:
            if re.match(r'\s*direction\s*:\s*"?output', text):
                cell.outputs.add(pin)
            elif re.match(r'\s*clock\s*:\s*"?true', text):
                cell.clocks.add(pin)
        depth += opened - text.count("}")
        if depth < 3:
            pin = None
    for block in open(lef).read().split("\nMACRO ")[1:]:
        size = re.search(r"\bSIZE ([\d.]+) BY ([\d.]+)", block)
        if size and block.split()[0] in masters:
            masters[block.split()[0]].area = float(size.group(1)) * float(size.group(2))
    missing = [name for name, master in masters.items() if not master.macro and not master.area]
    if missing:
        raise SystemExit(f"no LEF size for {', '.join(missing)}")
    return masters


def scan_twin(master, masters):
    """The scan flip-flop that scan insertion puts in place of a flip-flop, as the floorplan counts it."""
    twin = re.sub(r"^sg13g2_(df\w+)$", r"sg13g2_s\1", master.name)
    return masters.get(twin, master)


class Netlist:
    """Instances, and for each net its driver and its loads, each as an (instance, pin) pair."""

    def __init__(self, path, masters):
        self.cell = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.ports = {}
        declarations = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?);", body, re.M)
        for direction, high, low, name in declarations:
            bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
            for bit in bits:
                self.ports[bit] = direction
                if direction == "input":
                    self.driver[bit] = ("", bit)
        pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
        for statement in body.split(";"):
            match = re.match(r"\s*(\w+)\s+(\\\S+\s|\S+)\s*\(", statement)
            if not match or match.group(1) not in masters:
                continue
            master = masters[match.group(1)]
            instance = match.group(2).strip().lstrip("\\")
            self.cell[instance] = master
            self.pins[instance] = {}
            for pin, nets in pin_pattern.findall(statement[match.end() - 1:]):
                if nets.startswith("{"):
                    bits = nets.strip("{}").split(",")
                    connections = [(f"{pin}[{len(bits) - 1 - index}]", net) for index, net in enumerate(bits)]
                else:
                    connections = [(pin, nets)]
                for pin_bit, net in connections:
                    net = net.strip().lstrip("\\")
                    if "'" in net:
                        continue
                    self.pins[instance][pin_bit] = net
                    if master.is_output(pin_bit):
                        self.driver[net] = (instance, pin_bit)
                    else:
                        self.loads[net].append((instance, pin_bit))
        for bit, direction in self.ports.items():
            if direction == "output":
                self.loads[bit].append(("", bit))

    def combinational(self, instance):
        master = self.cell.get(instance)
        return master is not None and not master.sequential and not master.macro

    def outputs(self, instance):
        master = self.cell[instance]
        return [net for pin, net in self.pins[instance].items() if master.is_output(pin)]

    def inputs(self, instance):
        master = self.cell[instance]
        return [net for pin, net in self.pins[instance].items()
                if not master.is_output(pin) and pin not in master.clocks]


def forward_labels(netlist, label_of_endpoint):
    """For every combinational instance, the labels of the endpoints that its outputs reach."""
    memo = {}

    def net_labels(net):
        labels = set()
        for instance, pin in netlist.loads.get(net, ()):
            if netlist.combinational(instance):
                labels |= memo[instance]
            else:
                label = label_of_endpoint(instance, pin)
                if label:
                    labels.add(label)
        return labels

    _walk(netlist, memo, net_labels, netlist.outputs, lambda instance: [
        load for net in netlist.outputs(instance) for load, _ in netlist.loads.get(net, ())])
    return memo


def backward_labels(netlist, label_of_startpoint):
    """For every combinational instance, the labels of the startpoints that reach its inputs."""
    memo = {}

    def net_labels(net):
        instance, pin = netlist.driver.get(net, (None, None))
        if instance is None:
            return set()
        if netlist.combinational(instance):
            return memo[instance]
        label = label_of_startpoint(instance, pin)
        return {label} if label else set()

    _walk(netlist, memo, net_labels, netlist.inputs, lambda instance: [
        netlist.driver[net][0] for net in netlist.inputs(instance) if net in netlist.driver])
    return memo


def _walk(netlist, memo, net_labels, nets_of, neighbours):
    # Depth-first without recursion; each instance is finished once its neighbours are
    for root in netlist.cell:
        if root in memo or not netlist.combinational(root):
            continue
        stack = [(root, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance in memo:
                continue
            if expanded:
                labels = set()
                for net in nets_of(instance):
                    labels |= net_labels(net)
                memo[instance] = frozenset(labels)
                continue
            stack.append((instance, True))
            for other in neighbours(instance):
                if netlist.combinational(other) and other not in memo:
                    stack.append((other, False))


def read_slacks(path):
    """Worst hold slack of each endpoint over both modes, from hold_slack.tcl's lines."""
    slacks = {}
    for line in open(path):
        endpoint, _, slack = line.split()[:3]
        slacks[endpoint] = min(float(slack), slacks.get(endpoint, float(slack)))
    return slacks
