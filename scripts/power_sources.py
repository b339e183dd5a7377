#!/usr/bin/env python3
"""Static IR feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps."""

import argparse
import re
import shlex
import sys
from pathlib import Path

BLOCK_LAYER = "TopMetal1"
POWER_NET = "VDD"
GROUND_NET = "VSS"

# One TopVia2 cut (0.9 um) with its 0.5 um enclosure on each side must fit into the overlap
MIN_LANDING = 1.9

WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NEW"}


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Writes [power] sources for signoff at the crossings of the chip's TopMetal2 straps "
        "with the block's TopMetal1 straps of the same net.")
    parser.add_argument("def_file", type=Path, help="routed DEF of the block")
    parser.add_argument("-o", "--output", type=Path, required=True, help="TOML fragment to write")
    parser.add_argument("--pitch", type=float, default=150.0,
                        help="distance between chip straps of one net, um (default 150)")
    parser.add_argument("--width", type=float, default=10.0, help="chip strap width, um (default 10)")
    parser.add_argument("--offset", type=float, default=37.5,
                        help="centre of the first VDD strap from the die's lower or left edge, um (default 37.5); "
                        "VSS straps lie half a pitch beyond each VDD strap")
    return parser.parse_args()


def fail(message):
    sys.exit(f"FAIL {message}")


def read_def(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    text = path.read_text()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.MULTILINE)
    special = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.MULTILINE | re.DOTALL)
    if units is None or die is None:
        fail(f"{path}: no UNITS or rectangular DIEAREA")
    if special is None:
        fail(f"{path}: no SPECIALNETS section")
    dbu = int(units.group(1))
    die_box = [int(value) / dbu for value in die.groups()]
    return dbu, die_box, special.group(1)


def block_rectangles(special, dbu):
    """Returns {net: [(x_low, y_low, x_high, y_high), ...]} in um for the block layer."""
    rectangles = {}
    for statement in special.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        net = tokens[1]
        shapes = rectangles.setdefault(net, [])
        index = 2
        while index < len(tokens):
            token = tokens[index]

            # + RECT layer ( x y ) ( x y )
            if token == "RECT" and index + 9 < len(tokens):
                layer = tokens[index + 1]
                numbers = [tokens[index + 3], tokens[index + 4], tokens[index + 7], tokens[index + 8]]
                index += 10
                if layer == BLOCK_LAYER:
                    x1, y1, x2, y2 = [int(value) / dbu for value in numbers]
                    shapes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                continue

            if token not in WIRE_KEYWORDS or index + 2 >= len(tokens):
                index += 1
                continue

            # layer width [+ SHAPE s] [+ STYLE n] ( x y ) ( x y ) ... [via]
            layer = tokens[index + 1]
            try:
                half = int(tokens[index + 2]) / dbu / 2
            except ValueError:
                index += 1
                continue
            index += 3
            points = []
            while index < len(tokens) and tokens[index] not in WIRE_KEYWORDS and tokens[index] != "RECT":
                if tokens[index] == "(":
                    x = tokens[index + 1]
                    y = tokens[index + 2]
                    previous = points[-1] if points else (None, None)
                    x = previous[0] if x == "*" else int(x) / dbu
                    y = previous[1] if y == "*" else int(y) / dbu
                    points.append((x, y))
                    index = tokens.index(")", index) + 1
                else:
                    index += 1
            if layer != BLOCK_LAYER:
                continue
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                # Special wires end flush with their end points
                if x1 == x2 and y1 != y2:
                    shapes.append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                elif y1 == y2 and x1 != x2:
                    shapes.append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
    return rectangles


def merge_straps(shapes, vertical):
    """Joins shapes of one net that share a centre line into straps: (centre, across_low, across_high, along_low, along_high)."""
    lines = {}
    for x_low, y_low, x_high, y_high in shapes:
        if vertical:
            key = (x_low, x_high)
            interval = (y_low, y_high)
        else:
            key = (y_low, y_high)
            interval = (x_low, x_high)
        lines.setdefault(key, []).append(interval)

    straps = []
    for (across_low, across_high), intervals in sorted(lines.items()):
        intervals.sort()
        start, end = intervals[0]
        for low, high in intervals[1:]:
            if low <= end:
                end = max(end, high)
            else:
                straps.append(((across_low + across_high) / 2, across_low, across_high, start, end))
                start, end = low, high
        straps.append(((across_low + across_high) / 2, across_low, across_high, start, end))
    return straps


def chip_straps(first, pitch, low, high, width):
    centres = []
    position = first - pitch * int((first - low + width) // pitch + 1)
    while position - width / 2 < high:
        if position + width / 2 > low:
            centres.append(position)
        position += pitch
    return centres


def crossings(straps, centres, width, vertical):
    points = []
    unfed = 0
    for centre, across_low, across_high, along_low, along_high in straps:
        fed = False
        for chip_centre in centres:
            low = max(along_low, chip_centre - width / 2)
            high = min(along_high, chip_centre + width / 2)
            if high - low < MIN_LANDING or across_high - across_low < MIN_LANDING:
                continue
            along = round((low + high) / 2, 3)
            points.append((round(centre, 3), along) if vertical else (along, round(centre, 3)))
            fed = True
        if not fed:
            unfed += 1
    return sorted(set(points)), unfed


def main():
    arguments = parse_arguments()
    if arguments.pitch <= 0 or arguments.width <= 0:
        fail("pitch and width must be positive")
    if arguments.width >= arguments.pitch / 2:
        fail(f"chip straps of {arguments.width} um at a pitch of {arguments.pitch} um would touch")

    dbu, die_box, special = read_def(arguments.def_file)
    rectangles = block_rectangles(special, dbu)
    for net in (POWER_NET, GROUND_NET):
        if not rectangles.get(net):
            fail(f"{net}: no {BLOCK_LAYER} strap in {arguments.def_file}")

    # The block's straps run along their longer side, and the chip's cross them at right angles
    all_shapes = rectangles[POWER_NET] + rectangles[GROUND_NET]
    vertical_length = sum(y_high - y_low for x_low, y_low, x_high, y_high in all_shapes if y_high - y_low > x_high - x_low)
    horizontal_length = sum(x_high - x_low for x_low, y_low, x_high, y_high in all_shapes if x_high - x_low > y_high - y_low)
    vertical = vertical_length >= horizontal_length
    if vertical:
        low, high = die_box[1], die_box[3]
    else:
        low, high = die_box[0], die_box[2]

    sources = {}
    summary = []
    for net, phase in ((POWER_NET, 0.0), (GROUND_NET, arguments.pitch / 2)):
        straps = merge_straps(rectangles[net], vertical)
        straps = [strap for strap in straps if strap[4] - strap[3] > strap[2] - strap[1]]
        if not straps:
            fail(f"{net}: no {BLOCK_LAYER} strap in {arguments.def_file}")
        centres = chip_straps(low + arguments.offset + phase, arguments.pitch, low, high, arguments.width)
        points, unfed = crossings(straps, centres, arguments.width, vertical)
        if not points:
            fail(f"{net}: no chip TopMetal2 strap crosses its {len(straps)} {BLOCK_LAYER} straps")
        sources[net] = points
        summary.append(f"{net}: {len(straps)} {BLOCK_LAYER} straps, {len(centres)} chip straps, "
                       f"{len(points)} feed points, {unfed} straps without a crossing")

    direction = "horizontal" if vertical else "vertical"
    edge = "lower" if vertical else "left"
    command = " ".join(shlex.quote(argument) for argument in ["python3"] + sys.argv)
    lines = [
        f"# Generated by scripts/power_sources.py, do not edit: {command}",
        f"# Chip TopMetal2 straps: {direction}, {arguments.width:g} um wide, {arguments.pitch:g} um pitch per net, "
        f"first VDD centre {arguments.offset:g} um from the die's {edge} edge, VSS half a pitch beyond each VDD",
        "[power]",
    ]
    for net, points in sources.items():
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["{BLOCK_LAYER}", {x:.3f}, {y:.3f}],' for x, y in points)
        lines.append("]")
    arguments.output.write_text("\n".join(lines) + "\n")

    for line in summary:
        print(line)
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
