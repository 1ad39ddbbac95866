#!/usr/bin/env bash
# The census script on a two-gate netlist: it passes on a whole log and
# fails on a log that misses a gate, counts a gate twice over its clock,
# or holds a line it can't read.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/fwt.v" <<'NETLIST'
module fwt (core_clk, scan_en);
  input core_clk;
  input scan_en;
  sg13g2_slgcp_1 \u_unit.u_gate_outer.u_cell  (
    .GCLK(_001_),
    .CLK(core_clk),
    .GATE(_010_),
    .SCE(scan_en)
  );
  sg13g2_slgcp_1 \u_unit.u_gate_inner.u_cell  (
    .GCLK(_002_),
    .CLK(_001_),
    .GATE(_011_),
    .SCE(scan_en)
  );
  sg13g2_dfrbpq_1 \u_unit.data[0]$_DFF_P_  (
    .CLK(_001_),
    .D(_020_),
    .Q(_021_),
    .RESET_B(_030_)
  );
  sg13g2_dfrbpq_1 \u_unit.data[1]$_DFF_P_  (
    .CLK(_002_),
    .D(_022_),
    .Q(_023_),
    .RESET_B(_030_)
  );
endmodule
NETLIST

cat > "$work/good.log" <<'LOG'
BENCH PASS
CENSUS clock fwt_tb.dut.u_census_clock edges 1000 after_reset 990
CENSUS gate fwt_tb.dut.u_unit.u_gate_outer.u_census edges 1000 passed 500
CENSUS gate fwt_tb.dut.u_unit.u_gate_inner.u_census edges 500 passed 100
LOG
grep -v inner "$work/good.log" > "$work/missing.log"
sed 's/edges 500 passed 100/edges 1000 passed 100/' "$work/good.log" > "$work/wrong_parent.log"
{ cat "$work/good.log"; echo "CENSUS gate garbled"; } > "$work/unread.log"

status=0
expect() {
  local want=$1 name=$2
  python3 "$root/scripts/census.py" --log "$work/$name.log" --netlist "$work/fwt.v" > "$work/$name.out" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ]; then
    echo "$name exit $got as expected"
  else
    echo "$name exit $got, expected $want:"; cat "$work/$name.out"; status=1
  fi
}
expect 0 good
expect 1 missing
expect 1 wrong_parent
expect 1 unread
grep -q "edges removed per cycle 0.9 of 2" "$work/good.out" || { echo "good: wrong edge count"; cat "$work/good.out"; status=1; }
[ $status -eq 0 ] && echo "census self-test: PASS" || echo "census self-test: FAIL"
exit $status
