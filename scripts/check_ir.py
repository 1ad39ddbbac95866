#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
FIELDS = {
    "mode": re.compile(r"^mode\s+(\S+)$"),
    "supply": re.compile(r"^corner\s+.*supply ([0-9.]+) V$"),
    "scale": re.compile(r"^power scale\s+([0-9.]+) "),
    "power": re.compile(r"^power \(W\)\s+.*total ([0-9.eE+-]+)$"),
    "analyzed": re.compile(r"^analyzed \(W\)\s+([0-9.eE+-]+)$"),
    "activity": re.compile(r"^activity\s+(.+)$"),
}
WORKLOAD = re.compile(r"^workload annotation (\S+), (\d+) of (\d+) output pins$")
ROW = re.compile(r"^(\S+)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)$")


def read_report(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    figures = {"rails": {}}
    for line in lines:
        line = line.strip()
        for key, pattern in FIELDS.items():
            found = pattern.match(line)
            if found:
                figures[key] = found.group(1) if key in ("mode", "activity") else float(found.group(1))
        found = ROW.match(line)
        if found and found.group(1) in RAILS:
            figures["rails"][found.group(1)] = {
                "sources": int(found.group(2)),
                "worst_mv": float(found.group(3)),
                "worst_pct": float(found.group(4)),
                "average_mv": float(found.group(5)),
            }
    missing = [key for key in FIELDS if key not in figures]
    missing += [rail for rail in RAILS if rail not in figures["rails"]]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} found")
    return figures


def judge(mode, path, args):
    """Return the report's figures and its faults."""
    try:
        figures = read_report(path)
    except ValueError as error:
        return None, [str(error)]
    faults = []
    if figures["mode"] != mode:
        faults.append(f"{path} is a {figures['mode']} report, not {mode}")
    if figures["supply"] <= 0.0:
        faults.append(f"{path}: supply of {figures['supply']} V")
    if figures["power"] <= 0.0 or figures["analyzed"] <= 0.0:
        faults.append(f"{path}: no power was analyzed")
    if figures["scale"] < args.scale:
        faults.append(f"{mode}: power scaled by {figures['scale']}, less than {args.scale}")
    if mode == "func":
        # The functional drop is judged on the sustained workload's own activity.
        found = WORKLOAD.match(figures["activity"])
        if not found:
            faults.append(f"{path}: activity is not the workload's annotation: {figures['activity']}")
        elif int(found.group(2)) < args.annotated * int(found.group(3)):
            faults.append(f"func: {found.group(2)} of {found.group(3)} output pins annotated, "
                          f"under {100.0 * args.annotated:.0f}%")
    for rail, row in figures["rails"].items():
        # The drop of either rail counts against the supply voltage.
        row["worst_pct"] = 100.0 * row["worst_mv"] / (1000.0 * figures["supply"])
        if row["sources"] < args.taps:
            faults.append(f"{mode} {rail}: fed at {row['sources']} taps, not {args.taps}")
        if row["worst_pct"] > args.limit:
            faults.append(f"{mode} {rail}: worst drop {row['worst_mv']:.2f} mV is "
                          f"{row['worst_pct']:.2f}% of the supply, over {args.limit}%")
    return figures, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shift", required=True, help="IR report of the shift mode")
    parser.add_argument("--func", required=True, help="IR report of the functional mode")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply, either mode")
    parser.add_argument("--scale", type=float, default=1.25, help="least power scale of either run")
    parser.add_argument("--annotated", type=float, default=0.95,
                        help="least share of output pins that the workload annotates")
    parser.add_argument("--taps", type=int, default=5, help="taps each rail must be fed at")
    args = parser.parse_args()

    faults = []
    print(f"{'mode':<6} {'rail':<4} {'taps':>4} {'worst (mV)':>10} {'worst (%)':>9} {'power (mW)':>10} {'scaled (mW)':>11}")
    for mode, path in (("shift", args.shift), ("func", args.func)):
        figures, found = judge(mode, path, args)
        faults += found
        if figures is None:
            continue
        for rail, row in figures["rails"].items():
            print(f"{mode:<6} {rail:<4} {row['sources']:>4} {row['worst_mv']:>10.3f} {row['worst_pct']:>9.3f} "
                  f"{1000.0 * figures['power']:>10.1f} {1000.0 * figures['analyzed']:>11.1f}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print("ir: FAIL")
        return 1
    print(f"ir: PASS, drop within {args.limit}% of the supply on every rail in shift and func, "
          f"at {args.scale} times the power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
