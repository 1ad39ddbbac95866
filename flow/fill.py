import sys
import time

import pya


def fail(message):
    """Stop with exit status 1. The layout viewer's batch mode ends with
    status 0 on sys.exit with a message, and prints nothing."""
    print(message, file=sys.stderr, flush=True)
    sys.exit(1)

# Variables from the command line (-rd NAME=VALUE).
in_file = globals()["in_file"]
out_file = globals()["out_file"]
macros = set(globals().get("macros", "").split())
threads = int(globals().get("threads", "4"))
# repair=0 leaves pairs of fill shapes under the fill space in place, so
# that the final space check can be seen to fail (make fill-self-test).
repair = globals().get("repair", "1") != "0"

start = time.time()
layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
if top is None or top.name != "fwt":
    fail(f"fill: expected the top cell fwt in {in_file}")
dbu = layout.dbu
die = top.bbox()


def um(value):
    return round(value / dbu)


# FILL LAYERS
# Patterns are (width, height, x pitch, y pitch) in um, tried in order,
# each in the space that the ones before it left. Keep-outs are (layer,
# distance) from drawn shapes.
#
# Activ stays 1.5 um outside every cell outline, since sign-off allows no
# device layer over a cell. That distance also covers the kit's spacing to
# the cells' Activ, GatPoly, Cont and NWell. Metal1 to Metal4 stay off the
# SRAMs, which meet the rules with their own metal. GatPoly, TopMetal1 and
# TopMetal2 meet their rules unfilled.
#
# The bars fit between the Metal1 rails of a row (2.5 um apart once the
# spacing is kept), where the filler cells leave Metal1 free. Metal4 and
# Metal5 take a lighter pattern, which meets their rules.
#
# Each layer's fill ends with a space and width check of the fill alone,
# merged, over the whole die (the kit's fill rules, such as M2Fil.a1 and
# M2Fil.b, read the fill layer so). The fill stops without output on a
# marker.
METAL_KEEP = 0.42
DENSE = [(3.58, 3.36, 4.0, 3.78), (3.58, 2.48, 4.0, 3.78), (1.58, 2.48, 2.0, 3.78), (1.0, 2.48, 1.5, 3.78),
         (1.58, 1.47, 2.0, 1.89), (1.0, 1.0, 1.5, 1.5)]
LIGHT = [(3.2, 3.2, 4.0, 4.0), (1.4, 1.4, 2.0, 2.0), (1.0, 1.0, 1.5, 1.5)]
FILLS = [
    {"name": "Activ", "layer": 1, "space": 0.42,
     "patterns": [(4.5, 4.5, 5.0, 5.0), (2.0, 2.0, 2.5, 2.5), (1.0, 1.0, 1.5, 1.5)],
     "keep": [(1, 0.42), (26, 1.0)], "cells": 1.5, "edge": 1.0},
    {"name": "Metal1", "layer": 8, "space": 0.42, "patterns": DENSE,
     "keep": [(8, METAL_KEEP), (26, 1.0)], "macros": METAL_KEEP, "edge": 2.0, "pins": 2.0},
    {"name": "Metal2", "layer": 10, "space": 0.42, "patterns": DENSE,
     "keep": [(10, METAL_KEEP), (26, 1.0)], "macros": METAL_KEEP, "edge": 2.0, "pins": 2.0},
    {"name": "Metal3", "layer": 30, "space": 0.42, "patterns": DENSE,
     "keep": [(30, METAL_KEEP), (26, 1.0)], "macros": METAL_KEEP, "edge": 2.0, "pins": 2.0},
    {"name": "Metal4", "layer": 50, "space": 0.42, "patterns": LIGHT,
     "keep": [(50, METAL_KEEP), (26, 1.0)], "macros": METAL_KEEP, "edge": 2.0, "pins": 2.0},
    {"name": "Metal5", "layer": 67, "space": 0.42, "patterns": [(2.5, 2.5, 4.0, 4.0), (1.2, 1.2, 2.0, 2.0)],
     "keep": [(67, METAL_KEEP), (26, 1.0)], "edge": 2.0, "pins": 2.0},
]
TILE = 180.0
GRID = um(0.005)

# SRAMS
boundary = layout.find_layer(189, 4)
macro_areas = pya.Region()
for name in sorted(macros):
    cell = layout.cell(name)
    if cell is None:
        fail(f"fill: no cell {name} in {in_file}")
    for parent in cell.each_parent_inst():
        macro_areas.insert(parent.child_inst().bbox())


def drawn(number):
    """Every datatype of a GDS layer that stands for drawn material (not fill or text)."""
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number and layout.get_info(index).datatype not in (22, 25)]


# FILL CELLS
# The fill goes into a layout of its own, because the tiling processor still
# reads the design while tiles are filled.
fill_layout = pya.Layout()
fill_layout.dbu = dbu
fill_top = fill_layout.create_cell("fwt")


def close_pairs(arrays, boxes, distance):
    """Shapes to drop so that no two fill shapes of a tile stand under
    distance apart: (array, element) keys, the smaller shape of each pair,
    or the later one where both are equal."""
    shapes = []
    for number, array in enumerate(arrays):
        box = boxes[array.cell_index]
        for element, trans in enumerate(array.each_trans()):
            shapes.append(((number, element), box.transformed(trans)))
    dropped = set()
    for _ in range(3):
        region = pya.Region()
        for key, box in shapes:
            if key not in dropped:
                region.insert(box)
        region.merged_semantics = False
        if region.area() != region.merged().area():
            fail("fill: fill shapes of one tile overlap")
        pairs = region.space_check(distance)
        if pairs.is_empty():
            return dropped
        grid = um(20.0)
        index = {}
        for number, (key, box) in enumerate(shapes):
            if key in dropped:
                continue
            for gx in range(box.left // grid, box.right // grid + 1):
                for gy in range(box.bottom // grid, box.top // grid + 1):
                    index.setdefault((gx, gy), []).append(number)

        def owner(edge):
            found = [number for number in index.get((edge.p1.x // grid, edge.p1.y // grid), [])
                     if shapes[number][1].contains(edge.p1) and shapes[number][1].contains(edge.p2)]
            if len(found) != 1:
                fail(f"fill: {len(found)} fill shapes hold the edge {edge.to_dtype(dbu)}")
            return found[0]

        for pair in sorted(pairs.each(), key=str):
            first, second = owner(pair.first), owner(pair.second)
            if shapes[first][0] in dropped or shapes[second][0] in dropped:
                continue
            order = sorted([first, second], key=lambda number: (-shapes[number][1].area(), number))
            dropped.add(shapes[order[1]][0])
    fail("fill: fill shapes under the fill space remain after three rounds")


class FreeReceiver(pya.TileOutputReceiver):
    def __init__(self):
        self.tiles = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.tiles.append(((ix, iy), obj.dup()))


class PairReceiver(pya.TileOutputReceiver):
    def __init__(self):
        self.pairs = set()

    def put(self, ix, iy, tile, obj, dbu, clip):
        for pair in obj.each():
            self.pairs.add(str(pair.to_dtype(dbu)))


def check_fill(spec, fill_index):
    """Space and width of one layer's fill, merged as the kit's fill rules
    read it, over the whole die. Returns the number of marker pairs."""
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.frame = die.to_dtype(dbu)
    processor.tile_size(TILE, TILE)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tile_border(5.0, 5.0)
    processor.threads = threads
    processor.input("fill", pya.RecursiveShapeIterator(fill_layout, fill_top, fill_index))
    receivers = {"space": PairReceiver(), "width": PairReceiver()}
    for name, receiver in receivers.items():
        processor.output(name, receiver)
    width = min(min(pattern[0], pattern[1]) for pattern in spec["patterns"])
    processor.queue(f"_output(space, fill.space_check({um(spec['space'])}))")
    processor.queue(f"_output(width, fill.width_check({um(width)}))")
    processor.execute(f"fill check on {spec['name']}")
    count = 0
    for name, receiver in receivers.items():
        for pair in sorted(receiver.pairs)[:5]:
            print(f"fill: {spec['name']} {name} under the rule at {pair}")
        count += len(receiver.pairs)
    return count


total = 0
removed = {}
misses = {}
for spec in FILLS:
    removed[spec["name"]] = 0
    fill_index = fill_layout.layer(spec["layer"], 22)
    patterns = []
    for number, (width, height, pitch_x, pitch_y) in enumerate(spec["patterns"]):
        cell = fill_layout.create_cell(f"fwt_fill_{spec['name'].lower()}_{number}")
        box = pya.Box(0, 0, um(width), um(height))
        cell.shapes(fill_index).insert(box)
        patterns.append((cell.cell_index(), box, um(pitch_x), um(pitch_y)))

    # FREE SPACE
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.frame = die.to_dtype(dbu)
    processor.tile_size(TILE, TILE)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tile_border(5.0, 5.0)
    processor.threads = threads
    terms = []
    for number, distance in spec["keep"]:
        indexes = drawn(number)
        if indexes:
            processor.input(f"layer{number}", pya.RecursiveShapeIterator(layout, top, indexes))
            terms.append(f"layer{number}.sized({um(distance)})")
    # Every placed cell has its outline on prBoundary (189/4). The top
    # cell's own outline, the whole die, is left out.
    if spec.get("cells"):
        outlines = pya.RecursiveShapeIterator(layout, top, boundary)
        outlines.min_depth = 1
        processor.input("cells", outlines)
        terms.append(f"cells.sized({um(spec['cells'])})")
    inside = pya.Region(die.enlarged(-um(spec["edge"]), -um(spec["edge"])))
    processor.input("inside", inside)
    blocked = {}
    if spec.get("macros"):
        blocked["macros"] = macro_areas.sized(um(spec["macros"]))
    pin_index = layout.find_layer(spec["layer"], 2)
    if spec.get("pins") and pin_index is not None:
        blocked["pins"] = pya.Region(top.shapes(pin_index)).sized(um(spec["pins"]))
    for name, region in blocked.items():
        processor.input(name, region)
        terms.append(name)
    receiver = FreeReceiver()
    processor.output("free", receiver)
    # Each tile gives up a little over half the fill space along its edges,
    # so that shapes in neighbouring tiles keep the space too. The cut stays
    # on the kit's 5 nm grid, because the fill is aligned to the edges of the
    # free space.
    half = (um(spec["space"]) // 2 // GRID + 1) * GRID
    processor.queue(f"_output(free, (_tile.sized({-half}) & inside) - ({' + '.join(terms)}))")
    processor.execute(f"free space on {spec['name']}")

    # PATTERNS
    # With no common origin, each pattern is placed to suit each polygon of
    # the free space, as an array of its own. Arrays in two polygons that
    # lie closer than the fill space, or touch at a corner, are not aligned
    # to each other, so their shapes can come closer than the space. Each
    # tile is therefore filled in a scratch cell first; of every pair of
    # shapes under the space, the smaller (or, equal, the later) is dropped.
    space = pya.Vector(um(spec["space"]), um(spec["space"]))
    boxes = {pattern[0]: pattern[1] for pattern in patterns}
    scratch = fill_layout.create_cell(f"fwt_fill_scratch_{spec['name'].lower()}")
    for tile, free in sorted(receiver.tiles, key=lambda item: item[0]):
        for cell_index, box, pitch_x, pitch_y in patterns:
            if free.is_empty():
                break
            left = pya.Region()
            scratch.fill_region(free, cell_index, box, pya.Vector(pitch_x, 0), pya.Vector(0, pitch_y),
                                None, left, space)
            free = left
        arrays = [instance.cell_inst for instance in scratch.each_inst()]
        scratch.clear_insts()
        dropped = set(close_pairs(arrays, boxes, um(spec["space"]))) if repair else set()
        removed[spec["name"]] += len(dropped)
        for number, array in enumerate(arrays):
            if not any(key[0] == number for key in dropped):
                fill_top.insert(array)
                continue
            for element, trans in enumerate(array.each_trans()):
                if (number, element) not in dropped:
                    fill_top.insert(pya.CellInstArray(array.cell_index, trans))
    fill_layout.delete_cell(scratch.cell_index())
    placed = {pattern[0]: 0 for pattern in patterns}
    for instance in fill_top.each_inst():
        if instance.cell_index in placed:
            placed[instance.cell_index] += instance.size()
            corner = instance.trans.disp
            if corner.x % GRID or corner.y % GRID:
                fail(f"fill: {spec['name']} fill at {corner.to_dtype(dbu)} is off the 5 nm grid")
    shapes = sum(placed.values())
    added = sum(placed[pattern[0]] * pattern[1].area() for pattern in patterns)
    total += shapes
    misses[spec["name"]] = check_fill(spec, fill_index)
    print(f"fill: {spec['name']:9s} {shapes:8d} shapes, {added / die.area() * 100:4.1f}% of the die, "
          f"{removed[spec['name']]} dropped for space, {misses[spec['name']]} marker pairs, "
          f"at {time.time() - start:.0f} s", flush=True)

if sum(misses.values()):
    fail("fill: FAIL, fill shapes under the kit's fill space or width: "
             + ", ".join(f"{name} {count}" for name, count in misses.items() if count))

# MERGE
# Only a fill that passed its own check is written.
top.copy_tree(fill_top)
layout.write(out_file)
print(f"fill: wrote {out_file} with {total} fill shapes in {time.time() - start:.0f} s")
