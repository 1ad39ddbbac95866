#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

SIM=${SIM:-verilator}
BUILD_DIR=${BUILD_DIR:-build/bench/run}
PERIOD_NS=${PERIOD_NS:-9.009}
JOBS=${JOBS:-4}
PLUSARGS=${PLUSARGS:-}

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

# runs named on the command line, else all of both tops
main_runs=(workload guards moving bigsteps commit pullin weak reset regs scan rearm rearm_end follow settle)
wanted=("$@")
[ ${#wanted[@]} -eq 0 ] && wanted=("${main_runs[@]}" engines4)

build() {
  local top=$1 folder=$2
  shift 2
  mkdir -p "$folder"
  "$SIM" --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps +define+FUNCTIONAL \
    --top-module "$top" --Mdir "$folder" -o "$top" \
    "${models[@]}" -f rtl/files.f "$@" >"$folder/build.log" 2>&1
}

need_main=0
need_engines4=0
for run in "${wanted[@]}"; do
  if [ "$run" = engines4 ]; then need_engines4=1; else need_main=1; fi
done

status=0
if [ $need_main = 1 ]; then
  echo "building fwt_tb"
  build fwt_tb "$BUILD_DIR/fwt_tb" tb/fwt_bench.sv tb/fwt_bound_checks.sv tb/fwt_tb.sv \
    || { echo "build of fwt_tb failed, see $BUILD_DIR/fwt_tb/build.log"; exit 1; }
fi
if [ $need_engines4 = 1 ]; then
  echo "building fwt_engines4_tb"
  build fwt_engines4_tb "$BUILD_DIR/fwt_engines4_tb" tb/fwt_bench.sv tb/fwt_bound_checks.sv tests/fwt_engines4_tb.sv \
    || { echo "build of fwt_engines4_tb failed, see $BUILD_DIR/fwt_engines4_tb/build.log"; exit 1; }
fi

# A run passes only when its last own line is BENCH PASS, nothing failed,
# and the bound checks sat at all 18 memories and at every engine but 0.
# A bind whose module is renamed is dropped without a word.
total=0
printf '%-10s %-6s %8s\n' run result seconds
for run in "${wanted[@]}"; do
  if [ "$run" = engines4 ]; then
    program=$BUILD_DIR/fwt_engines4_tb/fwt_engines4_tb
    bound="bound checks: read data hold at 18 memories, lockstep at 3 engines"
  else
    program=$BUILD_DIR/fwt_tb/fwt_tb
    bound="bound checks: read data hold at 18 memories, lockstep at 7 engines"
  fi
  log=$BUILD_DIR/$run.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$program" +test="$run" $PLUSARGS +period_ns="$PERIOD_NS" >"$log" 2>&1
  code=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.2f", b - a }')
  total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { printf "%.2f", a + b }')
  last=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log" \
     && grep -q -F "$bound" "$log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  printf '%-10s %-6s %8.2f\n' "$run" "$result" "$seconds"
  [ $result = FAIL ] && grep -m 1 -E 'BENCH FAIL|%Error|%Fatal' "$log" | cut -c 1-300
  [ $result = FAIL ] && [ "$last" = "BENCH PASS" ] && ! grep -q -F "$bound" "$log" \
    && echo "expected '$bound', got '$(grep -o 'bound checks:.*' "$log")'"
  grep '^FIGURE' "$log"
done
printf '%-10s %-6s %8.2f\n' total "" "$total"
exit $status
