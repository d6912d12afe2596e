#!/usr/bin/env python3
"""Pins of a level's hand-off abstract, Liberty models and netlist: the same bits with the same directions."""
import argparse
import re
import sys


def read_lef(path, level):
    """Signal pins of the level's MACRO as bit -> direction; supply pins apart"""
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {level}")
    pins, supplies = {}, set()
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        if not direction:
            raise ValueError(f"pin {name} has no DIRECTION")
        pins[name] = direction.group(1).lower()
    return pins, supplies


def read_liberty(path, level):
    """Pins of the level's cell as bit -> direction, buses expanded by their types"""
    text = open(path).read()
    types = {}
    for name, body in re.findall(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if not (start and end):
            raise ValueError(f"type {name} has no bit range")
        types[name] = (int(start.group(1)), int(end.group(1)))
    cell = re.search(rf'\bcell\s*\(\s*"?{re.escape(level)}"?\s*\)\s*\{{', text)
    if not cell:
        raise ValueError(f"no cell {level}")

    # Walk the groups of the cell by brace depth
    pins = {}
    stack = []
    position = cell.end()
    depth = 1
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;')
    while depth and position < len(text):
        match = token.search(text, position)
        if not match:
            raise ValueError(f"cell {level} does not end")
        position = match.end()
        if match.group(1):
            stack.append({"group": match.group(1), "name": match.group(2)})
            depth += 1
        elif match.group(0) == "}":
            depth -= 1
            if not stack:
                break
            group = stack.pop()
            if group["group"] == "bus" and not stack:
                if group.get("bus_type") not in types:
                    raise ValueError(f"bus {group['name']} has no known bus_type")
                start, end = types[group["bus_type"]]
                step = 1 if end >= start else -1
                for bit in range(start, end + step, step):
                    pins[f"{group['name']}[{bit}]"] = group.get("direction")
            elif group["group"] == "pin" and not stack:
                pins[group["name"]] = group.get("direction")
        elif stack:
            stack[-1][match.group(3)] = match.group(4).strip()
    missing = [name for name, direction in pins.items() if direction is None]
    if missing:
        raise ValueError(f"pins without a direction: {', '.join(missing[:5])}")
    return pins


def read_netlist(path, level):
    """Ports of the level's module as bit -> direction"""
    text = open(path).read()
    module = re.search(rf"^module {re.escape(level)}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"no module {level}")
    pins = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                step = 1 if int(lsb) >= int(msb) else -1
                for bit in range(int(msb), int(lsb) + step, step):
                    pins[f"{name}[{bit}]"] = direction
            else:
                pins[name] = direction
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    label = f"handoff pins {args.level}"
    views = {}
    try:
        views[args.netlist] = read_netlist(args.netlist, args.level)
        views[args.lef], supplies = read_lef(args.lef, args.level)
        for path in args.liberty:
            views[path] = read_liberty(path, args.level)
    except (OSError, ValueError) as error:
        print(f"FAIL {label}: cannot read {getattr(error, 'filename', None) or 'a view'}: {error}")
        return 1

    reference = views[args.netlist]
    problems = []
    for path, pins in views.items():
        if path == args.netlist:
            continue
        for name in sorted(set(reference) - set(pins)):
            problems.append(f"{path} lacks {name}")
        for name in sorted(set(pins) - set(reference)):
            problems.append(f"{path} has {name}, which the netlist lacks")
        for name in sorted(set(pins) & set(reference)):
            if pins[name] != reference[name]:
                problems.append(f"{path} gives {name} as {pins[name]}, the netlist as {reference[name]}")
    inputs = sum(1 for direction in reference.values() if direction == "input")
    outputs = sum(1 for direction in reference.values() if direction == "output")
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        print(f"FAIL {label}: {len(problems)} disagreements among {len(views)} views")
        return 1
    print(f"PASS {label}: {len(reference)} pins ({inputs} in, {outputs} out) agree in the netlist, "
          f"the abstract ({len(supplies)} supply pins besides) and {len(args.liberty)} Liberty models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
