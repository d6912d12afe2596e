#!/usr/bin/env python3
"""Copy the kit's cell models with 0.1 ns from clock to output on every flop and latch, for the capture run."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("models", help="the kit's cell models")
parser.add_argument("output", help="the copy, outside the repository")
parser.add_argument("--delay", default="0.1", help="ns")
arguments = parser.parse_args()

try:
    lines = open(arguments.models).read().split("\n")
except OSError as error:
    sys.exit(f"FAIL capture cells: cannot read {arguments.models}: {error.strerror}")

# Flops and latches drive Q through one buffer from their table; clock gates and logic keep zero delay
module = None
delayed = []
for number, line in enumerate(lines):
    match = re.match(r"\s*module\s+(\w+)", line)
    if match:
        module = match.group(1)
    sequential = module and re.match(r"sg13g2_(sdf|df|dl)\w*$", module)
    if sequential and re.match(r"\s*buf\s*\(\s*Q\s*,", line):
        lines[number] = re.sub(r"buf\s*\(", f"buf #({arguments.delay}) (", line, count=1)
        delayed.append(module)

for needed in ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_dllrq_1"):
    if needed not in delayed:
        sys.exit(f"FAIL capture cells: no output buffer found in {needed}")
open(arguments.output, "w").write("\n".join(lines))
print(f"capture cells: {len(delayed)} flops and latches with {arguments.delay} ns from clock to Q")
