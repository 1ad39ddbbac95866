#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

BUILD_DIR=${BUILD_DIR:-build/checks/own}
FLOW_BUILD=${FLOW_BUILD:-build/fwt}
FLOORPLAN_DEF=${FLOORPLAN_DEF:-$FLOW_BUILD/floorplan/fwt.def}
PLACED_DEF=${PLACED_DEF:-$FLOW_BUILD/place/fwt.def}
SCAN_CHAINS=${SCAN_CHAINS:-$FLOW_BUILD/scan/chains.json}
CLOCK_PINS=${CLOCK_PINS:-$FLOW_BUILD/clocks/clock_pins.tsv}
ROUTED_DEF=${ROUTED_DEF:-$FLOW_BUILD/final/fwt.def}
FLOORPLAN_SETTINGS=${FLOORPLAN_SETTINGS:-flow/floorplan.tcl}
RTL_LIST=${RTL_LIST:-rtl/files.f}

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
lefs=("$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
for sram in RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
  lefs+=("$kit/sg13g2_sram/lef/$sram.lef")
done
start=$(date +%s)

# INPUTS
# The flow's outputs can be rewritten while this runs, so every case reads
# a copy taken here.
missing=0
for file in "$FLOORPLAN_DEF" "$PLACED_DEF" "$SCAN_CHAINS" "$CLOCK_PINS" "$ROUTED_DEF" \
    "$FLOORPLAN_SETTINGS" "$RTL_LIST" "${lefs[@]}"; do
  if [ ! -s "$file" ]; then
    echo "missing input: $file"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "own checks self-test: FAIL, inputs missing (make route and make check-clocks write them)"
  exit 1
fi

inputs=$BUILD_DIR/inputs
cases=$BUILD_DIR/cases
logs=$BUILD_DIR/logs
rm -rf "$inputs" "$cases" "$logs"
mkdir -p "$inputs" "$cases"/{floorplan,scan,clocks,hold,spares,four_state} "$logs"
cp "$FLOORPLAN_DEF" "$inputs/floorplan.def"
cp "$PLACED_DEF" "$inputs/placed.def"
cp "$SCAN_CHAINS" "$inputs/chains.json"
cp "$CLOCK_PINS" "$inputs/clock_pins.tsv"
cp "$ROUTED_DEF" "$inputs/routed.def"
cp "$FLOORPLAN_SETTINGS" "$inputs/settings.tcl"

# CASE RUNNER
# expect NAME pass|fail PATTERN COMMAND... runs the command and wants exit 0
# or 1 and a line matching PATTERN. A traceback never counts as a failure,
# and neither does a bad case whose real input failed already.
total=0
failures=0
missed=()
declare -A real_passed
expect() {
  local name=$1 want=$2 pattern=$3 log code line verdict
  shift 3
  log=$logs/${name//\//_}.log
  "$@" >"$log" 2>&1
  code=$?
  line=$(grep -m 1 -E -- "$pattern" "$log" | cut -c 1-110)
  total=$((total + 1))
  if grep -q '^Traceback' "$log"; then
    verdict="crashed with exit $code"
  elif [ "$want" = pass ] && [ "$code" -eq 0 ] && [ -n "$line" ]; then
    printf 'ok   %-32s passed: %s\n' "$name" "$line"
    real_passed[${name%%/*}]=1
    return
  elif [ "$want" = fail ] && [ -z "${real_passed[${name%%/*}]:-}" ]; then
    verdict="not judged, the real input fails already"
  elif [ "$want" = fail ] && [ "$code" -eq 1 ] && [ -n "$line" ]; then
    printf 'ok   %-32s failed: %s\n' "$name" "$line"
    return
  elif [ "$want" = fail ] && [ "$code" -eq 0 ]; then
    verdict="passed, a failure matching '$pattern' was wanted"
  elif [ "$want" = fail ]; then
    verdict="exit $code without a line matching '$pattern'"
  else
    verdict="exit $code, a pass matching '$pattern' was wanted"
  fi
  printf 'BAD  %-32s %s (log %s)\n' "$name" "$verdict" "$log"
  failures=$((failures + 1))
  missed+=("$name")
}

made() {
  if [ "$1" -ne 0 ]; then
    echo "BAD  $2: bad inputs not made"
    failures=$((failures + 1))
    missed+=("$2 inputs")
  fi
}

# FLOORPLAN
folder=$cases/floorplan
python3 - "$inputs/floorplan.def" "$inputs/placed.def" "$folder" <<'EOF'
import re
import sys
from pathlib import Path

floorplan, placed, folder = Path(sys.argv[1]).read_text(), Path(sys.argv[2]).read_text(), Path(sys.argv[3])
row = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+ ;$", re.M)
rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in row.findall(floorplan)]
if not rows:
    sys.exit("no rows in the floorplan")
left = min(x for x, _, _, _ in rows)
right = max(x + count * step for x, _, count, step in rows)
bottom = min(y for _, y, _, _ in rows)
top = max(y for _, y, _, _ in rows)

# every row longer to the east by a tenth of the core width
extra = round(0.10 * (right - left) / rows[0][3])
(folder / "core_wider.def").write_text(
    row.sub(lambda found: found[0].replace(f" DO {found[3]} ", f" DO {int(found[3]) + extra} "), floorplan))

# north 15% of the rows cut, so the core is too short for 1.4:1
limit = bottom + 0.85 * (top - bottom)
(folder / "rows_cut.def").write_text(row.sub(lambda found: found[0] if int(found[2]) <= limit else "", floorplan))

# BB5 turned from MX to R0
macro = re.compile(r"^(\s*- g_buffer\\\[5\\\]\.\S*u_macro RM_\S+ .*\) )(N|FS) ;$", re.M)
if len(macro.findall(placed)) != 1:
    sys.exit("BB5 not found in the placed layout")
(folder / "macro_flipped.def").write_text(
    macro.sub(lambda found: found[1] + ("FS" if found[2] == "N" else "N") + " ;", placed))

# win_valid moved from the west edge to the east edge
die_right = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", placed)[1])
pin = re.compile(r"(^\s*- win_valid \+ NET win_valid .*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))", re.M | re.S)
if len(pin.findall(placed)) != 1:
    sys.exit("win_valid not found in the placed layout")
(folder / "pin_moved.def").write_text(pin.sub(lambda found: f"{found[1]}{die_right - 500}{found[3]}", placed))
EOF
made $? floorplan
sed 's/set_routing_layers -signal Metal2-Metal5/set_routing_layers -signal Metal2-TopMetal1/' \
  "$inputs/settings.tcl" >"$folder/settings_top_metal.tcl"
grep -q -- '-signal Metal2-TopMetal1' "$folder/settings_top_metal.tcl"
made $? floorplan/settings

floorplan_check() {
  python3 scripts/check_floorplan.py --floorplan-def "$1" --def "$2" --lef "${lefs[@]}" --settings "$3"
}
expect floorplan/good pass '^PASSED: 0 ' \
  floorplan_check "$inputs/floorplan.def" "$inputs/placed.def" "$inputs/settings.tcl"
expect floorplan/core_wider fail '^FAIL  utilization ' \
  floorplan_check "$folder/core_wider.def" "$inputs/placed.def" "$inputs/settings.tcl"
expect floorplan/rows_cut fail '^FAIL  core .* aspect ' \
  floorplan_check "$folder/rows_cut.def" "$inputs/placed.def" "$inputs/settings.tcl"
expect floorplan/macro_flipped fail '^FAIL  R2 is MX \(not BB5\)' \
  floorplan_check "$inputs/floorplan.def" "$folder/macro_flipped.def" "$inputs/settings.tcl"
expect floorplan/pin_moved fail '^FAIL  .*pins on the edges of their interface; not win_valid \(east\)' \
  floorplan_check "$inputs/floorplan.def" "$folder/pin_moved.def" "$inputs/settings.tcl"
expect floorplan/settings_top_metal fail '^FAIL  signal routing on Metal2 to TopMetal1' \
  floorplan_check "$inputs/floorplan.def" "$inputs/placed.def" "$folder/settings_top_metal.tcl"

# SCAN CHAINS
folder=$cases/scan
python3 - "$inputs/chains.json" "$inputs/placed.def" "$folder" <<'EOF'
import copy
import json
import math
import sys
from pathlib import Path

description = json.loads(Path(sys.argv[1]).read_text())
placed = Path(sys.argv[2]).read_text()
folder = Path(sys.argv[3])
chains = description["chains"]
groups = 4


def save(name, changed):
    (folder / f"{name}.json").write_text(json.dumps(changed, indent=1))


# longest chain 10% shorter at its scan_out end
changed = copy.deepcopy(description)
chain = max(changed["chains"], key=lambda chain: len(chain["flops"]))
keep = len(chain["flops"]) - math.ceil(0.10 * len(chain["flops"]))
chain["flops"] = chain["flops"][:keep]
chain["groups"] = chain["groups"][:keep]
chain["lockups"] = [latch for latch in chain["lockups"] if latch["after"] < keep - 1]
chain["length"] = keep
save("chain_short", changed)

# the last 20 flops of a chain that ends in group 3 moved to group 0
changed = copy.deepcopy(description)
chain = next(chain for chain in changed["chains"] if chain["groups"][-20:] == [groups - 1] * 20)
chain["groups"][-20:] = [0] * 20
save("crossing_3_to_0", changed)

# a crossing moved down its chain until the group before it holds over 110%
# of a quarter
counts = [0] * groups
for chain in chains:
    for group in chain["groups"]:
        counts[group] += 1
quarter = sum(counts) / groups
options = []
for index, chain in enumerate(chains):
    for latch in chain["lockups"]:
        group = chain["groups"][latch["after"]]
        shift = math.ceil(1.10 * quarter - counts[group]) + 10
        if latch["after"] + shift < len(chain["flops"]) - 1:
            options.append((shift, index, latch["after"]))
if not options:
    sys.exit("no crossing with room to move")
shift, index, after = min(options)
changed = copy.deepcopy(description)
chain = changed["chains"][index]
group = chain["groups"][after]
chain["groups"][after + 1:after + 1 + shift] = [group] * shift
next(latch for latch in chain["lockups"] if latch["after"] == after)["after"] = after + shift
save("group_shifted", changed)

# the first lockup latch made a plain latch in the layout
latch = next(latch["name"] for chain in chains for latch in chain["lockups"])
line = f"- {latch} {description['lockup_cell']} "
if placed.count(line) != 1:
    sys.exit(f"{latch} not found in the placed layout")
(folder / "lockup_plain.def").write_text(placed.replace(line, f"- {latch} sg13g2_dlhq_1 "))
EOF
made $? scan

scan_check() {
  python3 scripts/check_scan.py --chains "$1" --def "$2"
}
expect scan/good pass '^PASSED: 0 ' scan_check "$inputs/chains.json" "$inputs/placed.def"
expect scan/chain_short fail '^FAIL  chain lengths .* apart' scan_check "$folder/chain_short.json" "$inputs/placed.def"
expect scan/crossing_3_to_0 fail '^FAIL  groups change only .*group 3 to 0' \
  scan_check "$folder/crossing_3_to_0.json" "$inputs/placed.def"
expect scan/group_shifted fail '^FAIL  group [0-3] holds .* of a quarter' \
  scan_check "$folder/group_shifted.json" "$inputs/placed.def"
expect scan/lockup_plain fail '^FAIL  groups change only .* is no sg13g2_dllrq_1' \
  scan_check "$inputs/chains.json" "$folder/lockup_plain.def"

# CLOCK TREE
folder=$cases/clocks
python3 - "$inputs/clock_pins.tsv" "$folder" <<'EOF'
import statistics
import sys
from pathlib import Path

lines = Path(sys.argv[1]).read_text().splitlines()
folder = Path(sys.argv[2])
header = lines[0].split("\t")
rows = [line.split("\t") for line in lines[1:]]
column = {name: index for index, name in enumerate(header)}


def value(row, name):
    return row[column[name]]


def select(clock, corner, kind, port=None):
    return [index for index, row in enumerate(rows)
            if (value(row, "clock"), value(row, "corner"), value(row, "kind")) == (clock, corner, kind)
            and (port is None or value(row, "port") == port)]


def save(name, table):
    Path(folder / f"{name}.tsv").write_text("\n".join(["\t".join(header)] + ["\t".join(row) for row in table]) + "\n")


def changed(index, name, number):
    table = [list(row) for row in rows]
    table[index][column[name]] = f"{number:.4f}"
    return table


slow_registers = select("core_clk", "slow", "register")
mean = statistics.fmean(float(value(rows[index], "late")) for index in slow_registers)

# latest plain register 0.5 ns later at slow, and at fast
for corner, arrival in (("slow", "late"), ("fast", "early")):
    plain = select("core_clk", corner, "register", "0")
    latest = max(plain, key=lambda index: float(value(rows[index], arrival)))
    save(f"register_late_{corner}", changed(latest, arrival, float(value(rows[latest], arrival)) + 0.5))

# port register 0.18 ns after the mean arrival
ports = select("core_clk", "slow", "register", "1")
nearest = min(ports, key=lambda index: abs(float(value(rows[index], "late")) - mean))
save("port_register", changed(nearest, "late", mean + 0.18))

# one clock pin slew raised to 0.2 ns
save("slew", changed(slow_registers[0], "slew", 0.2))

# SRAM clock pin 0.3 ns and 1.3 ns ahead of the register mean at slow
sram = select("core_clk", "slow", "sram")[0]
save("sram_late", changed(sram, "late", mean - 0.3))
save("sram_early", changed(sram, "late", mean - 1.3))

# fast corner left out, and the last tenth of the report cut off
save("fast_missing", [row for row in rows if value(row, "corner") != "fast"])
save("truncated", rows[:int(0.9 * len(rows))])
EOF
made $? clocks

clock_check() {
  python3 scripts/check_clocks.py "$1"
}
expect clocks/good pass '^PASS$' clock_check "$inputs/clock_pins.tsv"
expect clocks/register_late_slow fail '^FAIL: core_clk slow: register skew' clock_check "$folder/register_late_slow.tsv"
expect clocks/register_late_fast fail '^FAIL: core_clk fast: register skew' clock_check "$folder/register_late_fast.tsv"
expect clocks/port_register fail '^FAIL: core_clk slow: a port register lies' clock_check "$folder/port_register.tsv"
expect clocks/slew fail '^FAIL: core_clk slow: slew 0.200 ns at' clock_check "$folder/slew.tsv"
expect clocks/sram_late fail '^FAIL: core_clk slow: .*A_CLK is 0.300 ns ahead' clock_check "$folder/sram_late.tsv"
expect clocks/sram_early fail '^FAIL: core_clk slow: .*A_CLK is 1.300 ns ahead' clock_check "$folder/sram_early.tsv"
expect clocks/fast_missing fail '^clocks: .* has core_clk pins .* 0 at fast' clock_check "$folder/fast_missing.tsv"
# A report cut off by a failed write loses reg_clk, which comes last, and
# may end inside a core_clk pin's three corners. Either must not pass.
expect clocks/truncated fail '^clocks: .* has (core|reg)_clk pins' clock_check "$folder/truncated.tsv"

# HOLD BUFFERS
folder=$cases/hold
python3 - "$inputs/routed.def" "$folder" <<'EOF'
import re
import sys
from pathlib import Path

source = Path(sys.argv[1])
folder = Path(sys.argv[2])
count = 1400
header = re.compile(r"^COMPONENTS (\d+) ;")
fill = re.compile(r"^(\s*- )\S+ sg13g2_fill_2 \+ SOURCE DIST (.*)$")
buffer = re.compile(r"^(\s*- rebuffer\d+ )sg13g2_buf_1( .*)$")

with source.open() as layout, open(folder / "fill_as_hold.def", "w") as as_hold, \
        open(folder / "delay_cells.def", "w") as delay_cells, open(folder / "truncated.def", "w") as truncated:
    inside = False
    seen = filled = swapped = 0
    half = None
    for line in layout:
        if half is None and header.match(line):
            half = int(header.match(line)[1]) // 2
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        hold_line = delay_line = line
        if inside and filled < count and fill.match(line):
            found = fill.match(line)
            hold_line = f"{found[1]}hold9{filled:06d} sg13g2_dlygate4sd3_1 + SOURCE TIMING {found[2]}\n"
            filled += 1
        if inside and swapped < count and buffer.match(line):
            found = buffer.match(line)
            delay_line = f"{found[1]}sg13g2_dlygate4sd3_1{found[2]}\n"
            swapped += 1
        as_hold.write(hold_line)
        delay_cells.write(delay_line)
        if inside and line.lstrip().startswith("- "):
            seen += 1
        if half is None or seen < half:
            truncated.write(line)
if filled < count or swapped < count:
    sys.exit(f"only {filled} fill cells and {swapped} buffers found")
EOF
made $? hold

hold_check() {
  python3 scripts/check_hold_buffers.py --def "$1" --lef "${lefs[@]}"
}
expect hold/good pass '^PASS$' hold_check "$inputs/routed.def"
expect hold/fill_as_hold fail '^FAIL: hold buffer area over the limit' hold_check "$folder/fill_as_hold.def"
# Hold repair also turns existing buffers into delay cells and keeps their
# names, as it did with the port buffers (input*, output*) of the routed
# layout. Here 1,400 repair buffers become delay cells that way, which takes
# the delay cells over 2% of the cell area.
expect hold/delay_cells fail '^FAIL: hold buffer area over the limit' hold_check "$folder/delay_cells.def"
# A layout cut off inside COMPONENTS can't be judged.
expect hold/truncated fail '^(FAIL|hold buffers:)' hold_check "$folder/truncated.def"

# SPARE CELLS
folder=$cases/spares
python3 - "$inputs/routed.def" "$folder" <<'EOF'
import re
import sys
from pathlib import Path

routed, folder = Path(sys.argv[1]).read_text(), Path(sys.argv[2])
component = re.compile(r"^\s*- (spare_\S+) (\S+) \+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;\n", re.M)
spares = component.findall(routed)
if len(spares) < 100:
    sys.exit(f"only {len(spares)} spare cells in the routed layout")


def drop(text, names):
    return component.sub(lambda found: "" if found[1] in names else found[0], text)


# one spare gate of cluster A0_00 removed
(folder / "gate_removed.def").write_text(drop(routed, {"spare_A0_00_nand2_1_0"}))

# a spare flop resized, as repair could do to a free flop
old = "- spare_C0_04_sdfrbpq_1_1 sg13g2_sdfrbpq_1 "
if routed.count(old) != 1:
    sys.exit("spare_C0_04_sdfrbpq_1_1 not found")
(folder / "flop_resized.def").write_text(routed.replace(old, old.replace("sdfrbpq_1 ", "sdfrbpq_2 "), 1))

# a spare inverter's output on a tie net of its cluster
net = "- spare_B1_02_low_1 ("
if routed.count(net) != 1:
    sys.exit("tie net spare_B1_02_low_1 not found")
(folder / "output_used.def").write_text(routed.replace(net, net[:-1] + "( spare_B1_02_inv_1_0 Y ) (", 1))

# an input taken off its tie
tie = re.compile(r"(- spare_A1_03_low_0 \(.*?)\( spare_A1_03_inv_1_0 A \) ", re.S)
if not tie.search(routed):
    sys.exit("spare_A1_03_inv_1_0/A not found on its tie")
(folder / "input_untied.def").write_text(tie.sub(lambda found: found[1], routed, count=1))

# both clusters of band B's middle column removed, so logic lies beyond reach
(folder / "clusters_removed.def").write_text(
    drop(routed, {name for name, *_ in spares if name.startswith(("spare_B0_04_", "spare_B1_04_"))}))

# a spare tie moved into a channel
blockage = re.search(r"- PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", routed)
if not blockage:
    sys.exit("no channel blockage found")
x, y = int(blockage[1]) + 10000, int(blockage[2]) + 20000
moved = re.compile(r"(- spare_A1_01_tie_0 sg13g2_tielo \+ PLACED \( )-?\d+ -?\d+")
if not moved.search(routed):
    sys.exit("spare_A1_01_tie_0 not found")
(folder / "in_channel.def").write_text(moved.sub(lambda found: f"{found[1]}{x} {y}", routed, count=1))

# the layout cut off inside NETS
(folder / "truncated.def").write_text(routed[: routed.index("\nNETS ") + 1000])
EOF
made $? spares

spare_check() {
  python3 spares/spare_map.py --def "$1" --lef "${lefs[@]}"
}
expect spares/good pass '^spares: PASS$' spare_check "$inputs/routed.def"
expect spares/gate_removed fail 'cluster A0_00: mix differs' spare_check "$folder/gate_removed.def"
expect spares/flop_resized fail 'spare_C0_04_sdfrbpq_1_1: sg13g2_sdfrbpq_2, planned' \
  spare_check "$folder/flop_resized.def"
expect spares/output_used fail 'spare_B1_02_inv_1_0/Y: drives' spare_check "$folder/output_used.def"
expect spares/input_untied fail 'spare_A1_03_inv_1_0/A: not tied' spare_check "$folder/input_untied.def"
expect spares/clusters_removed fail 'from the nearest cluster, over 220 um' spare_check "$folder/clusters_removed.def"
expect spares/in_channel fail 'spare_A1_01_tie_0: inside the channel' spare_check "$folder/in_channel.def"
expect spares/truncated fail '^spares: FAIL' spare_check "$folder/truncated.def"

# FOUR-STATE RUN
folder=$cases/four_state
sim=$(make -s --no-print-directory --eval 'print-four-state-sim: ; @echo $(FOUR_STATE_SIM)' print-four-state-sim)
python3 - "$RTL_LIST" "$folder" <<'EOF'
import sys
from pathlib import Path

files = Path(sys.argv[1]).read_text().split("\n")
folder = Path(sys.argv[2])

# reset taken off one register of a control output each
mutants = {
    "reg_ack": ("rtl/fwt_reg_port.sv", "    if (!rst_n) begin\n      reg_ack   <= 1'b0;\n",
                "    if (!rst_n) begin\n"),
    "win_valid": ("rtl/fwt_window_ctrl.sv", "      first_delay <= 3'd0;\n      win_valid   <= 1'b0;\n",
                  "      first_delay <= 3'd0;\n"),
}
for name, (path, old, new) in mutants.items():
    text = Path(path).read_text()
    if text.count(old) != 1 or path not in [line.strip() for line in files]:
        sys.exit(f"{name}: reset of the register not found in {path}")
    mutant = folder / f"{name}_{Path(path).name}"
    mutant.write_text(text.replace(old, new))
    (folder / f"{name}.f").write_text("\n".join(str(mutant) if line.strip() == path else line for line in files))
EOF
made $? four_state

four_state() {
  RTL_LIST=$1 BUILD_DIR=$2 SIM="$sim" RUN_SECONDS=300 tests/four_state.sh
}
expect four_state/good pass '^pass: no control output was X or Z' four_state "$RTL_LIST" "$folder/good"
expect four_state/reg_ack_no_reset fail '^FOUR STATE FAIL: reg_ack is' \
  four_state "$folder/reg_ack.f" "$folder/reg_ack"
expect four_state/win_valid_no_reset fail '^FOUR STATE FAIL: win_valid is' \
  four_state "$folder/win_valid.f" "$folder/win_valid"

# SUMMARY
echo "$total cases, $failures not as wanted, $(( $(date +%s) - start )) s"
if [ "$failures" -ne 0 ]; then
  echo "own checks self-test: FAIL (${missed[*]})"
  exit 1
fi
echo "own checks self-test: PASS"
