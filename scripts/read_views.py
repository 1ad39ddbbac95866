#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

from check_views import netlist_ports
from read_gds import read_library

DESIGN = "fwt"
HERE = Path(__file__).resolve().parent
TECH_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"

MACROS = {
    "RM_IHPSG13_1P_1024x64_c2_bm_bist": 8,
    "RM_IHPSG13_1P_1024x32_c2_bm_bist": 9,
    "RM_IHPSG13_1P_256x32_c2_bm_bist": 1,
}
BOUNDARY = (189, 4)
FILL = ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_decap_4", "sg13g2_decap_8")

OBSTRUCTED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
TAP_LAYER = "TopMetal2"
TAP_SIZE = 10.0
TAPS_A_RAIL = 5
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
PIN_TOLERANCE = 5

CLOCK_TO_OUTPUT = "Reg Clk to Q"
READS = ("timing", "liberty", "lef", "gds")

# FUNC MODE EXCEPTIONS
# Inputs that have no setup and hold arcs against their budget's clock in
# the func model, and why.
NO_ARCS = {
    "core_clk": "clock",
    "reg_clk": "clock",
    "scan_mode": "held at 0 by case analysis",
    "scan_en": "held at 0 by case analysis",
    "scan_clk[*]": "the group clock muxes pass core_clk, so no register sees it",
}
SETUP_ONLY = {
    "core_rst_n": ({"core_clk", "reg_clk"},
                   "asynchronous reset, bounded by a maximum delay into both domains, no hold relation"),
}

# Warnings that the netlist with supply pins must give: the kit's Liberty
# has no supply pins.
SUPPLY_PIN = re.compile(r"^Warning 201: .* port (VDD|VSS|VDD!|VSS!|VDDARRAY!) not found\.$")
PROBLEM = re.compile(r"^(Warning|Error|\[WARNING|\[ERROR|read-back: (?!.* done$))")


def exception(name, table):
    for pattern, reason in table.items():
        if pattern == name or (pattern.endswith("[*]") and name.startswith(pattern[:-3] + "[")):
            return reason
    return None


# TOOL RUNS
def run(label, command, log, env, expected=None, limit=900):
    # A tool's warnings and errors are failures, except the expected ones,
    # which are only counted.
    problems = []
    counted = 0
    environment = dict(os.environ, **env)
    with open(log, "w") as out:
        process = subprocess.Popen(["timeout", str(limit)] + command, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, env=environment)
        for line in process.stdout:
            line = line.rstrip("\n")
            if expected and expected.match(line):
                counted += 1
                if counted > 20:
                    continue
            elif PROBLEM.match(line):
                problems.append(line)
            out.write(line + "\n")
        code = process.wait()
        if counted > 20:
            out.write(f"{counted - 20} more lines as above\n")
    failures = [f"{label}: {line}" for line in problems[:5]]
    if len(problems) > 5:
        failures.append(f"{label}: {len(problems) - 5} more warnings or errors (log {log})")
    if code == 124:
        failures.append(f"{label}: timed out after {limit} s (log {log})")
    elif code != 0:
        failures.append(f"{label}: exit {code} (log {log})")
    return failures, counted


def sta(label, read, work, views, threads, env=None, expected=None):
    dump = work / f"{label}.tsv"
    dump.unlink(missing_ok=True)
    settings = {"READ": read, "VIEWS": str(views), "DUMP": str(dump)}
    settings.update(env or {})
    failures, counted = run(label, ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                                    str(HERE / "read_views.tcl")], work / f"{label}.log", settings, expected)
    rows = []
    if dump.is_file():
        rows = [line.split("\t") for line in dump.read_text().splitlines() if line]
    if not failures and f"read-back: {read} done" not in (work / f"{label}.log").read_text():
        failures.append(f"{label}: stopped before its end (log {work / f'{label}.log'})")
    return failures, rows, counted


def masters(rows):
    return Counter({row[1]: int(row[2]) for row in rows if row[0] == "master"})


def sdc_clocks(path):
    found = {}
    delay = re.compile(r"^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$")
    for line in path.read_text().splitlines():
        match = delay.match(line)
        if match:
            found.setdefault(match[3], set()).add(match[2])
    return found


# NETLISTS, PARASITICS AND CONSTRAINTS
def check_timing_views(views, work, modes, ports, threads):
    failures = []
    found, rows, _ = sta("timing", "timing", work, views, threads)
    failures += found
    log = (work / "timing.log").read_text() if (work / "timing.log").is_file() else ""
    for corner in ("slow", "typ", "fast"):
        found = re.search(rf"^annotation {corner}: (\d+) unannotated drivers on nets, (\d+) partially unannotated,"
                          rf" (\d+) drivers without a net$", log, re.M)
        if not found or found[1] != "0" or found[2] != "0":
            failures.append(f"fwt_{corner}.spef: not every driver annotated (log {work / 'timing.log'})")
    read = {row[1]: row[2] for row in rows if row[0] == "port"}
    if rows and read != ports:
        failures.append(f"fwt.v: {len(read)} ports as linked, {len(ports)} declared")
    plain = masters(rows)
    if not failures:
        print(f"fwt.v: linked by sta, {sum(plain.values())} instances; SPEF at slow, typ and fast read, "
              f"every driver annotated; fwt_func.sdc read")

    for mode in modes:
        if mode == "func":
            continue
        found, mode_rows, _ = sta(f"mode_{mode}", "mode", work, views, threads, {"MODE": mode})
        failures += found
        clocks = [row[1] for row in mode_rows if row[0] == "clocks"]
        if not found:
            print(f"fwt_{mode}.sdc: read by sta, clocks {clocks[0] if clocks else 'none'}")

    before = len(failures)
    found, power_rows, counted = sta("power", "power", work, views, threads, expected=SUPPLY_PIN)
    failures += found
    power_ports = {row[1]: row[2] for row in power_rows if row[0] == "port"}
    for name in SUPPLIES:
        if power_rows and power_ports.get(name) != "bidirect":
            failures.append(f"fwt_pg.v: no inout port {name}")
    if power_rows and {name: kind for name, kind in power_ports.items() if name not in SUPPLIES} != ports:
        failures.append("fwt_pg.v: signal ports differ from fwt.v")
    power = masters(power_rows)
    fill = sum(power[name] for name in FILL)
    for name in FILL:
        del power[name]
    if power_rows and rows and power != plain:
        changed = sorted(name for name in set(power) | set(plain) if power[name] != plain[name])
        failures.append(f"fwt_pg.v: instances other than fill differ from fwt.v ({', '.join(changed[:5])})")
    if len(failures) == before:
        print(f"fwt_pg.v: linked by sta, {sum(power.values())} instances as in fwt.v and {fill} fill and decap cells, "
              f"{counted} supply connections to cells without supply pins")
    return failures


# LIBERTY
def yosys_ports(path, work, label):
    out = work / f"{label}_yosys.v"
    out.unlink(missing_ok=True)
    failures, _ = run(f"{label} (Yosys)", ["yosys", "-q", "-p", f"read_liberty -lib {path}; write_verilog -blackboxes {out}"],
                      work / f"{label}_yosys.log", {})
    ports = {}
    if out.is_file():
        for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;",
                                                     out.read_text(), re.M):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return failures, ports


def check_liberty(views, work, corners, ports, clocks, threads):
    failures = []
    inputs = sorted(name for name, kind in ports.items() if kind == "input")
    outputs = sorted(name for name, kind in ports.items() if kind == "output")
    for corner in corners:
        label = f"fwt_{corner}.lib"
        before = len(failures)
        found, rows, _ = sta(f"liberty_{corner}", "liberty", work, views, threads, {"CORNER": corner})
        failures += [item.replace(f"liberty_{corner}", label, 1) for item in found]
        model = {row[1]: row[2] for row in rows if row[0] == "port"}
        arcs = {}
        for _, source, target, role in (row for row in rows if row[0] == "arc"):
            arcs.setdefault(target, set()).add((role, source))
        if not rows:
            continue

        # PORTS
        for name in sorted(set(ports) - set(model))[:10]:
            failures.append(f"{label}: no port {name}")
        for name in sorted(set(model) - set(ports))[:10]:
            failures.append(f"{label}: port {name} is no port of fwt.v")
        for name in sorted(set(ports) & set(model)):
            if model[name] != ports[name]:
                failures.append(f"{label}: {name} is {model[name]}, {ports[name]} in fwt.v")
        found, read = yosys_ports(views / label, work, f"liberty_{corner}")
        failures += found
        if read and read != ports:
            failures.append(f"{label}: Yosys reads {len(read)} ports, fwt.v declares {len(ports)}")

        # ARCS
        listed = []
        for name in inputs:
            have = arcs.get(name, set())
            roles = {(role, source) for role, source in have if role in ("setup", "hold")}
            reason = exception(name, NO_ARCS)
            if reason:
                if roles:
                    failures.append(f"{label}: {name} has setup or hold arcs, though {reason}")
                listed.append(name)
                continue
            if name in SETUP_ONLY:
                wanted = {("setup", clock) for clock in SETUP_ONLY[name][0]}
            else:
                wanted = {(role, clock) for role in ("setup", "hold") for clock in clocks.get(name, ())}
            if not wanted:
                failures.append(f"{label}: {name} has no budget in fwt_func.sdc")
            elif roles != wanted:
                missing = sorted(wanted - roles)
                extra = sorted(roles - wanted)
                failures.append(f"{label}: {name} " + ", ".join(
                    [f"no {role} against {clock}" for role, clock in missing]
                    + [f"{role} against {clock} unexpected" for role, clock in extra]))
        for name in outputs:
            have = {source for role, source in arcs.get(name, set()) if role == CLOCK_TO_OUTPUT}
            wanted = set(clocks.get(name, ()))
            if not wanted:
                failures.append(f"{label}: {name} has no budget in fwt_func.sdc")
            elif have != wanted:
                failures.append(f"{label}: {name} clock-to-output from {', '.join(sorted(have)) or 'no clock'}, "
                                f"{', '.join(sorted(wanted))} wanted")
        count = sum(len(items) for items in arcs.values())
        if len(failures) == before:
            print(f"{label}: read by sta and Yosys, {len(model)} ports, {count} arc sets; "
              f"setup and hold on {len(inputs) - len(listed) - len(SETUP_ONLY)} inputs, setup only on "
              f"{len(SETUP_ONLY)}, clock-to-output on {len(outputs)} outputs")
    for name, (domains, reason) in SETUP_ONLY.items():
        print(f"  {name}: setup against {' and '.join(sorted(domains))} only, {reason}")
    for name, reason in NO_ARCS.items():
        print(f"  {name}: no setup or hold arcs, {reason}")
    return failures


# ABSTRACT
def edge_of(box, die):
    left, bottom, right, top = box
    sides = [side for side, touches in (("west", left <= 0), ("south", bottom <= 0),
                                        ("east", right >= die[0]), ("north", top >= die[1])) if touches]
    return sides[0] if len(sides) == 1 else "+".join(sides) or "inside"


def read_plan(path, unit):
    plan = {}
    pattern = re.compile(r"-pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}")
    for line in Path(path).read_text().splitlines():
        match = pattern.search(line)
        if not match:
            continue
        name, layer = match[1], match[2]
        x, y, width, height = (float(value) for value in match.groups()[2:])
        plan[name] = (layer, tuple(round(value * unit) for value in
                                   (x - width / 2, y - height / 2, x + width / 2, y + height / 2)))
    return plan


def read_taps(path, unit):
    taps = {net: set() for net in SUPPLIES}
    half = TAP_SIZE / 2
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] in taps and words[1] == TAP_LAYER:
            x, y = float(words[2]), float(words[3])
            taps[words[0]].add(tuple(round(value * unit) for value in (x - half, y - half, x + half, y + half)))
    return taps


def area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    total = 0
    for low, high in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= low and high <= box[2])
        covered = 0
        reach = None
        for start, stop in spans:
            if reach is None or start > reach:
                covered += stop - start
                reach = stop
            elif stop > reach:
                covered += stop - reach
                reach = stop
        total += covered * (high - low)
    return total


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


def check_lef(views, work, plan_path, taps_path, die_um, ports):
    failures = []
    dump = work / "lef.tsv"
    dump.unlink(missing_ok=True)
    found, _ = run("fwt.lef (openroad)", ["openroad", "-no_init", "-no_splash", "-exit", str(HERE / "read_lef.tcl")],
                   work / "lef.log", {"LEF": str(views / "fwt.lef"),
                                      "TECH_LEF": f"{os.environ['PDK_ROOT']}/{TECH_LEF}", "DUMP": str(dump)})
    failures += found
    if not dump.is_file():
        return failures or ["fwt.lef: openroad wrote nothing"]
    rows = [line.split("\t") for line in dump.read_text().splitlines() if line]
    macro = next(row for row in rows if row[0] == "macro")
    unit = int(macro[4])
    die = tuple(round(value * unit) for value in die_um)
    if macro[1] != "BLOCK":
        failures.append(f"fwt.lef: class {macro[1]}, not BLOCK")
    if (int(macro[2]), int(macro[3])) != die:
        failures.append(f"fwt.lef: size {int(macro[2]) / unit:g} x {int(macro[3]) / unit:g}, "
                        f"die {die[0] / unit:g} x {die[1] / unit:g}")
    terms = {row[1]: (row[2], row[3].lower()) for row in rows if row[0] == "term"}
    shapes = {}
    for row in rows:
        if row[0] == "pin":
            shapes.setdefault(row[1], []).append((row[2], tuple(int(value) for value in row[3:7])))
    obstructions = {}
    for row in rows:
        if row[0] == "obs":
            obstructions.setdefault(row[2], []).append(tuple(int(value) for value in row[3:7]))

    # SIGNAL PINS
    plan = read_plan(plan_path, unit)
    signals = {name for name, (use, _) in terms.items() if use == "SIGNAL"}
    for name in sorted(set(ports) - signals)[:10]:
        failures.append(f"fwt.lef: no pin {name}")
    for name in sorted(signals - set(ports))[:10]:
        failures.append(f"fwt.lef: pin {name} is no port of fwt.v")
    for name in sorted(set(plan) ^ set(ports))[:10]:
        failures.append(f"pin plan: {name} {'not planned' if name in ports else 'is no port of fwt.v'}")
    edges = Counter()
    misplaced = []
    for name in sorted(signals & set(plan)):
        if terms[name][1] != ports.get(name):
            misplaced.append(f"{name} is {terms[name][1]}, {ports.get(name)} in fwt.v")
        layer, box = plan[name]
        planned = (edge_of(box, die), layer)
        own = shapes.get(name, [])
        if len(own) != 1:
            misplaced.append(f"{name} has {len(own)} shapes")
            continue
        placed = (edge_of(own[0][1], die), own[0][0])
        edges[placed] += 1
        if placed != planned:
            misplaced.append(f"{name} on the {placed[0]} edge on {placed[1]}, planned {planned[0]} on {planned[1]}")
        elif max(abs(a - b) for a, b in zip(own[0][1], box)) > PIN_TOLERANCE:
            misplaced.append(f"{name} at {', '.join(f'{value / unit:g}' for value in own[0][1])}, planned "
                             f"{', '.join(f'{value / unit:g}' for value in box)}")
    failures += [f"fwt.lef: {item}" for item in misplaced[:10]]
    if len(misplaced) > 10:
        failures.append(f"fwt.lef: {len(misplaced) - 10} more pins off the plan")
    if not misplaced:
        print(f"fwt.lef: read by openroad, {len(signals)} signal pins as planned: " + ", ".join(
            f"{edge} {layer} {count}" for (edge, layer), count in sorted(edges.items())))

    # SUPPLY PINS
    before = len(failures)
    taps = read_taps(taps_path, unit)
    for net, use in SUPPLIES.items():
        if len(taps[net]) != TAPS_A_RAIL:
            failures.append(f"taps: {len(taps[net])} taps of {net} on {TAP_LAYER}, {TAPS_A_RAIL} wanted")
        if terms.get(net, (None,))[0] != use:
            failures.append(f"fwt.lef: no {use.lower()} pin {net}")
            continue
        own = shapes.get(net, [])
        layers = {layer for layer, _ in own}
        boxes = {box for _, box in own}
        if layers != {TAP_LAYER} or boxes != taps[net] or len(own) != len(boxes):
            failures.append(f"fwt.lef: {net} is {len(own)} shapes on {', '.join(sorted(layers)) or 'no layer'}, "
                            f"not the {len(taps[net])} taps on {TAP_LAYER}")
    if len(failures) == before:
        print(f"fwt.lef: VDD and VSS each {TAPS_A_RAIL} squares of {TAP_SIZE:g} um on {TAP_LAYER}, as the taps")

    # OBSTRUCTIONS
    before = len(failures)
    holes = [box for net in SUPPLIES for box in taps[net]]
    whole = die[0] * die[1]
    for layer in sorted(set(obstructions) - set(OBSTRUCTED)):
        failures.append(f"fwt.lef: obstruction on {layer}, which the block leaves free")
    for layer in OBSTRUCTED:
        boxes = obstructions.get(layer, [])
        if not boxes:
            failures.append(f"fwt.lef: no obstruction on {layer}")
            continue
        if any(box[0] < 0 or box[1] < 0 or box[2] > die[0] or box[3] > die[1] for box in boxes):
            failures.append(f"fwt.lef: obstruction on {layer} outside the die")
        covered = area(boxes)
        if layer == TAP_LAYER:
            wanted = whole - sum((box[2] - box[0]) * (box[3] - box[1]) for box in holes)
            if any(overlap(box, hole) for box in boxes for hole in holes):
                failures.append(f"fwt.lef: obstruction on {TAP_LAYER} over a tap")
        else:
            wanted = whole
        if covered != wanted:
            failures.append(f"fwt.lef: obstruction on {layer} covers {covered / whole:.4%} of the die, "
                            f"{wanted / whole:.4%} wanted")
    if len(failures) == before:
        print(f"fwt.lef: obstructions over the die on {', '.join(OBSTRUCTED[:-1])}, "
              f"and on {TAP_LAYER} but for the taps")
    return failures


# LAYOUT
def netlist_macros(path):
    found = Counter()
    pattern = re.compile(r"^\s*(RM_IHPSG13_\S+)\s+\S+\s*\(")
    with path.open() as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                found[match[1]] += 1
    return found


def check_gds(views, die_um):
    # KLayout writes the stream, so it is read back by the project's own
    # GDSII reader.
    failures = []
    try:
        units, structures = read_library(views / "fwt.gds")
    except (OSError, ValueError) as error:
        return [f"fwt.gds: {error}"]
    referenced = {name for structure in structures.values() for name in structure["refs"]}
    tops = sorted(set(structures) - referenced)
    if tops != [DESIGN]:
        return [f"fwt.gds: top cells {', '.join(tops) or 'none'}, not {DESIGN}"]
    top = structures[DESIGN]
    unit = round(1e-6 / units[1])

    # MACROS
    netlist_masters = netlist_macros(views / "fwt.v")
    counts = Counter({name: count for name, count in top["refs"].items()
                      if name in MACROS or name.startswith("RM_")})
    for name, structure in structures.items():
        if name == DESIGN:
            continue
        nested = set(structure["refs"]) & set(MACROS)
        if nested:
            failures.append(f"fwt.gds: {', '.join(sorted(nested))} inside {name}")
    for name in sorted(set(MACROS) | set(counts)):
        if counts[name] != MACROS.get(name, 0):
            failures.append(f"fwt.gds: {counts[name]} references of {name}, {MACROS.get(name, 0)} wanted")
        if counts[name] != netlist_masters[name]:
            failures.append(f"fwt.gds: {counts[name]} references of {name}, {netlist_masters[name]} in fwt.v")

    # DIE
    die = (0, 0) + tuple(round(value * unit) for value in die_um)
    boxes = [box for layer, box in top["boxes"] if layer == BOUNDARY]
    box = boxes[0] if len(boxes) == 1 else None
    if box != die:
        failures.append(f"fwt.gds: {len(boxes)} die boxes on {BOUNDARY[0]}/{BOUNDARY[1]}"
                        + (f", {box}" if box else "") + f", the die is {die}")
    extent = top["extent"]
    if extent is None or extent[0] < die[0] or extent[1] < die[1] or extent[2] > die[2] or extent[3] > die[3]:
        failures.append(f"fwt.gds: the top's own shapes reach {extent}, beyond the die")
    if not failures:
        print(f"fwt.gds: read by the project's GDSII reader, top {DESIGN}, " + ", ".join(
            f"{counts[name]} {name}" for name in MACROS) + f" ({sum(counts.values())} macros), "
            f"die {die[2] / unit:g} x {die[3] / unit:g}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--pins", required=True, help="pin plan, as place_pin lines")
    parser.add_argument("--taps", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan JSON with the die")
    parser.add_argument("--work", required=True, help="folder for the tools' logs")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", nargs="+", choices=READS, default=list(READS))
    args = parser.parse_args()

    views = Path(args.views)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    die = json.loads(Path(args.floorplan).read_text())["die"]
    if die[0] != 0 or die[1] != 0:
        sys.exit(f"read-back: the die starts at {die[0]} {die[1]}, not at the origin")
    ports = netlist_ports(views / "fwt.v")
    if not ports:
        sys.exit("read-back: no ports in fwt.v")

    failures = []
    if "timing" in args.only:
        failures += check_timing_views(views, work, args.modes, ports, args.threads)
    if "liberty" in args.only:
        failures += check_liberty(views, work, args.corners, ports, sdc_clocks(views / "fwt_func.sdc"), args.threads)
    if "lef" in args.only:
        failures += check_lef(views, work, args.pins, args.taps, die[2:], ports)
    if "gds" in args.only:
        failures += check_gds(views, die[2:])

    if failures:
        shown = failures[:40]
        if len(failures) > 40:
            shown.append(f"{len(failures) - 40} more")
        print("read-back: FAIL\n  " + "\n  ".join(shown))
        sys.exit(1)
    print(f"read-back: {', '.join(args.only)} read back as expected")


if __name__ == "__main__":
    main()
