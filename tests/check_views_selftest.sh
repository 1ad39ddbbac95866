#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

VIEWS=${VIEWS:-build/fwt/views}
FLOORPLAN=${FLOORPLAN:-build/fwt/floorplan}
BUILD_DIR=${BUILD_DIR:-build/checks/views}
THREADS=${THREADS:-4}
PYTHON=${PYTHON_EXE:-python3}
start=$(date +%s)

# INPUTS
missing=0
for file in fwt.gds fwt.lef fwt.v fwt_pg.v fwt_slow.lib fwt_typ.lib fwt_fast.lib \
    fwt_slow.spef fwt_typ.spef fwt_fast.spef fwt_func.sdc fwt_shift.sdc fwt_capture.sdc; do
  if [ ! -s "$VIEWS/$file" ]; then
    echo "missing input: $VIEWS/$file"
    missing=1
  fi
done
if [ ! -s "$VIEWS/router/fwt.lef" ]; then
  echo "missing input: $VIEWS/router/fwt.lef"
  missing=1
fi
for file in pins.tcl taps.txt floorplan.json; do
  if [ ! -s "$FLOORPLAN/$file" ]; then
    echo "missing input: $FLOORPLAN/$file"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "views self-test: FAIL, inputs missing (make views writes them)"
  exit 1
fi

views=$(cd "$VIEWS" && pwd)
cases=$BUILD_DIR/cases
logs=$BUILD_DIR/logs
rm -rf "$cases" "$logs" "$BUILD_DIR/work"
mkdir -p "$cases" "$logs"

# A case is a folder of links to the built views, with the named files
# replaced by bad copies that the generator below writes into it.
case_folder() {
  local folder=$cases/$1 file
  mkdir -p "$folder"
  for file in "$views"/fwt*; do
    ln -s "$file" "$folder/$(basename "$file")"
  done
  echo "$folder"
}

# CASE RUNNER
# expect NAME pass|fail PATTERN COMMAND... wants exit 0 or 1 and a line
# matching PATTERN. A traceback never counts as a failure, and neither does
# a bad case whose good input failed already.
total=0
failures=0
missed=()
declare -A good_passed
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
    printf 'ok   %-28s passed: %s\n' "$name" "$line"
    good_passed[${name%%/*}]=1
    return
  elif [ "$want" = fail ] && [ -z "${good_passed[${name%%/*}]:-}" ]; then
    verdict="not judged, the good views fail already"
  elif [ "$want" = fail ] && [ "$code" -eq 1 ] && [ -n "$line" ]; then
    printf 'ok   %-28s failed: %s\n' "$name" "$line"
    return
  elif [ "$want" = fail ] && [ "$code" -eq 0 ]; then
    verdict="passed, a failure matching '$pattern' was wanted"
  elif [ "$want" = fail ]; then
    verdict="exit $code without a line matching '$pattern'"
  else
    verdict="exit $code, a pass matching '$pattern' was wanted"
  fi
  printf 'BAD  %-28s %s (log %s)\n' "$name" "$verdict" "$log"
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

read_views() {
  local folder=$1
  shift
  python3 scripts/read_views.py --views "$folder" --pins "$FLOORPLAN/pins.tcl" --taps "$FLOORPLAN/taps.txt" \
    --floorplan "$FLOORPLAN/floorplan.json" --work "$folder/work" --threads "$THREADS" --only "$@"
}

# BAD TEXT VIEWS
for name in lef_pin_edge lef_pin_layer lef_extra_tap lef_no_metal3 lef_tap_covered lef_header \
    lib_no_hold lib_no_pin lib_cut spef_cut spef_net_dropped sdc_no_port netlist_no_cell model_setup; do
  case_folder "$name" >/dev/null
done
python3 - "$views" "$cases" <<'EOF'
import re
import sys
from pathlib import Path

views, cases = Path(sys.argv[1]), Path(sys.argv[2])


def write(case, name, text):
    path = cases / case / name
    path.unlink()
    path.write_text(text)


def group(text, start):
    # the whole brace group that opens at or after start
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text.index("{", start), index + 1
    sys.exit("unbalanced group")


def timing_group(text, pin, kind):
    begin, end = group(text, text.index(f'pin("{pin}")'))
    at = text.index(f"timing_type : {kind};", begin, end)
    opening = text.rindex("timing()", begin, at)
    first, last = group(text, opening)
    return opening, last


lef = (views / "fwt.lef").read_text()
size = re.search(r"SIZE (\S+) BY (\S+) ;", lef)
width, height = float(size[1]), float(size[2])

# win_valid moved from the west edge to the north edge, on its own layer
pin = re.search(r"(  PIN win_valid\n.*?RECT  )(\S+ \S+ \S+ \S+)( ;)", lef, re.S)
write("lef_pin_edge", "fwt.lef", lef[:pin.start(2)] + f"100 {height - 1:g} 100.3 {height:g}" + lef[pin.end(2):])

# fft_in[0] on Metal4 where the plan puts it on Metal5
pin = re.search(r"  PIN fft_in\[0\]\n.*?PORT\n\s*LAYER (Metal\d) ;", lef, re.S)
write("lef_pin_layer", "fwt.lef", lef[:pin.start(1)] + "Metal4" + lef[pin.end(1):])

# a sixth VDD square, at the middle of the south edge
vdd = lef.index("  PIN VDD")
rect = lef.index("RECT  ", lef.index("PORT", vdd))
write("lef_extra_tap", "fwt.lef", lef[:rect] + "RECT  1639 47.62 1649 57.62 ;\n        " + lef[rect:])

# Metal3 left open
obs = lef.index("  OBS")
write("lef_no_metal3", "fwt.lef",
      lef[:obs] + re.sub(r"    LAYER Metal3 ;\n(     RECT .*\n)+", "", lef[obs:], count=1))

# TopMetal2 closed over the taps too
write("lef_tap_covered", "fwt.lef",
      lef[:obs] + re.sub(r"(    LAYER TopMetal2 ;\n)(     RECT .*\n)+", rf"\g<1>     RECT  0 0 {width:g} {height:g} ;\n",
                         lef[obs:], count=1))

# the writer's own first line
write("lef_header", "fwt.lef", "# generated-by: a layout tool\n" + lef.split("\n", 1)[1])

# typ model without the hold arc of smp_data[3]
lib = (views / "fwt_typ.lib").read_text()
begin, end = timing_group(lib, "smp_data[3]", "hold_rising")
write("lib_no_hold", "fwt_typ.lib", lib[:begin] + lib[end:])

# fast model without win_first
lib = (views / "fwt_fast.lib").read_text()
begin, end = group(lib, lib.index('pin("win_first")'))
write("lib_no_pin", "fwt_fast.lib", lib[:lib.index('pin("win_first")')] + lib[end:])

# slow model cut short
lib = (views / "fwt_slow.lib").read_text()
write("lib_cut", "fwt_slow.lib", lib[: len(lib) * 2 // 3])

# slow model with the setup of fft_in[10] 0.2 ns longer
begin, end = timing_group(lib, "fft_in[10]", "setup_rising")
tables = re.sub(r"values\([^)]*\)", lambda found: re.sub(
    r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number[0]) + 0.2:g}", found[0]), lib[begin:end])
write("model_setup", "fwt_slow.lib", lib[:begin] + tables + lib[end:])

# typ parasitics cut short
spef = (views / "fwt_typ.spef").read_text()
write("spef_cut", "fwt_typ.spef", spef[: len(spef) // 2])

# typ parasitics without the block of the first net that a cell drives,
# since a net driven by an input port is not a driver that the check counts
blocks = [found.start() for found in re.finditer(r"^\*D_NET ", spef, re.M)] + [len(spef)]
driven = [index for index in range(len(blocks) - 1)
          if re.search(r"^\*I \S+ O ", spef[blocks[index]:blocks[index + 1]], re.M)]
if not driven:
    sys.exit("no net driven by a cell in fwt_typ.spef")
first = driven[0]
write("spef_net_dropped", "fwt_typ.spef", spef[: blocks[first]] + spef[blocks[first + 1]:])

# shift constraints that name a port the block lacks
sdc = (views / "fwt_shift.sdc").read_text()
write("sdc_no_port", "fwt_shift.sdc", sdc + "set_load -pin_load 0.0200 [get_ports {scan_spare}]\n")

# netlist with a cell that no library holds
netlist = (views / "fwt.v").read_text()
cell = re.search(r"^ (sg13g2_buf_1) ", netlist, re.M)
write("netlist_no_cell", "fwt.v", netlist[:cell.start(1)] + "sg13g2_buf_99" + netlist[cell.end(1):])
EOF
made $? text

# BAD LAYOUTS
for name in gds_sram_removed gds_top_renamed gds_die_moved; do
  case_folder "$name" >/dev/null
done
"$PYTHON" - "$views/fwt.gds" "$cases" <<'EOF'
import sys
import klayout.db as db

source, cases = sys.argv[1], sys.argv[2]


def load():
    layout = db.Layout()
    layout.read(source)
    return layout, layout.top_cell()


def save(layout, case):
    import os
    os.unlink(f"{cases}/{case}/fwt.gds")
    layout.write(f"{cases}/{case}/fwt.gds")


# one of the nine 1024x32 SRAMs gone
layout, top = load()
sram = next(instance for instance in top.each_inst() if instance.cell.name == "RM_IHPSG13_1P_1024x32_c2_bm_bist")
sram.delete()
save(layout, "gds_sram_removed")

# top cell under another name
layout, top = load()
top.name = "fwt_top"
save(layout, "gds_top_renamed")

# die box 10 um narrower
layout, top = load()
boundary = layout.find_layer(189, 4)
shape = next(iter(top.shapes(boundary).each()))
box = shape.bbox()
shape.box = db.Box(box.left, box.bottom, box.right - 10000, box.top)
save(layout, "gds_die_moved")
EOF
made $? layout

# OPTIMISTIC RESET ARCS
# As in the models of release 1.0, every setup arc of core_rst_n lets the
# reset arrive later than flat timing does, here by 1.5 ns.
case_folder model_reset >/dev/null
python3 - "$views" "$cases/model_reset" <<'EOF'
import re
import sys
from pathlib import Path

views, folder = Path(sys.argv[1]), Path(sys.argv[2])
for corner in ("slow", "typ", "fast"):
    text = (views / f"fwt_{corner}.lib").read_text()
    start = text.index('pin("core_rst_n")')
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    pin = text[start:end]
    tables = re.findall(r"setup_rising;\s*rise_constraint\(\w+\) \{\s*values\(([^)]*)\)", pin)
    if len(tables) != 2:
        sys.exit(f"fwt_{corner}.lib: {len(tables)} setup tables on core_rst_n, 2 expected")
    for table in tables:
        earlier = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number[0]) - 1.5:.5f}", table)
        pin = pin.replace(table, earlier)
    path = folder / f"fwt_{corner}.lib"
    path.unlink()
    path.write_text(text[:start] + pin + text[end:])
EOF
made $? reset

# CASES
good=$cases/good
case_folder good >/dev/null
expect views/good pass '^views: all present' python3 scripts/check_views.py --views "$good"
expect views/lef_header fail "^views: fwt.lef: first line is not" python3 scripts/check_views.py --views "$cases/lef_header"

expect lef/good pass '^read-back: lef read back' read_views "$good" lef
expect lef/pin_edge fail 'win_valid on the north edge on Metal3, planned west' read_views "$cases/lef_pin_edge" lef
expect lef/pin_layer fail 'fft_in\[0\] on the west edge on Metal4, planned west on Metal5' \
  read_views "$cases/lef_pin_layer" lef
expect lef/extra_tap fail 'VDD is 6 shapes on TopMetal2, not the 5 taps' read_views "$cases/lef_extra_tap" lef
expect lef/no_metal3 fail 'no obstruction on Metal3' read_views "$cases/lef_no_metal3" lef
expect lef/tap_covered fail 'obstruction on TopMetal2 over a tap' read_views "$cases/lef_tap_covered" lef

# The flow's own step makes the supply pins from the taps, each of which
# must lie on a strap of its rail.
abstract=$cases/abstract
mkdir -p "$abstract"
awk 'NR == 4 { $4 = $4 + 12.5 } { print }' "$FLOORPLAN/taps.txt" >"$abstract/taps_off_strap.txt"
expect abstract/good pass '^abstract: ' sh -c "python3 flow/abstract.py --abstract '$views/router/fwt.lef' \
  --taps '$FLOORPLAN/taps.txt' --lef '$abstract/good.lef' && cmp '$abstract/good.lef' '$views/fwt.lef'"
expect abstract/tap_off_strap fail 'VDD tap at 986.4 65.12 is on no VDD strap' python3 flow/abstract.py \
  --abstract "$views/router/fwt.lef" --taps "$abstract/taps_off_strap.txt" --lef "$abstract/bad.lef"

expect liberty/good pass '^read-back: liberty read back' read_views "$good" liberty
expect liberty/no_hold fail 'fwt_typ.lib: smp_data\[3\] no hold against core_clk' read_views "$cases/lib_no_hold" liberty
expect liberty/no_pin fail 'fwt_fast.lib: no port win_first' read_views "$cases/lib_no_pin" liberty
expect liberty/cut fail 'fwt_slow.lib.*(Error|exit)' read_views "$cases/lib_cut" liberty

expect timing/good pass '^read-back: timing read back' read_views "$good" timing
expect timing/spef_net_dropped fail 'fwt_typ.spef: not every driver annotated' read_views "$cases/spef_net_dropped" timing
expect timing/spef_cut fail 'fwt_typ.spef|timing: (Error|Warning)' read_views "$cases/spef_cut" timing
expect timing/sdc_no_port fail 'mode_shift: Warning.*scan_spare' read_views "$cases/sdc_no_port" timing
expect timing/netlist_no_cell fail 'timing: (Warning|Error).*sg13g2_buf_99' read_views "$cases/netlist_no_cell" timing

expect gds/good pass '^read-back: gds read back' read_views "$good" gds
expect gds/sram_removed fail '8 references of RM_IHPSG13_1P_1024x32_c2_bm_bist, 9 wanted' \
  read_views "$cases/gds_sram_removed" gds
expect gds/top_renamed fail 'top cells fwt_top, not fwt' read_views "$cases/gds_top_renamed" gds
expect gds/die_moved fail '1 die boxes on 189/4' read_views "$cases/gds_die_moved" gds

# The bad model is timed against the good run's flat timing.
expect model/good pass '^model timing: every port within' \
  python3 scripts/model_timing.py --views "$good" --work "$BUILD_DIR/work/model_good" --threads "$THREADS"
expect model/setup_shifted fail 'slow: setup of fft_in\[10\] is -[0-9]+\.[0-9] ps from the model, over' \
  python3 scripts/model_timing.py --views "$cases/model_setup" --work "$BUILD_DIR/work/model_setup" \
  --flat "$BUILD_DIR/work/model_good" --threads "$THREADS" --corners slow
for corner in slow typ fast; do
  expect "model/reset_optimistic_$corner" fail "^  $corner: core_rst_n to core_clk is \+1[45][0-9][0-9]\.[0-9] ps optimistic" \
    python3 scripts/model_timing.py --views "$cases/model_reset" --work "$BUILD_DIR/work/model_reset_$corner" \
    --flat "$BUILD_DIR/work/model_good" --threads "$THREADS" --corners "$corner"
done

# SUMMARY
echo "$total cases, $failures not as wanted, $(( $(date +%s) - start )) s"
if [ "$failures" -ne 0 ]; then
  echo "views self-test: FAIL (${missed[*]})"
  exit 1
fi
echo "views self-test: PASS"
