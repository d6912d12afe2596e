#!/usr/bin/env python3
"""Chain lengths from the chain definitions: every scan flop on exactly one chain, and the full chains
(top segment, lockup latch, partition segment) within 10% of each other. Writes the lengths that the
scan shift simulation expects, as plusargs."""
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


def scan_flops(netlist):
    """Names of the scan flops of a netlist"""
    names = set()
    try:
        text = open(netlist).read()
    except OSError as error:
        sys.exit(f"FAIL chains: cannot read {netlist}: {error.strerror}")
    for match in re.finditer(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\(", text, re.M):
        names.add(match.group(1).replace("\\", ""))
    return names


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
levels = [("lzs_part", part_seen, arguments.part_netlist)]
if arguments.top:
    top, top_seen, found = read_chains(arguments.top, TOP_CHAINS)
    problems += found
    levels.append(("lzs_top", top_seen, arguments.top_netlist))

# Every scan flop of a netlist on a chain, and nothing else
for level, seen, netlist in levels:
    if not netlist:
        continue
    flops = scan_flops(netlist)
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

if not arguments.lengths_only and lengths and min(lengths) > 0:
    figure = spread(lengths)
    if figure > arguments.tolerance:
        problems.append(f"chains apart by {100 * figure:.1f}%, over the limit of {100 * arguments.tolerance:.0f}%")
    print(f"{'FAIL' if problems else 'PASS'} chain lengths: {len(lengths)} chains of {min(lengths)} to {max(lengths)} "
          f"flops, {100 * figure:.1f}% apart (limit {100 * arguments.tolerance:.0f}%)")

for problem in problems:
    print(f"  {problem}")
if problems:
    print(f"FAIL chains: {len(problems)} problems")
sys.exit(1 if problems else 0)
