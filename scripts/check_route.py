#!/usr/bin/env python3
"""Routed level against its landing bars: no router violation left and no negative slack in the final stage.

Usage: check_route.py LEVEL BUILD   (BUILD is build/LEVEL). Reads the router's logs of the route, ECO and hold stages
and the final stage's slack report; a missing file or figure fails.
"""
import os
import re
import sys

level, build = sys.argv[1], sys.argv[2]
failures = []

# Router violations: the last count that the detailed router printed, over the route and ECO stages in order
counts = []
for stage in ("route", "eco_shift", "eco", "eco_hold_shift", "eco_hold_capture", "eco_hold_mbist", "eco_hold_func"):
    log = f"{build}/route/{stage}.log"
    if not os.path.exists(log):
        continue
    found = re.findall(r"DRT-0199\]\s+Number of violations = (\d+)", open(log).read())
    if found:
        counts.append((log, int(found[-1])))
if not counts:
    failures.append("no detailed-route violation count in the route or ECO logs")
else:
    log, violations = counts[-1]
    print(f"{'PASS' if violations == 0 else 'FAIL'} router violations: {violations} (last count, {log})")
    if violations:
        failures.append(f"{violations} router violations")

# Slack of the final stage
figures = {}
report = f"{build}/final/reports/final_wns.txt"
try:
    lines = open(report).read().splitlines()
except OSError:
    lines = []
    failures.append(f"no slack report {report}")
for line in lines:
    if line.startswith(("[INFO", "[WARNING")) or not line.strip():
        continue
    match = re.fullmatch(r"(worst slack max|worst slack min|tns max)\s+(-?\d+(?:\.\d+)?)", line.strip())
    if not match:
        failures.append(f"unread line in {report}: {line}")
        continue
    figures[match[1]] = float(match[2])
for name, label in (("worst slack max", "setup"), ("worst slack min", "hold")):
    if name not in figures:
        failures.append(f"no '{name}' figure in {report}")
        continue
    value = figures[name]
    print(f"{'PASS' if value >= 0 else 'FAIL'} {label} slack: {value:+.3f} ns (final stage, slow corner)")
    if value < 0:
        failures.append(f"{label} slack {value:+.3f} ns")

if failures:
    for failure in failures:
        print(f"FAIL {level}: {failure}")
    sys.exit(1)
print(f"PASS routed {level}")
