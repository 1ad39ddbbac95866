#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REPORT_TOLERANCE_MW = 0.01

BUFFER_CELL = r"sg13g2_(buf|inv|dlygate4sd\d)_\d+"
LOGIC_CELL = r"sg13g2_(inv|buf|dlygate4sd\d|n?and\d+b?|x?n?or\d+b?|a\d+oi|a\d+o|o\d+ai|o\d+a|mux\d)_\d+"
DESIGN_NAME = r"_\d+_|[^.]*\$.*|.+\..+"

# KIND RULES
# The first rule whose name and cell both match decides. Flow-inserted names
# come first, so that a spare flop or a hold buffer is never taken for design logic.
RULES = [
    ("fill, decap, antenna", r"FILLER_\d+_\d+|FILLER_ANT_\d+|ANTENNA_\d+",
     r"sg13g2_(fill|decap)_\d+|sg13g2_antennanp"),
    ("spare", r"spare_\w+", r"sg13g2_\w+"),
    ("tie", r"scan_lockup_\d+_\d+_tie", r"sg13g2_tie(hi|lo)"),
    ("latch", r"scan_lockup_\d+_\d+", r"sg13g2_dl[hl]\w*"),
    ("hold buffer", r"hold\d+", BUFFER_CELL),
    ("repair buffer", r"(rebuffer|fanout|load_slew|input|output|max_cap)\d+", BUFFER_CELL),
    ("repair remap", r"remap\d+", LOGIC_CELL),
    ("clock tree leaf", r"clkbuf_leaf_\d+_\w+", BUFFER_CELL),
    ("clock tree", r"clkbuf_\d+_\w+", BUFFER_CELL),
    ("clock stage", r"clock_stage\d+", BUFFER_CELL),
    ("SRAM clock", r"sram_clock\d+", BUFFER_CELL),
    ("shift clock", r"shift_clock\d+", BUFFER_CELL),
    ("test clock delay", r"test_clock_delay\d+", BUFFER_CELL),
    ("port clock delay", r"port_clock_delay\d+", BUFFER_CELL),
    ("leaf clock delay", r"leaf_delay\d+", BUFFER_CELL),
    ("clock mux", r"(.+\.)?u_\w*clock_mux\.\w+", r"sg13g2_mux2_\d+"),
    ("flop", DESIGN_NAME, r"sg13g2_s?df\w*_\d+"),
    ("latch", DESIGN_NAME, r"sg13g2_dl[hl]\w*_\d+"),
    ("clock gate", DESIGN_NAME, r"sg13g2_s?lgcp_\d+"),
    ("SRAM", DESIGN_NAME, r"RM_IHPSG13_\w+"),
    ("tie", DESIGN_NAME, r"sg13g2_tie(hi|lo)"),
    ("logic", DESIGN_NAME, LOGIC_CELL),
]
RULES = [(kind, re.compile(name), re.compile(cell)) for kind, name, cell in RULES]
BUFFER = re.compile(BUFFER_CELL)

KIND_ORDER = ["flop", "latch", "clock gate", "clock mux", "clock tree", "clock tree leaf",
              "clock stage", "SRAM clock", "shift clock", "test clock delay", "port clock delay",
              "leaf clock delay", "logic", "repair buffer", "repair remap", "hold buffer", "spare", "SRAM", "tie",
              "fill, decap, antenna"]
CLOCK_KINDS = {"clock gate", "clock mux", "clock tree", "clock tree leaf", "clock stage",
               "SRAM clock", "shift clock", "test clock delay", "port clock delay",
               "leaf clock delay"}
BUFFERED_CLOCK_KINDS = CLOCK_KINDS - {"clock gate", "clock mux"}

# UNITS
UNITS = [
    (r"g_buffer\[\d+\]", "branch buffers"),
    (r"u_refresh\.g_engine\[\d+\]", "engines"),
    (r"u_refresh\.u_merge", "merge"),
    (r"u_refresh\.u_search", "search"),
    (r"u_refresh\.u_tracker", "tracker"),
    (r"u_refresh\.u_twiddle", "twiddle"),
    (r"u_refresh\.u_sequencer", "sequencer"),
    (r"u_refresh\.u_ms_gate", "merge and search gate"),
    (r"u_pilot", "pilot tap"),
    (r"u_window", "window controller"),
    (r"u_bus", "bus stages"),
    (r"u_regs", "registers"),
    (r"u_reg_port", "register port"),
    (r"u_core_reset|u_reg_reset|u_core_state", "reset synchronizers"),
    (r"g_group\[\d+\]|u_reg_clock_mux", "clock muxes"),
]
UNITS = [(re.compile(rf"({pattern})\."), kind) for pattern, kind in UNITS]
REFRESH_TOP = re.compile(r"(u_refresh)\.[^.]+")
UNATTRIBUTED = "unattributed"
UNIT_ORDER = [kind for _, kind in UNITS] + ["refresh top", UNATTRIBUTED]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def fail(message):
    print(f"power_breakdown: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def kind_key(kind):
    match = re.fullmatch(r"clock tree level (\d+)", kind)
    if match:
        return (KIND_ORDER.index("clock tree"), int(match.group(1)))
    return (KIND_ORDER.index(kind), 0)


def classify(name, cell):
    for kind, name_rule, cell_rule in RULES:
        if name_rule.fullmatch(name) and cell_rule.fullmatch(cell):
            return kind
    return None


def unit_of(name):
    if "." not in name:
        return UNATTRIBUTED, UNATTRIBUTED
    for pattern, kind in UNITS:
        match = pattern.match(name)
        if match:
            return match.group(1), kind
    match = REFRESH_TOP.fullmatch(name)
    if match:
        return match.group(1), "refresh top"
    return None, None


# INSTANCE TABLE
def read_instances(path):
    instances = {}
    try:
        table = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path} line 1 is not the header {' '.join(HEADER)}: {' '.join(header)}")
        for number, line in enumerate(table, start=2):
            text = line.rstrip("\n")
            fields = text.split("\t")
            if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                fail(f"{path} line {number} does not have {len(HEADER)} fields: {text}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} has a value that is not a number: {text}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number} has a value that is not finite: {text}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-4 * abs(total) + 1e-15:
                fail(f"{path} line {number} has a total that is not the sum of its parts: {text}")
            name, cell = fields[0].replace("\\", ""), fields[1]
            if name in instances:
                fail(f"{path} line {number} repeats instance {name}: {text}")
            kind = classify(name, cell)
            if kind is None:
                fail(f"{path} line {number}: no class knows instance {name} of cell {cell}: {text}")
            unit, unit_kind = unit_of(name)
            if unit is None:
                fail(f"{path} line {number}: no unit knows the hierarchy of {name}: {text}")
            instances[name] = {"cell": cell, "kind": kind, "unit": unit, "unit_kind": unit_kind,
                               "power": values}
    if not instances:
        fail(f"{path} has no instances")
    return instances


# NETLIST
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    statement_rule = re.compile(r"(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)", re.S)
    pin_rule = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    cells, pins, alias = {}, {}, {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        if re.match(r"module\b", statement):
            modules += 1
            continue
        match = re.fullmatch(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)", statement)
        if match:
            alias[match.group(1).replace("\\", "")] = match.group(2).replace("\\", "")
            continue
        match = statement_rule.fullmatch(statement)
        if not match:
            fail(f"{path}: cannot read the statement {statement[:200]}")
        cell, name, body = match.groups()
        if pin_rule.sub("", body).replace(",", "").strip():
            fail(f"{path}: cannot read the pins of {name}: {body[:200]}")
        name = name.replace("\\", "")
        cells[name] = cell
        pins[name] = {pin: net.strip().replace("\\", "") for pin, net in pin_rule.findall(body)
                      if not net.strip().startswith("{")}
    if modules != 1:
        fail(f"{path} holds {modules} modules, a flat netlist has one")
    driver = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = name
    return cells, pins, driver, alias


def match_netlist(instances, cells):
    for name, instance in instances.items():
        if name not in cells:
            if instance["kind"] != "fill, decap, antenna":
                fail(f"{name} is in the power table but not in the netlist")
        elif cells[name] != instance["cell"]:
            fail(f"{name} is a {instance['cell']} in the power table and a {cells[name]} in the netlist")
    extra = sorted(set(cells) - set(instances))
    if extra:
        fail(f"{len(extra)} netlist instances are not in the power table, first {extra[0]}")


def clock_source(net, cells, pins, driver, alias):
    stages = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in driver:
            name = driver[net]
            if not BUFFER.fullmatch(cells[name]):
                return stages, name
            stages += 1
            net = pins[name].get("A")
        elif net in alias:
            net = alias[net]
        else:
            return stages, None
    fail(f"clock path loops at net {net}")


# SUMS
def empty():
    return {"cells": 0, "power": [0.0, 0.0, 0.0, 0.0]}


def add(total, values):
    total["cells"] += 1
    for index, value in enumerate(values):
        total["power"][index] += value


def as_mw(total):
    internal, switching, leakage, power = (value * 1e3 for value in total["power"])
    return {"cells": total["cells"], "internal_mw": internal, "switching_mw": switching,
            "leakage_mw": leakage, "total_mw": power}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="flat netlist of the same layout")
    parser.add_argument("--report", help="report.json of the same sign-off run")
    parser.add_argument("--tsv")
    parser.add_argument("--json")
    args = parser.parse_args()

    instances = read_instances(args.instances)
    cells, pins, driver, alias = read_netlist(args.netlist)
    match_netlist(instances, cells)

    # CLOCK TREE LEVELS
    # The level is the number of buffers between the clock root (a port, clock
    # mux or clock gate) and the buffer, counted on the netlist. The level in a
    # clkbuf name is not used, because in 1.1 it disagrees with the netlist for
    # 150 of the 501 tree buffers.
    roots = {}
    for name, instance in instances.items():
        if instance["kind"] in BUFFERED_CLOCK_KINDS:
            stages, root = clock_source(pins[name].get("A"), cells, pins, driver, alias)
            roots[name] = root
            if instance["kind"] == "clock tree":
                instance["kind"] = f"clock tree level {stages}"

    # BY KIND AND UNIT
    total = empty()
    by_kind = collections.defaultdict(empty)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(empty))
    by_unit_kind = collections.defaultdict(lambda: collections.defaultdict(empty))
    unit_kind_of = {}
    for instance in instances.values():
        values = instance["power"]
        add(total, values)
        add(by_kind[instance["kind"]], values)
        for table, key in ((by_unit, instance["unit"]), (by_unit_kind, instance["unit_kind"])):
            add(table[key][instance["kind"]], values)
            add(table[key]["all"], values)
        unit_kind_of[instance["unit"]] = instance["unit_kind"]
    kinds = sorted(by_kind, key=kind_key)
    units = sorted(by_unit, key=lambda unit: (UNIT_ORDER.index(unit_kind_of[unit]), natural(unit)))
    unit_kinds = sorted(by_unit_kind, key=UNIT_ORDER.index)

    # FLOPS AND GATES
    gate_names = {name for name, instance in instances.items() if instance["kind"] == "clock gate"}
    flops = collections.defaultdict(lambda: {"all": empty(), "ungated": empty(), "gated": empty()})
    gates = {name: {"gate": empty(), "flops": empty(), "buffers": empty()} for name in gate_names}
    leaf_flops = 0
    for name, instance in instances.items():
        if instance["kind"] != "flop":
            continue
        if "CLK" not in pins[name]:
            fail(f"flop {name} has no CLK pin in the netlist")
        _, root = clock_source(pins[name]["CLK"], cells, pins, driver, alias)
        clock_driver = driver.get(pins[name]["CLK"])
        if clock_driver and instances[clock_driver]["kind"] == "clock tree leaf":
            leaf_flops += 1
        state = "gated" if root in gate_names else "ungated"
        for key in ("all", state):
            add(flops[instance["unit_kind"]][key], instance["power"])
            add(flops["all flops"][key], instance["power"])
        if root in gate_names:
            add(gates[root]["flops"], instance["power"])
    buffers = {"ungated": empty(), "gated": empty()}
    for name, root in roots.items():
        add(buffers["gated" if root in gate_names else "ungated"], instances[name]["power"])
        if root in gate_names:
            add(gates[root]["buffers"], instances[name]["power"])
    gate_sum = empty()
    for name in gate_names:
        add(gates[name]["gate"], instances[name]["power"])
        add(gate_sum, instances[name]["power"])

    # REPORT
    figures = None
    total_mw = total["power"][3] * 1e3
    if args.report:
        try:
            with open(args.report) as report:
                figures = json.load(report)["figures"]
            report_mw = float(figures["power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"cannot read figures.power_mw from {args.report}: {error}")

    # TEXT
    columns = f"{'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}"

    def row(label, summed, width=28):
        mw = as_mw(summed)
        return (f"{label:<{width}} {mw['cells']:>7} {mw['internal_mw']:>9.3f} {mw['switching_mw']:>9.3f} "
                f"{mw['leakage_mw']:>9.3f} {mw['total_mw']:>9.3f} {100 * mw['total_mw'] / total_mw if total_mw else 0.0:>6.1f}%")

    print("POWER BY KIND (mW)")
    print(f"{'kind':<28} {columns} {'share':>7}")
    for kind in kinds:
        print(row(kind, by_kind[kind]))
    print(row("total", total))

    shown = [kind for kind in kinds
             if any(kind in by_unit[unit] for unit in units if unit != UNATTRIBUTED)]
    names = {"clock gate": "gate", "clock mux": "mux", "fill, decap, antenna": "fill"}
    header = " ".join(f"{names.get(kind, kind):>8}" for kind in shown)

    lines = []
    for unit_kind in unit_kinds:
        if unit_kind == UNATTRIBUTED:
            continue
        members = [unit for unit in units if unit_kind_of[unit] == unit_kind]
        for unit in members:
            lines.append((unit if len(members) > 1 else f"{unit} ({unit_kind})", by_unit[unit]))
        if len(members) > 1:
            lines.append((f"{unit_kind} (sum of {len(members)})", by_unit_kind[unit_kind]))
    width = max([len(label) for label, _ in lines] + [28])

    print()
    print("POWER BY UNIT (mW)")
    print(f"{'unit':<{width}} {'cells':>7} {header} {'total':>9}")
    for label, table in lines:
        parts = " ".join(f"{table[kind]['power'][3] * 1e3:>8.3f}" if kind in table else f"{'-':>8}"
                         for kind in shown)
        print(f"{label:<{width}} {table['all']['cells']:>7} {parts} {table['all']['power'][3] * 1e3:>9.3f}")
    print(f"{UNATTRIBUTED}, by kind")
    for kind in kinds:
        if kind in by_unit[UNATTRIBUTED]:
            print(row(f"  {kind}", by_unit[UNATTRIBUTED][kind], width=32))
    print(row(f"  {UNATTRIBUTED}", by_unit[UNATTRIBUTED]["all"], width=32))

    print()
    print("FLOPS (mean uW per flop, gated flops are below a clock gate)")
    print(f"{'unit kind':<24} {'flops':>6} {'mean':>7} {'ungated':>8} {'mean':>7} {'internal':>8} "
          f"{'gated':>6} {'mean':>7} {'internal':>8}")

    def mean(summed, index=3):
        return f"{summed['power'][index] * 1e6 / summed['cells']:>7.3f}" if summed["cells"] else f"{'-':>7}"

    for unit_kind in unit_kinds + ["all flops"]:
        if unit_kind not in flops:
            continue
        group = flops[unit_kind]
        print(f"{unit_kind:<24} {group['all']['cells']:>6} {mean(group['all'])} "
              f"{group['ungated']['cells']:>8} {mean(group['ungated'])} {mean(group['ungated'], 0):>8} "
              f"{group['gated']['cells']:>6} {mean(group['gated'])} {mean(group['gated'], 0):>8}")
    leaf_mw = by_kind["clock tree leaf"]["power"][3] * 1e3 if "clock tree leaf" in by_kind else 0.0
    print(f"clock gates {len(gate_names)}, {as_mw(gate_sum)['total_mw']:.3f} mW, mean {mean(gate_sum).strip()} uW")
    for state in ("ungated", "gated"):
        print(f"clock buffers on {state} clocks {buffers[state]['cells']}, "
              f"{as_mw(buffers[state])['total_mw']:.3f} mW")
    if leaf_flops:
        print(f"clock tree leaf power per flop on a leaf buffer {leaf_mw * 1e3 / leaf_flops:.3f} uW "
              f"({leaf_flops} flops)")

    print()
    print(f"total {total_mw:.3f} mW over {total['cells']} instances")
    if figures is not None:
        groups = {
            "sequential_power_mw": ("flop, latch", lambda kind: kind in ("flop", "latch")),
            "clock_power_mw": ("clock gate, mux, tree, cells",
                               lambda kind: kind in CLOCK_KINDS or kind.startswith("clock tree")),
            "macro_power_mw": ("SRAM", lambda kind: kind == "SRAM"),
        }
        print(f"report power_mw {report_mw:.3f}, difference {total_mw - report_mw:+.4f} mW "
              f"(limit {REPORT_TOLERANCE_MW})")
        for key, (label, chosen) in groups.items():
            mine = sum(by_kind[kind]["power"][3] for kind in kinds if chosen(kind)) * 1e3
            theirs = figures.get(key)
            theirs = f"{float(theirs):9.3f}" if isinstance(theirs, (int, float)) else f"{'-':>9}"
            print(f"report {key:<24} {theirs}   here {label:<28} {mine:9.3f}")

    # FILES
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("row\tname\tkind\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")

            def write(kind_of_row, name, kind, summed):
                mw = as_mw(summed)
                out.write(f"{kind_of_row}\t{name}\t{kind}\t{mw['cells']}\t{mw['internal_mw']:.6f}\t"
                          f"{mw['switching_mw']:.6f}\t{mw['leakage_mw']:.6f}\t{mw['total_mw']:.6f}\n")

            for kind in kinds:
                write("kind", "all", kind, by_kind[kind])
            for kind_of_row, table, keys in (("unit", by_unit, units), ("unit_kind", by_unit_kind, unit_kinds)):
                for key in keys:
                    for kind in [kind for kind in kinds if kind in table[key]] + ["all"]:
                        write(kind_of_row, key, kind, table[key][kind])
            write("total", "all", "all", total)
    if args.json:
        result = {
            "total_mw": total_mw,
            "kinds": {kind: as_mw(by_kind[kind]) for kind in kinds},
            "units": {unit: {"unit_kind": unit_kind_of[unit],
                             "kinds": {kind: as_mw(value) for kind, value in by_unit[unit].items()}}
                      for unit in units},
            "unit_kinds": {key: {kind: as_mw(value) for kind, value in by_unit_kind[key].items()}
                           for key in unit_kinds},
            "flops": {key: {state: as_mw(value) for state, value in group.items()}
                      for key, group in flops.items()},
            "clock_buffers": {state: as_mw(value) for state, value in buffers.items()},
            "gates": {name: {part: as_mw(value) for part, value in gates[name].items()}
                      for name in sorted(gate_names, key=natural)},
            "report_power_mw": report_mw if figures is not None else None,
        }
        with open(args.json, "w") as out:
            json.dump(result, out, indent=1)
            out.write("\n")

    if figures is not None and abs(total_mw - report_mw) > REPORT_TOLERANCE_MW:
        fail(f"the instances sum to {total_mw:.4f} mW, the report gives {report_mw:.4f} mW")


if __name__ == "__main__":
    main()
