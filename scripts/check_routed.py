#!/usr/bin/env python3
"""Fails a routed DEF on unrouted or open signal nets and on supply pins off their nets or their grid."""

import argparse
import fnmatch
import os
import sys
import time
from collections import defaultdict
from pathlib import Path

SRAM_MASTERS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
]

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Database units a micron, in the DEF and for the LEF views
DBU = 1000


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# Technology and cell views, as the layout reads them
def view_paths():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    paths = [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef"]
    for master in SRAM_MASTERS:
        own = platform / f"{master}.lef"
        paths.append(own if own.is_file() else kit / "sg13g2_sram" / "lef" / f"{master}.lef")
    return paths


def read_lef(paths):
    """Layers {name: {type, width, spacing}}, vias {name: [(layer, rect)]} and macros
    {name: {size, class, pins {name: {use, direction, shapes [(layer, rect)]}}}}, in database units."""
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        if not path.is_file():
            raise CheckError(f"missing LEF {path}")
        lines = [line.split("#", 1)[0].split() for line in path.read_text().splitlines()]
        index = 0

        def scale(value):
            return round(float(value) * DBU)

        while index < len(lines):
            words = lines[index]
            index += 1
            if not words:
                continue
            keyword = words[0].upper()
            if keyword in ("PROPERTYDEFINITIONS", "UNITS", "SITE") or keyword in ("VIARULE", "NONDEFAULTRULE") and len(words) >= 2:
                end = ["END", words[1]] if keyword in ("SITE", "VIARULE", "NONDEFAULTRULE") else ["END", keyword]
                while index < len(lines) and [word.upper() for word in lines[index][:2]] != [word.upper() for word in end]:
                    index += 1
                index += 1
            elif keyword == "LAYER" and len(words) == 2:
                name = words[1]
                layer = {"type": None, "width": None, "spacing": None}
                while index < len(lines) and lines[index][:2] != ["END", name]:
                    words = lines[index]
                    index += 1
                    if words[:1] == ["TYPE"]:
                        layer["type"] = words[1]
                    elif words[:1] == ["WIDTH"] and len(words) == 3 and layer["width"] is None:
                        layer["width"] = scale(words[1])
                    elif words[:1] == ["SPACING"] and len(words) == 3 and layer["spacing"] is None:
                        layer["spacing"] = scale(words[1])
                    elif words[:2] == ["WIDTH", "0.00"] and len(words) >= 3 and layer["spacing"] is None:
                        layer["spacing"] = scale(words[2])
                layers[name] = layer
                index += 1
            elif keyword == "VIA" and len(words) in (2, 3):
                name = words[1]
                shapes = []
                layer = None
                while index < len(lines) and lines[index][:2] != ["END", name]:
                    words = lines[index]
                    index += 1
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        x0, y0, x1, y1 = (scale(value) for value in words[1:5])
                        shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                vias[name] = shapes
                index += 1
            elif keyword == "MACRO" and len(words) == 2:
                name = words[1]
                macro = {"size": None, "class": None, "pins": {}}
                while index < len(lines) and lines[index][:2] != ["END", name]:
                    words = lines[index]
                    index += 1
                    if words[:1] == ["SIZE"]:
                        macro["size"] = (scale(words[1]), scale(words[3]))
                    elif words[:1] == ["CLASS"]:
                        macro["class"] = words[1]
                    elif words[:1] == ["PIN"]:
                        pin_name = words[1]
                        pin = {"use": "SIGNAL", "direction": "INOUT", "shapes": []}
                        layer = None
                        while index < len(lines) and lines[index][:2] != ["END", pin_name]:
                            words = lines[index]
                            index += 1
                            if words[:1] == ["USE"]:
                                pin["use"] = words[1]
                            elif words[:1] == ["DIRECTION"]:
                                pin["direction"] = words[1]
                            elif words[:1] == ["LAYER"]:
                                layer = words[1]
                            elif words[:1] == ["RECT"]:
                                x0, y0, x1, y1 = (scale(value) for value in words[1:5])
                                pin["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                            elif words[:1] == ["POLYGON"]:
                                raise CheckError(f"{path}: polygon in pin {name}/{pin_name}")
                        macro["pins"][pin_name] = pin
                        index += 1
                    elif words[:1] == ["OBS"]:
                        while index < len(lines) and lines[index][:1] != ["END"]:
                            index += 1
                        index += 1
                if macro["size"] is None:
                    raise CheckError(f"{path}: macro {name} without SIZE")
                macros[name] = macro
                index += 1
    return layers, vias, macros


# Orientation
def place_point(x, y, orient):
    """A point of a via or a pin shape turned about the origin."""
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    if orient == "W":
        return -y, x
    if orient == "E":
        return y, -x
    if orient == "FW":
        return y, x
    return -y, -x


def place_rect(rect, orient, origin, size=None):
    """A master's rectangle in the design. With size, origin is the lower left corner of the turned
    outline, as DEF places components; without it, the rectangle turns about origin."""
    x0, y0 = place_point(rect[0], rect[1], orient)
    x1, y1 = place_point(rect[2], rect[3], orient)
    dx, dy = origin
    if size is not None:
        corner_x0, corner_y0 = place_point(0, 0, orient)
        corner_x1, corner_y1 = place_point(size[0], size[1], orient)
        dx -= min(corner_x0, corner_x1)
        dy -= min(corner_y0, corner_y1)
    return (min(x0, x1) + dx, min(y0, y1) + dy, max(x0, x1) + dx, max(y0, y1) + dy)


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


# DEF, read as a stream of statements
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES",
            "SPECIALNETS", "NETS", "REGIONS", "GROUPS", "FILLS", "STYLES", "PINPROPERTIES",
            "COMPONENTMASKSHIFT", "SCANCHAINS"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
          "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}


def def_statements(path):
    """Yield (section, tokens, line) for every statement; section is None in the header.
    A statement that no section or header keyword opens stops the read."""
    if not path.is_file():
        raise CheckError(f"missing DEF {path}")
    section = None
    tokens = []
    start = 0
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not tokens:
                start = number
                if section is None and words[0] == "END" and words[1:2] == ["DESIGN"]:
                    ended = True
                    break
                if words[0] == "END" and len(words) == 2 and words[1] == section:
                    section = None
                    continue
                if section is None and words[0] in SECTIONS:
                    if words[-1] != ";" and words != ["PROPERTYDEFINITIONS"]:
                        raise CheckError(f"{path}:{number}: unparsed section line")
                    section = words[0]
                    continue
                if section is None and words[0] not in HEADER:
                    raise CheckError(f"{path}:{number}: unparsed statement '{words[0]}'")
                if section is None and words[0] == "UNITS" and words[1:4] != ["DISTANCE", "MICRONS", str(DBU)]:
                    raise CheckError(f"{path}:{number}: units other than {DBU} a micron")
                if section not in (None, "PROPERTYDEFINITIONS") and words[0] != "-":
                    raise CheckError(f"{path}:{number}: unparsed {section} line")
            if words[-1] == ";" and ";" not in words[:-1]:
                tokens.extend(words[:-1])
                yield section, tokens, start
                tokens = []
            elif ";" in words:
                raise CheckError(f"{path}:{number}: more than one statement on a line")
            else:
                tokens.extend(words)
    if not ended or tokens or section is not None:
        raise CheckError(f"{path}: ends without END DESIGN")


def read_point(tokens, index, previous):
    """A point '( x y [extension] )' at tokens[index], with '*' for the previous coordinate."""
    if tokens[index] != "(":
        raise ValueError("point")
    x = previous[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
    y = previous[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
    if tokens[index + 3] == ")":
        return (x, y, None), index + 4
    extension = previous[2] if tokens[index + 3] == "*" else int(tokens[index + 3])
    if tokens[index + 4] != ")":
        raise ValueError("point")
    return (x, y, extension), index + 5


def read_wiring(tokens, index, special):
    """Routed paths from tokens[index] (the layer after ROUTED, FIXED or COVER) up to the next '+' that
    opens another attribute, or the end. Each path is a dict: layer, taper, width (special wiring only),
    shape and items, which are ('point', x, y, extension), ('via', name, orient, x, y) or
    ('rect', x0, y0, x1, y1)."""
    paths = []
    count = len(tokens)
    while index < count and tokens[index] != "+":
        path = {"layer": tokens[index], "taper": False, "width": None, "shape": None, "items": []}
        index += 1
        if special:
            path["width"] = int(tokens[index])
            index += 1

        # Options ahead of the first point
        while index < count and tokens[index] != "(":
            word = tokens[index]
            if word == "TAPER":
                path["taper"] = True
                index += 1
            elif word == "TAPERRULE":
                path["taper"] = True
                index += 2
            elif word in ("STYLE", "MASK"):
                index += 2
            elif special and word == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if tokens[index + 1] == "SHAPE":
                    path["shape"] = tokens[index + 2]
                index += 3
            else:
                raise ValueError(f"wiring option '{word}'")

        # Points, vias and patches
        previous = (0, 0, None)
        while index < count and tokens[index] not in ("NEW", "+"):
            word = tokens[index]
            if word == "(":
                previous, index = read_point(tokens, index, previous)
                path["items"].append(("point",) + previous)
            elif word == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise ValueError("patch")
                x0, y0, x1, y1 = (int(value) for value in tokens[index + 2:index + 6])
                path["items"].append(("rect", previous[0] + min(x0, x1), previous[1] + min(y0, y1),
                                      previous[0] + max(x0, x1), previous[1] + max(y0, y1)))
                index += 7
            elif word == "VIRTUAL":
                previous, index = read_point(tokens, index + 1, previous)
            elif word == "MASK":
                index += 2
            else:
                orient = "N"
                index += 1
                if index < count and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                path["items"].append(("via", word, orient, previous[0], previous[1]))
        paths.append(path)
        if index < count and tokens[index] == "NEW":
            index += 1
    return paths, index


def read_net(tokens, special=False):
    """A net statement: name, connections [(instance, pin)], attributes {keyword: value} and paths."""
    name = unescape(tokens[1])
    connections = []
    index = 2
    count = len(tokens)
    while index < count and tokens[index] == "(":
        if tokens[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
            connections.append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
            index += 6
            continue
        if tokens[index + 3] != ")":
            raise ValueError("connection")
        connections.append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
        index += 4
    attributes = {}
    paths = []
    while index < count:
        if tokens[index] != "+":
            raise ValueError(f"net attribute '{tokens[index]}'")
        keyword = tokens[index + 1]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            index += 3 if keyword == "SHIELD" else 2
            found, index = read_wiring(tokens, index, special)
            paths.extend(found)
        elif keyword in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP",
                         "VOLTAGE", "FIXEDBUMP", "FREQUENCY", "SHIELDNET"):
            attributes[keyword] = tokens[index + 2]
            index += 3
        elif keyword == "PROPERTY":
            index += 4
        else:
            raise ValueError(f"net attribute '{keyword}'")
    return name, connections, attributes, paths


def read_component(tokens):
    """A component statement: name, master and placement (x, y, orient), or None when unplaced."""
    name = unescape(tokens[1])
    for index in range(3, len(tokens) - 6):
        if tokens[index] == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER", "FIRM"):
            if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTS:
                raise ValueError("placement")
            return name, tokens[2], (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
    return name, tokens[2], None


def read_pin(tokens):
    """A block pin statement: name, net, use and shapes [(layer, rect)] in the design. The shapes of
    each port are given about that port's own location."""
    name = unescape(tokens[1])
    net = None
    use = "SIGNAL"
    pending = []
    shapes = []
    index = 2
    count = len(tokens)
    while index < count:
        if tokens[index] != "+":
            raise ValueError(f"pin attribute '{tokens[index]}'")
        keyword = tokens[index + 1]
        if keyword == "NET":
            net = unescape(tokens[index + 2])
            index += 3
        elif keyword == "USE":
            use = tokens[index + 2]
            index += 3
        elif keyword in ("DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            index += 3
        elif keyword in ("SPECIAL", "PORT"):
            index += 2
        elif keyword == "LAYER":
            layer = tokens[index + 2]
            index += 3
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            if tokens[index] != "(" or tokens[index + 3:index + 5] != [")", "("] or tokens[index + 7] != ")":
                raise ValueError("pin shape")
            x0, y0 = int(tokens[index + 1]), int(tokens[index + 2])
            x1, y1 = int(tokens[index + 5]), int(tokens[index + 6])
            pending.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTS:
                raise ValueError("pin placement")
            origin = (int(tokens[index + 3]), int(tokens[index + 4]))
            shapes.extend((layer, place_rect(rect, tokens[index + 6], origin)) for layer, rect in pending)
            pending = []
            index += 7
        else:
            raise ValueError(f"pin attribute '{keyword}'")
    if pending:
        raise ValueError("pin shape without placement")
    return name, net, use, shapes


def read_via(tokens):
    """A via of the DEF's VIAS section: name and [(layer, rect)] about its origin."""
    name = tokens[1]
    values = {}
    shapes = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise ValueError(f"via attribute '{tokens[index]}'")
        keyword = tokens[index + 1]
        if keyword == "RECT":
            layer = tokens[index + 2]
            if tokens[index + 3] != "(" or tokens[index + 6:index + 8] != [")", "("] or tokens[index + 10] != ")":
                raise ValueError("via shape")
            x0, y0 = int(tokens[index + 4]), int(tokens[index + 5])
            x1, y1 = int(tokens[index + 8]), int(tokens[index + 9])
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            index += 11
            continue
        end = index + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        values[keyword] = tokens[index + 2:end]
        index = end
    if "VIARULE" in values:
        bottom, cut, top = values["LAYERS"]
        cut_width, cut_height = (int(value) for value in values["CUTSIZE"])
        space_x, space_y = (int(value) for value in values["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
        rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
        half_x = (columns * cut_width + (columns - 1) * space_x) // 2
        half_y = (rows * cut_height + (rows - 1) * space_y) // 2
        for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                         (top, top_x, top_y, offsets[2], offsets[3])):
            center_x = origin_x + shift_x
            center_y = origin_y + shift_y
            shapes.append((layer, (center_x - half_x - grow_x, center_y - half_y - grow_y,
                                   center_x + half_x + grow_x, center_y + half_y + grow_y)))
        shapes.append((cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)))
    elif not shapes:
        raise ValueError("via without shapes")
    return name, shapes


def read_rule(tokens):
    """A non-default rule: name and {layer: {'WIDTH': dbu, 'SPACING': dbu, ...}}."""
    name = tokens[1]
    layers = {}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise ValueError(f"rule attribute '{tokens[index]}'")
        keyword = tokens[index + 1]
        if keyword == "LAYER":
            values = layers.setdefault(tokens[index + 2], {})
            index += 3
            while index + 1 < len(tokens) and tokens[index] in ("WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"):
                values[tokens[index]] = int(tokens[index + 1])
                index += 2
        elif keyword == "HARDSPACING":
            index += 2
        elif keyword in ("VIA", "VIARULE"):
            index += 3
        elif keyword in ("MINCUTS", "PROPERTY"):
            index += 4
        else:
            raise ValueError(f"rule attribute '{keyword}'")
    return name, layers


# Wiring as rectangles
def wire_rect(start, end, half, special):
    """The rectangle of a wire between two points; regular wire ends reach half the width past each point
    unless the point gives its own extension, and special wire ends are flush."""
    default = 0 if special else half
    start_extension = default if start[2] is None else start[2]
    end_extension = default if end[2] is None else end[2]
    if start[0] == end[0]:
        low, high = (start, end) if start[1] <= end[1] else (end, start)
        low_extension = start_extension if low is start else end_extension
        high_extension = end_extension if high is end else start_extension
        return (start[0] - half, low[1] - low_extension, start[0] + half, high[1] + high_extension)
    if start[1] == end[1]:
        low, high = (start, end) if start[0] <= end[0] else (end, start)
        low_extension = start_extension if low is start else end_extension
        high_extension = end_extension if high is end else start_extension
        return (low[0] - low_extension, start[1] - half, high[0] + high_extension, start[1] + half)
    raise ValueError("diagonal wire")


# Metal shapes of each via in each orientation, about its origin
TURNED_VIAS = {}


def path_objects(path, widths, vias, metals, special=False):
    """Objects of one path, each a list of (layer, rect) that is connected in itself: a wire, a patch or
    a via. widths gives each layer's width for regular wiring; special wiring carries its own."""
    objects = []
    layer = path["layer"]
    previous = None
    for item in path["items"]:
        kind = item[0]
        if kind == "point":
            point = item[1:]
            if previous is not None:
                width = path["width"] if special else widths[layer]
                objects.append([(layer, wire_rect(previous, point, width // 2, special))])
            previous = point
        elif kind == "rect":
            objects.append([(layer, item[1:])])
        else:
            name, orient, x, y = item[1:]
            key = (name, orient)
            if key not in TURNED_VIAS:
                if name not in vias:
                    raise CheckError(f"via {name} is neither in the DEF nor in the technology")
                TURNED_VIAS[key] = [(via_layer, place_rect(rect, orient, (0, 0)))
                                    for via_layer, rect in vias[name] if via_layer in metals]
            shapes = [(via_layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
                      for via_layer, rect in TURNED_VIAS[key]]
            objects.append(shapes)
            others = [other for other, _ in shapes if other != layer]
            if others and len(others) < len(shapes):
                layer = others[0]
            previous = (x, y, None)
    return objects


def unreached_pins(objects, pins):
    """Indices of the pins, each a list of (layer, rect), that the objects do not join into one group."""
    parent = list(range(len(objects) + len(pins)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    by_layer = defaultdict(list)
    for number, shapes in enumerate(objects):
        for layer, rect in shapes:
            by_layer[layer].append((rect, number))
    for shapes in by_layer.values():
        shapes.sort()
        for index, (rect, number) in enumerate(shapes):
            for other, other_number in shapes[index + 1:]:
                if other[0] > rect[2]:
                    break
                if other[1] <= rect[3] and rect[1] <= other[3] and other_number != number:
                    parent[root(other_number)] = root(number)

    unreached = []
    for pin_number, pin_shapes in enumerate(pins):
        node = len(objects) + pin_number
        touched = False
        for layer, rect in pin_shapes:
            for other, number in by_layer.get(layer, ()):
                if other[0] > rect[2]:
                    break
                if touches(rect, other):
                    parent[root(number)] = root(node)
                    touched = True
        if not touched:
            unreached.append(pin_number)

    # Pins in groups apart from the largest one
    groups = defaultdict(list)
    for number in range(len(pins)):
        if number not in unreached:
            groups[root(len(objects) + number)].append(number)
    if len(groups) > 1:
        largest = max(groups.values(), key=len)
        unreached.extend(number for members in groups.values() if members is not largest for number in members)
    return sorted(unreached)


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if not good:
            self.failed += 1


def some(names, count=3):
    shown = ", ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


# Supply shapes on a coarse grid, for the pin look-up
GRID = 20000


def grid_cells(rect):
    for column in range(rect[0] // GRID, rect[2] // GRID + 1):
        for row in range(rect[1] // GRID, rect[3] // GRID + 1):
            yield column, row


class Design:
    """What the checks keep of the DEF while it streams past."""

    def __init__(self, macros, vias, metals, widths):
        self.macros = macros
        self.vias = vias
        self.metals = metals
        self.widths = widths
        self.rules = {}
        self.components = {}
        self.turned = {}
        self.pins = {}
        self.supply_nets = {}
        self.supply_grid = defaultdict(list)
        self.claims = defaultdict(list)
        self.wildcards = []
        self.signal_nets = 0
        self.single = 0
        self.unrouted = []
        self.open = []

    def pin_of(self, instance, pin):
        if instance not in self.components:
            raise CheckError(f"a net names the unknown instance {instance}")
        master = self.components[instance][0]
        if master not in self.macros:
            raise CheckError(f"no LEF view of {master}")
        if pin not in self.macros[master]["pins"]:
            raise CheckError(f"{master} has no pin {pin}, which {instance} connects")
        return self.macros[master]["pins"][pin]

    def pin_shapes(self, instance, pin):
        if instance == "PIN":
            if pin not in self.pins:
                raise CheckError(f"a net names the unknown block pin {pin}")
            return self.pins[pin][2]
        master, placement = self.components[instance]
        if placement is None:
            raise CheckError(f"{instance} is not placed")
        key = (master, placement[2], pin)
        if key not in self.turned:
            size = self.macros[master]["size"]
            self.turned[key] = [(layer, place_rect(rect, placement[2], (0, 0), size))
                                for layer, rect in self.macros[master]["pins"][pin]["shapes"]]
        x, y = placement[0], placement[1]
        return [(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)) for layer, rect in self.turned[key]]

    def add_supply_net(self, tokens):
        name, connections, attributes, paths = read_net(tokens, special=True)
        use = attributes.get("USE", "SIGNAL")
        shapes = 0
        for path in paths:
            for shape_list in path_objects(path, self.widths, self.vias, self.metals, special=True):
                for layer, rect in shape_list:
                    shapes += 1
                    for cell in grid_cells(rect):
                        self.supply_grid[(name, layer) + cell].append(rect)
        self.supply_nets[name] = {"use": use, "shapes": shapes}
        self.add_claims(name, connections)

    def add_claims(self, net, connections):
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if "*" in instance or "?" in instance:
                self.wildcards.append((instance, pin, net))
            else:
                self.claims[(instance, pin)].append(net)

    def add_net(self, tokens):
        name, connections, attributes, paths = read_net(tokens)
        signal = []
        for instance, pin in connections:
            if instance != "PIN" and self.pin_of(instance, pin)["use"] in ("POWER", "GROUND"):
                self.claims[(instance, pin)].append(name)
            else:
                signal.append((instance, pin))
        if attributes.get("USE") in ("POWER", "GROUND"):
            return
        self.signal_nets += 1
        if len(signal) < 2:
            self.single += 1
            return
        if not paths:
            self.unrouted.append(name)
            return

        # Connectivity of the wiring and the pins
        rule = self.rules.get(attributes.get("NONDEFAULTRULE"), {})
        rule_widths = dict(self.widths)
        rule_widths.update({layer: values["WIDTH"] for layer, values in rule.items() if "WIDTH" in values})
        objects = []
        for path in paths:
            widths = self.widths if path["taper"] else rule_widths
            objects.extend(path_objects(path, widths, self.vias, self.metals))
        pins = [self.pin_shapes(instance, pin) for instance, pin in signal]
        unreached = unreached_pins(objects, pins)
        if unreached:
            self.open.append((name, [f"{signal[number][0]}/{signal[number][1]}" for number in unreached]))


def check_supply(design, report):
    """Each instance's supply pins belong to the one power or ground net, by the pin's use, and touch
    that net's special wiring."""
    power = [name for name, net in design.supply_nets.items() if net["use"] == "POWER"]
    ground = [name for name, net in design.supply_nets.items() if net["use"] == "GROUND"]
    report.check("supply nets", len(power) == 1 and len(ground) == 1,
                 f"power {some(power) or 'none'}, ground {some(ground) or 'none'}")
    if len(power) != 1 or len(ground) != 1:
        return
    expected = {"POWER": power[0], "GROUND": ground[0]}

    bare = [name for name in power + ground if design.supply_nets[name]["shapes"] == 0]
    report.check("supply wiring", not bare,
                 ", ".join(f"{name} {design.supply_nets[name]['shapes']} shapes" for name in power + ground)
                 + (f"; no special wiring on {some(bare)}" if bare else ""))

    pins_checked = 0
    unconnected = []
    wrong = []
    off_grid = []
    everything = defaultdict(list)
    for pattern, pin, net in design.wildcards:
        everything[pin].append((unescape(pattern), net))
    for instance, (master, placement) in design.components.items():
        supply = [(pin, data) for pin, data in design.macros[master]["pins"].items() if data["use"] in ("POWER", "GROUND")]
        for pin, data in supply:
            pins_checked += 1
            nets = list(design.claims.get((instance, pin), ()))
            for pattern, net in everything.get(pin, ()):
                if pattern == "*" or fnmatch.fnmatchcase(instance, pattern):
                    nets.append(net)
            want = expected[data["use"]]
            if not nets:
                unconnected.append(f"{instance}/{pin}")
                continue
            if set(nets) != {want}:
                wrong.append(f"{instance}/{pin} on {'+'.join(sorted(set(nets)))}")
                continue
            if placement is None:
                off_grid.append(f"{instance}/{pin} (unplaced)")
                continue
            # A macro's supply pin is reached at every port, a cell's rail at one shape at least
            every = design.macros[master]["class"] == "BLOCK"
            reached = []
            for layer, shape in design.pin_shapes(instance, pin):
                reached.append(any(touches(shape, other) for cell in grid_cells(shape)
                                   for other in design.supply_grid.get((want, layer) + cell, ())))
                if reached[-1] and not every:
                    break
            if not (all(reached) if every else any(reached)):
                off_grid.append(f"{instance}/{pin}" + (f" ({reached.count(False)} of {len(reached)} ports)" if every else ""))

    report.check("supply pins", not unconnected and not wrong and not off_grid,
                 f"{pins_checked} pins on {len(design.components)} instances; {len(unconnected)} unconnected supply pins"
                 + (f" ({some(unconnected)})" if unconnected else "")
                 + f", {len(wrong)} on the wrong net" + (f" ({some(wrong)})" if wrong else "")
                 + f", {len(off_grid)} not touching their net's special wiring" + (f" ({some(off_grid)})" if off_grid else ""))


def read_design(def_path):
    layers, vias, macros = read_lef(view_paths())
    metals = {name for name, layer in layers.items() if layer["type"] == "ROUTING"}
    widths = {name: layers[name]["width"] for name in metals}
    design = Design(macros, vias, metals, widths)
    for section, tokens, line in def_statements(def_path):
        try:
            if section == "VIAS":
                name, shapes = read_via(tokens)
                vias[name] = shapes
            elif section == "NONDEFAULTRULES":
                name, rule = read_rule(tokens)
                design.rules[name] = rule
            elif section == "COMPONENTS":
                name, master, placement = read_component(tokens)
                if master not in macros:
                    raise CheckError(f"{def_path}:{line}: no LEF view of {master}")
                design.components[name] = (master, placement)
            elif section == "PINS":
                name, net, use, shapes = read_pin(tokens)
                design.pins[name] = (net, use, shapes)
            elif section == "SPECIALNETS":
                design.add_supply_net(tokens)
            elif section == "NETS":
                design.add_net(tokens)
        except (ValueError, IndexError, KeyError) as error:
            raise CheckError(f"{def_path}:{line}: unparsed {section or 'header'} statement ({error})") from None
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="routed design (DEF)")
    arguments = parser.parse_args()

    started = time.monotonic()
    report = Report()
    try:
        design = read_design(arguments.def_file)
        if not design.components or design.signal_nets == 0:
            raise CheckError(f"{arguments.def_file}: no components or no signal nets")
        routed = design.signal_nets - design.single - len(design.unrouted)
        report.check("unrouted nets", not design.unrouted,
                     f"{design.signal_nets} signal nets, {design.single} with fewer than two pins, {routed} routed; "
                     f"{len(design.unrouted)} unrouted" + (f" ({some(design.unrouted)})" if design.unrouted else ""))
        opens = [f"{name} at {some(pins, 2)}" for name, pins in design.open]
        report.check("open nets", not design.open,
                     f"{len(design.open)} routed nets whose wiring does not join every pin" + (f" ({some(opens)})" if opens else ""))
        check_supply(design, report)
    except CheckError as error:
        report.check("input", False, str(error))
    print(f"{arguments.def_file}: {time.monotonic() - started:.0f} s")
    print("FAIL" if report.failed else "PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
