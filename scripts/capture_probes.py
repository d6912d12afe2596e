#!/usr/bin/env python3
"""Probe list of the scan capture run: every scan flop of a level in chain order, with its functional
data input, its output and the clock gate that it sits behind, written as a generated include for the
capture testbench, and the flop names for its reports."""
import argparse
import re
import sys

PART_CHAINS = 8
TOP_CHAINS = 32
PARTITIONS = 4


def read_chains(path):
    chains = {}
    current = None
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"FAIL capture probes: cannot read {path}: {error.strerror}")
    for line in lines:
        match = re.match(r"chain (\d+) \S+ \S+ length (\d+)$", line)
        if match:
            current = int(match.group(1))
            chains[current] = {"length": int(match.group(2)), "flops": []}
        elif line.startswith("  ") and current is not None:
            chains[current]["flops"].append(line.strip().replace("\\", ""))
        elif line.strip():
            sys.exit(f"FAIL capture probes: {path}: cannot read '{line}'")
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            sys.exit(f"FAIL capture probes: {path}: chain {index} says length {chain['length']} "
                     f"and lists {len(chain['flops'])} flops")
    return chains


def clean(name):
    return name.replace("\\", "").strip()


def read_netlist(path, module):
    """Cells of one module of a netlist as name -> (cell, {pin: net}), and assignments as net -> net"""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL capture probes: cannot read {path}: {error.strerror}")
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % module, text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL capture probes: no module {module} in {path}")
    body = match.group(1)
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", match.group(3))}
        cells[clean(match.group(2))] = (match.group(1), pins)
    assigns = {clean(target): clean(source)
               for target, source in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", body, re.M)}
    return cells, assigns


def gates_of(cells, assigns):
    """Flop -> the clock gate on its clock path, through buffers and inverters, or None"""
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (name, cell, pins)
    found = {}
    for name, (cell, pins) in cells.items():
        if not cell.startswith("sg13g2_sdf"):
            continue
        net = pins.get("CLK", "")
        gate = None
        for _ in range(64):
            if net in assigns:
                net = assigns[net]
                continue
            driver = drivers.get(net)
            if not driver:
                break
            if driver[1].startswith("sg13g2_slgcp"):
                gate = driver[0]
                break
            if re.match(r"sg13g2_(buf|inv|dlygate)", driver[1]) and "A" in driver[2]:
                net = driver[2]["A"]
                continue
            break
        found[name] = gate
    return found


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["lzs_part", "lzs_top"])
parser.add_argument("--part-chains", required=True)
parser.add_argument("--part-netlist", required=True)
parser.add_argument("--top-chains")
parser.add_argument("--top-netlist")
parser.add_argument("--include", required=True, help="generated include for the testbench")
parser.add_argument("--names", required=True, help="flop names, one a line in probe order")
arguments = parser.parse_args()

part_chains = read_chains(arguments.part_chains)
part_cells, part_assigns = read_netlist(arguments.part_netlist, "lzs_part")
part_gates = gates_of(part_cells, part_assigns)

# Chains as lists of (instance path in the bench, cell, netlist of the cell)
if arguments.level == "lzs_part":
    if sorted(part_chains) != list(range(PART_CHAINS)):
        sys.exit(f"FAIL capture probes: {arguments.part_chains} holds chains {sorted(part_chains)}")
    chains = [[("", flop, "part") for flop in part_chains[c]["flops"]] for c in range(PART_CHAINS)]
else:
    if not arguments.top_chains or not arguments.top_netlist:
        sys.exit("FAIL capture probes: the top needs --top-chains and --top-netlist")
    top_chains = read_chains(arguments.top_chains)
    if sorted(top_chains) != list(range(TOP_CHAINS)):
        sys.exit(f"FAIL capture probes: {arguments.top_chains} holds chains {sorted(top_chains)}")
    top_cells, top_assigns = read_netlist(arguments.top_netlist, "lzs_top")
    top_gates = gates_of(top_cells, top_assigns)
    chains = []
    for c in range(TOP_CHAINS):
        partition = f"u_part{c // PART_CHAINS}"
        chains.append([("", flop, "top") for flop in top_chains[c]["flops"]]
                      + [(partition, flop, "part") for flop in part_chains[c % PART_CHAINS]["flops"]])

# Every chain member a scan flop of its netlist
flops = []
gate_index = {}
gates = []
for c, chain in enumerate(chains):
    for prefix, flop, level in chain:
        cells, found_gates = (part_cells, part_gates) if level == "part" else (top_cells, top_gates)
        cell = cells.get(flop, ("", {}))[0]
        if not cell.startswith("sg13g2_sdf"):
            sys.exit(f"FAIL capture probes: chain {c} member {flop} is {cell or 'no cell'} in the {level} netlist")
        gate = found_gates[flop]
        if gate is not None:
            key = (prefix, gate)
            if key not in gate_index:
                gate_index[key] = len(gates)
                gates.append(key)
            gate = gate_index[key]
        flops.append((c, prefix, flop, -1 if gate is None else gate))

path = lambda prefix, name: "dut." + (prefix + "." if prefix else "") + escaped(name)
lengths = [len(chain) for chain in chains]
firsts = [sum(lengths[:c]) for c in range(len(chains))]
with open(arguments.include, "w") as out:
    out.write(f"// Generated by scripts/capture_probes.py from {arguments.part_netlist}"
              f"{' and ' + arguments.top_netlist if arguments.level == 'lzs_top' else ''}; do not edit\n")
    out.write(f"  localparam int FLOPS = {len(flops)};\n")
    out.write(f"  localparam int GATES = {max(len(gates), 1)};\n")
    out.write(f"  localparam int GATES_USED = {len(gates)};\n")
    out.write(f"  localparam int CHAIN_LENGTH[CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
    out.write(f"  localparam int CHAIN_FIRST[CHAINS] = '{{{', '.join(map(str, firsts))}}};\n")
    out.write(f"  localparam int FLOP_GATE[FLOPS] = '{{{', '.join(str(flop[3]) for flop in flops)}}};\n\n")
    out.write("  wire [FLOPS-1:0] probe_d;\n  wire [FLOPS-1:0] probe_q;\n  wire [GATES-1:0] probe_enable;\n\n")
    for index, (c, prefix, flop, gate) in enumerate(flops):
        out.write(f"  assign probe_d[{index}] = {path(prefix, flop)}.D;\n")
        out.write(f"  assign probe_q[{index}] = {path(prefix, flop)}.Q;\n")
    if not gates:
        out.write("  assign probe_enable = '0;\n")
    for index, (prefix, gate) in enumerate(gates):
        out.write(f"  assign probe_enable[{index}] = {path(prefix, gate)}.GATE;\n")

with open(arguments.names, "w") as out:
    for c, prefix, flop, gate in flops:
        gated = f" behind {(prefix + '.' if prefix else '') + gates[gate][1]}" if gate >= 0 else ""
        out.write(f"{(prefix + '.' if prefix else '') + flop}{gated}\n")

print(f"{arguments.level}: {len(flops)} scan flops on {len(chains)} chains of {min(lengths)} to {max(lengths)}, "
      f"{sum(1 for flop in flops if flop[3] >= 0)} behind {len(gates)} clock gates")
