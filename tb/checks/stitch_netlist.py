#!/usr/bin/env python3
"""Stitch a synthesized netlist into scan chains in netlist order, as a test input for the scan shift check.

The partition's chains run from scan_in[c] to the buffers on scan_out[c]. The top's segments run from
scan_in[c] to the D pin of lockup latch c, whose output continues into partition c / 8.
"""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--level", choices=["lzs_part", "lzs_top"], required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--definitions", required=True)
parser.add_argument("--break-chain", type=int, default=-1, help="leave the middle flop of this chain off its chain")
parser.add_argument("--move", type=int, default=0, help="move this many flops from chain 0 to chain 1")
arguments = parser.parse_args()

twins = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
         "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
lines = open(arguments.netlist).read().split("\n")
header = re.compile(r"^  (\w+) (\\\S+|\w+)\s*\($")

# Flops in netlist order: first line, closing line, name and Q net
flops = []
start = None
for number, line in enumerate(lines):
    match = header.match(line)
    if match:
        start = (number, match.group(1), match.group(2))
        q_net = None
        continue
    if start and line.strip().startswith(".Q("):
        q_net = line.strip()[3:].rstrip(",").rstrip(")")
    if start and line.strip() == ");":
        if start[1] in twins:
            flops.append({"first": start[0], "last": number, "cell": start[1], "name": start[2], "q": q_net})
        start = None

extra_wires = []
for index, flop in enumerate(flops):
    if not flop["q"]:
        flop["q"] = f"scan_q_{index}"
        extra_wires.append(flop["q"])

count = len(flops)
size = count // arguments.chains
chains = [flops[c * size:(c + 1) * size] for c in range(arguments.chains)]
chains[-1].extend(flops[arguments.chains * size:])
if arguments.move:
    chains[1] = chains[0][-arguments.move:] + chains[1]
    chains[0] = chains[0][:-arguments.move]

# Scan data of every flop from the previous one on its chain
for c, chain in enumerate(chains):
    previous = f"scan_in[{c}]"
    for position, flop in enumerate(chain):
        source = previous
        if c == arguments.break_chain and position == len(chain) // 2:
            source = "1'b0"
        flop["scd"] = source
        previous = flop["q"]
    for flop in chain:
        first = lines[flop["first"]]
        lines[flop["first"]] = first.replace(flop["cell"], twins[flop["cell"]], 1)
        if flop["q"].startswith("scan_q_"):
            body = "\n".join(lines[flop["first"]:flop["last"]])
            if ".Q()" in body:
                for k in range(flop["first"], flop["last"]):
                    lines[k] = lines[k].replace(".Q()", f".Q({flop['q']})")
        closing = lines[flop["last"] - 1].rstrip()
        lines[flop["last"] - 1] = closing + ",\n    .SCD(" + flop["scd"] + "),\n    .SCE(scan_en)"

text = "\n".join(lines)
if extra_wires:
    text = text.replace(";\n", ";\n" + "".join(f"  wire {wire};\n" for wire in extra_wires), 1)

# Chain ends
for c, chain in enumerate(chains):
    last = chain[-1]["q"]
    if arguments.level == "lzs_part":
        pattern = re.compile(r"(\.X\(scan_out\[%d\]\),\s*\.A\()[^)]*(\))" % c)
    else:
        pattern = re.compile(r"(\\g_lockup\[%d\]\.u_lockup\.u_cell\s*\([^;]*?\.D\()scan_in\[%d\](\))" % (c, c))
    text, replaced = pattern.subn(lambda match: match.group(1) + last + match.group(2), text)
    if replaced != 1:
        raise SystemExit(f"chain {c}: end not found")
open(arguments.output, "w").write(text)

with open(arguments.definitions, "w") as definitions:
    for c, chain in enumerate(chains):
        target = f"scan_out[{c}]" if arguments.level == "lzs_part" else f"g_lockup[{c}].u_lockup.u_cell/D"
        definitions.write(f"chain {c} scan_in[{c}] {target} length {len(chain)}\n")
        for flop in chain:
            definitions.write(f"  {flop['name'].lstrip(chr(92))}\n")
print(f"{count} flops in {arguments.chains} chains of {min(map(len, chains))} to {max(map(len, chains))}")
