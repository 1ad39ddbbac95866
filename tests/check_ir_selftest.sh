#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

BUILD_DIR=${BUILD_DIR:-build/checks/ir}
mkdir -p "$BUILD_DIR"

# REPORTS
# report FILE MODE TAPS VDD_MV VSS_MV SCALE [ACTIVITY] writes a report in the
# layout of flow/ir.tcl with the figures given.
shift_activity="flop and latch outputs and inputs 0.5 a cycle of scan_clk0, logic propagated"
workload="workload annotation build/fwt/signoff/activity/activity.tcl, 96012 of 96240 output pins"
report() {
  local activity=${7:-}
  if [ -z "$activity" ]; then
    [ "$2" = func ] && activity=$workload || activity=$shift_activity
  fi
  cat >"$1" <<EOF
Static IR drop, written by flow/ir.tcl

mode          $2
database      build/fwt/final/fwt.odb
corner        typ, supply 1.20 V
activity      $activity
power scale   $6 on internal and switching power
power (W)     internal 5.333e-02 switching 2.237e-02 leakage 2.913e-05 total 7.573e-02
analyzed (W)  9.465e-02

rail   sources  worst (mV)  worst (%)  pin mean (mV)
$(awk -v taps="$3" -v vdd="$4" -v vss="$5" 'BEGIN {
  printf "%-5s %8d %11.3f %10.3f %14.3f\n", "VDD", taps, vdd, vdd / 12.0, 1.49
  printf "%-5s %8d %11.3f %10.3f %14.3f\n", "VSS", taps, vss, vss / 12.0, 1.53
}')
EOF
}

report "$BUILD_DIR/shift_good.rpt" shift 5 4.20 3.84 1.25
report "$BUILD_DIR/func_good.rpt" func 5 6.99 9.15 1.25
report "$BUILD_DIR/shift_drop.rpt" shift 5 36.00 3.84 1.25
report "$BUILD_DIR/shift_vss_drop.rpt" shift 5 4.20 24.10 1.25
report "$BUILD_DIR/shift_one_tap.rpt" shift 1 12.90 13.00 1.25
report "$BUILD_DIR/shift_unscaled.rpt" shift 5 3.36 3.07 1.00
report "$BUILD_DIR/func_drop.rpt" func 5 36.00 9.15 1.25
report "$BUILD_DIR/func_vss_drop.rpt" func 5 6.99 24.10 1.25
report "$BUILD_DIR/func_unscaled.rpt" func 5 5.59 7.32 1.00
report "$BUILD_DIR/func_default.rpt" func 5 6.99 9.15 1.25 "inputs and unannotated nets 0.1 a cycle of core_clk, logic propagated"
report "$BUILD_DIR/func_sparse.rpt" func 5 6.99 9.15 1.25 "workload annotation build/fwt/signoff/activity/activity.tcl, 40100 of 96240 output pins"
head -8 "$BUILD_DIR/shift_good.rpt" >"$BUILD_DIR/shift_cut.rpt"
printf 'analyze_power_grid failed\n' >"$BUILD_DIR/shift_garbage.rpt"
rm -f "$BUILD_DIR/shift_missing.rpt"

# CASES
# expect CODE NAME SHIFT FUNC
failures=0
expect() {
  local code=$1 name=$2 shift=$3 func=$4 got
  python3 scripts/check_ir.py --shift "$BUILD_DIR/$shift" --func "$BUILD_DIR/$func" \
    >"$BUILD_DIR/$name.log" 2>&1
  got=$?
  if [ "$got" -eq "$code" ]; then
    printf '%-14s exit %s as expected\n' "$name" "$got"
  else
    printf '%-14s exit %s, expected %s\n' "$name" "$got" "$code"
    cat "$BUILD_DIR/$name.log"
    failures=$((failures + 1))
  fi
}

expect 0 good shift_good.rpt func_good.rpt
expect 1 func_3pct shift_good.rpt func_drop.rpt
expect 1 func_vss_2pct shift_good.rpt func_vss_drop.rpt
expect 1 func_unscaled shift_good.rpt func_unscaled.rpt
expect 1 func_default shift_good.rpt func_default.rpt
expect 1 func_sparse shift_good.rpt func_sparse.rpt
expect 1 vdd_3pct shift_drop.rpt func_good.rpt
expect 1 vss_2pct shift_vss_drop.rpt func_good.rpt
expect 1 one_tap shift_one_tap.rpt func_good.rpt
expect 1 unscaled shift_unscaled.rpt func_good.rpt
expect 1 swapped func_good.rpt shift_good.rpt
expect 1 cut shift_cut.rpt func_good.rpt
expect 1 garbage shift_garbage.rpt func_good.rpt
expect 1 missing shift_missing.rpt func_good.rpt
expect 1 func_missing shift_good.rpt shift_missing.rpt

[ "$failures" -eq 0 ] && echo "check_ir self-test: PASS" || echo "check_ir self-test: FAIL ($failures cases)"
[ "$failures" -eq 0 ]
