#!/usr/bin/env python3
"""Static IR drop of one level and power mode for the hand-off, from a sign-off run: the summary of each
rail, and for each supply tap its current and the worst drop among the cells nearest to it."""
import argparse
import csv
import math
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")


def read_summary(path):
    text = open(path).read()
    figures = {}
    for key, pattern in (("power_w", r"Total power\s*:\s*(\S+) W"), ("supply_v", r"Supply voltage\s*:\s*(\S+) V"),
                         ("worst_drop_v", r"Worstcase IR drop\s*:\s*(\S+) V"),
                         ("average_drop_v", r"Average IR drop\s*:\s*(\S+) V"), ("drop_pct", r"Percentage drop\s*:\s*(\S+) %")):
        match = re.search(pattern, text)
        if not match:
            raise ValueError(f"{path} has no '{pattern.split(chr(92))[0]}' line")
        figures[key] = float(match.group(1))
    return figures


def tap_current(path, layer, x, y, half):
    """Current out of the square of the tap: edges with one node inside it and one outside"""
    total = 0.0
    nodes = 0
    with open(path) as source:
        for row in csv.DictReader(source):
            ends = []
            for node in ("Node0", "Node1"):
                inside = (row[f"{node} Layer"] == layer and abs(float(row[f"{node} X location"]) - x) <= half
                          and abs(float(row[f"{node} Y location"]) - y) <= half)
                ends.append(inside)
            if ends[0] != ends[1]:
                total += abs(float(row["Current"]))
                nodes += 1
    return total, nodes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration, for its taps")
    parser.add_argument("--run", required=True, help="the sign-off run folder")
    parser.add_argument("--out", required=True, help="file for the tap table")
    parser.add_argument("--tap-size", type=float, default=5.0, help="side of a tap's square in um")
    parser.add_argument("--taps", help="taps.toml of the level's final stage, whose points the configuration must give")
    args = parser.parse_args()

    label = f"handoff ir {args.run}"
    try:
        config = tomllib.load(open(args.config, "rb"))
        summaries = {rail: read_summary(f"{args.run}/ir/{rail}.log") for rail in RAILS}
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {label}: {error}")
        return 1
    sources = config.get("power", {}).get("sources", {})
    supply = summaries["VDD"]["supply_v"]

    # The analysis must feed the taps that the layout has
    problems = []
    if args.taps:
        try:
            built = tomllib.load(open(args.taps, "rb"))
            built = built.get("sources") or built.get("power", {}).get("sources", {})
        except (OSError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL {label}: {error}")
            return 1
        for rail in RAILS:
            given = sorted((layer, round(x, 2), round(y, 2)) for layer, x, y in sources.get(rail, []))
            laid = sorted((layer, round(x, 2), round(y, 2)) for layer, x, y in built.get(rail, []))
            if not laid:
                problems.append(f"{args.taps} gives no taps for {rail}")
            elif given != laid:
                problems.append(f"{rail} sources of {args.config} differ from the taps in {args.taps}: "
                                f"{sorted(set(given) - set(laid))} given, {sorted(set(laid) - set(given))} laid out")

    lines = [f"Static IR drop of the sign-off run {args.run}, tabled by scripts/handoff_ir.py", ""]
    for rail in RAILS:
        summary = summaries[rail]
        lines.append(f"{rail}: {summary['power_w'] * 1e3:.1f} mW at {supply:.2f} V, worst drop "
                     f"{summary['worst_drop_v'] * 1e3:.2f} mV ({summary['drop_pct']:.2f}%), average "
                     f"{summary['average_drop_v'] * 1e3:.2f} mV")
    if not sources and not problems:
        lines.append("No taps: the level is fed over every supply pin of its abstract.")
        open(args.out, "w").write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0

    # Cells by nearest tap, and the current through each tap
    lines.append("")
    lines.append(f"{'rail':4} {'tap':>3} {'layer':10} {'x um':>9} {'y um':>9} {'current mA':>11} {'cells':>7} "
                 f"{'worst drop mV':>14} {'drop %':>7}")
    for rail in RAILS:
        taps = sources.get(rail)
        if not taps:
            problems.append(f"{args.config} gives no taps for {rail}")
            continue
        summary = summaries[rail]
        worst = [0.0] * len(taps)
        cells = [0] * len(taps)
        try:
            with open(f"{args.run}/ir/{rail}.voltage.csv") as source:
                for row in csv.DictReader(source):
                    x, y = float(row["X location"]), float(row["Y location"])
                    volts = float(row["Voltage"])
                    drop = supply - volts if rail == "VDD" else volts
                    nearest = min(range(len(taps)), key=lambda index: math.hypot(taps[index][1] - x, taps[index][2] - y))
                    worst[nearest] = max(worst[nearest], drop)
                    cells[nearest] += 1
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL {label}: {rail}.voltage.csv: {error}")
            return 1
        currents = []
        for index, (layer, x, y) in enumerate(taps):
            current, edges = tap_current(f"{args.run}/ir/{rail}.current.csv", layer, x, y, args.tap_size / 2)
            if edges == 0:
                problems.append(f"{rail} tap {index} at ({x}, {y}) on {layer} meets no wire of the grid")
            currents.append(current)
            lines.append(f"{rail:4} {index:3} {layer:10} {x:9.2f} {y:9.2f} {current * 1e3:11.2f} {cells[index]:7} "
                         f"{worst[index] * 1e3:14.3f} {100 * worst[index] / supply:7.3f}")

        # The taps together must carry the rail's whole current
        expected = summary["power_w"] / supply
        if abs(sum(currents) - expected) > 0.05 * expected:
            problems.append(f"{rail} taps carry {sum(currents) * 1e3:.1f} mA in all, the rail's power "
                            f"gives {expected * 1e3:.1f} mA")
    lines.append("")
    lines.append("The drop at a tap itself is zero, since each tap is an ideal source. The drop given is the worst "
                 "among the cells nearest to that tap.")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        for problem in problems:
            print(f"FAIL {label}: {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
