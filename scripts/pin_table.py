#!/usr/bin/env python3
"""Pins of a routed level by interface, edge and layer, and its supply pins, from its DEF, as
reStructuredText tables for the integration notes."""
import argparse
import re
import sys
from collections import defaultdict

# Interfaces by port name, first match wins
INTERFACES = [
    ("job input", r"in_"),
    ("output", r"out_"),
    ("AXI4 master", r"axi_"),
    ("control ring", r"ring_(in|out)_"),
    ("scan data and control", r"scan_(in|out|en|mode)"),
    ("scan clocks", r"scan_clk_"),
    ("clocks and resets", r"(clk|rst_n|ring_clk|ring_rst_n)$"),
]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"pin_table: cannot read {path}: {error.strerror}")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin_table: no PINS section in {path}")
    pins = []
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            sys.exit(f"pin_table: pin {name} is not placed")
        if place.group(3) != "N":
            sys.exit(f"pin_table: pin {name} has orientation {place.group(3)}, which this script does not turn")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, (x + int(x0)) / units, (y + int(y0)) / units, (x + int(x1)) / units, (y + int(y1)) / units))
        if not shapes:
            sys.exit(f"pin_table: pin {name} has no shape")
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    return [value / units for value in die], pins


def edge_of(shape, die):
    """The die edge that a pin shape touches, and its position along that edge."""
    _, x0, y0, x1, y1 = shape
    left, bottom, right, top = die
    if abs(y1 - top) < 0.01:
        return "north", (x0 + x1) / 2
    if abs(y0 - bottom) < 0.01:
        return "south", (x0 + x1) / 2
    if abs(x0 - left) < 0.01:
        return "west", (y0 + y1) / 2
    if abs(x1 - right) < 0.01:
        return "east", (y0 + y1) / 2
    return "inside", None


def interface_of(name):
    for label, pattern in INTERFACES:
        if re.match(pattern, name):
            return label
    return "other"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def signal_rows(die, pins):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, position = edge_of(pin["shapes"][0], die)
        groups[(interface_of(pin["name"]), edge)].append((position, pin["shapes"][0][0]))
    order = [label for label, _ in INTERFACES] + ["other"]
    rows = []
    for (interface, edge), places in sorted(groups.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        positions = sorted(position for position, _ in places if position is not None)
        layers = defaultdict(int)
        for _, layer in places:
            layers[layer] += 1
        span = f"{positions[0]:,.2f} to {positions[-1]:,.2f}" if positions else "-"
        rows.append([interface, len(places), edge, ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())), span])
    return rows


def supply_rows(die, pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for shape in pin["shapes"]:
            by_layer[shape[0]].append(shape)
        for layer, shapes in sorted(by_layer.items()):
            horizontal = all(x1 - x0 > y1 - y0 for _, x0, y0, x1, y1 in shapes)
            # A strap cut by a supply tap's gap comes in pieces, so straps are counted by their centres
            if horizontal:
                centres = sorted({round((y0 + y1) / 2, 3) for _, x0, y0, x1, y1 in shapes})
                widths = sorted({round(y1 - y0, 2) for _, x0, y0, x1, y1 in shapes})
            else:
                centres = sorted({round((x0 + x1) / 2, 3) for _, x0, y0, x1, y1 in shapes})
                widths = sorted({round(x1 - x0, 2) for _, x0, y0, x1, y1 in shapes})
            steps = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
            axis = "y" if horizontal else "x"
            rows.append([
                pin["name"], layer, "east to west" if horizontal else "north to south", len(centres),
                " and ".join(f"{width:g}" for width in widths),
                " and ".join(f"{step:g}" for step in steps[:3]) + (" and others" if len(steps) > 3 else ""),
                f"{axis} {centres[0]:,.2f} to {centres[-1]:,.2f}",
            ])
    return rows


def lef_layer(path, name):
    """Direction, width and spacing of a routing layer from the technology LEF."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"pin_table: cannot read {path}: {error.strerror}")
    block = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}", text, re.S | re.M)
    if not block:
        sys.exit(f"pin_table: no layer {name} in {path}")
    fields = {key: re.search(rf"^\s*{key}\s+(\S+)\s*;", block.group(1), re.M) for key in ("DIRECTION", "WIDTH", "SPACING")}
    if not all(fields.values()):
        sys.exit(f"pin_table: layer {name} in {path} lacks direction, width or spacing")
    return fields["DIRECTION"].group(1), float(fields["WIDTH"].group(1)), float(fields["SPACING"].group(1))


def free_tracks(def_path, die, pins, layer, tech_lef):
    """Tracks of a layer that keep the spacing from every supply strap on it: free and total."""
    direction, width, spacing = lef_layer(tech_lef, layer)
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    axis = "Y" if direction == "HORIZONTAL" else "X"
    track = re.search(rf"^TRACKS {axis} (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", text, re.M)
    if not track:
        sys.exit(f"pin_table: no {axis} tracks of {layer} in {def_path}")
    start, count, step = (int(value) for value in track.groups())
    straps = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for shape_layer, x0, y0, x1, y1 in pin["shapes"]:
            if shape_layer == layer:
                straps.append((y0, y1) if axis == "Y" else (x0, x1))
    low, high = (die[1], die[3]) if axis == "Y" else (die[0], die[2])
    free = 0
    for index in range(count):
        centre = (start + index * step) / units
        wire = (centre - width / 2, centre + width / 2)
        if wire[0] < low or wire[1] > high:
            continue
        if all(wire[0] >= strap[1] + spacing or wire[1] <= strap[0] - spacing for strap in straps):
            free += 1
    return free, count, step / units, width, spacing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--run", required=True, help="run that built the DEF, named in the output")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the free-track count")
    parser.add_argument("--free-layer", default="TopMetal2", help="layer whose tracks clear of the straps are counted")
    arguments = parser.parse_args()

    die, pins = read_def(arguments.def_file)
    signals = signal_rows(die, pins)
    if any(row[0] == "other" or row[2] == "inside" for row in signals):
        sys.exit("pin_table: a pin belongs to no interface or stands off the die edge: " +
                 ", ".join(f"{row[0]} on {row[2]}" for row in signals if row[0] == "other" or row[2] == "inside"))
    text = [
        f".. Written by scripts/pin_table.py from the final DEF of run {arguments.run}. Do not edit.",
        "",
        "Positions are pin centres along the edge, x from the west edge for the north and south edges, and y from",
        "the south edge for the west and east edges.",
        "",
        table(["interface", "pins", "edge", "layers", "position (um)"], signals),
        "",
        "Supply pins, whole straps across the die:",
        "",
        table(["net", "layer", "runs", "straps", "width (um)", "pitch (um)", "centres (um)"], supply_rows(die, pins)),
        "",
    ]
    free, count, step, width, spacing = free_tracks(arguments.def_file, die, pins, arguments.free_layer, arguments.tech_lef)
    text += [
        f"{free} of the {count} {arguments.free_layer} tracks ({step:g} um apart) keep the {spacing:g} um spacing of a "
        f"{width:g} um wire from every supply strap.",
        "",
    ]
    sys.stdout.write("\n".join(text))


if __name__ == "__main__":
    main()
