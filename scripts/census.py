#!/usr/bin/env python3
"""Clock gate census of fwt.

Reads the census run's log (tests/census.sh), which gives for every clock
gate the edges of its input clock and the edges it let through on the
workload, and a netlist, whose flops are counted on each clock net. Writes
one row for every gate and one for every register group of at least 8
bits on an ungated clock, with the clock edges that the gates remove.

Usage: census.py --log WORKLOAD.log --netlist FWT.V [--flop-uw U --leaf-uw L --gate-uw G] [--tsv OUT]

Every CENSUS line of the log must be read, every gate of the netlist must
have a line in the log and the reverse; anything else stops with status 1.
"""
import argparse
import collections
import re
import sys

FLOP_CELLS = re.compile(r"^sg13g2_(s?dfrbp(q)?|sdfbbp|dfrbpq)_\d+$")
GATE_CELL = "sg13g2_slgcp_1"


def fail(message):
    print(f"census: FAIL: {message}")
    sys.exit(1)


def read_log(path):
    gates = {}
    core = None
    for line in open(path):
        if not line.startswith("CENSUS"):
            continue
        m = re.match(r"^CENSUS gate (\S+)\.u_census edges (\d+) passed (\d+)$", line.strip())
        if m:
            name = re.sub(r"^[^.]+\.dut\.", "", m.group(1))
            gates[name] = (int(m.group(2)), int(m.group(3)))
            continue
        m = re.match(r"^CENSUS clock (\S+) edges (\d+) after_reset (\d+)$", line.strip())
        if m:
            core = int(m.group(2))
            continue
        fail(f"unread census line: {line.strip()}")
    if core is None or not gates:
        fail("the log has no core clock count or no gate")
    return core, gates


def read_netlist(path):
    """Instances as (cell, name, {pin: net})."""
    text = open(path).read()
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    instances = []
    for m in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", m.group(3)))
        instances.append((m.group(1), m.group(2).lstrip("\\"), {k: v.strip() for k, v in pins.items()}))
    cells = len(re.findall(r"^\s*sg13g2_\w+\s", text, re.M))
    if cells != len(instances):
        fail(f"read {len(instances)} of the netlist's {cells} cell instances")
    return instances


def group_name(flop):
    name = re.sub(r"\$.*$", "", flop)
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_of(name):
    m = re.match(r"^(g_buffer\[\d+\]\.u_buffer|u_refresh\.g_engine\[\d+\]\.u_engine|u_refresh\.u_\w+|u_\w+)", name)
    return m.group(1) if m else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flop-uw", type=float, default=None, help="clock power of a flop clocked every cycle")
    parser.add_argument("--leaf-uw", type=float, default=None, help="leaf tree power per flop clocked every cycle")
    parser.add_argument("--gate-uw", type=float, default=None, help="power of a gate clocked every cycle")
    parser.add_argument("--existing", help="regular expression of gates that the design had before, left out of the saving")
    parser.add_argument("--tsv")
    args = parser.parse_args()

    core, counted = read_log(args.log)

    gate_out = {}      # gated clock net -> gate name
    gate_in = {}       # gate name -> input clock net
    flops_on = collections.defaultdict(list)
    for cell, name, pins in read_netlist(args.netlist):
        if cell == GATE_CELL:
            gate = re.sub(r"\.u_cell$", "", name)
            gate_out[pins["GCLK"]] = gate
            gate_in[gate] = pins["CLK"]
        elif FLOP_CELLS.match(cell):
            if "CLK" not in pins:
                fail(f"flop {name} has no clock pin")
            flops_on[pins["CLK"]].append(name)

    missing = sorted(set(gate_in) - set(counted))
    extra = sorted(set(counted) - set(gate_in))
    if missing or extra:
        fail(f"gates without a count {missing[:5]}, counts without a gate {extra[:5]}")

    def rate(gate):
        """Edges let through and edges received, as shares of core_clk's."""
        edges, passed = counted[gate]
        parent = gate_out.get(gate_in[gate])
        expected = counted[parent][1] if parent else core
        if edges != expected:
            fail(f"{gate} counted {edges} input edges, its clock gave {expected}")
        return passed / core, edges / core

    rows = []
    total_flops = sum(len(v) for v in flops_on.values())
    saved = 0.0
    saved_before = 0.0
    gated_flops = 0
    for net, gate in sorted(gate_out.items(), key=lambda item: item[1]):
        own, parent = rate(gate)
        flops = len(flops_on.get(net, []))
        if flops == 0 and not any(gate_in[g] == net for g in gate_in):
            fail(f"gate {gate} drives no flop and no gate")
        edges = flops * (parent - own)
        existing = bool(args.existing and re.fullmatch(args.existing, gate))
        rows.append(("existing gate" if existing else "gate", unit_of(gate), gate, flops, own, parent, edges))
        if existing:
            saved_before += edges
        else:
            saved += edges
        gated_flops += flops

    # register groups on ungated clocks
    for net, flops in flops_on.items():
        if net in gate_out:
            continue
        groups = collections.Counter(group_name(f) for f in flops)
        for group, bits in sorted(groups.items()):
            if bits >= 8:
                rows.append(("ungated", unit_of(group), group, bits, 1.0, 1.0, 0.0))

    new_gates = [r for r in rows if r[0] == "gate"]
    print(f"census: core_clk edges {core}; flops {total_flops}; gates {len(new_gates)} new, "
          f"{len(rows) - len(new_gates) - sum(r[0] == 'ungated' for r in rows)} existing; flops below a gate {gated_flops}")
    if saved_before:
        remaining = total_flops - saved_before
        print(f"census: flop clock edges per cycle {remaining:.1f} with the existing gates alone")
        print(f"census: new gates remove {saved:.1f} of them per cycle ({100 * saved / remaining:.1f}%)")
    else:
        print(f"census: flop clock edges removed per cycle {saved:.1f} of {total_flops} ({100 * saved / total_flops:.1f}%)")
    if args.flop_uw is not None and args.leaf_uw is not None and args.gate_uw is not None:
        gate_cost = sum(r[5] for r in new_gates) * args.gate_uw
        mw = saved * (args.flop_uw + args.leaf_uw) / 1000.0
        print(f"census: predicted saving {mw:.2f} mW less {gate_cost / 1000.0:.2f} mW of gate clock pins "
              f"({args.flop_uw} uW a flop, {args.leaf_uw} uW of leaf tree a flop, {args.gate_uw} uW a gate)")
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("kind\tunit\tname\tflops\trate\tparent_rate\tedges_removed_per_cycle\n")
            for r in rows:
                out.write(f"{r[0]}\t{r[1]}\t{r[2]}\t{r[3]}\t{r[4]:.5f}\t{r[5]:.5f}\t{r[6]:.2f}\n")


if __name__ == "__main__":
    main()
