#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

import numpy as np

CHAINS = 16
GROUPS = 4
LENGTH_TOLERANCE = 0.05

# The two stages of fwt_sync and fwt_reset_sync. None of them may start or
# end a chain, since the crossing checks then see the chain as a path into
# the synchronizer.
SYNCHRONIZER = re.compile(r"(_sync|u_reg_reset|u_core_reset|u_core_state)\.(first|second|q)\$")


def nearest_neighbour(points, start):
    left = np.ones(len(points), dtype=bool)
    order = []
    where = np.asarray(start, dtype=float)
    for _ in range(len(points)):
        distance = np.abs(points[:, 0] - where[0]) + np.abs(points[:, 1] - where[1])
        distance[~left] = np.inf
        index = int(np.argmin(distance))
        order.append(index)
        left[index] = False
        where = points[index]
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--start", nargs=2, type=float, default=[0.0, 0.0])
    parser.add_argument("--group-order", default="0,1,2,3")
    args = parser.parse_args()

    flops = []
    for line in Path(args.flops).read_text().splitlines():
        name, x, y, group, clock = line.split("\t")
        flops.append({"name": name, "x": float(x), "y": float(y), "group": int(group), "clock": clock})
    unknown = [flop["name"] for flop in flops if not 0 <= flop["group"] < GROUPS]
    if unknown:
        sys.exit(f"scan: no shift-clock group for {len(unknown)} flops, first {unknown[0]}")

    # GROUP BALANCE
    sizes = [sum(flop["group"] == group for flop in flops) for group in range(GROUPS)]
    quarter = len(flops) / GROUPS
    for group, size in enumerate(sizes):
        share = size / quarter - 1
        print(f"scan: group {group} holds {size} flops ({100 * share:+.1f}% of a quarter)")

    # CROSSINGS
    # A chain may only pass from group g to g + 1, where the lockup latch on
    # g's clock holds the data for the later shift clock.
    order = [int(group) for group in args.group_order.split(",")]
    if sorted(order) != list(range(GROUPS)):
        sys.exit(f"scan: group order {args.group_order} is not a permutation of 0-{GROUPS - 1}")
    for earlier, later in zip(order, order[1:]):
        if later != earlier + 1:
            sys.exit(f"scan: a chain would cross from group {earlier} to group {later}; "
                     f"only g to g + 1 has a lockup latch")

    # ORDER
    # Each group is walked by nearest neighbour, starting where the group
    # before it ended, so that the chains follow the placement.
    sequence = []
    where = args.start
    for group in order:
        members = [flop for flop in flops if flop["group"] == group]
        points = np.array([[flop["x"], flop["y"]] for flop in members])
        walk = nearest_neighbour(points, where)
        sequence += [members[index] for index in walk]
        where = points[walk[-1]]

    # CHAINS
    base, extra = divmod(len(sequence), CHAINS)
    lengths = [base + (1 if chain < extra else 0) for chain in range(CHAINS)]
    bounds = []
    start = 0
    for length in lengths:
        bounds.append([start, start + length])
        start += length

    # A synchronizer stage at an end of a chain swaps places with the nearest
    # ordinary flop of its own group inside the chain.
    for low, high in bounds:
        for end, step in ((low, 1), (high - 1, -1)):
            if not SYNCHRONIZER.search(sequence[end]["name"]):
                continue
            other = end + step
            while low <= other < high and (SYNCHRONIZER.search(sequence[other]["name"])
                                           or sequence[other]["group"] != sequence[end]["group"]):
                other += step
            if not low <= other < high:
                sys.exit(f"scan: no flop to take the place of {sequence[end]['name']} at a chain end")
            sequence[end], sequence[other] = sequence[other], sequence[end]

    chains = []
    plan = []
    for chain, (low, high) in enumerate(bounds):
        members = sequence[low:high]
        latches = []
        plan.append(f"chain {chain}")
        for index, flop in enumerate(members):
            if index and flop["group"] != members[index - 1]["group"]:
                before = members[index - 1]
                if flop["group"] != before["group"] + 1:
                    sys.exit(f"scan: chain {chain} would cross from group {before['group']} to {flop['group']}")
                latch = f"scan_lockup_{chain}_{len(latches)}"
                latches.append({"name": latch, "after": index - 1, "from_group": before["group"],
                                "to_group": flop["group"], "clock": before["clock"]})
                plan.append(f"lockup {latch} {before['name']}")
            plan.append(f"flop {flop['name']}")
        chains.append({
            "chain": chain,
            "scan_in": f"scan_in[{chain}]",
            "scan_out": f"scan_out[{chain}]",
            "length": len(members),
            "flops": [flop["name"] for flop in members],
            "groups": [flop["group"] for flop in members],
            "lockups": latches,
        })

    spread = (max(lengths) - min(lengths)) / (sum(lengths) / CHAINS)
    description = {
        "generated_by": "flow/scan_chains.py, from the first global placement",
        "chains": chains,
        "groups": {str(group): size for group, size in enumerate(sizes)},
        "lockup_cell": "sg13g2_dllrq_1",
        "group_order": order,
    }
    Path(args.json).write_text(json.dumps(description, indent=1) + "\n")
    Path(args.plan).write_text("\n".join(plan) + "\n")
    crossings = sum(len(chain["lockups"]) for chain in chains)
    print(f"scan: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops ({100 * spread:.2f}% apart), "
          f"{crossings} lockup latches")
    if spread > LENGTH_TOLERANCE:
        sys.exit("scan: chain lengths differ by more than 5%")


if __name__ == "__main__":
    main()
