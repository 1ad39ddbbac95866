#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ -z "${SIM:-}" ]; then
  echo "four_state.sh: SIM is not set; give it the command of a four-state simulator that compiles and runs at once (make four-state sets it)" >&2
  exit 2
fi

BUILD_DIR=${BUILD_DIR:-build/bench/four_state}
RTL_LIST=${RTL_LIST:-rtl/files.f}
RUN_SECONDS=${RUN_SECONDS:-1800}
TOP=fwt_four_state_tb

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$BUILD_DIR"

# FILE LIST
list=$BUILD_DIR/files.f
{
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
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

grep -E '^\[[0-9]+\]' "$log"
if [ $code -eq 124 ]; then
  echo "FAIL: no result within $RUN_SECONDS s"
  exit 1
fi
last=$(grep -E 'FOUR STATE (PASS|FAIL)' "$log" | tail -n 1)
if [ $code -eq 0 ] && [ "$last" = "FOUR STATE PASS" ] && ! grep -q 'FOUR STATE FAIL' "$log"; then
  echo "pass: no control output was X or Z after the resets"
  exit 0
fi
echo "FAIL"
grep -m 3 -E 'FOUR STATE FAIL|[Ee]rror|[Ff]atal' "$log" | cut -c 1-300
exit 1
