import sys
import time

import pya

# Variables from the command line (-rd NAME=VALUE).
in_file = globals()["in_file"]
out_file = globals()["out_file"]
macros = set(globals().get("macros", "").split())
threads = int(globals().get("threads", "4"))

start = time.time()
layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
if top is None or top.name != "fwt":
    sys.exit(f"fill: expected the top cell fwt in {in_file}")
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
        sys.exit(f"fill: no cell {name} in {in_file}")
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


class FreeReceiver(pya.TileOutputReceiver):
    def __init__(self):
        self.tiles = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.tiles.append(((ix, iy), obj.dup()))


total = 0
for spec in FILLS:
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
    # With no common origin, each pattern is placed to suit each piece of
    # free space.
    space = pya.Vector(um(spec["space"]), um(spec["space"]))
    for tile, free in sorted(receiver.tiles, key=lambda item: item[0]):
        for cell_index, box, pitch_x, pitch_y in patterns:
            if free.is_empty():
                break
            left = pya.Region()
            fill_top.fill_region(free, cell_index, box, pya.Vector(pitch_x, 0), pya.Vector(0, pitch_y),
                                 None, left, space)
            free = left
    placed = {pattern[0]: 0 for pattern in patterns}
    for instance in fill_top.each_inst():
        if instance.cell_index in placed:
            placed[instance.cell_index] += instance.size()
            corner = instance.trans.disp
            if corner.x % GRID or corner.y % GRID:
                sys.exit(f"fill: {spec['name']} fill at {corner.to_dtype(dbu)} is off the 5 nm grid")
    shapes = sum(placed.values())
    added = sum(placed[pattern[0]] * pattern[1].area() for pattern in patterns)
    total += shapes
    print(f"fill: {spec['name']:9s} {shapes:8d} shapes, {added / die.area() * 100:4.1f}% of the die, "
          f"at {time.time() - start:.0f} s", flush=True)

# MERGE
top.copy_tree(fill_top)
layout.write(out_file)
print(f"fill: wrote {out_file} with {total} fill shapes in {time.time() - start:.0f} s")
