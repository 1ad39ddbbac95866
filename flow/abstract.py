#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HEADER = "# make views (flow/views.tcl)"
SUPPLIES = ("VDD", "VSS")
TAP_LAYER = "TopMetal2"
TAP_SIZE = 10.0
TAPS_A_RAIL = 5

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def number(value):
    return f"{value / 1000:g}"


def units(value):
    return round(float(value) * 1000)


def rectangle(box, indent):
    return f"{indent}RECT  {' '.join(number(value) for value in box)} ;"


def read_taps(path):
    taps = {net: [] for net in SUPPLIES}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 4 or words[0] not in taps or words[1] != TAP_LAYER:
            sys.exit(f"abstract: {path}: not a {TAP_LAYER} tap of VDD or VSS: {line}")
        x, y = units(words[2]), units(words[3])
        half = units(TAP_SIZE / 2)
        taps[words[0]].append((x - half, y - half, x + half, y + half))
    for net, boxes in taps.items():
        if len(boxes) != TAPS_A_RAIL:
            sys.exit(f"abstract: {path}: {len(boxes)} taps of {net}, {TAPS_A_RAIL} wanted")
    return taps


def section(lines, start, end):
    for index in range(start, len(lines)):
        if lines[index].strip() == end:
            return index
    sys.exit(f"abstract: no '{end}'")


def boxes_on(lines, start, end, layer):
    found = []
    current = None
    for line in lines[start:end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif current == layer and RECT.match(line):
            found.append(tuple(units(value) for value in RECT.match(line).groups()))
    return found


def inside(inner, outer):
    return (outer[0] <= inner[0] and outer[1] <= inner[1]
            and inner[2] <= outer[2] and inner[3] <= outer[3])


def cut(area, holes):
    # Bands between the holes' lower and upper edges, each cut into the
    # stretches between the holes that cross it.
    left, bottom, right, top = area
    edges = sorted({bottom, top} | {y for hole in holes for y in (hole[1], hole[3])})
    pieces = []
    for low, high in zip(edges, edges[1:]):
        crossing = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= low and high <= hole[3])
        x = left
        for start, stop in crossing:
            if start > x:
                pieces.append((x, low, start, high))
            x = max(x, stop)
        if x < right:
            pieces.append((x, low, right, high))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="LEF as the router wrote it")
    parser.add_argument("--taps", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    lines = Path(args.abstract).read_text().splitlines()
    taps = read_taps(args.taps)

    # HEADER
    if not lines or not lines[0].startswith("# generated-by:"):
        sys.exit(f"abstract: {args.abstract} does not start with the writer's line")
    lines[0] = HEADER

    # SUPPLY PINS
    # Each rail keeps its five tap squares, which must lie on a strap of its
    # own that the router wrote.
    for net in SUPPLIES:
        start = section(lines, 0, f"PIN {net}")
        end = section(lines, start, f"END {net}")
        port = section(lines, start, "PORT")
        if port > end:
            sys.exit(f"abstract: no port in PIN {net}")
        straps = boxes_on(lines, port, end, TAP_LAYER)
        for box in taps[net]:
            if not any(inside(box, strap) for strap in straps):
                sys.exit(f"abstract: {net} tap at {number((box[0] + box[2]) // 2)} "
                         f"{number((box[1] + box[3]) // 2)} is on no {net} strap on {TAP_LAYER}")
        indent = re.match(r"\s*", lines[port]).group()
        lines[port:end] = ([f"{indent}PORT", f"{indent}  LAYER {TAP_LAYER} ;"]
                           + [rectangle(box, indent + "    ") for box in taps[net]]
                           + [f"{indent}END"])

    # TOPMETAL2 OBSTRUCTION
    # TopMetal2 stays closed over the die but for the taps, where alone the
    # top can join the grid.
    start = section(lines, 0, "OBS")
    end = section(lines, start, "END")
    layer_at = None
    for index in range(start + 1, end):
        if lines[index].split()[:2] == ["LAYER", TAP_LAYER]:
            layer_at = index
            break
    if layer_at is None:
        sys.exit(f"abstract: no obstruction on {TAP_LAYER}")
    stop = layer_at + 1
    while stop < end and lines[stop].split()[:1] != ["LAYER"]:
        stop += 1
    indent = re.match(r"\s*", lines[layer_at + 1]).group()
    holes = [box for net in SUPPLIES for box in taps[net]]
    pieces = []
    for box in boxes_on(lines, layer_at, stop, TAP_LAYER):
        pieces += cut(box, [hole for hole in holes if inside(hole, box)])
    if not pieces:
        sys.exit(f"abstract: empty obstruction on {TAP_LAYER}")
    lines[layer_at + 1:stop] = [rectangle(box, indent) for box in pieces]

    Path(args.lef).write_text("\n".join(lines) + "\n")
    print(f"abstract: {args.lef}, {TAPS_A_RAIL} taps a rail and {len(pieces)} obstructions on {TAP_LAYER}")


if __name__ == "__main__":
    main()
