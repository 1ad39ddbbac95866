#!/usr/bin/env python3
import argparse
import json
import re
from pathlib import Path

TRACK_X = 0.48
TRACK_Y = 0.42
PIN_DEPTH = 1.0
PIN_WIDTH = 0.3

# Pins on the west and east edges leave on the horizontal layers, those on
# the north and south edges on the vertical ones. Neighbouring pins take
# alternate layers, so each layer sees half the pins.
HORIZONTAL = ("Metal3", "Metal5")
VERTICAL = ("Metal2", "Metal4")

SRAM_BB_WIDTH = 784.48


def read_ports(netlist):
    text = Path(netlist).read_text()
    header = text[: text.index(");")]
    body = text[len(header):]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if msb:
            bits = range(int(msb), int(lsb) - 1, -1) if int(msb) >= int(lsb) else range(int(msb), int(lsb) + 1)
            ports[name] = [f"{name}[{bit}]" for bit in bits]
        else:
            ports[name] = [name]
    return ports


def spread(names, low, high, step):
    if len(names) == 1:
        return [round(round((low + high) / 2 / step) * step, 3)]
    pitch = (high - low) / (len(names) - 1)
    if pitch < step:
        raise SystemExit(f"pins: {len(names)} pins do not fit in {high - low:.1f} um")
    return [round(round((low + i * pitch) / step) * step, 3) for i in range(len(names))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist)
    plan = json.loads(Path(args.floorplan).read_text())
    die = plan["die"]
    core = plan["core"]
    band_a_low, band_a_high = plan["bands"]["A"]
    halo = plan["halo_pin"]
    placed = {}

    def put(name, edge, layer, position):
        if name in placed:
            raise SystemExit(f"pins: {name} is placed twice")
        if edge == "west":
            placed[name] = (layer, die[0] + PIN_DEPTH / 2, position, PIN_DEPTH, PIN_WIDTH)
        elif edge == "east":
            placed[name] = (layer, die[2] - PIN_DEPTH / 2, position, PIN_DEPTH, PIN_WIDTH)
        elif edge == "north":
            placed[name] = (layer, position, die[3] - PIN_DEPTH / 2, PIN_WIDTH, PIN_DEPTH)
        else:
            placed[name] = (layer, position, die[1] + PIN_DEPTH / 2, PIN_WIDTH, PIN_DEPTH)

    # WEST AND EAST: FFT BUS AND WINDOWS
    # Band A carries the FFT bus straight across, so fft_out[i] leaves the
    # east edge at the height and on the layer at which fft_in[i] enters the
    # west edge. The windowed samples leave the west edge below the bus.
    low = band_a_low + halo
    high = band_a_high - halo
    split = low + (high - low) * 0.45
    bus = ports["fft_in"]
    windows = ports["win_valid"] + ports["win_first"] + ports["win_data"] + ports["win_refresh"] + ports["win_update"]
    for index, (name, y) in enumerate(zip(bus, spread(bus, split + TRACK_Y, high, TRACK_Y))):
        layer = HORIZONTAL[index % 2]
        put(name, "west", layer, y)
        put(name.replace("fft_in", "fft_out"), "east", layer, y)
    for index, (name, y) in enumerate(zip(windows, spread(windows, low, split - TRACK_Y, TRACK_Y))):
        put(name, "west", HORIZONTAL[index % 2], y)

    # NORTH: SAMPLES
    # Samples cross R1 only through the three gaps between its buffers, since
    # R1 is flush with both edges of the core. Branch c (c + 4) takes a gap
    # beside its column: the outer columns use the gap next to them, column 1
    # sends branch 1 west and branch 5 east, column 2 branch 2 west and
    # branch 6 east. That puts 60, 41 and 60 pins over the gaps, and a 1 um
    # margin keeps them clear of the buffers' corners.
    r1 = sorted(plan["slots"][f"BB{column}"][0] for column in range(4))
    gaps = {gap: (r1[gap - 1] + SRAM_BB_WIDTH, r1[gap]) for gap in (1, 2, 3)}
    branch_gaps = {0: 1, 4: 1, 1: 1, 5: 2, 2: 2, 6: 3, 3: 3, 7: 3}
    gap_pins = {gap: [] for gap in gaps}
    for branch in range(8):
        gap_pins[branch_gaps[branch]] += [f"smp_data[{bit}]" for bit in range(20 * branch + 19, 20 * branch - 1, -1)]
    gap_pins[2].insert(len(gap_pins[2]) // 2, "smp_valid")
    for gap, names in gap_pins.items():
        left, right = gaps[gap]
        margin = 1.0
        for index, (name, x) in enumerate(zip(names, spread(names, left + margin, right - margin, TRACK_X))):
            put(name, "north", VERTICAL[index % 2], x)

    # SOUTH: REGISTER PORT, CLOCKS AND TEST
    # The clock and reset pins sit at the middle of the south edge, under the
    # roots of the tree, with the register port to the west and the test
    # pins to the east.
    middle = (core[0] + core[2]) / 2
    step = 4 * TRACK_X
    roots = ["reg_rst_n", "reg_clk", "core_clk", "core_rst_n"]
    register = ports["reg_req"] + ports["reg_we"] + ports["reg_addr"] + ports["reg_wdata"] + ports["reg_rdata"] + ports["reg_ack"]
    test = ports["scan_mode"] + ports["scan_en"] + ports["scan_clk"] + ports["scan_in"] + ports["scan_out"]
    for index, name in enumerate(roots):
        put(name, "south", "Metal4", round(round((middle + (index - 1.5) * 8 * step) / TRACK_X) * TRACK_X, 3))
    start = middle - 3 * 8 * step
    for index, name in enumerate(reversed(register)):
        put(name, "south", VERTICAL[index % 2], round(round((start - index * step) / TRACK_X) * TRACK_X, 3))
    start = middle + 3 * 8 * step
    for index, name in enumerate(test):
        put(name, "south", VERTICAL[index % 2], round(round((start + index * step) / TRACK_X) * TRACK_X, 3))

    every = [name for bits in ports.values() for name in bits]
    left_over = [name for name in every if name not in placed]
    if left_over:
        raise SystemExit(f"pins: no place for {', '.join(left_over[:8])}")

    lines = []
    for name, (layer, x, y, width, height) in placed.items():
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:g} {y:g}}} "
                     f"-pin_size {{{width:g} {height:g}}} -force_to_die_boundary")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"pins: {len(placed)} placed")


if __name__ == "__main__":
    main()
