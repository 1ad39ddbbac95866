#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CHAINS = 16
GROUPS = 4
LENGTH_TOLERANCE = 0.05
GROUP_TOLERANCE = 0.10
LOCKUP = "sg13g2_dllrq_1"
SYNCHRONIZER = re.compile(r"(_sync|u_reg_reset|u_core_reset|u_core_state)\.(first|second|q)\$")

# Repair may put buffers and inverter pairs on any chain net. A chain bit
# must reach its next flop through an even number of inverters.
REPEATERS = re.compile(r"sg13g2_(buf|clkbuf|inv|clkinv)_")
OUTPUTS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO"}


def read_def(path):
    text = Path(path).read_text()
    masters = {}
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for found in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M):
        masters[found.group(1)] = found.group(2)
    nets = {}
    pin_net = {}
    driver = {}
    body = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in body.split(";"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if not found:
            continue
        net = found.group(1)
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                driver.setdefault(net, ("PIN", pin))
            elif pin in OUTPUTS:
                driver[net] = (inst, pin)
        nets[net] = True
    return masters, pin_net, driver


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    args = parser.parse_args()

    description = json.loads(Path(args.chains).read_text())
    masters, pin_net, driver = read_def(args.layout)
    failures = []

    def check(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    def source(inst, pin):
        # The cell pin or port that drives inst/pin through repeaters, or
        # None if the bit arrives inverted.
        net = pin_net.get((inst, pin))
        inverted = False
        for _ in range(256):
            if net is None or net not in driver:
                return None
            inst, pin = driver[net]
            if inst == "PIN" or not REPEATERS.match(masters.get(inst, "")):
                return None if inverted else (inst, pin)
            inverted ^= "inv" in masters[inst]
            net = pin_net.get((inst, "A"))
        return None

    def clock_group(flop):
        # The group mux behind the flop's clock, through gates and buffers.
        inst, pin = flop, "CLK"
        for _ in range(16):
            found = source(inst, pin)
            if found is None or found[0] == "PIN":
                return None
            inst = found[0]
            group = re.search(r"g_group\\?\[(\d)\\?\]\.u_clock_mux", inst)
            if group:
                return int(group.group(1))
            if "u_reg_clock_mux" in inst:
                return GROUPS - 1
            if not masters.get(inst, "").startswith("sg13g2_slgcp"):
                return None
            pin = "CLK"
        return None

    chains = description["chains"]
    check(len(chains) == CHAINS, f"{len(chains)} chains, {CHAINS} wanted")

    # CONTENTS
    # Spare flops are scan flops by kind, but stay off the chains.
    scan_flops = {inst for inst, master in masters.items() if master.startswith("sg13g2_sdf")}
    spare_flops = {inst for inst in scan_flops if inst.startswith("spare_")}
    scan_flops -= spare_flops
    listed = [flop for chain in chains for flop in chain["flops"]]
    check(not spare_flops & set(listed), f"none of the {len(spare_flops)} spare flops is in a chain")
    check(len(listed) == len(set(listed)), "no flop is in two chains or twice in one")
    missing = scan_flops - set(listed)
    strange = set(listed) - scan_flops
    check(not missing and not strange, f"every one of the {len(scan_flops)} scan flops of the layout is in a chain"
          + (f"; {len(missing)} left out, {len(strange)} not scan flops of the layout" if missing or strange else ""))
    plain = [inst for inst, master in masters.items() if re.match(r"sg13g2_df", master)]
    check(not plain, f"no flop without scan ({len(plain)} found)")

    # LENGTHS
    lengths = [len(chain["flops"]) for chain in chains]
    spread = (max(lengths) - min(lengths)) / (sum(lengths) / len(lengths)) if lengths else 1.0
    check(spread <= LENGTH_TOLERANCE, f"chain lengths {min(lengths)} to {max(lengths)}, {100 * spread:.2f}% apart "
          f"(at most {100 * LENGTH_TOLERANCE:.0f}%)")

    # GROUPS
    counts = [0] * GROUPS
    misfiled = []
    for chain in chains:
        for flop, group in zip(chain["flops"], chain["groups"]):
            counts[group] += 1
            if clock_group(flop) != group:
                misfiled.append(flop)
    check(not misfiled, "every flop is clocked from its group's clock mux"
          + (f"; not {len(misfiled)}, first {misfiled[0]}" if misfiled else ""))
    quarter = sum(counts) / GROUPS
    for group, count in enumerate(counts):
        share = count / quarter - 1
        check(abs(share) <= GROUP_TOLERANCE, f"group {group} holds {count} flops, {100 * share:+.1f}% of a quarter "
              f"(within {100 * GROUP_TOLERANCE:.0f}%)")

    # CONNECTIONS
    broken = []
    bad_crossings = []
    ends = []
    enables = 0
    for chain in chains:
        index = chain["chain"]
        flops = chain["flops"]
        groups = chain["groups"]
        latches = {latch["after"]: latch for latch in chain["lockups"]}
        if SYNCHRONIZER.search(flops[0]) or SYNCHRONIZER.search(flops[-1]):
            ends.append(str(index))
        expected = ("PIN", f"scan_in[{index}]")
        for position, flop in enumerate(flops):
            found = source(flop, "SCD")
            if position:
                before = groups[position - 1]
                if groups[position] != before:
                    latch = latches.get(position - 1)
                    if groups[position] != before + 1 or latch is None:
                        bad_crossings.append(f"chain {index} group {before} to {groups[position]}")
                    elif masters.get(latch["name"]) != LOCKUP:
                        bad_crossings.append(f"chain {index}: {latch['name']} is no {LOCKUP}")
                    else:
                        if source(latch["name"], "D") != expected:
                            broken.append(f"{latch['name']} D")
                        if source(latch["name"], "GATE_N") != source(flops[position - 1], "CLK"):
                            bad_crossings.append(f"chain {index}: {latch['name']} is not on the launching clock")
                        expected = (latch["name"], "Q")
            if found != expected:
                broken.append(f"chain {index} at {flop}")
            if source(flop, "SCE") == ("PIN", "scan_en"):
                enables += 1
            expected = (flop, "Q")
        if source("PIN", f"scan_out[{index}]") != expected:
            broken.append(f"scan_out[{index}]")
        extra = [latch for after, latch in latches.items() if after + 1 >= len(groups) or groups[after] == groups[after + 1]]
        if extra:
            bad_crossings.append(f"chain {index}: lockup latch inside one group")
    check(not broken, "each chain runs from scan_in through its flops in order to scan_out"
          + (f"; {len(broken)} breaks, first {', '.join(broken[:3])}" if broken else ""))
    check(not bad_crossings, "groups change only from g to g + 1, each time through a lockup latch on g's clock"
          + (f"; {', '.join(bad_crossings[:4])}" if bad_crossings else ""))
    check(not ends, "no chain starts or ends on a synchronizer stage"
          + (f"; chains {', '.join(ends)}" if ends else ""))
    check(enables == len(listed), f"{enables} of {len(listed)} scan enables reach scan_en")

    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} of the scan checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
