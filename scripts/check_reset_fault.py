#!/usr/bin/env python3
"""Copy a netlist with the reset pin of chosen flops tied inactive, as a bad input for the reset check."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("instance", help="regular expression matched against the whole instance name")
parser.add_argument("--pin", default="RESET_B")
arguments = parser.parse_args()

pattern = re.compile(arguments.instance)
cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
text = open(arguments.netlist).read().split("\n")
tied = []
instance = None
for number, line in enumerate(text):
    match = cell.match(line)
    if match:
        name = match.group(2).lstrip("\\")
        instance = name if pattern.fullmatch(name) else None
        continue
    if instance and re.match(r"^\s*\.%s\(" % arguments.pin, line):
        text[number] = re.sub(r"\.%s\(.*\)" % arguments.pin, ".%s(1'b1)" % arguments.pin, line)
        tied.append(instance)
    if line.strip() == ");":
        instance = None

if not tied:
    sys.exit(f"no instance matching {arguments.instance} has a {arguments.pin} pin")
open(arguments.output, "w").write("\n".join(text))
for name in tied:
    print(f"tied {arguments.pin} of {name} to 1")
