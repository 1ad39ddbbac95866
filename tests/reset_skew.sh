#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ -z "${SIM:-}" ]; then
  echo "reset_skew.sh: SIM is not set; give it the command of a four-state simulator that compiles and runs at once (FOUR_STATE_SIM in the make include)" >&2
  exit 2
fi

BUILD_DIR=${BUILD_DIR:-build/bench/reset_skew}
RTL_LIST=${RTL_LIST:-rtl/files.f}
RUN_SECONDS=${RUN_SECONDS:-1800}
TOP=fwt_reset_skew_tb

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$BUILD_DIR"

# FILE LIST
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for file in "${models[@]}" "$RTL_LIST" "tests/$TOP.sv"; do
  if [ ! -s "$file" ]; then
    echo "FAIL: $file is missing or empty"
    exit 1
  fi
done
list=$BUILD_DIR/files.f
{
  printf '%s\n' "${models[@]}"
  cat "$RTL_LIST"
  echo "tests/$TOP.sv"
} >"$list"

# RUN
log=$BUILD_DIR/$TOP.log
echo "running $TOP, log in $log"
start=$(date +%s)
# shellcheck disable=SC2086
timeout "$RUN_SECONDS" $SIM --timescale 1ns/1ps +define+FUNCTIONAL --top-module "$TOP" -f "$list" >"$log" 2>&1
code=$?
echo "finished in $(( $(date +%s) - start )) s with exit code $code"

grep -E '^(scenario|  dut_|RESET SKEW)' "$log" | cut -c 1-300
if [ $code -eq 124 ]; then
  echo "FAIL: no result within $RUN_SECONDS s"
  exit 1
fi
last=$(grep -E '^RESET SKEW (PASS|FAIL)' "$log" | tail -n 1)
if [ $code -eq 0 ] && [ "$last" = "RESET SKEW PASS" ] \
    && ! grep -qE 'RESET SKEW (FAIL|ERROR)' "$log"; then
  echo "pass: the port's acknowledge and held request stay consistent under a skewed core reset"
  exit 0
fi
echo "FAIL"
[ -z "$last" ] && echo "no verdict line in $log"
grep -v -E '^(scenario|  dut_|RESET SKEW)' "$log" | grep -m 3 -E '[Ee]rror|[Ff]atal' | cut -c 1-300
exit 1
