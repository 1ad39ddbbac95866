#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

export THREADS=${THREADS:-8}
out=build/ci
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
pending_keys=$(awk '!/^#/ && NF {print $1}' signoff/pending 2>/dev/null)

# a failing own check stays open, not failed, while signoff/pending lists its key
report_step() {
    local name=$1 key=$2 rc
    rc=$(cat "$out/$name.rc" 2>/dev/null || echo missing)
    if [ "$rc" = 0 ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    elif [ -n "$key" ] && grep -qx "$key" <<<"$pending_keys"; then
        echo "OPEN $name (listed in signoff/pending as $key)"
        tail -5 "$out/$name.log"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $rc)"
        tail -30 "$out/$name.log"
        failed=$((failed + 1))
    fi
}

# a step's exit code goes to NAME.rc; a step that never wrote one fails
log_step() {
    local name=$1
    shift
    "$@" >"$out/$name.log" 2>&1
    echo $? >"$out/$name.rc"
}

run_step() {
    local name=$1 key=$2
    shift 2
    echo "== $name"
    log_step "$name" "$@"
    report_step "$name" "$key"
}

# MODEL AND CASES
run_step model "" python3 model/check_model.py
run_step cases "" bash -c 'python3 model/gen_cases.py && python3 model/gen_cases.py --engines 4 && git diff --exit-code --stat tests/cases'

# BENCH
run_step bench "" signoff run signoff/fwt.toml -j 8 --only lock,design,bench,coverage,mutants --out "$out/signoff"
run_step engines4 "" env BUILD_DIR="$out/engines4" tests/run_bench.sh engines4
run_step bound-checks "" env BUILD_DIR="$out/bound_checks" tests/run_bench.sh
run_step four-state "" make four-state
run_step reset-skew "" make reset-skew
run_step held-words "" make check-held-words
run_step fault-patches "" bash -c 'for patch in tests/faults/*.patch; do git apply --check "$patch" || exit 1; done'
run_step census "" make census

# FLOW
# The full-size flow through detailed routing. The route check fails on a
# router marker or a negative slack that signoff/pending does not list.
run_step place "" make place
run_step early "" signoff run signoff/fwt.toml --early build/fwt/place/fwt.def --out "$out/early"
run_step floorplan floorplan_targets make check-floorplan
run_step scan scan_targets make check-scan
run_step scan-ports "" make check-scan-ports
run_step scan-description "" bash -c 'make scan-description && git diff --exit-code --stat doc/scan_chains.json'
run_step route "" make route eco
run_step check-route "" make check-route
run_step clocks clock_tree make check-clocks
run_step hold-buffers hold_buffer_area make check-hold-buffers
run_step spares spare_cells make check-spares
run_step spare-map "" bash -c 'make spare-map && git diff --exit-code --stat spares/spare_map.csv'

# ROUTED NETLIST AND LAYOUT
run_step equiv "" make equiv
run_step scan-shift scan_shift_simulation make scan-shift
# The functional IR run reads the activity of sign-off's workload
# simulation. The two run one after the other in the background, beside the TopMetal2 check, the views and the self-tests,
# which read neither; their results are reported at the end.
echo "== workload and ir (started in the background)"
( log_step workload signoff run signoff/fwt.toml -j 8 --only power --out build/fwt/signoff
  log_step power-breakdown make power-breakdown
  log_step ir make ir ) &
background_pid=$!
run_step tm2 tm2_spacing make check-tm2

# HAND-OFF VIEWS
# Built from the final database, read back, timed against flat timing, and
# held to the committed copies.
run_step views "" make views
run_step views-check "" make views-check
run_step rebuilt "" signoff run signoff/fwt.toml --only rebuilt --out "$out/rebuilt"

# OWN CHECKS ON BAD INPUTS
run_step own-checks-selftest "" env BUILD_DIR="$out/own_checks_selftest" tests/own_checks_selftest.sh
run_step route-selftest "" tests/check_route_selftest.sh
run_step ir-selftest "" env BUILD_DIR="$out/ir_selftest" tests/check_ir_selftest.sh
run_step tm2-selftest "" env BUILD_DIR="$out/tm2_selftest" tests/check_tm2_selftest.sh
run_step fill-selftest "" make fill-self-test
run_step scan-shift-selftest "" make scan-shift-self-test
run_step equiv-selftest "" make equiv-selftest
run_step views-selftest "" make views-self-test
run_step census-selftest "" tests/census_selftest.sh
run_step power-breakdown-selftest "" tests/power_breakdown_selftest.sh
run_step scan-ports-selftest "" env BUILD_DIR="$out/scan_ports_selftest" tests/check_scan_ports_selftest.sh

# WORKLOAD POWER AND IR
wait "$background_pid"
echo "== workload"
report_step workload ""
echo "== power-breakdown"
report_step power-breakdown ""
echo "== ir"
report_step ir ir_drop

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
