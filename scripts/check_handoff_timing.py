#!/usr/bin/env python3
"""Worst setup and hold of a level's hand-off views against the figures of the level's sign-off run, or of a
run on good inputs"""
import argparse
import hashlib
import json
import os
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def digest(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()


def scan_en_signoff(report, corner):
    """Worst setup and hold of the paths from scan_en in the sign-off run's capture timing at one corner"""
    path = os.path.join(os.path.dirname(report), "timing", "capture", CORNERS[corner], "sta.tsv")
    worst = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) == 7 and fields[6] == "scan_en":
                check = {"max": "setup", "min": "hold"}[fields[1]]
                worst[check] = min(worst.get(check, float(fields[4])), float(fields[4]))
    return worst, path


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
    parser.add_argument("--scan-en", help="SCAN_EN lines of the partition's views timed in capture mode")
    parser.add_argument("--scan-en-pessimism-ns", type=float, default=0.0,
                        help="how far the views' scan_en slack may lie under the reference (at least the tolerance)")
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
                if len(fields) == 8 and fields[0] in ("RESULT", "SCAN_EN"):
                    prefix = "scan_en_" if fields[0] == "SCAN_EN" else ""
                    for check, value in (("setup", fields[5]), ("hold", fields[7])):
                        report["figures"][f"{prefix}{check}_slack_{fields[2]}_{CORNERS[fields[3]]}_ns"] = float(value)
        scan_en_lines = open(args.scan_en).read().split("\n") if args.scan_en else []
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

    # The views' scan_en checks, in capture mode only
    scan_en = {}
    for line in scan_en_lines:
        fields = line.split()
        if len(fields) == 8 and fields[0] == "SCAN_EN" and fields[1] == args.level and fields[2] == "capture":
            scan_en[fields[3]] = {"setup": float(fields[5]), "hold": float(fields[7])}
        elif line.strip():
            problems.append(f"cannot read the scan_en line '{line}'")

    figures = report.get("figures", {})
    if args.scan_en and args.report and "capture" in args.modes:
        for corner in args.corners:
            try:
                worst, path = scan_en_signoff(args.report, corner)
            except OSError as error:
                problems.append(f"cannot read the sign-off's capture timing at {corner}: {error}")
                continue
            for check, value in worst.items():
                figures[f"scan_en_{check}_slack_capture_{CORNERS[corner]}_ns"] = value
            if len(worst) < 2:
                problems.append(f"{path} has no setup and hold from scan_en")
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
    if args.scan_en and "capture" in args.modes:
        for corner in args.corners:
            result = scan_en.get(corner)
            if result is None:
                problems.append(f"capture/{corner} has no scan_en figure from the views")
                continue
            for check in ("setup", "hold"):
                key = f"scan_en_{check}_slack_capture_{CORNERS[corner]}_ns"
                if key not in figures:
                    problems.append(f"the reference has no figure {key}")
                    continue
                difference = result[check] - figures[key]
                rows.append(("capture", corner, f"scan_en {check}", figures[key], result[check], difference))
                if difference > args.tolerance_ns or -difference > max(args.tolerance_ns, args.scan_en_pessimism_ns):
                    problems.append(f"capture/{corner} scan_en {check} slack {result[check]:.3f} ns on the views against "
                                    f"{figures[key]:.3f} {where}, {difference:+.3f} ns apart")

    print(f"{'mode':8} {'corner':6} {'check':13} {'reference ns':>12} {'hand-off ns':>12} {'difference':>10}")
    for mode, corner, check, signoff, handoff, difference in rows:
        print(f"{mode:8} {corner:6} {check:13} {signoff:12.6f} {handoff:12.6f} {difference:+10.6f}")
    if problems:
        for problem in problems:
            print(f"FAIL {label}: {problem}")
        return 1
    largest = max((abs(row[5]) for row in rows if not row[2].startswith("scan_en")), default=0)
    print(f"PASS {label}: {len(rows)} figures agree with those {where} within {args.tolerance_ns:.3f} ns "
          f"(largest {largest:.6f})"
          + (f", the views' scan_en checks within {args.tolerance_ns:.3f} ns above and "
             f"{max(args.tolerance_ns, args.scan_en_pessimism_ns):.3f} ns under them" if args.scan_en else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
