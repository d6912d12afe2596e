#!/usr/bin/env python3
"""Current of each supply tap of the top, from the current map of the sign-off's static drop runs,
as a reStructuredText table for the integration notes. A tap is a node of its rail's grid at the
point named in power.sources, and its current is the sum over the wires that meet there, because
all of them carry current away from the source. The solver ties a source to the grid nodes up to about
15 um from its point, which on the top's taps spans the stub up to its strap, so every node of the tap's
layer in a square of 40 um about the point belongs to the tap. The pairs of taps stand 30 um apart, but
each rail's current map holds only its own net."""
import argparse
import csv
import json
import re
import sys

NETS = ("VDD", "VSS")
SQUARE = 40.0


def sources(config):
    """Tap points per net from 'sources.NET = [[layer, x, y], ...]' in a sign-off configuration."""
    try:
        text = open(config).read()
    except OSError as error:
        sys.exit(f"tap_currents: cannot read {config}: {error.strerror}")
    points = {}
    for net in NETS:
        match = re.search(rf"^sources\.{net}\s*=\s*(\[.*\])\s*$", text, re.M)
        if not match:
            sys.exit(f"tap_currents: no sources.{net} in {config}")
        points[net] = [(layer, float(x), float(y)) for layer, x, y in json.loads(match.group(1))]
    return points


def tap_currents(current_csv, taps):
    """Amperes leaving each tap, keyed like taps."""
    totals = {tap: 0.0 for tap in taps}
    wires = {tap: 0 for tap in taps}
    try:
        rows = csv.reader(open(current_csv))
        next(rows)
        for row in rows:
            if len(row) != 7:
                sys.exit(f"tap_currents: unparsed line in {current_csv}: {','.join(row)}")
            ends = [(row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))]
            for tap in taps:
                touching = [layer == tap[0] and abs(x - tap[1]) <= SQUARE / 2 and abs(y - tap[2]) <= SQUARE / 2
                            for layer, x, y in ends]
                if touching.count(True) == 1:
                    totals[tap] += abs(float(row[6]))
                    wires[tap] += 1
    except (OSError, StopIteration) as error:
        sys.exit(f"tap_currents: cannot read {current_csv}: {error}")
    for tap, count in wires.items():
        if count == 0:
            sys.exit(f"tap_currents: no wire of {current_csv} meets the tap at {tap}")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration that names the taps")
    parser.add_argument("--func", required=True, help="sign-off run folder of the functional configuration")
    parser.add_argument("--shift", required=True, help="sign-off run folder of the shift configuration")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed top, for its die height")
    parser.add_argument("--run", required=True)
    arguments = parser.parse_args()

    try:
        head = open(arguments.def_file).read(100000)
    except OSError as error:
        sys.exit(f"tap_currents: cannot read {arguments.def_file}: {error.strerror}")
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    if not die or not units:
        sys.exit(f"tap_currents: no die area in {arguments.def_file}")
    height = (int(die.group(4)) - int(die.group(2))) / int(units.group(1))

    points = sources(arguments.config)
    modes = {"func": arguments.func, "shift": arguments.shift}
    currents = {}
    for mode, folder in modes.items():
        for net in NETS:
            currents[(mode, net)] = tap_currents(f"{folder}/ir/{net}.current.csv", points[net])

    header = ["rail", "edge", "x (um)", "y (um)", "layer", "functional (mA)", "shift (mA)"]
    rows = []
    for net in NETS:
        for tap in sorted(points[net], key=lambda point: (point[2] < height / 2, point[1])):
            edge = "south" if tap[2] < height / 2 else "north"
            rows.append([net, edge, f"{tap[1]:,.2f}", f"{tap[2]:,.2f}", tap[0],
                         f"{1000 * currents[('func', net)][tap]:.1f}", f"{1000 * currents[('shift', net)][tap]:.1f}"])
        rows.append([net, "all six", "", "", "",
                     f"{1000 * sum(currents[('func', net)].values()):.1f}",
                     f"{1000 * sum(currents[('shift', net)].values()):.1f}"])

    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [
        f".. Written by scripts/tap_currents.py from the static drop runs of run {arguments.run}. Do not edit.",
        "",
        rule,
        "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(),
        rule,
    ]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    sys.stdout.write("\n".join(lines))


if __name__ == "__main__":
    main()
