#!/usr/bin/env python3
"""Worst setup and hold of a level's hand-off views against the figures of the level's sign-off run, or of a
run on good inputs"""
import argparse
import hashlib
import json
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def digest(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", required=True, help="RESULT lines of the hand-off timing runs")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--report", help="report.json of the level's sign-off run")
    source.add_argument("--reference", help="RESULT lines of a run on good inputs, in place of the sign-off figures")
    parser.add_argument("--layout", help="the DEF that the views were written from")
    parser.add_argument("--constraints", nargs="+", default=[], help="the constraints the views were resolved from")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance-ns", type=float, required=True)
    args = parser.parse_args()

    label = f"handoff timing {args.level}"
    problems = []
    try:
        lines = open(args.results).read().split("\n")
        if args.report:
            report = json.load(open(args.report))
        else:
            report = {"inputs": {}, "figures": {}}
            for fields in (line.split() for line in open(args.reference)):
                if len(fields) == 8 and fields[0] == "RESULT":
                    for check, value in (("setup", fields[5]), ("hold", fields[7])):
                        report["figures"][f"{check}_slack_{fields[2]}_{CORNERS[fields[3]]}_ns"] = float(value)
    except (OSError, ValueError) as error:
        print(f"FAIL {label}: cannot read {getattr(error, 'filename', None) or args.report}: {error}")
        return 1

    # The sign-off run must have judged the same layout and constraints
    where = "at sign-off" if args.report else "on the good inputs"
    if args.report and not (args.layout and args.constraints):
        problems.append("a comparison with the sign-off run needs the layout and the constraints")
    if args.report:
        inputs = report.get("inputs", {})
        for path in ([args.layout] if args.layout else []) + args.constraints:
            key = next((name for name in inputs if path.endswith(name)), None)
            if key is None:
                problems.append(f"the sign-off run lists no input {path}")
            elif inputs[key] != digest(path):
                problems.append(f"the sign-off run judged another {key}")

    results = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 8 and fields[0] == "RESULT" and fields[1] == args.level:
            results[(fields[2], fields[3])] = {"setup": float(fields[5]), "hold": float(fields[7])}
        elif line.strip():
            problems.append(f"cannot read the result line '{line}'")

    figures = report.get("figures", {})
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            result = results.get((mode, corner))
            if result is None:
                problems.append(f"{mode}/{corner} has no result")
                continue
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
                if key not in figures:
                    problems.append(f"the reference has no figure {key}")
                    continue
                difference = result[check] - figures[key]
                rows.append((mode, corner, check, figures[key], result[check], difference))
                if abs(difference) > args.tolerance_ns:
                    problems.append(f"{mode}/{corner} {check} slack {result[check]:.3f} ns against {figures[key]:.3f} "
                                    f"{where}, {difference:+.3f} ns apart")

    print(f"{'mode':8} {'corner':6} {'check':5} {'reference ns':>12} {'hand-off ns':>12} {'difference':>10}")
    for mode, corner, check, signoff, handoff, difference in rows:
        print(f"{mode:8} {corner:6} {check:5} {signoff:12.6f} {handoff:12.6f} {difference:+10.6f}")
    if problems:
        for problem in problems:
            print(f"FAIL {label}: {problem}")
        return 1
    largest = max((abs(row[5]) for row in rows), default=0)
    print(f"PASS {label}: {len(rows)} figures agree with those {where} within {args.tolerance_ns:.3f} ns "
          f"(largest {largest:.6f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
