#!/usr/bin/env python3
"""Electromigration of a level's supply grid, from the current map of a static drop run"""
import argparse
import csv
import math
import re
import sys
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
BUCKET = 20.0
REACH = 5.0


class Unreadable(Exception):
    pass


# LEF: layers, vias and macros

def lef_blocks(path):
    """(kind, name, [(line number, words)]) for each LAYER, VIA and MACRO block"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    block = None
    for line_number, raw in enumerate(lines, 1):
        words = raw.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0].upper()
        if block is None:
            if keyword in ("LAYER", "MACRO") and len(words) == 2 or keyword == "VIA" and len(words) in (2, 3):
                block = (keyword, words[1], [])
            elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                block = ("OTHER", words[1], [])
            elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                block = ("OTHER", keyword, [])
            continue
        if keyword == "END" and len(words) == 2 and words[1] == block[1]:
            if block[0] != "OTHER":
                yield block
            block = None
        else:
            block[2].append((line_number, words))


def read_tech(path):
    """Routing and cut layers in stack order with their DC limit (or None) and width, and the LEF's vias"""
    layers, vias = [], {}
    for kind, name, body in lef_blocks(path):
        if kind == "LAYER":
            layer = {"name": name, "type": None, "limit": None, "width": None}
            for line_number, words in body:
                keyword = words[0].upper()
                if keyword == "TYPE":
                    layer["type"] = words[1].upper()
                elif keyword == "WIDTH" and len(words) == 3 and layer["width"] is None:
                    layer["width"] = float(words[1])
                elif keyword == "DCCURRENTDENSITY":
                    # A table by width or cut area is not read, so it stops the check rather than being guessed.
                    if len(words) != 4 or words[1].upper() != "AVERAGE" or words[3] != ";":
                        raise Unreadable(f"{path}:{line_number}: DC current density of {name} is not one value")
                    layer["limit"] = float(words[2])
            if layer["type"] in ("ROUTING", "CUT"):
                layers.append(layer)
        elif kind == "VIA":
            vias[name] = lef_shapes(path, name, body)
    if not layers:
        raise Unreadable(f"{path}: no routing or cut layer")
    return layers, vias


def lef_shapes(path, name, body):
    """[(layer, (x0, y0, x1, y1) in um)] of a via or a pin port"""
    shapes, layer = [], None
    for line_number, words in body:
        keyword = words[0].upper()
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and layer and len(words) == 6:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif keyword in ("RECT", "POLYGON", "VIA"):
            raise Unreadable(f"{path}:{line_number}: unparsed shape of {name}")
    return shapes


def read_macros(paths):
    """Size and supply pin shapes of each macro, in um"""
    macros = {}
    for path in paths:
        for kind, name, body in lef_blocks(path):
            if kind != "MACRO":
                continue
            size, pins, pin, use, port = None, {}, None, None, None
            for line_number, words in body:
                keyword = words[0].upper()
                if keyword == "SIZE" and pin is None:
                    size = (float(words[1]), float(words[3]))
                elif keyword == "PIN" and pin is None:
                    pin, use, shapes = words[1], None, []
                elif pin is not None and keyword == "USE" and port is None:
                    use = words[1].upper()
                elif pin is not None and keyword == "PORT":
                    port = []
                elif port is not None and keyword == "END":
                    shapes += lef_shapes(path, f"{name} pin {pin}", port)
                    port = None
                elif port is not None:
                    port.append((line_number, words))
                elif pin is not None and keyword == "END" and len(words) == 2 and words[1] == pin:
                    if use in ("POWER", "GROUND"):
                        pins[pin] = shapes
                    pin = None
            if size is None:
                raise Unreadable(f"{path}: macro {name} has no SIZE")
            macros[name] = {"size": size, "pins": pins}
    return macros


# DEF: supply wires, pins, vias and macros of the level

def statements(text):
    for chunk in text.split(";"):
        words = chunk.split()
        if words:
            yield words


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.S | re.M)
    return match.group(1) if match else None


def number(word, where):
    try:
        return int(round(float(word)))
    except ValueError:
        raise Unreadable(f"{where}: '{word}' is not a coordinate")


ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def moved(box, orient, x, y):
    corners = [ORIENTS[orient](box[0], box[1]), ORIENTS[orient](box[2], box[3])]
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


def grow(box, dx, dy, shift_x=0, shift_y=0):
    return (box[0] - dx + shift_x, box[1] - dy + shift_y, box[2] + dx + shift_x, box[3] + dy + shift_y)


def via_definitions(text, lef_vias, cut_layers, units, path):
    """Cut layer, cut count and shapes about the origin of each via that the DEF may place"""
    result = {}
    for name, shapes in lef_vias.items():
        cuts = {layer for layer, _ in shapes if layer in cut_layers}
        if len(cuts) == 1:
            result[name] = {"cut": cuts.pop(), "cuts": sum(layer in cut_layers for layer, _ in shapes),
                            "shapes": [(layer, tuple(round(value * units) for value in box)) for layer, box in shapes]}
    for words in statements(section(text, "VIAS") or ""):
        if words[0] != "-":
            raise Unreadable(f"{path}: unparsed via definition: {' '.join(words[:8])}")
        name, options, shapes = words[1], {}, []
        index = 2
        while index < len(words):
            if words[index] != "+" or index + 1 == len(words):
                raise Unreadable(f"{path}: unparsed via definition {name} at '{words[index]}'")
            key = words[index + 1].upper()
            index += 2
            start = index
            while index < len(words) and words[index] != "+":
                index += 1
            values = words[start:index]
            if key == "RECT":
                points = [number(value, f"{path} via {name}") for value in values[1:] if value not in "()"]
                if len(points) != 4:
                    raise Unreadable(f"{path}: unparsed RECT of via {name}")
                shapes.append((values[0], (min(points[0], points[2]), min(points[1], points[3]),
                                           max(points[0], points[2]), max(points[1], points[3]))))
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                options[key] = values
            else:
                raise Unreadable(f"{path}: via definition {name} has + {key}, which is not read")
        if "VIARULE" in options:
            try:
                bottom, cut, top = options["LAYERS"]
                width, height = (int(value) for value in options["CUTSIZE"])
                space_x, space_y = (int(value) for value in options["CUTSPACING"])
                bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
                rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
                origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
                offsets = [int(value) for value in options.get("OFFSET", ["0"] * 4)]
            except (KeyError, ValueError):
                raise Unreadable(f"{path}: via definition {name} lacks its layers, cut size, spacing or enclosure")
            span_x = columns * width + (columns - 1) * space_x
            span_y = rows * height + (rows - 1) * space_y
            cuts = (origin_x - span_x / 2, origin_y - span_y / 2, origin_x + span_x / 2, origin_y + span_y / 2)
            shapes = [(cut, cuts), (bottom, grow(cuts, bottom_x, bottom_y, offsets[0], offsets[1])),
                      (top, grow(cuts, top_x, top_y, offsets[2], offsets[3]))]
            result[name] = {"cut": cut, "cuts": rows * columns, "shapes": shapes}
        else:
            layers = {layer for layer, _ in shapes if layer in cut_layers}
            if len(layers) != 1:
                raise Unreadable(f"{path}: via definition {name} has no single cut layer")
            result[name] = {"cut": layers.pop(), "cuts": sum(layer in cut_layers for layer, _ in shapes), "shapes": shapes}
    return result


def special_net(words, path, definitions):
    """Wires, via instances and pins ('* PIN' or 'INSTANCE PIN') of one special net"""
    net = words[1]
    where = f"{path} special net {net}"
    wires, vias, connections = [], [], []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index = words.index(")", index)
        index += 1
    layer, width, points = None, 0, []

    def flush():
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                raise Unreadable(f"{where}: diagonal wire on {layer} from ({x0}, {y0}) to ({x1}, {y1})")
            half = width / 2
            if y0 == y1:
                wires.append((layer, (min(x0, x1), y0 - half, max(x0, x1), y0 + half)))
            else:
                wires.append((layer, (x0 - half, min(y0, y1), x0 + half, max(y0, y1))))
        points.clear()

    while index < len(words):
        word = words[index]
        if word in ("+", "NEW"):
            flush()
            key = words[index + 1].upper() if word == "+" else "NEW"
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                step = {"NEW": 1, "SHIELD": 3}.get(key, 2)
                layer = words[index + step]
                width = number(words[index + step + 1], where)
                index += step + 2
            elif key in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
                index += 3
            elif key == "PROPERTY":
                index += 4
            elif key == "RECT":
                values = [number(value, where) for value in words[index + 3:index + 11] if value not in "()"]
                if len(values) != 4:
                    raise Unreadable(f"{where}: unparsed RECT")
                wires.append((words[index + 2], (min(values[0], values[2]), min(values[1], values[3]),
                                                 max(values[0], values[2]), max(values[1], values[3]))))
                index += 11
            else:
                raise Unreadable(f"{where}: + {key} is not read")
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = points[-1][0] if values[0] == "*" else number(values[0], where)
            y = points[-1][1] if values[1] == "*" else number(values[1], where)
            points.append((x, y))
            index = close + 1
        elif word in definitions:
            if not points:
                raise Unreadable(f"{where}: via {word} with no point")
            x, y = points[-1]
            index += 1
            orient = "N"
            if index < len(words) and words[index] in ORIENTS:
                orient = words[index]
                index += 1
            if index < len(words) and words[index] == "DO":
                raise Unreadable(f"{where}: via array {word} DO ... is not read")
            vias.append((word, x, y, orient))
        else:
            raise Unreadable(f"{where}: unparsed word '{word}'")
    flush()
    return wires, vias, connections


def read_def(path, lef_vias, macros, cut_layers):
    """Per supply net: its shapes [(layer, box, what)] and via instances [(definition, box, x, y)]"""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    definitions = via_definitions(text, lef_vias, cut_layers, units, path)
    body = section(text, "SPECIALNETS")
    if body is None:
        raise Unreadable(f"{path}: no SPECIALNETS section")
    nets, pin_nets = {}, {}
    for words in statements(body):
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{path}: unparsed special net: {' '.join(words[:8])}")
        if "USE" not in words or words[words.index("USE") + 1] not in ("POWER", "GROUND"):
            continue
        wires, vias, connections = special_net(words, path, definitions)
        net = {"shapes": [(layer, box, "wire") for layer, box in wires], "vias": []}
        for name, x, y, orient in vias:
            placed = [(layer, moved(box, orient, x, y)) for layer, box in definitions[name]["shapes"]]
            net["shapes"] += [(layer, box, "via") for layer, box in placed if layer not in cut_layers]
            box = (min(b[0] for _, b in placed), min(b[1] for _, b in placed),
                   max(b[2] for _, b in placed), max(b[3] for _, b in placed))
            net["vias"].append((name, box, x, y))
        nets[words[1]] = net
        for instance, pin in connections:
            pin_nets[(instance, pin)] = words[1]
    if not nets:
        raise Unreadable(f"{path}: no power or ground special net")

    # The level's own supply pins, which the drop run turns into plain wires
    for words in statements(section(text, "PINS") or ""):
        if "NET" not in words or words[words.index("NET") + 1] not in nets:
            continue
        net = nets[words[words.index("NET") + 1]]
        where = f"{path} pin {words[1]}"
        ports = [[]]
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "PORT":
                if ports[-1]:
                    ports.append([])
                index += 2
            elif words[index] == "+" and words[index + 1] == "LAYER":
                index += 2
                layer = words[index]
                index += 1
                while words[index] in ("SPACING", "DESIGNRULEWIDTH", "MASK"):
                    index += 2
                values = [number(value, where) for value in words[index:index + 8] if value not in "()"]
                if len(values) != 4:
                    raise Unreadable(f"{where}: unparsed shape on {layer}")
                ports[-1].append(("shape", layer, values))
                index += 8
            elif words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                ports[-1].append(("place", number(words[index + 3], where), number(words[index + 4], where), words[index + 6]))
                index += 7
            elif words[index] == "+" and words[index + 1] in ("POLYGON", "VIA"):
                raise Unreadable(f"{where}: + {words[index + 1]} is not read")
            else:
                index += 1
        for port in ports:
            places = [item for item in port if item[0] == "place"]
            shapes = [item for item in port if item[0] == "shape"]
            if shapes and len(places) != 1:
                raise Unreadable(f"{where}: a port with shapes and no placement")
            for _, layer, (x0, y0, x1, y1) in shapes:
                _, x, y, orient = places[0]
                net["shapes"].append((layer, moved((x0, y0, x1, y1), orient, x, y), "pin"))

    # Supply pins of the macros, whose shapes the drop run takes as wires of the net
    for words in statements(section(text, "COMPONENTS") or ""):
        if words[0] != "-" or len(words) < 3 or words[2] not in macros:
            continue
        instance, macro = words[1], macros[words[2]]
        where = f"{path} component {instance}"
        placement = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if not placement:
            raise Unreadable(f"{where}: not placed")
        index = placement[0]
        x, y, orient = number(words[index + 2], where), number(words[index + 3], where), words[index + 5]
        width, height = (round(value * units) for value in macro["size"])
        for pin, shapes in macro["pins"].items():
            net = pin_nets.get((instance, pin)) or pin_nets.get(("*", pin))
            if net is None:
                raise Unreadable(f"{where}: supply pin {pin} is on no special net")
            for layer, box in shapes:
                x0, y0, x1, y1 = (round(value * units) for value in box)
                if orient == "N":
                    placed = (x + x0, y + y0, x + x1, y + y1)
                elif orient == "FS":
                    placed = (x + x0, y + height - y1, x + x1, y + height - y0)
                elif orient == "FN":
                    placed = (x + width - x1, y + y0, x + width - x0, y + y1)
                elif orient == "S":
                    placed = (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
                else:
                    raise Unreadable(f"{where}: orientation {orient} is not read")
                nets[net]["shapes"].append((layer, placed, f"pin {pin} of {instance}"))
    return units, definitions, nets


# Geometry lookups, in DEF units

class Index:
    def __init__(self, items, size):
        self.size = size
        self.cells = defaultdict(list)
        for item in items:
            box = item[0]
            for i in range(int(box[0] // size), int(box[2] // size) + 1):
                for j in range(int(box[1] // size), int(box[3] // size) + 1):
                    self.cells[(i, j)].append(item)

    def meeting(self, box):
        found = {}
        for i in range(int(box[0] // self.size), int(box[2] // self.size) + 1):
            for j in range(int(box[1] // self.size), int(box[3] // self.size) + 1):
                for item in self.cells.get((i, j), ()):
                    if item[0][0] <= box[2] and box[0] <= item[0][2] and item[0][1] <= box[3] and box[1] <= item[0][3]:
                        found[id(item)] = item
        return list(found.values())

    def holding(self, x, y, tolerance):
        return [item for item in self.cells.get((int(x // self.size), int(y // self.size)), ())
                if item[0][0] - tolerance <= x <= item[0][2] + tolerance and item[0][1] - tolerance <= y <= item[0][3] + tolerance]


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def across(box, x0, y0, x1, y1):
    """Width of a shape across a segment in it"""
    if y0 == y1 and x0 != x1:
        return box[3] - box[1]
    if x0 == x1 and y0 != y1:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


# Check

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF with the DC current densities")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF of each macro of the level")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed level that the drop run analysed")
    parser.add_argument("--ir", required=True, help="the drop run's folder, with NET.current.csv for each supply net")
    parser.add_argument("--scale", type=float, required=True, help="factor on the run's currents")
    parser.add_argument("--label", required=True, help="level and mode, for the report")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--places", type=int, default=20, help="number of worst places listed")
    args = parser.parse_args()

    lines, problems = [], []

    def say(text=""):
        lines.append(text)

    def finish():
        for problem in problems[:50]:
            say(f"FAIL check-em {args.label}: {problem}")
        if len(problems) > 50:
            say(f"FAIL check-em {args.label}: {len(problems) - 50} more problems")
        say(f"{'FAIL' if problems else 'PASS'} check-em {args.label}")
        text = "\n".join(lines) + "\n"
        sys.stdout.write(text)
        try:
            open(args.out, "w").write(text)
        except OSError as error:
            print(f"FAIL check-em {args.label}: cannot write {args.out}: {error.strerror}")
            return 1
        return 1 if problems else 0

    try:
        layers, lef_vias = read_tech(args.lef)
        macros = read_macros(args.macro_lef)
        cut_layers = {layer["name"] for layer in layers if layer["type"] == "CUT"}
        units, definitions, nets = read_def(args.def_file, lef_vias, macros, cut_layers)
    except Unreadable as error:
        problems.append(str(error))
        return finish()
    by_name = {layer["name"]: layer for layer in layers}
    between = {}
    for position in range(1, len(layers) - 1):
        below, cut, above = layers[position - 1:position + 2]
        if cut["type"] == "CUT" and below["type"] == above["type"] == "ROUTING":
            between[frozenset((below["name"], above["name"]))] = cut["name"]

    say(f"Electromigration of the supply grid, {args.label}: currents of {args.ir} times {args.scale:g}, "
        f"shapes of {args.def_file}, limits of {args.lef}. Written by scripts/check_em.py.")
    say("Each limit is the LEF's DCCURRENTDENSITY AVERAGE, its only DC figure, times the drawn width of a wire or "
        "the cut count of a via array. The SG13G2 process specification gives the same figures for 11 years at 105 C.")
    say()

    tolerance = 0.005 * units
    results = []
    counts = defaultdict(int)
    notes = defaultdict(int)
    for net in sorted(nets):
        path = f"{args.ir}/{net}.current.csv"
        shapes = defaultdict(list)
        for layer, box, what in nets[net]["shapes"]:
            shapes[layer].append((box, what))
        shapes = {layer: Index(items, BUCKET * units) for layer, items in shapes.items()}
        vias = defaultdict(list)
        for name, box, x, y in nets[net]["vias"]:
            vias[definitions[name]["cut"]].append((box, name, x, y))
        vias = {cut: Index(items, BUCKET * units) for cut, items in vias.items()}
        through = defaultdict(float)
        rows_through = defaultdict(int)
        try:
            source = open(path, newline="")
        except OSError as error:
            problems.append(f"{path}: {error.strerror}")
            continue
        with source:
            reader = csv.reader(source)
            if next(reader, None) != HEADER:
                problems.append(f"{path}: the header is not {','.join(HEADER)}")
                continue
            rows = 0
            for row in reader:
                where = f"{path}:{reader.line_num}"
                try:
                    if len(row) != 7:
                        raise ValueError
                    layer0, layer1 = row[0], row[3]
                    x0, y0, x1, y1 = (float(row[column]) * units for column in (1, 2, 4, 5))
                    amperes = float(row[6])
                    if not math.isfinite(amperes):
                        raise ValueError
                except ValueError:
                    problems.append(f"{where}: unparsed line: {','.join(row)}")
                    continue
                rows += 1
                milliamperes = abs(amperes) * 1e3 * args.scale
                if layer0 not in by_name or layer1 not in by_name:
                    problems.append(f"{where}: layer {layer0 if layer0 not in by_name else layer1} is not in the LEF")
                    continue
                place = f"{net} {layer0} ({x0 / units:g}, {y0 / units:g}) to ({x1 / units:g}, {y1 / units:g})"

                # Wire segment: judged on the narrowest shape that holds it
                if layer0 == layer1:
                    counts[layer0] += 1
                    index = shapes.get(layer0)
                    ends = [index.holding(x, y, tolerance) if index else [] for x, y in ((x0, y0), (x1, y1))]
                    both = [item for item in ends[0] if item in ends[1]]
                    if both:
                        width, what = min((across(box, x0, y0, x1, y1), what) for box, what in both)
                        if len(both) > 1:
                            notes["held by more than one shape, judged on the narrowest"] += 1
                    elif ends[0] and ends[1]:
                        width, what = min((min(box[2] - box[0], box[3] - box[1]), what) for box, what in ends[0] + ends[1])
                        notes["across two shapes, judged on the narrower"] += 1
                    else:
                        problems.append(f"{where}: {place} lies on no {net} shape of the DEF, so its width is not known")
                        continue
                    limit = by_name[layer0]["limit"]
                    if limit is None:
                        continue
                    capacity = limit * width / units
                    length = math.hypot(x1 - x0, y1 - y0) / units
                    results.append((milliamperes / capacity, net, layer0, (x0 + x1) / 2 / units, (y0 + y1) / 2 / units,
                                    milliamperes, capacity, f"{what}, {width / units:g} um wide, segment {length:.2f} um"))
                    continue

                # Via: each row is one path through an array, and the array carries their sum
                cut = between.get(frozenset((layer0, layer1)))
                if cut is None:
                    problems.append(f"{where}: {layer0} and {layer1} are not adjacent routing layers")
                    continue
                counts[cut] += 1
                # The solver ties an array to nodes near it, not always on its own metal, so each row goes to the
                # array nearest its two ends among those that meet the row's bounding box, or failing that among
                # those within REACH of it.
                index = vias.get(cut)
                candidates = []
                for margin in (tolerance, REACH * units):
                    span = (min(x0, x1) - margin, min(y0, y1) - margin, max(x0, x1) + margin, max(y0, y1) + margin)
                    candidates = index.meeting(span) if index else []
                    if candidates:
                        break
                if not candidates:
                    problems.append(f"{where}: {place} meets no {net} via of the DEF, so its cuts are not known")
                    continue
                if margin != tolerance:
                    notes[f"on {cut} given to an array up to {REACH:g} um off the row"] += 1
                _, name, x, y = min(candidates, key=lambda item: (distance(item[0], x0, y0) + distance(item[0], x1, y1),
                                                                 definitions[item[1]]["cuts"]))
                through[(cut, x, y, name)] += milliamperes
                rows_through[(cut, x, y, name)] += 1
            if rows == 0:
                problems.append(f"{path}: no segment")
        for (cut, x, y, name), milliamperes in through.items():
            limit = by_name[cut]["limit"]
            if limit is None:
                continue
            capacity = limit * definitions[name]["cuts"]
            results.append((milliamperes / capacity, net, cut, x / units, y / units, milliamperes, capacity,
                            f"{definitions[name]['cuts']} cuts ({name}), {rows_through[(cut, x, y, name)]} rows"))

    # Worst of each layer in stack order, on the grid itself and on the pins of cells and macros
    worst = {}
    for result in results:
        key = (result[2], " of " in result[7])
        if key not in worst or result[0] > worst[key][0]:
            worst[key] = result
    say(f"{'layer':10} {'limit':>11} {'rows':>7} {'worst':>6} {'mA':>8} {'net':4} {'x um':>8} {'y um':>8}  what")
    for layer in layers:
        name = layer["name"]
        limit = f"{layer['limit']:g} mA/{'um' if layer['type'] == 'ROUTING' else 'cut'}" if layer["limit"] is not None else "none"
        if layer["limit"] is None:
            say(f"{name:10} {limit:>11} {counts[name]:7}  not checked: no DC limit in the LEF")
            if counts[name]:
                problems.append(f"{name} has {counts[name]} supply rows and no DC current density in the LEF, "
                                "so it is not checked")
        elif (name, False) in worst or (name, True) in worst:
            shown, rows = name, counts[name]
            for on_pins in (False, True):
                if (name, on_pins) in worst:
                    ratio, net, _, x, y, milliamperes, _, what = worst[(name, on_pins)]
                    say(f"{shown:10} {limit:>11} {rows:7} {ratio:6.3f} {milliamperes:8.3f} {net:4} {x:8.2f} {y:8.2f}  {what}")
                    shown, limit, rows = "", "", ""
        else:
            say(f"{name:10} {limit:>11} {counts[name]:7}  no supply row")
    say()
    for note, count in sorted(notes.items()):
        say(f"Rows {note}: {count}")

    results.sort(key=lambda result: -result[0])
    say()
    say(f"The {min(args.places, len(results))} highest ratios")
    say(f"{'ratio':>6} {'mA':>8} {'limit mA':>8} {'net':4} {'layer':10} {'x um':>8} {'y um':>8}  what")
    for ratio, net, layer, x, y, milliamperes, capacity, what in results[:args.places]:
        say(f"{ratio:6.3f} {milliamperes:8.3f} {capacity:8.3f} {net:4} {layer:10} {x:8.2f} {y:8.2f}  {what}")
    say()

    over = [result for result in results if result[0] > 1]
    for ratio, net, layer, x, y, milliamperes, capacity, what in over[:args.places]:
        problems.append(f"{net} {layer} at ({x:.2f}, {y:.2f}) carries {milliamperes:.3f} mA, {ratio:.3f} times "
                        f"its limit of {capacity:.3f} mA ({what})")
    if len(over) > args.places:
        problems.append(f"{len(over) - args.places} more items over their limit")
    if not results and not problems:
        problems.append("nothing was checked")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
