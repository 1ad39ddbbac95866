#!/usr/bin/env python3
import argparse
import json
import math
import re
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# DIE MARGIN
# The core sits 32 sites and 4 rows inside the die, so that its origin stays
# on the Metal2 and Metal3 track grids.
MARGIN_X = 32 * SITE_WIDTH
MARGIN_Y = 4 * ROW_HEIGHT

# MACRO KEEP-OUTS
# The SRAM pins sit on Metal2 along one long edge, up to 350 of them on a
# 1024x64. Keeping 10 um free there (about 24 Metal3 tracks) lets the router
# reach every pin without cells in the way, while the flops that capture the
# read data still sit close to the pins. The other edges keep 5 um against
# the macro's own edge shapes.
HALO_PIN = 10.0
HALO_SIDE = 5.0

# SCAN
# Synthesis maps plain flops, and each is swapped for its scan twin after the
# floorplan. The outline is sized for the twins, which are 3.84 um wider.
def scan_twin(master):
    return master.replace("sg13g2_df", "sg13g2_sdf", 1)


SRAM_BB = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SRAM_IR = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
SRAM_TW = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# BANDS
# Synthesis keeps the unit path only in the names of flops, so each band's
# share of the flop area stands for its share of all cells. Flops outside the
# listed units (reset synchronizers, status ports) count for band C.
UNIT_BANDS = [
    (r"u_sequencer|u_regs|u_reg_port", "C"),
    (r"u_engine|u_twiddle|u_merge|u_search|u_tracker", "B"),
    (r"u_buffer|u_pilot|u_bus|u_window", "A"),
]


def band_of(name):
    for pattern, band in UNIT_BANDS:
        if re.search(rf"(^|\.)({pattern})(\.|$)", name):
            return band
    return "C"


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def read_lef(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_netlist(path):
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\].$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    cells = []
    for line in Path(path).read_text().splitlines():
        found = instance.match(line)
        if found and found.group(1) not in keywords:
            cells.append((found.group(1), found.group(2).lstrip("\\")))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="um, the outline fixed at RTL freeze, in place of the sized one")
    parser.add_argument("--densest", type=float, default=0.66,
                        help="most cells and macros in a fixed core")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes = read_lef(args.lef)
    cells = read_netlist(args.netlist)
    missing = sorted({master for master, _ in cells if master not in sizes})
    if missing:
        raise SystemExit(f"floorplan: no LEF size for {', '.join(missing)}")

    # AREA
    macros = [master for master, _ in cells if master.startswith("RM_IHPSG13_")]
    counts = {master: macros.count(master) for master in (SRAM_BB, SRAM_IR, SRAM_TW)}
    if counts != {SRAM_BB: 8, SRAM_IR: 9, SRAM_TW: 1} or len(macros) != 18:
        raise SystemExit(f"floorplan: expected 8, 9 and 1 SRAMs, found {counts}")
    macro_area = sum(sizes[master][0] * sizes[master][1] for master in macros)
    cell_area = 0.0
    scan_area = 0.0
    flop_area = {"A": 0.0, "B": 0.0, "C": 0.0}
    for master, name in cells:
        if master.startswith("RM_IHPSG13_"):
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("sg13g2_df"):
            twin = scan_twin(master)
            if twin not in sizes:
                raise SystemExit(f"floorplan: {master} has no scan twin")
            scan_area += sizes[twin][0] * sizes[twin][1] - area
            area = sizes[twin][0] * sizes[twin][1]
        cell_area += area
        if master.startswith("sg13g2_df") or master.startswith("sg13g2_sdf"):
            flop_area[band_of(name)] += area
    shares = {band: area / sum(flop_area.values()) for band, area in flop_area.items()}

    bb_width, bb_height = sizes[SRAM_BB]
    ir_width, ir_height = sizes[SRAM_IR]
    tw_width = sizes[SRAM_TW][0]

    # OUTLINE
    # Cells, with the scan twins, and macros fill 64% of a 1.4:1 core. With
    # the cells measured at 1.41 mm2 and the macros at 3.42 mm2 that is a
    # core of about 3,252 x 2,325 um.
    target_area = (cell_area + macro_area) / args.utilization
    core_width = snap_up(math.sqrt(target_area * args.aspect), SITE_WIDTH)
    core_height = snap(core_width / args.aspect, ROW_HEIGHT)

    # FIXED OUTLINE
    # From the freeze on the core keeps its size, so a later netlist changes
    # only the utilization, which must stay under the densest allowed.
    if args.core:
        core_width, core_height = args.core
        if snap(core_width, SITE_WIDTH) != core_width or snap(core_height, ROW_HEIGHT) != core_height:
            raise SystemExit(f"floorplan: core {core_width} x {core_height} um is off the site and row grid")
        if (cell_area + macro_area) / (core_width * core_height) > args.densest:
            raise SystemExit(f"floorplan: cells and macros fill over {100 * args.densest:.0f}% "
                             f"of the fixed core")
    die = [0.0, 0.0, round(core_width + 2 * MARGIN_X, 3), round(core_height + 2 * MARGIN_Y, 3)]
    core = [MARGIN_X, MARGIN_Y, round(MARGIN_X + core_width, 3), round(MARGIN_Y + core_height, 3)]

    # CHANNELS
    # R1 stands flush with the west and east edges of the core, IHP needing
    # no tap rows there, so its three gaps share what the four buffers leave:
    # (3,252 - 4 x 784.48) / 3, about 38 um each.
    # R2 repeats R1's columns, so its gaps are R1's. R2 and R3 stand back to
    # back, and the traffic between bands A and B (the load streams, the
    # step, controls, clocks and resets) can only pass R2 through those
    # three gaps. R3 therefore keeps out of them: each IR memory lies under
    # its buffer, IR1 at the west end of column 1 and IR2 at the east end of
    # column 2, with TW between them at the IR memories' pin edge, where the
    # traffic of the middle gap passes above and around it. R4 repeats that
    # with MG between IR5 and IR6.
    pair_gap = 2 * HALO_SIDE
    r1_channel = (core_width - 4 * bb_width) / 3
    if r1_channel < 2 * HALO_SIDE:
        raise SystemExit(f"floorplan: the gaps of R1 and R2 are {r1_channel:.1f} um, closed by the keep-outs")
    bound = "fixed outline" if args.core else "utilization"
    r1_edges = [core[0] + snap(column * (bb_width + r1_channel), SITE_WIDTH) for column in range(3)]
    r1_edges.append(round(core[2] - bb_width, 3))
    lower = [bb_width] * 4
    lower_edges = list(r1_edges)

    def centred(column, width):
        x = snap(lower_edges[column] + (lower[column] - width) / 2 - core[0], SITE_WIDTH) + core[0]
        return min(x, round(core[2] - width, 3))

    # ROWS
    # R1 is flush with the north edge of the core and R2 and R3 stand back to
    # back, so the free height goes to bands A, B and C in proportion to the
    # logic that each holds. Band C keeps at least 40 rows for the clock and
    # reset roots and the register port.
    back_to_back = 2 * HALO_SIDE
    free_height = core_height - 4 * bb_height - back_to_back
    height_c = max(40 * ROW_HEIGHT, free_height * shares["C"])
    height_a = (free_height - height_c) * shares["A"] / (shares["A"] + shares["B"])

    r1_y = snap_down(core[3] - bb_height - core[1], ROW_HEIGHT) + core[1]
    r2_y = snap_down(r1_y - height_a - bb_height - core[1], ROW_HEIGHT) + core[1]
    r3_y = round(r2_y - back_to_back - ir_height, 3)
    r4_y = snap_down(height_c, ROW_HEIGHT) + core[1]
    if r4_y + ir_height + 2 * HALO_PIN > r3_y:
        raise SystemExit("floorplan: band B has no height left")

    # MACRO SLOTS
    slots = {}
    for column in range(4):
        slots[f"BB{column}"] = (r1_edges[column], r1_y, "R0")
        slots[f"BB{column + 4}"] = (centred(column, bb_width), r2_y, "MX")
    for column in (0, 3):
        slots[f"IR{column}"] = (centred(column, ir_width), r3_y, "R0")
        slots[f"IR{column + 4}"] = (centred(column, ir_width), r4_y, "MX")
    west = snap(lower_edges[1] + HALO_SIDE - core[0], SITE_WIDTH) + core[0]
    east = snap(lower_edges[2] + bb_width - HALO_SIDE - ir_width - core[0], SITE_WIDTH) + core[0]
    middle = snap((west + ir_width + east - tw_width) / 2 - core[0], SITE_WIDTH) + core[0]
    if east - (west + ir_width) < tw_width + 2 * pair_gap:
        raise SystemExit("floorplan: TW and MG do not fit between IR1 and IR2")
    slots["IR1"] = (west, r3_y, "R0")
    slots["IR5"] = (west, r4_y, "MX")
    slots["IR2"] = (east, r3_y, "R0")
    slots["IR6"] = (east, r4_y, "MX")
    # TW is lower than the IR memories, and its pins line up with theirs.
    slots["TW"] = (middle, r3_y, "R0")
    slots["MG"] = (middle, r4_y, "MX")
    slots = {role: (round(x, 3), round(y, 3), orient) for role, (x, y, orient) in slots.items()}

    bands = {
        "A": [round(r2_y + bb_height, 3), round(r1_y, 3)],
        "B": [round(r4_y + ir_height, 3), round(r3_y, 3)],
        "C": [core[1], round(r4_y, 3)],
    }
    gaps = []
    lower_gaps = []
    for column in range(3):
        gaps.append([round(slots[f"BB{column}"][0] + bb_width, 3), slots[f"BB{column + 1}"][0]])
        lower_gaps.append([round(slots[f"BB{column + 4}"][0] + bb_width, 3), slots[f"BB{column + 5}"][0]])
    utilization = (cell_area + macro_area) / (core_width * core_height)

    geometry = {
        "die": die,
        "core": core,
        "cell_area_um2": round(cell_area, 1),
        "scan_area_um2": round(scan_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization": round(utilization, 4),
        "aspect": round(core_width / core_height, 4),
        "bound_by": bound,
        "halo_pin": HALO_PIN,
        "halo_side": HALO_SIDE,
        "bands": bands,
        "band_shares": {band: round(share, 3) for band, share in shares.items()},
        "channels": gaps,
        "lower_channels": lower_gaps,
        "slots": {role: list(slot) for role, slot in slots.items()},
    }
    Path(args.json).write_text(json.dumps(geometry, indent=2) + "\n")

    lines = [
        f"set die_area {{{' '.join(f'{value:g}' for value in die)}}}",
        f"set core_area {{{' '.join(f'{value:g}' for value in core)}}}",
        f"set halo_pin {HALO_PIN:g}",
        f"set halo_side {HALO_SIDE:g}",
        "set macro_slots {",
    ]
    lines += [f"    {role} {{{x:g} {y:g} {orient}}}" for role, (x, y, orient) in slots.items()]
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    print(f"cells {cell_area / 1e6:.3f} mm2 (scan twins {scan_area / 1e6:.3f} mm2 of it), "
          f"macros {macro_area / 1e6:.3f} mm2")
    print(f"core {core_width:.2f} x {core_height:.2f} um, set by the {bound}, "
          f"utilization {100 * utilization:.1f}%")
    for band, (low, high) in bands.items():
        print(f"band {band}: {high - low:.1f} um high, {100 * shares[band]:.0f}% of the flops")
    print(f"channels in R1: {', '.join(f'{right - left:.1f}' for left, right in gaps)} um")
    print(f"channels in R2 to R4: {', '.join(f'{right - left:.1f}' for left, right in lower_gaps)} um")


if __name__ == "__main__":
    main()
