#!/usr/bin/env python3
"""Raises or lowers the arcs of a written timing model so that each bounds the routed block's own timing.

slews MODEL prints the edge rates of the model's tables, a line each: the clock's in its clock-to-output tables, the
clock's in its setup and hold tables, and then each input's own in its setup and hold tables. apply MODEL BOUNDS
OUTPUT writes the model with each late clock-to-output, setup and hold arc raised, and each early clock-to-output arc
lowered, by what the block's figures in BOUNDS (flow/handoff_bounds.tcl) ask, and by a guard. Setup and hold entries
also take the error of a straight line between the block's figures at neighbouring entries, since a timer
interpolates."""

import argparse
import math
import re
import sys
from collections import defaultdict

# The writer's clock-to-output tables differ from the block by up to 0.6 ps at the read-back's points, and the block's
# own figures are rounded, so every arc keeps this much more, ns.
GUARD = 0.001

CLOCKED = ("rising_edge", "falling_edge")
CHECKS = {"setup_rising": "setup", "setup_falling": "setup", "recovery_rising": "setup", "recovery_falling": "setup",
          "hold_rising": "hold", "hold_falling": "hold", "removal_rising": "hold", "removal_falling": "hold"}
# Arcs of the clock pins, which the chip's tree builder and its pulse checks read, are left as written
LEFT = ("min_clock_tree_path", "max_clock_tree_path", "min_pulse_width", "minimum_period")
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
CHECK_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}

OPEN = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)$")


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, name, start, parent):
        self.kind, self.name, self.start, self.parent = kind, name.strip().strip('"'), start, parent
        self.attributes, self.complex, self.children = {}, {}, []
        self.values = None

    def walk(self):
        yield self
        for child in self.children:
            yield from child.walk()

    def pin(self):
        group = self
        while group and group.kind != "pin":
            group = group.parent
        return group.name if group else None


def parse(lines):
    root = Group("", "", 0, None)
    stack = [root]
    index = 0
    while index < len(lines):
        line = lines[index]
        opened = OPEN.match(line)
        if opened:
            group = Group(opened[1], opened[2], index, stack[-1])
            stack[-1].children.append(group)
            stack.append(group)
        elif CLOSE.match(line):
            if len(stack) == 1:
                raise ModelError(f"line {index + 1}: unbalanced brace")
            stack.pop()
        elif ATTRIBUTE.match(line):
            found = ATTRIBUTE.match(line)
            stack[-1].attributes[found[1]] = found[2].strip('"')
        elif COMPLEX.match(line):
            name = COMPLEX.match(line)[1]
            end = index
            while not lines[end].rstrip().endswith(";"):
                end += 1
                if end == len(lines):
                    raise ModelError(f"line {index + 1}: {name} does not end")
            text = " ".join(part.rstrip().rstrip("\\") for part in lines[index:end + 1])
            strings = re.findall(r'"([^"]*)"', text)
            if name == "values":
                stack[-1].values = (index, end, [[float(value) for value in row.split(",")] for row in strings])
            else:
                stack[-1].complex[name] = strings
            index = end
        elif line.strip() and not line.strip().startswith("/*"):
            raise ModelError(f"line {index + 1}: unparsed: {line.strip()}")
        index += 1
    if len(stack) != 1:
        raise ModelError("the model ends inside a group")
    return root


def templates(root):
    found = {}
    for group in root.walk():
        if group.kind == "lu_table_template":
            axes = []
            for number in (1, 2, 3):
                variable = group.attributes.get(f"variable_{number}")
                if variable:
                    strings = group.complex.get(f"index_{number}")
                    if not strings:
                        raise ModelError(f"template {group.name}: no index_{number}")
                    axes.append((variable, strings[0].split(",")))
            found[group.name] = axes
    return found


def timing_groups(root):
    for group in root.walk():
        if group.kind == "timing":
            yield group


def tables(timing, kinds):
    return [child for child in timing.children if child.kind in kinds and child.values]


def table_axes(table, axes):
    found = axes.get(table.name, [])
    if len(found) > 2:
        raise ModelError(f"table {table.name} has more than two axes")
    return found


def entry_index(axes, row, column):
    """Axis values of one entry: the first of two axes runs down the rows, a single axis along the row."""
    return {variable: float(index[row if place == 0 and len(axes) == 2 else column])
            for place, (variable, index) in enumerate(axes)}


def table_slews(root):
    """Edge rates of the clock in the clock-to-output tables and in the check tables, and of each input's data in
    its own check tables."""
    axes = templates(root)
    output, related = {"0"}, {"0"}
    constrained = defaultdict(lambda: {"0"})
    for timing in timing_groups(root):
        kind = timing.attributes.get("timing_type")
        if kind in CLOCKED:
            for table in tables(timing, DELAY_TABLES):
                for variable, index in table_axes(table, axes):
                    if variable in ("input_net_transition", "related_pin_transition"):
                        output.update(index)
        elif kind in CHECKS:
            for table in tables(timing, CHECK_TABLES):
                for variable, index in table_axes(table, axes):
                    if variable == "related_pin_transition":
                        related.update(index)
                    elif variable == "constrained_pin_transition":
                        constrained[timing.pin()].update(index)
    lines = [sorted(output, key=float), sorted(related, key=float)]
    lines += [[port] + sorted(slews, key=float) for port, slews in sorted(constrained.items())]
    return lines


def read_bounds(path):
    delays = defaultdict(dict)
    checks = defaultdict(dict)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) == 6 and words[0] in ("late", "early"):
                delays[tuple(words[:4])][(float(words[4]),)] = float(words[5])
            elif len(words) == 7 and words[0] in ("setup", "hold"):
                checks[tuple(words[:4])][(float(words[4]), float(words[5]))] = float(words[6])
            else:
                raise ModelError(f"{path}:{number}: unparsed: {line.strip()}")
    if not delays or not checks:
        raise ModelError(f"{path}: no clock-to-output or no setup and hold figures")
    return delays, checks


def figure_at(figures, *slews):
    for key, figure in figures.items():
        if all(math.isclose(value, slew, abs_tol=1e-9) for value, slew in zip(key, slews)):
            return figure
    return None


def rounded(value, upward):
    return (math.ceil if upward else math.floor)(round(value * 1e5, 6)) / 1e5


def interpolation_error(points, values):
    """Largest error of a straight line between neighbouring entries next to each entry, from the curvature of the
    values: the square of the step times the second divided difference on either side, over four."""
    count = len(points)
    if count < 3:
        return [0.0] * count
    slopes = [(values[k + 1] - values[k]) / (points[k + 1] - points[k]) for k in range(count - 1)]
    curvature = [abs(slopes[k] - slopes[k - 1]) / (points[k + 1] - points[k - 1]) for k in range(1, count - 1)]
    curvature = [curvature[0]] + curvature + [curvature[-1]]
    steps = [(points[k + 1] - points[k]) ** 2 * max(curvature[k], curvature[k + 1]) / 4 for k in range(count - 1)]
    return [max(steps[max(k - 1, 0)], steps[min(k, count - 2)]) for k in range(count)]


def move_delay_table(table, axes, figures, side):
    """Moves each entry by the block's figure at the clock's edge rate of its row, and by the guard."""
    start, end, rows = table.values
    moved = []
    for row, values in enumerate(rows):
        moved.append([])
        for column, value in enumerate(values):
            index = entry_index(axes, row, column)
            slew = index.get("input_net_transition", index.get("related_pin_transition"))
            shifts = list(figures.values()) if slew is None else [figure_at(figures, slew)]
            if None in shifts:
                raise ModelError(f"no figure at a clock edge rate of {slew} ns")
            if side == "late":
                moved[-1].append(rounded(value + max(max(shifts), 0.0) + GUARD, True))
            else:
                moved[-1].append(rounded(value + min(min(shifts), 0.0) - GUARD, False))
    table.values = (start, end, moved)


def raise_check_table(table, axes, figures):
    """Raises each entry to the block's figure at its edge rates, then by the error of interpolating the block's
    figures between entries and by the guard."""
    start, end, rows = table.values
    block = []
    for row, values in enumerate(rows):
        block.append([])
        for column in range(len(values)):
            index = entry_index(axes, row, column)
            figure = figure_at(figures, index.get("related_pin_transition", 0.0),
                               index.get("constrained_pin_transition", 0.0))
            if figure is None:
                raise ModelError(f"no figure at edge rates {index}")
            block[-1].append(figure)
    error = [[0.0] * len(values) for values in rows]
    points = [[float(value) for value in index] for variable, index in axes] or [[0.0]]
    if len(axes) == 2:
        for column in range(len(rows[0])):
            along = interpolation_error(points[0], [values[column] for values in block])
            for row in range(len(rows)):
                error[row][column] += along[row]
    for row, values in enumerate(block):
        along = interpolation_error(points[-1], values)
        for column in range(len(values)):
            error[row][column] += along[column]
    table.values = (start, end, [[rounded(max(value, figure) + extra + GUARD, True)
                                  for value, figure, extra in zip(values, figures_row, errors)]
                                 for values, figures_row, errors in zip(rows, block, error)])


def bound(root, delays, checks):
    axes = templates(root)
    changed = defaultdict(list)
    for timing in timing_groups(root):
        kind = timing.attributes.get("timing_type", "")
        port = timing.pin()
        clock = timing.attributes.get("related_pin", "")
        if kind in LEFT:
            continue
        if kind in CLOCKED:
            side = "early" if "sdf_cond" in timing.attributes else "late"
            kinds = DELAY_TABLES
        elif kind in CHECKS:
            side = CHECKS[kind]
            kinds = CHECK_TABLES
        else:
            raise ModelError(f"{port}: arc {kind or 'without a type'} from {clock}, which is not bounded here")
        for table in tables(timing, kinds):
            figures = (delays if kinds is DELAY_TABLES else checks).get((side, port, clock, kinds[table.kind]))
            if not figures:
                raise ModelError(f"{side} {port} from {clock}: no figure of the block")
            written = table.values[2]
            try:
                if kinds is DELAY_TABLES:
                    move_delay_table(table, table_axes(table, axes), figures, side)
                else:
                    raise_check_table(table, table_axes(table, axes), figures)
            except ModelError as error:
                raise ModelError(f"{side} {port} from {clock}: {error}") from None
            changed[side] += [new - old for new_row, old_row in zip(table.values[2], written)
                              for new, old in zip(new_row, old_row)]
    return changed


def write(lines, root, path):
    edits = {}
    for group in root.walk():
        if group.values:
            start, end, rows = group.values
            indent = lines[start][:len(lines[start]) - len(lines[start].lstrip())]
            cells = [",".join(f"{value:.5f}" for value in row) for row in rows]
            if len(cells) == 1:
                text = [f'{indent}values("{cells[0]}");\n']
            else:
                text = [f'{indent}values("{cells[0]}",\\\n'] + [f' "{cell}",\\\n' for cell in cells[1:-1]] \
                    + [f' "{cells[-1]}");\n']
            edits[start] = (end, text)
    with open(path, "w") as stream:
        index = 0
        while index < len(lines):
            if index in edits:
                end, text = edits[index]
                stream.writelines(text)
                index = end + 1
            else:
                stream.write(lines[index])
                index += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("slews", "apply"))
    parser.add_argument("model")
    parser.add_argument("bounds", nargs="?")
    parser.add_argument("output", nargs="?")
    arguments = parser.parse_args()
    try:
        with open(arguments.model) as stream:
            lines = stream.readlines()
        root = parse(lines)
        if arguments.action == "slews":
            for slews in table_slews(root):
                print(" ".join(slews))
            return
        if not arguments.bounds or not arguments.output:
            sys.exit("usage: apply MODEL BOUNDS OUTPUT")
        changed = bound(root, *read_bounds(arguments.bounds))
        write(lines, root, arguments.output)
    except (ModelError, OSError, ValueError) as error:
        sys.exit(f"FAIL {arguments.model}: {error}")
    for kind in ("setup", "hold", "late", "early"):
        shifts = changed.get(kind, [])
        if shifts:
            print(f"{kind}: {len(shifts)} entries moved by {min(shifts):+.4f} to {max(shifts):+.4f} ns")


if __name__ == "__main__":
    main()
