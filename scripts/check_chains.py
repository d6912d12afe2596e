#!/usr/bin/env python3
"""Chain definitions against the stitched netlists: every scan flop on exactly one chain, each scan
data input fed from the flop before it (through buffers), and the full chains (top segment, lockup
latch, partition segment) within 10% of each other. Writes the lengths that the scan shift simulation
expects, as plusargs."""
import argparse
import re
import sys

PART_CHAINS = 8
TOP_CHAINS = 32


def read_chains(path, count):
    """Chain index -> list of flops, from lines 'chain C scan_in[C] TARGET length N' and indented names."""
    chains = {}
    current = None
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"FAIL chains: cannot read {path}: {error.strerror}")
    for line in lines:
        match = re.match(r"chain (\d+) scan_in\[(\d+)\] (\S+) length (\d+)$", line)
        if match:
            current = int(match.group(1))
            chains[current] = {"length": int(match.group(4)), "flops": [], "target": match.group(3)}
        elif line.startswith("  ") and current is not None:
            chains[current]["flops"].append(line.strip().replace("\\", ""))
    problems = []
    if sorted(chains) != list(range(count)):
        problems.append(f"{path}: chains {sorted(chains)} where 0 to {count - 1} are expected")
    seen = {}
    for index, chain in sorted(chains.items()):
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            problems.append(f"{path}: chain {index} says length {chain['length']} and lists {len(chain['flops'])} flops")
        for flop in chain["flops"]:
            if flop in seen:
                problems.append(f"{path}: {flop} is on chains {seen[flop]} and {index}")
            seen[flop] = index
    return chains, seen, problems


def clean(name):
    return name.replace("\\", "").strip()


def read_netlist(netlist):
    """Instances of a netlist as name -> (cell, {pin: net}), and assignments as net -> net"""
    try:
        text = open(netlist).read()
    except OSError as error:
        sys.exit(f"FAIL chains: cannot read {netlist}: {error.strerror}")
    instances = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+|lzs_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", match.group(3))}
        instances[clean(match.group(2))] = (match.group(1), pins)
    assigns = {clean(target): clean(source)
               for target, source in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", text, re.M)}
    return instances, assigns


def source_of(net, drivers, assigns):
    """The net behind buffers, delay cells and assignments, and whether inverters turned it over"""
    inverted = False
    for _ in range(64):
        if net in assigns:
            net = assigns[net]
            continue
        driver = drivers.get(net)
        if not driver:
            break
        cell, pins = driver
        if re.match(r"sg13g2_(buf|dlygate|inv)_?\w*", cell) and "A" in pins:
            inverted ^= cell.startswith("sg13g2_inv")
            net = pins["A"]
            continue
        break
    return net, inverted


def trace_chains(level, chains, netlist):
    """Problems where the netlist's scan data connections differ from the definitions"""
    instances, assigns = read_netlist(netlist)
    drivers = {}
    for cell, pins in instances.values():
        for pin in ("X", "Y", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (cell, pins)
    problems = []
    for index, chain in sorted(chains.items()):
        previous = f"scan_in[{index}]"
        broken = 0
        for flop in chain["flops"] + [None]:
            if flop is None:
                target = chain["target"].replace("\\", "")
                if "/" in target:
                    name, pin = target.rsplit("/", 1)
                    net = instances.get(name, ("", {}))[1].get(pin, "")
                else:
                    net = target
            else:
                net = instances.get(flop, ("", {}))[1].get("SCD", "")
            found, inverted = source_of(net, drivers, assigns)
            if found != previous or inverted:
                broken += 1
                if broken == 1:
                    problems.append(f"{level} chain {index}: {flop or chain['target']} takes {found or 'nothing'}"
                                    f"{' inverted' if inverted else ''}, the definitions say {previous}")
            previous = instances.get(flop, ("", {}))[1].get("Q", "") if flop else None
        if broken > 1:
            problems.append(f"{level} chain {index}: {broken} links differ from the definitions in all")
    flops = {name for name, (cell, pins) in instances.items() if cell.startswith("sg13g2_sdf")}
    return flops, problems


def spread(lengths):
    return max(lengths) / min(lengths) - 1.0


parser = argparse.ArgumentParser()
parser.add_argument("--part", required=True, help="chain definitions of the partition")
parser.add_argument("--top", help="chain definitions of the top")
parser.add_argument("--part-netlist")
parser.add_argument("--top-netlist")
parser.add_argument("--part-args", help="plusargs for the partition's scan shift simulation")
parser.add_argument("--top-args", help="plusargs for the top's scan shift simulation")
parser.add_argument("--tolerance", type=float, default=0.10)
parser.add_argument("--lengths-only", action="store_true", help="write the plusargs and judge only the definitions")
arguments = parser.parse_args()

problems = []
part, part_seen, found = read_chains(arguments.part, PART_CHAINS)
problems += found
levels = [("lzs_part", part_seen, arguments.part_netlist, part)]
if arguments.top:
    top, top_seen, found = read_chains(arguments.top, TOP_CHAINS)
    problems += found
    levels.append(("lzs_top", top_seen, arguments.top_netlist, top))

# Every scan flop of a netlist on a chain, nothing else, and each link wired as defined
for level, seen, netlist, chains in levels:
    if not netlist:
        continue
    flops, found = trace_chains(level, chains, netlist)
    problems += found
    missing = sorted(flops - set(seen))
    foreign = sorted(set(seen) - flops)
    if missing:
        problems.append(f"{level}: {len(missing)} scan flops on no chain, such as {missing[:3]}")
    if foreign:
        problems.append(f"{level}: {len(foreign)} chain members are no scan flop of the netlist, such as {foreign[:3]}")
    print(f"{level}: {len(flops)} scan flops, {len(seen)} on chains")

part_lengths = [part[c]["length"] for c in sorted(part)]
if arguments.part_args and len(part_lengths) == PART_CHAINS:
    with open(arguments.part_args, "w") as plusargs:
        plusargs.write("".join(f"+length{c}={length}\n" for c, length in enumerate(part_lengths)))
if part_lengths:
    print(f"lzs_part: {len(part_lengths)} chains of {min(part_lengths)} to {max(part_lengths)} flops")

# Full chains: the top's segment, its lockup latch, then segment c mod 8 of partition c / 8
lengths = part_lengths
if arguments.top:
    top_lengths = [top[c]["length"] for c in sorted(top)]
    lengths = [top[c]["length"] + part[c % PART_CHAINS]["length"] for c in sorted(top) if c % PART_CHAINS in part]
    if top_lengths:
        print(f"lzs_top: {len(top_lengths)} segments of {min(top_lengths)} to {max(top_lengths)} flops ahead of the lockup latches")
    if arguments.top_args and len(lengths) == TOP_CHAINS:
        with open(arguments.top_args, "w") as plusargs:
            plusargs.write("".join(f"+length{c}={length}\n" for c, length in enumerate(lengths)))

failed = False
if not arguments.lengths_only and lengths and min(lengths) > 0:
    figure = spread(lengths)
    failed = figure > arguments.tolerance
    print(f"{'FAIL' if failed else 'PASS'} chain lengths: {len(lengths)} chains of {min(lengths)} to {max(lengths)} "
          f"flops, {100 * figure:.1f}% apart (limit {100 * arguments.tolerance:.0f}%)")

# In lengths-only mode the scan shift simulation judges the chains, so problems are only reported
for problem in problems:
    print(f"  {problem}")
if problems:
    print(f"{'note' if arguments.lengths_only else 'FAIL'} chain definitions: {len(problems)} problems")
else:
    print("PASS chain definitions: every scan flop on one chain, every link wired as defined")
sys.exit(1 if failed or (problems and not arguments.lengths_only) else 0)
