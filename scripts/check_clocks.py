#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys
from pathlib import Path

# The arrival that each corner is judged by: late at slow (setup), early at
# fast (hold), late at the typical corner.
ARRIVAL = {"slow": "late", "typ": "late", "fast": "early"}


def read_table(path):
    rows = []
    with open(path, newline="") as table:
        for number, row in enumerate(csv.DictReader(table, delimiter="\t"), start=2):
            if row["corner"] not in ARRIVAL:
                continue
            try:
                row["arrival"] = float(row[ARRIVAL[row["corner"]]])
                row["slew"] = float(row["slew"])
            except (TypeError, ValueError):
                sys.exit(f"clocks: unreadable line {number} of {path}")
            rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="clock_pins.tsv of the cts or route stage")
    parser.add_argument("--max-skew", type=float, default=0.3, help="ns, registers of one clock")
    parser.add_argument("--max-slew", type=float, default=0.15, help="ns, every clock pin")
    parser.add_argument("--port-window", type=float, default=0.15,
                        help="ns, port registers about the mean register arrival")
    parser.add_argument("--sram-offset", type=float, nargs=2, default=[0.6, 1.1],
                        metavar=("LEAST", "MOST"), help="ns, SRAMs ahead of the registers at slow")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"], choices=list(ARRIVAL))
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "reg_clk"])
    args = parser.parse_args()

    if not Path(args.report).is_file():
        sys.exit(f"clocks: no report {args.report}")
    rows = read_table(args.report)
    if not rows:
        sys.exit(f"clocks: no clock pins in {args.report}")

    failures = []
    # A report cut short or without a corner must not pass, so every clock
    # needs the same pins at every corner.
    corners = args.corners
    for clock in args.clocks:
        counts = {corner: sum(1 for row in rows if row["clock"] == clock and row["corner"] == corner)
                  for corner in corners}
        if min(counts.values()) == 0 or len(set(counts.values())) > 1:
            sys.exit(f"clocks: {args.report} has {clock} pins "
                     + ", ".join(f"{count} at {corner}" for corner, count in counts.items()))
    print(f"{'clock':<9} {'corner':<6} {'pins':>6} {'min':>7} {'mean':>7} {'max':>7} "
          f"{'skew':>7} {'port':>7} {'slew':>7} {'sram':>13}")
    for clock in args.clocks:
        for corner in corners:
            pins = [row for row in rows if row["clock"] == clock and row["corner"] == corner]
            registers = [row["arrival"] for row in pins if row["kind"] == "register"]
            if not registers:
                failures.append(f"{clock} {corner}: no registers")
                continue
            mean = statistics.fmean(registers)
            skew = max(registers) - min(registers)
            ports = [abs(row["arrival"] - mean) for row in pins
                     if row["kind"] == "register" and row["port"] == "1"]
            port_spread = max(ports, default=0.0)
            slew = max(row["slew"] for row in pins)
            offsets = [mean - row["arrival"] for row in pins if row["kind"] == "sram"]
            sram = f"{min(offsets):.3f}-{max(offsets):.3f}" if offsets else "-"
            print(f"{clock:<9} {corner:<6} {len(pins):>6} {min(registers):7.3f} {mean:7.3f} "
                  f"{max(registers):7.3f} {skew:7.3f} {port_spread:7.3f} {slew:7.3f} {sram:>13}")

            if skew > args.max_skew:
                failures.append(f"{clock} {corner}: register skew {skew:.3f} ns over {args.max_skew}")
            if port_spread > args.port_window:
                failures.append(f"{clock} {corner}: a port register lies {port_spread:.3f} ns "
                                f"from the mean, over {args.port_window}")
            for row in pins:
                if row["slew"] > args.max_slew:
                    failures.append(f"{clock} {corner}: slew {row['slew']:.3f} ns at {row['pin']}")
            if corner == "slow":
                least, most = args.sram_offset
                for row in pins:
                    if row["kind"] != "sram":
                        continue
                    offset = mean - row["arrival"]
                    if not least <= offset <= most:
                        failures.append(f"{clock} slow: {row['pin']} is {offset:.3f} ns ahead, "
                                        f"outside {least}-{most}")

    for failure in failures:
        print("FAIL:", failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
