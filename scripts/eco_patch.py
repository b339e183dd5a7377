#!/usr/bin/env python3
"""Functional patch of a routed netlist from two synthesized netlists.

The two syntheses differ in structure far beyond the change, so registers are compared by
function: every net of the three netlists is simulated on the same random values of the
boundary (ports and the outputs of registers, latches, clock gates and macros, which keep their
names). Registers whose inputs then differ between the base and the patched synthesis are the
changed ones. Their patched cones are copied into the routed netlist, reusing a routed net where
it gives the same values from the same boundary signals, and the gates of the base cones that are
left without loads are swept. Random values can miss a difference or pair two different nets, so
the result stands only on the equivalence proof of the patched layout with the patched RTL.
"""

import argparse
import random
import re
import sys
import zlib
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
BUS_ITEM = re.compile(r"\\\S+\s|[^,\s]+")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?);")


def fail(message):
    print(f"FAIL eco_patch: {message}")
    sys.exit(1)


def read_liberty(paths):
    """Pin directions by cell, and the cells that hold state."""
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                    sequential.add(cell)
                if cell and re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    sequential.add(cell)
    if not directions:
        fail("no cells read from the Liberty files")
    return directions, functions, sequential


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path, directions, sequential):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.directions = directions
        self.sequential = sequential
        self.read(path)

    def read(self, path):
        with open(path) as netlist:
            text = netlist.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\bendmodule\b", " ", text)
        for statement in text.split(";"):
            stripped = statement.strip()
            if not stripped or stripped.startswith("module ") or stripped.startswith("wire "):
                continue
            declaration = PORT_DECLARATION.match(stripped + ";")
            if declaration:
                self.declare_ports(declaration)
                continue
            if stripped.startswith("assign "):
                fail(f"{path}: assign statements are not read: {stripped[:120]}")
            self.add_instance(stripped)
        if not self.cells:
            fail(f"{path}: no instances read")

    def declare_ports(self, declaration):
        kind, high, low, names = declaration.groups()
        for name in (part.strip() for part in names.split(",")):
            name = net_name(name)
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in
                                                 range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            for bit in bits:
                (self.inputs if kind == "input" else self.outputs).add(bit)

    def add_instance(self, text):
        match = INSTANCE.match(text)
        if not match:
            fail(f"{self.path}: unparsed statement: {text.strip()[:120]}")
        cell, name = match.group(1), net_name(match.group(2))
        if cell not in self.directions and not re.search(r"\.\w+\s*\(", text[match.end():]):
            return
        if cell not in self.directions:
            fail(f"{self.path}: cell {cell} of {name} is not in the Liberty files")
        body = text[match.end():]
        pins = {}
        for pin, net in PIN.findall(body):
            if net.startswith("{"):
                bits = [net_name(item) for item in BUS_ITEM.findall(net[1:-1] + " ")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net_name(net)
        if len(re.findall(r"\.\w+\s*\(", body)) != len({pin.split("[")[0] for pin in pins}):
            fail(f"{self.path}: unparsed connection of {name}")
        self.cells[name] = cell
        self.pins[name] = pins
        for pin, net in pins.items():
            if not net:
                continue
            direction = self.directions[cell].get(pin, self.directions[cell].get(pin.split("[")[0]))
            if direction is None:
                fail(f"{self.path}: pin {pin} of {cell} is not in the Liberty files")
            if direction == "output":
                if net in self.drivers:
                    fail(f"{self.path}: net {net} has two drivers")
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def is_state(self, instance):
        cell = self.cells[instance]
        return cell in self.sequential or cell.startswith("RM_")

    def input_pins(self, instance):
        cell = self.cells[instance]
        return sorted(pin for pin, net in self.pins[instance].items()
                      if self.direction(cell, pin) != "output" and net)

    def direction(self, cell, pin):
        return self.directions[cell].get(pin, self.directions[cell].get(pin.split("[")[0]))


class Simulator:
    """Values of nets on random boundary values, WIDTH patterns at once"""

    WIDTH = 4096

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.value = {}
        self.mask = (1 << self.WIDTH) - 1

    def boundary(self, net):
        netlist = self.netlist
        if net in ("1'b0", "1'h0"):
            return "constant 0"
        if net in ("1'b1", "1'h1"):
            return "constant 1"
        if net not in netlist.drivers:
            return f"port {net}" if net in netlist.inputs else f"undriven {netlist.path} {net}"
        instance, pin = netlist.drivers[net]
        if netlist.is_state(instance):
            return f"state {instance}/{pin}"
        return None

    def boundary_value(self, key):
        if key == "constant 0":
            return 0
        if key == "constant 1":
            return self.mask
        return random.Random(zlib.crc32(key.encode())).getrandbits(self.WIDTH)

    def function(self, cell, pin):
        if (cell, pin) not in self.compiled:
            text = self.functions[cell].get(pin)
            if text is None or "I" in re.sub(r"[A-Z]\w*\d*_?\w*", lambda m: "" if m.group(0) != "IQ" and
                                               m.group(0) != "IQN" else "I", text):
                fail(f"no function for output {pin} of {cell}")
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
            expression = expression.replace("v['1']", "m").replace("v['0']", "0")
            self.compiled[(cell, pin)] = eval(f"lambda v, m: ({expression}) & m")
        return self.compiled[(cell, pin)]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            key = self.boundary(current)
            if key is not None:
                self.value[current] = self.boundary_value(key)
                stack.pop()
                continue
            instance, pin = self.netlist.drivers[current]
            inputs = [(input_pin, self.netlist.pins[instance][input_pin])
                      for input_pin in self.netlist.input_pins(instance)]
            waiting = [input_net for _, input_net in inputs if input_net not in self.value]
            if waiting:
                if len(stack) > 200000:
                    fail(f"{self.netlist.path}: a combinational loop through {current}")
                stack.extend(waiting)
                continue
            cell = self.netlist.cells[instance]
            values = {input_pin: self.value[input_net] for input_pin, input_net in inputs}
            self.value[current] = self.function(cell, pin)(values, self.mask)
            stack.pop()
        return self.value[net]

    def support(self, net):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.boundary(current)
            if key is not None:
                if not key.startswith("constant"):
                    found.add(key)
                continue
            instance, _ = self.netlist.drivers[current]
            stack.extend(self.netlist.pins[instance][pin] for pin in self.netlist.input_pins(instance))
        return frozenset(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--routed", required=True, help="routed netlist of the base")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True, help="database edits, written")
    parser.add_argument("--report", required=True, help="summary, written")
    parser.add_argument("--max-registers", type=int, default=64,
                        help="most registers whose fan-in may change")
    arguments = parser.parse_args()

    directions, functions, sequential = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, directions, sequential)
    patched = Netlist(arguments.patched, directions, sequential)
    routed = Netlist(arguments.routed, directions, sequential)

    base_values = Simulator(base, functions)
    patched_values = Simulator(patched, functions)
    routed_values = Simulator(routed, functions)

    base_registers = {name for name in base.cells if base.is_state(name)}
    patched_registers = {name for name in patched.cells if patched.is_state(name)}
    if base_registers != patched_registers:
        only_base = sorted(base_registers - patched_registers)[:5]
        only_patched = sorted(patched_registers - base_registers)[:5]
        fail(f"the syntheses hold different registers (base only {only_base}, patched only {only_patched})")

    # Registers whose inputs differ in structure
    changed = []
    for name in sorted(patched_registers):
        if base.cells[name].rsplit("_", 1)[0] != patched.cells[name].rsplit("_", 1)[0]:
            fail(f"register {name} is {base.cells[name]} in the base and {patched.cells[name]} patched")
        for pin in patched.input_pins(name):
            base_net = base.pins[name].get(pin)
            if base_net is None:
                fail(f"register {name} pin {pin} is unconnected in the base")
            if base_values.of(base_net) != patched_values.of(patched.pins[name][pin]):
                changed.append((name, pin))
    if not changed:
        fail("no register's fan-in differs between the syntheses")
    if len({name for name, _ in changed}) > arguments.max_registers:
        fail(f"{len({name for name, _ in changed})} registers differ, more than {arguments.max_registers}")

    # Routed nets by value, constants left out
    routed_by_value = defaultdict(list)
    for net in routed.drivers:
        value = routed_values.of(net)
        if value not in (0, routed_values.mask):
            routed_by_value[value].append(net)

    # Copy of the patched cones
    new_cells = []
    new_nets = {}
    routed_net = {}
    counter = [0]

    def routed_state_net(instance, pin):
        if instance not in routed.cells:
            fail(f"register {instance} is not in the routed netlist")
        net = routed.pins[instance].get(pin)
        if not net:
            fail(f"pin {pin} of {instance} is unconnected in the routed netlist")
        return net

    def build(net):
        if net in routed_net:
            return routed_net[net]
        boundary = patched_values.boundary(net)
        value = patched_values.of(net)
        candidates = [] if boundary is not None else [candidate for candidate in routed_by_value.get(value, [])
                                                      if candidate not in old_nets]
        support = patched_values.support(net) if candidates else None
        reused = next((candidate for candidate in candidates if routed_values.support(candidate) == support), None)
        if boundary is not None:
            kind, _, where = boundary.partition(" ")
            if kind == "state":
                instance, _, pin = where.rpartition("/")
                result = ("net", routed_state_net(instance, pin))
            elif kind == "port":
                result = ("net", where)
            elif kind == "constant":
                result = ("constant", where)
            else:
                fail(f"patched cone reads undriven net {net}")
        elif reused is not None:
            result = ("net", reused)
        else:
            instance, pin = patched.drivers[net]
            counter[0] += 1
            cell_name = f"{arguments.prefix}{counter[0]}"
            net_new = f"{arguments.prefix}net_{counter[0]}"
            connections = {pin: ("net", net_new)}
            routed_net[net] = ("net", net_new)
            for input_pin in patched.input_pins(instance):
                connections[input_pin] = build(patched.pins[instance][input_pin])
            new_cells.append((cell_name, patched.cells[instance], instance, connections))
            new_nets[net_new] = cell_name
            result = ("net", net_new)
        routed_net[net] = result
        return result

    old_nets = {routed.pins[name].get(pin) for name, pin in changed}
    reconnect = []
    for name, pin in changed:
        reconnect.append((name, pin, routed.pins[name].get(pin), build(patched.pins[name][pin])))

    # Loads of the routed netlist after the reconnection, and the gates of the old cones left dead
    loads = {net: len(pins) for net, pins in routed.loads.items()}
    for name, pin, old_net, new in reconnect:
        loads[old_net] -= 1
        if new[0] == "net" and new[1] in routed.drivers:
            loads[new[1]] = loads.get(new[1], 0) + 1
    for _, _, _, connections in new_cells:
        for kind, target in connections.values():
            if kind == "net" and target in routed.drivers:
                loads[target] = loads.get(target, 0) + 1

    cone = set()
    stack = [old_net for _, _, old_net, _ in reconnect]
    while stack:
        net = stack.pop()
        driver = routed.drivers.get(net)
        if driver is None or driver[0] in cone or routed.is_state(driver[0]):
            continue
        cone.add(driver[0])
        stack.extend(routed.pins[driver[0]][pin] for pin in routed.input_pins(driver[0]))

    swept = []
    changed_any = True
    while changed_any:
        changed_any = False
        for instance in sorted(cone - set(swept)):
            outputs = [net for pin, net in routed.pins[instance].items()
                       if routed.direction(routed.cells[instance], pin) == "output" and net]
            if any(loads.get(net, 0) > 0 or net in routed.outputs for net in outputs):
                continue
            swept.append(instance)
            changed_any = True
            for pin in routed.input_pins(instance):
                loads[routed.pins[instance][pin]] -= 1
    dead_nets = sorted({net for instance in swept for pin, net in routed.pins[instance].items()
                        if routed.direction(routed.cells[instance], pin) == "output" and net})

    # Database edits
    with open(arguments.tcl, "w") as script:
        script.write("# Generated by scripts/eco_patch.py; do not edit\n")
        script.write(f"# base {arguments.base}, patched {arguments.patched}, routed {arguments.routed}\n")
        script.write("set eco_cells {}\nset eco_swept {}\nset eco_nets {}\n")
        for net in sorted(new_nets):
            script.write(f"eco_create_net {{{net}}}\n")
        for cell_name, cell, source, connections in new_cells:
            script.write(f"eco_create_cell {{{cell_name}}} {cell} {{{source}}}\n")
            for pin, (kind, target) in sorted(connections.items()):
                script.write(f"eco_connect {{{cell_name}}} {pin} {kind} {{{target}}}\n")
        for name, pin, old_net, (kind, target) in reconnect:
            script.write(f"eco_reconnect {{{name}}} {pin} {{{old_net}}} {kind} {{{target}}}\n")
        for instance in swept:
            script.write(f"eco_sweep {{{instance}}}\n")
        for net in dead_nets:
            script.write(f"eco_sweep_net {{{net}}}\n")

    with open(arguments.report, "w") as report:
        report.write(f"registers changed: {len({name for name, _ in changed})}\n")
        for name, pin in changed:
            report.write(f"  changed {name} {pin}\n")
        report.write(f"cells added: {len(new_cells)}\n")
        for cell_name, cell, source, connections in new_cells:
            report.write(f"  added {cell_name} {cell} (patched {source})\n")
        report.write(f"base cone cells: {len(cone)}\n")
        report.write(f"cells swept: {len(swept)}\n")
        for instance in swept:
            report.write(f"  swept {instance} {routed.cells[instance]}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
