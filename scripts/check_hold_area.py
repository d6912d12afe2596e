#!/usr/bin/env python3
"""Area of the cells that hold repair inserted, as a share of a level's standard-cell area."""
import argparse
import fnmatch
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--def", dest="def_file", help="routed layout as DEF")
parser.add_argument("--netlist", help="routed netlist, when no DEF is given")
parser.add_argument("--lef", required=True, help="LEF of the standard cells")
parser.add_argument("--limit", type=float, default=0.02)
parser.add_argument("--names", default="hold*", help="instance names that hold repair gives, comma separated")
parser.add_argument("--masters", default="sg13g2_dlygate*", help="delay cells, comma separated")
arguments = parser.parse_args()

source = arguments.def_file or arguments.netlist
if not source or not os.path.exists(source):
    print(f"FAIL hold-buffer area {arguments.level}: no routed layout or netlist at {source}")
    sys.exit(1)

# Cell sizes from the LEF
sizes = {}
master = None
for line in open(arguments.lef):
    words = line.split()
    if words[:1] == ["MACRO"]:
        master = words[1]
    elif words[:1] == ["SIZE"] and master:
        sizes[master] = float(words[1]) * float(words[3])

# Instances and their masters
instances = []
text = open(source).read()
if arguments.def_file:
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print(f"FAIL hold-buffer area {arguments.level}: {source} has no COMPONENTS")
        sys.exit(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        instances.append((match.group(1).replace("\\", ""), match.group(2)))
else:
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        instances.append((match.group(2).replace("\\", ""), match.group(1)))

name_patterns = arguments.names.split(",")
master_patterns = arguments.masters.split(",")
physical = ("sg13g2_fill*", "sg13g2_decap*")
cell_area = 0.0
hold_area = 0.0
named = 0
delay_cells = 0
for name, cell in instances:
    if cell not in sizes or any(fnmatch.fnmatch(cell, pattern) for pattern in physical):
        continue
    area = sizes[cell]
    cell_area += area
    by_name = any(fnmatch.fnmatch(name, pattern) for pattern in name_patterns)
    by_master = any(fnmatch.fnmatch(cell, pattern) for pattern in master_patterns)
    if by_name or by_master:
        hold_area += area
        named += by_name
        delay_cells += by_master and not by_name

if cell_area == 0:
    print(f"FAIL hold-buffer area {arguments.level}: no standard cells found in {source}")
    sys.exit(1)
share = hold_area / cell_area
verdict = "PASS" if share < arguments.limit else "FAIL"
print(f"{verdict} hold-buffer area {arguments.level}: {hold_area:.0f} of {cell_area:.0f} um2 of cells is "
      f"{100 * share:.2f}% (limit {100 * arguments.limit:.0f}%), {named} cells named {arguments.names} and "
      f"{delay_cells} other delay cells, from {source}")
sys.exit(0 if verdict == "PASS" else 1)
