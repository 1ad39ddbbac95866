#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# TARGETS
UTILIZATION = 0.64
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.4
ASPECT_TOLERANCE = 0.02
HALO_PIN = 10.0
HALO_SIDE = 5.0
GRID = 0.005
SITE = 0.48
# A gap keeps at least 5 um of rows between the two keep-outs beside it, for
# the repeaters of the nets that cross.
MIN_GAP = 2 * HALO_SIDE + 5.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

ROWS = {
    "R1": (["BB0", "BB1", "BB2", "BB3"], "N", "south"),
    "R2": (["BB4", "BB5", "BB6", "BB7"], "FS", "north"),
    "R3": (["IR0", "IR1", "TW", "IR2", "IR3"], "N", "south"),
    "R4": (["IR4", "IR5", "MG", "IR6", "IR7"], "FS", "north"),
}

EDGES = [
    (r"fft_in\[", "west"),
    (r"win_", "west"),
    (r"fft_out\[", "east"),
    (r"smp_", "north"),
    (r"reg_|scan_|core_clk|core_rst_n", "south"),
]
EDGE_LAYERS = {"west": {"Metal3", "Metal5"}, "east": {"Metal3", "Metal5"},
               "north": {"Metal2", "Metal4"}, "south": {"Metal2", "Metal4"}}


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = []
        for found in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = found.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units, int(count_x), int(step_x) / self.units))
        self.components = []
        body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        for entry in body.split(";")[1:]:
            found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not found:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            where = None
            if place:
                where = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components.append((found.group(1), found.group(2), where))
        self.pins = {}
        body = text[text.index("\nPINS"):text.index("END PINS")]
        for entry in body.split(";")[1:]:
            found = re.search(r"-\s+(\S+)", entry)
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if found and layer and place:
                self.pins[found.group(1)] = (layer.group(1), int(place.group(1)) / self.units,
                                             int(place.group(2)) / self.units)


def read_lef(paths):
    sizes = {}
    pin_low = {}
    for path in paths:
        macro = None
        pin = None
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
            elif words[0] == "USE" and pin and words[1].rstrip(";") != "SIGNAL":
                pin = None
            elif words[0] == "RECT" and pin and macro.startswith("RM_"):
                low = float(words[2])
                pin_low[macro] = min(pin_low.get(macro, low), low)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pin_low


def role_of(name, master, engines):
    name = name.replace("\\", "")
    if master.endswith("1024x64_c2_bm_bist"):
        found = re.search(r"g_buffer\[(\d+)\]", name)
        return f"BB{found.group(1)}" if found else None
    if master.endswith("256x32_c2_bm_bist"):
        return "TW"
    if master.endswith("1024x32_c2_bm_bist"):
        found = re.search(r"g_engine\[(\d+)\].*g_ir\[(\d+)\]", name)
        if found:
            return f"IR{int(found.group(1)) + engines * int(found.group(2))}"
        return "MG" if ".u_merge." in name else None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    args = parser.parse_args()

    sizes, pin_low = read_lef(args.lef)
    failures = []

    def check(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    # UTILIZATION AND ASPECT
    # The utilization counts every placed cell, scan flops and repair
    # buffers included, and the macros, over the core of the floorplan.
    floorplan = Def(args.floorplan_def)
    if not floorplan.rows:
        raise SystemExit("check_floorplan: the floorplan has no rows")
    left = min(x for _, x, _, _, _ in floorplan.rows)
    right = max(x + count * step for _, x, _, count, step in floorplan.rows)
    bottom = min(y for _, _, y, _, _ in floorplan.rows)
    top = max(y for _, _, y, _, _ in floorplan.rows) + sizes["sg13g2_inv_1"][1]
    core_area = (right - left) * (top - bottom)
    placed = Def(args.placed)
    unknown = sorted({master for _, master, _ in placed.components if master not in sizes})
    if unknown:
        raise SystemExit(f"check_floorplan: no LEF size for {', '.join(unknown[:5])}")
    used = sum(sizes[master][0] * sizes[master][1] for _, master, _ in placed.components)
    scan = sum(master.startswith("sg13g2_sdf") for _, master, _ in placed.components)
    plain = sum(master.startswith("sg13g2_df") for _, master, _ in placed.components)
    check(scan > 0 and plain == 0, f"{scan} scan flops and {plain} plain flops placed")
    utilization = used / core_area
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization {100 * utilization:.1f}% of the core by placed cells and macros, target "
          f"{100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f} points")
    aspect = (right - left) / (top - bottom)
    check(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE and right - left > top - bottom,
          f"core {right - left:.1f} x {top - bottom:.1f} um, aspect {aspect:.3f}, target {ASPECT} +- "
          f"{100 * ASPECT_TOLERANCE:.0f}%, long side east-west")

    # MACRO ROWS
    srams = [(name, master, where) for name, master, where in placed.components if master.startswith("RM_IHPSG13_")]
    engines = len({re.search(r"g_engine\\?\[(\d+)", name).group(1) for name, _, _ in srams
                   if re.search(r"g_engine\\?\[(\d+)", name)})
    boxes = {}
    for name, master, where in srams:
        role = role_of(name, master, engines)
        if role is None or where is None:
            check(False, f"SRAM {name} has no role or no place")
            continue
        x, y, orient = where
        width, height = sizes[master]
        boxes[role] = (x, y, x + width, y + height, orient, master)
        on_grid = all(abs(value / GRID - round(value / GRID)) < 1e-6 for value in (x, y))
        check(on_grid, f"{role} at ({x:g}, {y:g}) on the {GRID} um grid")
    check(len(boxes) == 18, f"{len(boxes)} of 18 SRAMs found by role")
    if len(boxes) != 18:
        return finish(failures)

    # MACRO LEGALITY
    outside = [role for role, (x0, y0, x1, y1, _, _) in boxes.items()
               if x0 < left - 1e-6 or x1 > right + 1e-6 or y0 < bottom - 1e-6 or y1 > top + 1e-6]
    check(not outside, "every SRAM inside the core" + (f" (not {', '.join(sorted(outside))})" if outside else ""))
    roles = sorted(boxes)
    overlaps = [f"{a}/{b}" for index, a in enumerate(roles) for b in roles[index + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    check(not overlaps, "no two SRAMs overlap" + (f" ({', '.join(overlaps)})" if overlaps else ""))

    core_top = placed.die[3] - (floorplan.die[3] - top)
    row_boxes = {}
    for row, (roles, orient, facing) in ROWS.items():
        x_order = sorted(roles, key=lambda role: boxes[role][0])
        check(x_order == roles, f"{row} holds {', '.join(roles)} from west to east")
        wrong = [role for role in roles if boxes[role][4] != orient]
        check(not wrong, f"{row} is {'R0' if orient == 'N' else 'MX'}" + (f" (not {', '.join(wrong)})" if wrong else ""))
        bottoms = {round(boxes[role][1], 3) for role in roles}
        check(len(bottoms) == 1, f"{row} has its pin edges in line")
        faces = {("south" if pin_low[boxes[role][5]] < 1.0 else "north") if boxes[role][4] == "N"
                 else ("north" if pin_low[boxes[role][5]] < 1.0 else "south") for role in roles}
        check(faces == {facing}, f"{row} pins face {facing}")
        row_boxes[row] = (min(boxes[role][1] for role in roles), max(boxes[role][3] for role in roles))

    check(core_top - row_boxes["R1"][1] < 2 * HALO_PIN, "R1 stands at the north edge")
    check(row_boxes["R1"][0] > row_boxes["R2"][1] + 2 * HALO_PIN, "band A lies between R1 and R2")
    check(0 <= row_boxes["R2"][0] - row_boxes["R3"][1] <= 2 * HALO_SIDE + 0.01, "R3 stands back to back with R2")
    check(row_boxes["R3"][0] > row_boxes["R4"][1] + 2 * HALO_PIN, "band B lies between R3 and R4")
    check(row_boxes["R4"][0] > bottom + 2 * HALO_PIN, "band C lies south of R4")

    # CHANNELS
    # R1 is flush with both edges of the core. R2 and R3 stand back to back,
    # so their gaps must overlap, while band A and band B let the traffic
    # jog between the gaps of R1, of R2 and R3, and of R4.
    check(abs(boxes["BB0"][0] - left) < 0.01 and abs(boxes["BB3"][2] - right) < 0.01,
          "R1 is flush with the west and east edges of the core")
    columns = {
        "R1": [["BB0"], ["BB1"], ["BB2"], ["BB3"]],
        "R2": [["BB4"], ["BB5"], ["BB6"], ["BB7"]],
        "R3": [["IR0"], ["IR1"], ["IR2"], ["IR3"]],
        "R4": [["IR4"], ["IR5"], ["MG"], ["IR6"], ["IR7"]],
    }

    # TW stands in R3's middle gap at the IR memories' pin edge, and the
    # traffic of R2's middle gap passes above it.
    above_tw = row_boxes["R2"][0] - boxes["TW"][3]
    check(boxes["IR1"][2] < boxes["TW"][0] and boxes["TW"][2] < boxes["IR2"][0] and above_tw >= 150,
          f"TW lies between IR1 and IR2 with {above_tw:.1f} um free above it (at least 150)")
    row_gaps = {}
    for row, groups in columns.items():
        row_gaps[row] = [(max(boxes[role][2] for role in west), min(boxes[role][0] for role in east))
                         for west, east in zip(groups, groups[1:])]
    row_gaps["R2 and R3"] = [(max(upper[0], lower[0]), min(upper[1], lower[1]))
                             for upper, lower in zip(row_gaps["R2"], row_gaps["R3"])]
    for row in ("R1", "R2 and R3", "R4"):
        widths = [high - low for low, high in row_gaps[row]]
        check(min(widths) >= MIN_GAP, f"gaps through {row}: {', '.join(f'{width:.1f}' for width in widths)} um "
              f"(at least {MIN_GAP:g})")
    widths = [high - low for low, high in row_gaps["R1"]]
    check(max(widths) - min(widths) <= 2 * SITE, "the gaps of R1 are equal within two sites")

    # KEEP-OUTS
    site_height = sizes["sg13g2_inv_1"][1]
    crossing = 0
    for _, x, y, count, step in placed.rows:
        for role, (x0, y0, x1, y1, _, _) in boxes.items():
            if x < x1 + HALO_SIDE - 0.01 and x + count * step > x0 - HALO_SIDE + 0.01 \
                    and y < y1 + HALO_PIN - 0.01 and y + site_height > y0 - HALO_PIN + 0.01:
                crossing += 1
    check(crossing == 0, f"no placement row within {HALO_SIDE:g} um beside or {HALO_PIN:g} um above and below "
                         f"an SRAM ({crossing} found)")
    inside = 0
    for name, master, where in placed.components:
        if where is None or master.startswith("RM_IHPSG13_"):
            continue
        x, y, _ = where
        width, height = sizes[master]
        for x0, y0, x1, y1, _, _ in boxes.values():
            if x < x1 + HALO_SIDE - 0.01 and x + width > x0 - HALO_SIDE + 0.01 \
                    and y < y1 + HALO_PIN - 0.01 and y + height > y0 - HALO_PIN + 0.01:
                inside += 1
    check(inside == 0, f"no cell inside an SRAM keep-out ({inside} found)")

    # PINS
    die = placed.die
    misplaced = []
    wrong_layer = []
    for name, (layer, x, y) in placed.pins.items():
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        wanted = next((side for pattern, side in EDGES if re.match(pattern, name)), None)
        if wanted is None or edge != wanted:
            misplaced.append(f"{name} ({edge})")
        if layer not in EDGE_LAYERS[edge]:
            wrong_layer.append(f"{name} ({layer})")
    check(not misplaced, f"{len(placed.pins)} pins on the edges of their interface"
          + (f"; not {', '.join(misplaced[:6])}" if misplaced else ""))
    check(not wrong_layer, "pins on layers that run across their edge"
          + (f"; not {', '.join(wrong_layer[:6])}" if wrong_layer else ""))
    skewed = [bit for bit in range(206)
              if f"fft_in[{bit}]" not in placed.pins or f"fft_out[{bit}]" not in placed.pins
              or abs(placed.pins[f"fft_in[{bit}]"][2] - placed.pins[f"fft_out[{bit}]"][2]) > 0.01
              or placed.pins[f"fft_in[{bit}]"][0] != placed.pins[f"fft_out[{bit}]"][0]]
    check(not skewed, "fft_out[i] leaves at the height and on the layer at which fft_in[i] enters"
          + (f"; not bits {skewed[:6]}" if skewed else ""))
    band_a = (row_boxes["R2"][1], row_boxes["R1"][0])
    outside = [name for name, (_, _, y) in placed.pins.items()
               if re.match(r"fft_|win_", name) and not band_a[0] <= y <= band_a[1]]
    check(not outside, "FFT bus and window pins lie beside band A"
          + (f"; not {', '.join(outside[:6])}" if outside else ""))
    gaps = [(die[0], boxes["BB0"][0])] + [(boxes[f"BB{c}"][2], boxes[f"BB{c + 1}"][0]) for c in range(3)]
    gaps += [(boxes["BB3"][2], die[2])]
    strays = []
    for branch in range(8):
        column = branch % 4
        xs = [placed.pins[f"smp_data[{bit}]"][1] for bit in range(20 * branch, 20 * branch + 20)
              if f"smp_data[{bit}]" in placed.pins]
        held = [gap for gap in (column, column + 1) if all(gaps[gap][0] <= x <= gaps[gap][1] for x in xs)]
        if len(xs) != 20 or not held:
            strays.append(str(branch))
    check(not strays, "the samples of each branch enter above a gap beside its column"
          + (f"; not branch {', '.join(strays)}" if strays else ""))

    # SETTINGS
    layers = None
    for path in args.settings:
        found = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", Path(path).read_text())
        if found:
            layers = found.groups()
    check(layers is not None and layers[0] in LAYERS and layers[1] == "Metal5",
          f"signal routing on {layers[0]} to {layers[1]}" if layers else "signal routing layers set")

    return finish(failures)


def finish(failures):
    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} of the floorplan checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
