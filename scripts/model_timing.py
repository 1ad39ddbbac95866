#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

from check_views import netlist_ports

HERE = Path(__file__).resolve().parent
REFERENCE = re.compile(r"\s-reference_pin \[get_pins \{([^}]+)\}\]")
DELAY = re.compile(r"^set_(input|output)_delay (-?[\d.]+) (.*)$")
CASE = re.compile(r"^set_case_analysis \S+ \[get_ports \{(\S+)\}\]")
CLOCK = re.compile(r"^create_clock .*\[get_ports \{(\S+)\}\]")
BUDGET = re.compile(r"^set_(?:input|output)_delay .*\[get_ports \{(\S+)\}\]$")
BOUND = re.compile(r"^set_max_delay .*-from \[get_ports \{([^}]+)\}\]")
PROBLEM = re.compile(r"^(Warning|Error|model timing: (?!.* done$))")


def commands(path):
    joined = []
    line = ""
    for part in Path(path).read_text().splitlines():
        if part.endswith("\\"):
            line += part[:-1] + " "
            continue
        joined.append(line + part)
        line = ""
    return [item.strip() for item in joined if item.strip() and not item.lstrip().startswith("#")]


def wrapper(netlist, path):
    ports = netlist_ports(netlist)
    buses = {}
    for name, direction in ports.items():
        base, _, bit = name.partition("[")
        entry = buses.setdefault(base, [direction, []])
        if bit:
            entry[1].append(int(bit[:-1]))
    lines = [f"module fwt_wrapper ({', '.join(buses)});"]
    for name, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  fwt u_fwt ({', '.join(f'.{name}({name})' for name in buses)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def flat_constraints(sdc, path):
    # The written driving cells name the slow library; each corner takes its
    # own buffer instead.
    lines = [re.sub(r"-library \S+ ", "", line) for line in commands(sdc)]
    Path(path).write_text("\n".join(lines) + "\n")
    return sorted({match for line in lines for match in REFERENCE.findall(line)})


def model_constraints(sdc, references, path):
    # The model holds no registers, so each budget counts from the clock
    # port, moved by the reference register's flat arrival: the late one for
    # -max and the early one for -min, as flat timing takes them.
    lines = []
    for line in commands(sdc):
        if line.startswith("current_design"):
            continue
        found = DELAY.match(line)
        if found:
            direction, value, rest = found.groups()
            pins = REFERENCE.findall(rest)
            if len(pins) != 1:
                sys.exit(f"model timing: no single reference pin in: {line}")
            early, late = references[pins[0]]
            shift = late if " -max" in rest else early
            value = float(value) + (shift if direction == "input" else -shift)
            line = f"set_{direction}_delay {value:.6f} {REFERENCE.sub('', rest)}"
        elif "get_pins" in line or "get_cells" in line or "get_nets" in line:
            sys.exit(f"model timing: the wrapper has no inner objects for: {line}")
        lines.append(re.sub(r"-library \S+ ", "", line))
    Path(path).write_text("\n".join(lines) + "\n")


def sta(label, settings, work, threads):
    log = work / f"{label}.log"
    problems = []
    with open(log, "w") as out:
        process = subprocess.Popen(["timeout", "900", "sta", "-no_init", "-no_splash", "-threads", str(threads),
                                    "-exit", str(HERE / "model_timing.tcl")],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=dict(os.environ, **settings))
        for line in process.stdout:
            out.write(line)
            if PROBLEM.match(line):
                problems.append(line.rstrip())
        code = process.wait()
    failures = [f"{label}: {line}" for line in problems[:5]]
    if code != 0:
        failures.append(f"{label}: exit {code} (log {log})")
    return failures


def slack(text):
    value = float(text) if text not in ("INF", "-INF") else math.copysign(math.inf, -1 if text[0] == "-" else 1)
    return None if math.isinf(value) or abs(value) > 1e20 else value


def read_slacks(path):
    ports = {}
    references = {}
    bounded = {}
    for row in (line.split("\t") for line in Path(path).read_text().splitlines() if line):
        if row[0] == "port":
            ports[row[1]] = (row[2], slack(row[3]), slack(row[4]))
        elif row[0] == "reference":
            references[row[1]] = (float(row[2]), float(row[3]))
        elif row[0] == "bounded":
            bounded[(row[1], row[2])] = (slack(row[3]), row[4])
    return ports, references, bounded


def show(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--flat", help="folder of an earlier run whose flat timing is taken as it is")
    # The model lumps each input's net into its pin capacitance, which the
    # driving cell then sees without the net's resistance. On the longest
    # input nets (scan_in, about 260 fF) that moves the arrival by some
    # 60 ps at slow.
    parser.add_argument("--limit-ps", type=float, default=75.0,
                        help="largest difference of a budgeted port's slack between model and flat timing")
    # The reset's arcs are written from flat timing at the table's own
    # transitions, so the sides differ only by interpolation and by the
    # port's driver, well under a picosecond at every corner.
    parser.add_argument("--bound-limit-ps", type=float, default=5.0,
                        help="largest excess of a bounded port's model slack over flat timing, for each clock")
    args = parser.parse_args()

    views = Path(args.views).resolve()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    sdc = views / "fwt_func.sdc"
    constraints = commands(sdc)
    held = {found[1] for line in constraints for found in [CASE.match(line)] if found}
    clocks = {found[1] for line in constraints for found in [CLOCK.match(line)] if found}
    budgeted = {found[1] for line in constraints for found in [BUDGET.match(line)] if found}
    bounded = {name for line in constraints for found in [BOUND.match(line)] if found
               for name in found[1].split()} - budgeted
    wrapper(views / "fwt.v", work / "wrapper.v")

    failures = []
    rows = []
    summary = []
    unbudgeted = []
    bounds = []
    arrivals = []
    reference_clocks = {}
    for line in constraints:
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
        for pin in REFERENCE.findall(line):
            reference_clocks.setdefault(pin, set()).add(clock[1] if clock else "?")
    for corner in args.corners:
        # FLAT
        flat = work / f"flat_{corner}.tsv"
        if args.flat:
            flat = Path(args.flat) / f"flat_{corner}.tsv"
        else:
            flat.unlink(missing_ok=True)
            references = flat_constraints(sdc, work / "flat.sdc")
            (work / "references.txt").write_text("\n".join(references) + "\n")
            failures += sta(f"flat_{corner}", {"SIDE": "flat", "CORNER": corner, "VIEWS": str(views),
                                               "CONSTRAINTS": str(work / "flat.sdc"), "OUT": str(flat),
                                               "REFERENCES": str(work / "references.txt"),
                                               "BOUNDED": " ".join(sorted(bounded))}, work, args.threads)
        if not flat.is_file():
            failures.append(f"{corner}: no flat timing")
            continue
        flat_ports, references, flat_bounded = read_slacks(flat)
        for pin, (early, late) in sorted(references.items()):
            arrivals.append(f"{corner:<7}{', '.join(sorted(reference_clocks.get(pin, {'?'})))} budgets count from "
                            f"{early:.3f} / {late:.3f} ns (early / late), at {pin}")

        # MODEL
        model = work / f"model_{corner}.tsv"
        model.unlink(missing_ok=True)
        model_constraints(sdc, references, work / f"model_{corner}.sdc")
        failures += sta(f"model_{corner}", {"SIDE": "model", "CORNER": corner, "VIEWS": str(views),
                                            "WRAPPER": str(work / "wrapper.v"),
                                            "CONSTRAINTS": str(work / f"model_{corner}.sdc"), "OUT": str(model),
                                            "BOUNDED": " ".join(sorted(bounded))},
                        work, args.threads)
        if not model.is_file():
            failures.append(f"{corner}: no model timing")
            continue
        model_ports, _, model_bounded = read_slacks(model)

        # COMPARISON
        # Ports held by case analysis carry no timing at either side, and a
        # clock port's slack is that of the paths inside.
        largest = {"setup": (0.0, "-"), "hold": (0.0, "-")}
        worst = {}
        compared = 0
        for name in sorted(flat_ports):
            if name in held or name in clocks:
                continue
            direction, flat_setup, flat_hold = flat_ports[name]
            if name not in model_ports:
                failures.append(f"{corner}: {name} missing in the wrapper")
                continue
            _, model_setup, model_hold = model_ports[name]
            rows.append((corner, name, direction, flat_setup, model_setup, flat_hold, model_hold))
            if name not in budgeted:
                unbudgeted.append((corner, name, flat_setup, model_setup, flat_hold, model_hold))
                continue
            compared += 1
            for check, flat_value, model_value in (("setup", flat_setup, model_setup),
                                                   ("hold", flat_hold, model_hold)):
                if (flat_value is None) != (model_value is None):
                    failures.append(f"{corner}: {check} of {name} is {show(flat_value)} flat, "
                                    f"{show(model_value)} from the model")
                    continue
                if flat_value is None:
                    continue
                for side, value in (("flat", flat_value), ("model", model_value)):
                    key = (check, side)
                    worst[key] = min(worst.get(key, value), value)
                difference = model_value - flat_value
                if abs(difference) > abs(largest[check][0]):
                    largest[check] = (difference, name)
        for check, (difference, name) in largest.items():
            if abs(difference) * 1000 > args.limit_ps:
                failures.append(f"{corner}: {check} of {name} is {difference * 1000:+.1f} ps from the model, "
                                f"over {args.limit_ps:g} ps")
        summary.append((corner, compared, worst, largest))

        # BOUNDED PORTS
        # A port with a maximum delay and no budget is judged for each clock
        # that captures it. The model may be pessimistic, but its slack may
        # exceed flat timing's by no more than the bound limit.
        for name in sorted(bounded):
            if not any(port == name for port, _ in flat_bounded):
                failures.append(f"{corner}: no flat timing of {name}")
        for key in sorted(set(flat_bounded) | set(model_bounded)):
            name, clock = key
            if key not in model_bounded:
                failures.append(f"{corner}: {name} to {clock} has no model timing")
                continue
            if key not in flat_bounded:
                failures.append(f"{corner}: {name} to {clock} is timed in the model only")
                continue
            (flat_value, end), (model_value, _) = flat_bounded[key], model_bounded[key]
            if flat_value is None or model_value is None:
                failures.append(f"{corner}: {name} to {clock} is {show(flat_value)} flat, "
                                f"{show(model_value)} from the model")
                continue
            excess = (model_value - flat_value) * 1000
            bounds.append((corner, name, clock, flat_value, model_value, excess, end))
            if excess > args.bound_limit_ps:
                failures.append(f"{corner}: {name} to {clock} is {excess:+.1f} ps optimistic in the model "
                                f"(slack {flat_value:.3f} flat, {model_value:.3f} model), "
                                f"over {args.bound_limit_ps:g} ps")

    # TABLES
    with open(work / "ports.tsv", "w") as out:
        out.write("corner\tport\tdirection\tflat_setup_ns\tmodel_setup_ns\tflat_hold_ns\tmodel_hold_ns\n")
        for row in rows:
            out.write("\t".join(row[:3] + tuple(show(value, 4) for value in row[3:])) + "\n")
    lines = [f"{'corner':<7}{'ports':>7}  {'worst setup ns':>15}  {'worst hold ns':>15}  "
             f"{'largest setup diff':<28}{'largest hold diff':<28}",
             f"{'':<7}{'':>7}  {'flat / model':>15}  {'flat / model':>15}"]
    for corner, compared, worst, largest in summary:
        setup = f"{show(worst.get(('setup', 'flat')))} / {show(worst.get(('setup', 'model')))}"
        hold = f"{show(worst.get(('hold', 'flat')))} / {show(worst.get(('hold', 'model')))}"
        cells = [f"{largest[check][0] * 1000:+.1f} ps {largest[check][1]}" for check in ("setup", "hold")]
        lines.append(f"{corner:<7}{compared:>7}  {setup:>15}  {hold:>15}  {cells[0]:<28}{cells[1]:<28}")

    # PORTS WITHOUT BUDGET
    for corner, name, flat_setup, model_setup, flat_hold, model_hold in unbudgeted:
        lines.append(f"{corner:<7}{name} (no budget): setup {show(flat_setup)} / {show(model_setup)}, "
                     f"hold {show(flat_hold)} / {show(model_hold)}")
    for corner, name, clock, flat_value, model_value, excess, end in bounds:
        lines.append(f"{corner:<7}{name} to {clock}: setup {flat_value:.4f} / {model_value:.4f} ns "
                     f"(flat / model), the model allows {excess:+.1f} ps, flat ends at {end}")
    lines += arrivals
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"model timing: left out, held by case analysis: {', '.join(sorted(held)) or 'none'}; "
          f"clocks: {', '.join(sorted(clocks))}")

    if failures:
        print("model timing: FAIL\n  " + "\n  ".join(failures[:30]))
        sys.exit(1)
    print(f"model timing: every port within {args.limit_ps:g} ps of flat timing, "
          f"{', '.join(sorted(bounded)) or 'no bounded port'} at most {args.bound_limit_ps:g} ps optimistic")


if __name__ == "__main__":
    main()
