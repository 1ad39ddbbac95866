#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

SIM=${SIM:-verilator}
BUILD_DIR=${BUILD_DIR:-build/bench/random}
PERIOD_NS=${PERIOD_NS:-9.009}
JOBS=${JOBS:-4}
SEEDS=${SEEDS:-"1 2 3 4 5 6 7 8 9 10"}
RUN_SECONDS=${RUN_SECONDS:-120}

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

main_runs=(workload guards moving bigsteps commit pullin weak reset regs scan rearm rearm_end follow)
wanted=("$@")
[ ${#wanted[@]} -eq 0 ] && wanted=("${main_runs[@]}" engines4)

# BUILD
# Every register and memory word starts from the seed's random value, as in
# the gate-level runs, so nothing may depend on the simulator's zeros.
build() {
  local top=$1 folder=$2
  shift 2
  mkdir -p "$folder"
  "$SIM" --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps +define+FUNCTIONAL \
    --x-initial unique --x-assign unique \
    --top-module "$top" --Mdir "$folder" -o "$top" \
    "${models[@]}" -f rtl/files.f "$@" >"$folder/build.log" 2>&1
}

need_main=0
need_engines4=0
for run in "${wanted[@]}"; do
  if [ "$run" = engines4 ]; then need_engines4=1; else need_main=1; fi
done

if [ $need_main = 1 ]; then
  echo "building fwt_tb with random initial state"
  build fwt_tb "$BUILD_DIR/fwt_tb" tb/fwt_bench.sv tb/fwt_tb.sv \
    || { echo "build of fwt_tb failed, see $BUILD_DIR/fwt_tb/build.log"; exit 1; }
fi
if [ $need_engines4 = 1 ]; then
  echo "building fwt_engines4_tb with random initial state"
  build fwt_engines4_tb "$BUILD_DIR/fwt_engines4_tb" tb/fwt_bench.sv tests/fwt_engines4_tb.sv \
    || { echo "build of fwt_engines4_tb failed, see $BUILD_DIR/fwt_engines4_tb/build.log"; exit 1; }
fi

# RUNS
run_one() {
  local run=$1 seed=$2 program log code last
  if [ "$run" = engines4 ]; then
    program=$BUILD_DIR/fwt_engines4_tb/fwt_engines4_tb
  else
    program=$BUILD_DIR/fwt_tb/fwt_tb
  fi
  log=$BUILD_DIR/$run.seed$seed.log
  timeout "$RUN_SECONDS" "$program" +test="$run" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +period_ns="$PERIOD_NS" >"$log" 2>&1
  code=$?
  last=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"; then
    printf '%-10s %5s pass\n' "$run" "$seed"
  else
    printf '%-10s %5s FAIL (exit %s) %s\n' "$run" "$seed" "$code" \
      "$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log" | cut -c 1-200)"
  fi
}
export -f run_one
export BUILD_DIR PERIOD_NS RUN_SECONDS

printf '%-10s %5s result\n' run seed
results=$BUILD_DIR/results.txt
for seed in $SEEDS; do
  for run in "${wanted[@]}"; do
    echo "$run $seed"
  done
done | xargs -P "$JOBS" -n 2 bash -c 'run_one "$0" "$1"' | tee "$results"

expected=$(( ${#wanted[@]} * $(echo $SEEDS | wc -w) ))
passed=$(grep -c ' pass$' "$results")
echo "$passed of $expected runs passed"
[ "$passed" -eq "$expected" ]
