#!/usr/bin/env bash
# Clock gate census: the bench's workload run with tests/census/fwt_gate_census.sv
# bound into the design, built as tests/run_bench.sh builds the bench.
# Usage: tests/census.sh OUT_DIR [RUN]   (RUN defaults to workload)
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${1:?usage: tests/census.sh OUT_DIR [RUN]}
run=${2:-workload}
SIM=${SIM:-verilator}
JOBS=${JOBS:-4}
PERIOD_NS=${PERIOD_NS:-9.009}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$out"
"$SIM" --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps +define+FUNCTIONAL --top-module fwt_tb --Mdir "$out/obj" -o fwt_tb \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -f rtl/files.f tb/fwt_bench.sv tb/fwt_bound_checks.sv tb/fwt_tb.sv tests/census/fwt_gate_census.sv \
  > "$out/build.log" 2>&1 || { echo "census: build failed, see $out/build.log"; exit 1; }
"$out/obj/fwt_tb" +test="$run" +period_ns="$PERIOD_NS" > "$out/$run.log" 2>&1
code=$?
last=$(grep -v -E '^(FIGURE |CENSUS |- )' "$out/$run.log" | grep -v '^[[:space:]]*$' | tail -n 1)
if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "census: the $run run did not pass, see $out/$run.log"; exit 1
fi
grep -c '^CENSUS gate' "$out/$run.log" | sed 's/^/census: gates counted: /'
