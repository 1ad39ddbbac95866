#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"^spare_([A-Z]\d*_\d+|G\d+)_(.+)_(\d+)$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)")
SOFT = re.compile(r"^\s*-\s+PLACEMENT\s+\+\s+SOFT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
NOT_LOGIC = re.compile(r"^(sg13g2_fill_|sg13g2_decap_|sg13g2_antenna|RM_IHPSG13_)")


def fail(message):
    sys.exit(f"spares: FAIL: {message}")


def read_mix(path):
    text = Path(path).read_text()
    found = re.search(r"set spare_mix \{(.*?)\}", text, re.S)
    if not found:
        fail(f"no spare_mix in {path}")
    words = found.group(1).split()
    mix = {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}
    tie = re.search(r"set tie_master \[\$db findMaster (\S+)\]", text)
    fanout = re.search(r"set tie_fanout (\d+)", text)
    flop = re.search(r"set spare_flop (\S+)", text)
    if not (tie and fanout and flop):
        fail(f"no tie master, tie fanout or spare flop in {path}")
    return mix, tie.group(1), int(fanout.group(1)), flop.group(1)


def read_pins(paths):
    pins = defaultdict(dict)
    sizes = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
                pin = None
    return pins, sizes


def read_def(path):
    components = {}
    nets = defaultdict(list)
    channels = []
    rows = []
    units = None
    section = None
    declared = {}
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            found = ROW.match(line)
            if found:
                x, y, count, step = (int(value) for value in found.groups())
                rows.append((x, y, x + count * step))
            for name in ("COMPONENTS", "NETS", "BLOCKAGES"):
                if line.startswith(name + " "):
                    section = name
                    declared[name] = int(line.split()[1])
                elif line.startswith("END " + name):
                    section = None
            if section == "COMPONENTS":
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    components[name] = (master, int(x), int(y))
            elif section == "BLOCKAGES":
                found = SOFT.match(line)
                if found:
                    channels.append(tuple(int(value) for value in found.groups()))
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    statement = line
                else:
                    statement += line
                if statement and ";" in line:
                    head = statement.split("+")[0]
                    words = head.split()
                    if "spare_" in head:
                        for inst, pin in PIN.findall(head):
                            nets[words[1]].append((inst, pin))
                    statement = ""
    if units is None or "COMPONENTS" not in declared or "NETS" not in declared:
        fail(f"{path} has no units, components or nets")
    return components, nets, channels, rows, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", default="flow/spares.tcl", help="the script that holds the cluster's mix")
    parser.add_argument("--reach", type=float, default=220.0,
                        help="largest distance in um from a logic cell to a cluster centre")
    parser.add_argument("--map", help="write the spare-cell map here")
    parser.add_argument("--used", help="spare cells that a metal-only change connected (JSON, by instance)")
    args = parser.parse_args()

    mix, tie_master, tie_fanout, spare_flop = read_mix(args.spares)
    pins, sizes = read_pins(args.lef)
    components, nets, channels, rows, units = read_def(args.def_file)
    failures = []
    used = json.loads(Path(args.used).read_text()) if args.used else {}
    for name in sorted(used):
        if name not in components or not SPARE.match(name):
            failures.append(f"{name}: listed as used, but no spare cell of that name")

    # CLUSTERS
    clusters = defaultdict(list)
    for name, (master, x, y) in components.items():
        if name.startswith("spare_"):
            found = SPARE.match(name)
            if not found:
                failures.append(f"{name}: name outside the spare scheme")
                continue
            clusters[found.group(1)].append((name, master, found.group(2), x, y))
    if not clusters:
        fail("no spare cells in the layout")
    for cluster, cells in sorted(clusters.items()):
        counts = defaultdict(int)
        for name, master, kind, x, y in cells:
            if kind == "tie":
                if master != tie_master:
                    failures.append(f"{name}: {master}, planned {tie_master}")
                continue
            if f"sg13g2_{kind}" != master:
                failures.append(f"{name}: {master}, planned sg13g2_{kind}")
            counts[master] += 1
        if dict(counts) != mix:
            missing = {master: mix[master] - counts.get(master, 0) for master in mix if counts.get(master, 0) != mix[master]}
            failures.append(f"cluster {cluster}: mix differs by {missing}")

    # CONNECTIONS
    # Every input on a net driven by a tie cell of its own cluster, at most
    # the tie fanout a net, and every output left open.
    driven = {}
    for net, terminals in nets.items():
        drivers = [inst for inst, pin in terminals if components.get(inst, ("",))[0] == tie_master
                   and inst.startswith("spare_")]
        for inst, pin in terminals:
            driven.setdefault((inst, pin), (net, drivers, terminals))
    for cluster, cells in sorted(clusters.items()):
        for name, master, kind, x, y in cells:
            if name in used:
                # A used cell keeps its place in the cluster's count, but
                # its inputs must have left the ties and its output drive.
                for pin, direction in pins.get(master, {}).items():
                    entry = driven.get((name, pin))
                    if direction == "INPUT" and (not entry or entry[1]):
                        failures.append(f"{name}/{pin}: listed as used, but {'open' if not entry else 'still tied'}")
                    elif direction == "OUTPUT" and (not entry or len(entry[2]) < 2):
                        failures.append(f"{name}/{pin}: listed as used, but drives nothing")
                continue
            for pin, direction in pins.get(master, {}).items():
                entry = driven.get((name, pin))
                if direction == "INPUT":
                    if not entry:
                        failures.append(f"{name}/{pin}: not tied")
                        continue
                    net, drivers, terminals = entry
                    if len(drivers) != 1 or SPARE.match(drivers[0]).group(1) != cluster:
                        failures.append(f"{name}/{pin}: on {net}, not tied by its cluster")
                    elif len(terminals) - 1 > tie_fanout:
                        failures.append(f"{net}: {len(terminals) - 1} loads, at most {tie_fanout}")
                elif direction == "OUTPUT" and kind != "tie" and entry and len(entry[2]) > 1:
                    failures.append(f"{name}/{pin}: drives {entry[0]}")
            if not pins.get(master):
                failures.append(f"{name}: no pins of {master} in the LEF")

    # CHANNELS
    for cluster, cells in sorted(clusters.items()):
        for name, master, kind, x, y in cells:
            width, height = sizes.get(master, (0.0, 0.0))
            for left, bottom, right, top in channels:
                if x < right and left < x + width * units and y < top and bottom < y + height * units:
                    failures.append(f"{name}: inside the channel at x {left / units:.1f} um")
    if not channels:
        failures.append("no channel blockages in the DEF")

    # REACH
    # Cells in the channels, mostly the buffers of the north edge's inputs,
    # are counted apart, since the channels take no spares. A channel is
    # the stack of rows between two branch buffers, under its blockage.
    pitch = min(b[1] - a[1] for a, b in zip(sorted(rows, key=lambda row: row[1]),
                                            sorted(rows, key=lambda row: row[1])[1:]) if b[1] > a[1])
    channel_rows = [(left, bottom, right, bottom + pitch) for left, bottom, right in rows
                    if any(low <= left and right <= high for low, _, high, _ in channels)]
    centres = {}
    for cluster, cells in clusters.items():
        centres[cluster] = (sum(cell[3] for cell in cells) / len(cells) / units,
                            sum(cell[4] for cell in cells) / len(cells) / units)
    points = list(centres.values())
    farthest = {"band": (0.0, ""), "channel": (0.0, "")}
    counted = {"band": 0, "channel": 0}
    for name, (master, x, y) in components.items():
        if name.startswith("spare_") or NOT_LOGIC.match(master):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        cx = x / units + width / 2
        cy = y / units + height / 2
        place = "band"
        for left, bottom, right, top in channel_rows:
            if left <= cx * units <= right and bottom <= cy * units <= top:
                place = "channel"
        nearest = min(math.hypot(cx - px, cy - py) for px, py in points)
        counted[place] += 1
        if nearest > farthest[place][0]:
            farthest[place] = (nearest, name)
    if farthest["band"][0] > args.reach:
        failures.append(f"{farthest['band'][1]} is {farthest['band'][0]:.1f} um from the nearest cluster, "
                        f"over {args.reach:.0f} um")
    logic = counted["band"] + counted["channel"]

    spares = sum(1 for cells in clusters.values() for cell in cells if cell[2] != "tie")
    ties = sum(1 for cells in clusters.values() for cell in cells if cell[2] == "tie")
    print(f"spares: {len(clusters)} clusters, {spares} spare cells and {ties} tie cells, "
          f"{100.0 * spares / logic:.2f}% of {logic} logic cells")
    print(f"spares: farthest logic cell {farthest['band'][1]} at {farthest['band'][0]:.1f} um "
          f"(limit {args.reach:.0f} um)")
    if used:
        print(f"spares: {len(used)} used by a metal-only change: " + ", ".join(sorted(used)))
    print(f"spares: {counted['channel']} logic cells in the channels, the farthest "
          f"{farthest['channel'][1] or '-'} at {farthest['channel'][0]:.1f} um")

    if args.map:
        lines = ["# Spare-cell map, generated by make spare-map (spares/spare_map.py) from the final layout",
                 "cluster,x_um,y_um," + ",".join(master.replace("sg13g2_", "") for master in mix) + ",tie,used"]
        for cluster in sorted(clusters):
            cells = clusters[cluster]
            counts = defaultdict(int)
            for cell in cells:
                counts[cell[1]] += 1
            x, y = centres[cluster]
            lines.append(f"{cluster},{x:.1f},{y:.1f}," + ",".join(str(counts[master]) for master in mix)
                         + f",{counts[tie_master]},"
                         + " ".join(sorted(name for name in used if used[name].get("cluster") == cluster)))
        Path(args.map).write_text("\n".join(lines) + "\n")

    for line in failures[:20]:
        print(f"spares: {line}")
    if failures:
        fail(f"{len(failures)} problems")
    print("spares: PASS")


if __name__ == "__main__":
    main()
