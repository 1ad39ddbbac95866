#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

BUILD_DIR=${BUILD_DIR:-build/metal_fix/selftest}
BASE=${BASE:-build/fwt/final}
FIX=${FIX:-build/metal_fix}
PYTHON=${PYTHON_EXE:-python3}

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
lefs=("$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
for sram in RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
  lefs+=("$kit/sg13g2_sram/lef/$sram.lef")
done

for file in "$BASE/fwt.def" "$BASE/fwt.gds" "$FIX/final/fwt.def" "$FIX/final/fwt.gds" \
    "$FIX/edit/spares_used.json" "$FIX/edit/changed_nets.json" "$FIX/edit/branches.json"; do
  if [ ! -s "$file" ]; then
    echo "metal fix self-test: FAIL, missing input $file (make metal-fix-gds writes it)"
    exit 1
  fi
done
cases=$BUILD_DIR/cases
logs=$BUILD_DIR/logs
rm -rf "$cases" "$logs"
mkdir -p "$cases" "$logs"

# CASE RUNNER
# expect NAME pass|fail PATTERN COMMAND... wants exit 0 or 1 and a line
# matching PATTERN; a traceback never counts.
total=0
failures=0
expect() {
  local name=$1 want=$2 pattern=$3 log code line
  shift 3
  log=$logs/${name//\//_}.log
  "$@" >"$log" 2>&1
  code=$?
  line=$(grep -m 1 -E -- "$pattern" "$log" | cut -c 1-110)
  total=$((total + 1))
  if ! grep -q '^Traceback' "$log" && [ -n "$line" ] \
      && { { [ "$want" = pass ] && [ "$code" -eq 0 ]; } || { [ "$want" = fail ] && [ "$code" -eq 1 ]; }; }; then
    printf 'ok   %-28s %s: %s\n' "$name" "$want" "$line"
  else
    printf 'BAD  %-28s exit %s, wanted %s with a line matching %s (log %s)\n' "$name" "$code" "$want" "$pattern" "$log"
    failures=$((failures + 1))
  fi
}

# BASE CHECKSUMS
sed '0,/^[0-9a-f]\{64\}/s/^\([0-9a-f]\{63\}\)[0-9a-f]/\10/' eco/base_1p2.sha256 > "$cases/base_wrong.sha256"
if cmp -s eco/base_1p2.sha256 "$cases/base_wrong.sha256"; then
  sed -i '0,/^[0-9a-f]\{64\}/s/^\([0-9a-f]\{63\}\)0/\11/' "$cases/base_wrong.sha256"
fi
expect base/real pass "^base: PASS" python3 eco/check_base.py eco/base_1p2.sha256
expect base/wrong fail "DIFFERS" python3 eco/check_base.py "$cases/base_wrong.sha256"

# SPARES
# The fixed layout passes only with its list of used cells; without it, or
# with one cell left off, the used cells read as neither tied nor free.
python3 - "$FIX/edit/spares_used.json" "$cases/spares_short.json" <<'EOF'
import json
import sys

used = json.load(open(sys.argv[1]))
first = sorted(used)[0]
del used[first]
json.dump(used, open(sys.argv[2], "w"))
EOF
expect spares/real pass "^spares: PASS" python3 spares/spare_map.py --def "$FIX/final/fwt.def" --lef "${lefs[@]}" \
  --used "$FIX/edit/spares_used.json"
expect spares/no-list fail "not tied|drives" python3 spares/spare_map.py --def "$FIX/final/fwt.def" --lef "${lefs[@]}"
expect spares/short-list fail "not tied|drives" python3 spares/spare_map.py --def "$FIX/final/fwt.def" \
  --lef "${lefs[@]}" --used "$cases/spares_short.json"

# MASKS AND CELLS
# A Metal4 shape added to the fixed GDS, and a cell moved in its DEF.
"$PYTHON" - "$FIX/final/fwt.gds" "$cases/metal4.gds" <<'EOF'
import sys

import pya

layout = pya.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
box = top.bbox()
centre = box.center()
top.shapes(layout.layer(50, 0)).insert(pya.Box(centre.x, centre.y, centre.x + 2000, centre.y + 400))
layout.write(sys.argv[2])
EOF
made=$?
awk 'BEGIN { done = 0 } /^COMPONENTS /{ inside = 1 }
     inside && !done && / \+ PLACED \( [0-9]+ [0-9]+ \) / { sub(/ \+ PLACED \( [0-9]+/, "& 0"); done = 1 }
     { print }' "$FIX/final/fwt.def" > "$cases/moved.def"
[ $made -eq 0 ] && ! cmp -s "$FIX/final/fwt.def" "$cases/moved.def" || { echo "BAD  bad inputs not made"; failures=$((failures + 1)); }
fix_check() {
  "$PYTHON" eco/check_fix.py --base-def "$BASE/fwt.def" --base-gds "$BASE/fwt.gds" --edit "$FIX/edit" "$@"
}
expect fix/real pass "^metal fix check: PASS" fix_check --def "$FIX/final/fwt.def" --gds "$FIX/final/fwt.gds"
expect fix/metal4 fail "outside Metal1 to Metal3 changed: .*50/0" fix_check --def "$FIX/final/fwt.def" \
  --gds "$cases/metal4.gds"
expect fix/moved fail "COMPONENTS differs" fix_check --def "$cases/moved.def" --gds "$FIX/final/fwt.gds"

# RE-ARM RUNS ON 1.2
# With the fix applied too, the runs pass, and the check must refuse that.
rearm_fixed() {
  make -s metal-fix-rearm-on-1p2 FIX_1P2_PATCHES="eco/rtl_rearm_fix.patch eco/bench_rearm.patch" \
    FIX="$BUILD_DIR/rearm_fixed" || return 1
}
expect rearm/fixed fail "did not fail on 1.2" rearm_fixed

echo "metal fix self-test: $((total - failures)) of $total cases as expected"
[ $failures -eq 0 ] && echo "metal fix self-test: PASS" || { echo "metal fix self-test: FAIL"; exit 1; }
