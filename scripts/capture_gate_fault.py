#!/usr/bin/env python3
"""Copy a netlist with the test enable of one clock gate tied low, as a bad input for the capture check."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("gate", help="instance name of the clock gate cell")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
name = re.escape(arguments.gate)
pattern = re.compile(r"(^\s*sg13g2_slgcp_\w+\s+\\?%s\s*\([^;]*?)\.SCE\(([^()]*)\)([^;]*?\);)" % name, re.M | re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"no clock gate {arguments.gate} with a test enable in {arguments.netlist}")
open(arguments.output, "w").write(text[:match.start()] + match.group(1) + ".SCE(1'b0)" + match.group(3)
                                  + text[match.end():])
print(f"tied SCE of {arguments.gate} to 0 (was {match.group(2).strip()})")
