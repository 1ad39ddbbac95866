#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# INPUTS
cat >"$work/fwt.v" <<'EOF'
module fwt (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire clknet_0_clk;
 wire clknet_3_0_clk;
 wire clknet_leaf_0_clk;
 wire _000009_;
 wire clknet_0__000009_;
 wire clknet_leaf_0__000009_;
 wire _000001_;
 wire _000002_;
 wire low;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_buf_8 clkbuf_3_0_clk (.A(clknet_0_clk),
    .X(clknet_3_0_clk));
 sg13g2_buf_4 clkbuf_leaf_0_clk (.A(clknet_3_0_clk),
    .X(clknet_leaf_0_clk));
 sg13g2_slgcp_1 \u_refresh.g_engine[0].u_gate.u_cell  (.GATE(d),
    .SCE(low),
    .CLK(clknet_leaf_0_clk),
    .GCLK(_000009_));
 sg13g2_buf_8 clkbuf_0__000009_ (.A(_000009_),
    .X(clknet_0__000009_));
 sg13g2_buf_4 clkbuf_leaf_0__000009_ (.A(clknet_0__000009_),
    .X(clknet_leaf_0__000009_));
 sg13g2_sdfrbpq_1 \u_refresh.g_engine[0].u_engine.sum[0]$_DFF_P_  (.CLK(clknet_leaf_0__000009_),
    .D(_000001_),
    .Q(\u_refresh.g_engine[0].u_engine.sum[0] ),
    .RESET_B(d),
    .SCD(low),
    .SCE(low));
 sg13g2_sdfrbpq_1 \g_buffer[0].u_buffer.pack[0]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .D(\u_refresh.g_engine[0].u_engine.sum[0] ),
    .Q(_000002_),
    .RESET_B(d),
    .SCD(low),
    .SCE(low));
 sg13g2_nand2_1 _000010_ (.A(d),
    .B(_000002_),
    .Y(_000001_));
 sg13g2_buf_1 rebuffer1 (.A(_000002_),
    .X(q));
 sg13g2_tielo \g_buffer[0].u_buffer.u_memory.u_macro_5  (.L_LO(low));
 sg13g2_fill_1 FILLER_0_0 ();
endmodule
EOF

header=$(printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w')
table() {
  printf '%s\n' "$header"
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' \
    clkbuf_0_clk sg13g2_buf_8 2e-5 3e-5 1e-9 5.0001e-5 \
    clkbuf_3_0_clk sg13g2_buf_8 2e-5 3e-5 1e-9 5.0001e-5 \
    clkbuf_leaf_0_clk sg13g2_buf_4 1e-5 2e-5 1e-9 3.0001e-5 \
    'u_refresh.g_engine[0].u_gate.u_cell' sg13g2_slgcp_1 3e-6 1e-6 0.0 4e-6 \
    clkbuf_0__000009_ sg13g2_buf_8 1e-5 1e-5 1e-9 2.0001e-5 \
    clkbuf_leaf_0__000009_ sg13g2_buf_4 5e-6 5e-6 1e-9 1.0001e-5 \
    'u_refresh.g_engine[0].u_engine.sum[0]$_DFF_P_' sg13g2_sdfrbpq_1 2e-6 1e-6 0.0 3e-6 \
    'g_buffer[0].u_buffer.pack[0]$_DFF_P_' sg13g2_sdfrbpq_1 4e-6 1e-6 0.0 5e-6 \
    _000010_ sg13g2_nand2_1 1e-6 1e-6 0.0 2e-6 \
    rebuffer1 sg13g2_buf_1 1e-6 2e-6 0.0 3e-6 \
    'g_buffer[0].u_buffer.u_memory.u_macro_5' sg13g2_tielo 0.0 0.0 1e-11 1e-11 \
    FILLER_0_0 sg13g2_fill_1 -2e-12 0.0 1e-12 -1e-12
}
# the rows above sum to 0.177005 mW
report() {
  printf '{"figures": {"power_mw": %s, "sequential_power_mw": 0.008, "clock_power_mw": 0.169, "macro_power_mw": 0.0}}\n' "$1"
}

table >"$work/good.tsv"
report 0.177005 >"$work/good.json"
report 0.195 >"$work/off.json"
table | sed 's/^\(_000010_\tsg13g2_nand2_1\t[^\t]*\)\t/\1/' >"$work/short.tsv"
table | sed 's/^rebuffer1\t/mystery1\t/' >"$work/unknown.tsv"
table | sed 's/^\(_000010_\tsg13g2_nand2\)_1\t/\1_x\t/' >"$work/cell.tsv"
table | sed 's/^\(_000010_\t[^\t]*\t\)1e-6/\1one/' >"$work/number.tsv"
table | sed 's/^g_buffer\[0\]\.u_buffer\.u_memory/u_unknown.u_memory/' >"$work/unit.tsv"
table | head -n 6 >"$work/cut.tsv"
sed 's/^ sg13g2_buf_1 rebuffer1 /sg13g2_buf_1 rebuffer2 /' "$work/fwt.v" >"$work/other.v"

# CASES
# expect CODE NAME TABLE NETLIST [REPORT [PATTERN]]
failures=0
expect() {
  local code=$1 name=$2 tsv=$3 netlist=$4 json=${5:-} pattern=${6:-} got
  local options=()
  [ -n "$json" ] && options=(--report "$work/$json")
  python3 "$root/scripts/power_breakdown.py" "$work/$tsv" --netlist "$work/$netlist" "${options[@]}" \
    --tsv "$work/$name.out.tsv" --json "$work/$name.out.json" >"$work/$name.log" 2>&1
  got=$?
  if [ "$got" -ne "$code" ]; then
    printf '%-10s exit %s, expected %s\n' "$name" "$got" "$code"
    cat "$work/$name.log"
    failures=$((failures + 1))
  elif [ -n "$pattern" ] && ! grep -q -E "$pattern" "$work/$name.log"; then
    printf '%-10s exit %s but no line matches %s\n' "$name" "$got" "$pattern"
    cat "$work/$name.log"
    failures=$((failures + 1))
  else
    printf '%-10s exit %s as expected\n' "$name" "$got"
  fi
}

expect 0 good good.tsv fwt.v good.json '^total 0\.177 mW over 12 instances'
expect 0 level good.tsv fwt.v good.json '^clock tree level 1 +1 '
expect 0 gated good.tsv fwt.v good.json '^all flops +2 +4\.000 +1 +5\.000 +4\.000 +1 +3\.000 +2\.000'
expect 0 units good.tsv fwt.v good.json '^u_refresh\.g_engine\[0\] \(engines\) +2 '
expect 0 plain good.tsv fwt.v
expect 1 short short.tsv fwt.v good.json 'line 10 does not have 6 fields'
expect 1 unknown unknown.tsv fwt.v good.json 'no class knows instance mystery1'
expect 1 cell cell.tsv fwt.v good.json 'no class knows instance _000010_'
expect 1 number number.tsv fwt.v good.json 'not a number'
expect 1 unit unit.tsv fwt.v good.json 'no unit knows'
expect 1 report good.tsv fwt.v off.json 'the report gives 0\.1950 mW'
expect 1 cut cut.tsv fwt.v good.json 'not in the power table'
expect 1 netlist good.tsv other.v good.json 'not in the netlist'
expect 1 missing good.tsv absent.v good.json 'cannot read'

[ "$failures" -eq 0 ] && echo "power_breakdown self-test: PASS" || echo "power_breakdown self-test: FAIL ($failures cases)"
[ "$failures" -eq 0 ]
