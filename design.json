{
 "top": "fwt",
 "files": [
  "rtl/fwt_sync.sv",
  "rtl/fwt_reset_sync.sv",
  "rtl/fwt_clock_mux.sv",
  "rtl/fwt_clock_gate.sv",
  "rtl/fwt_sram_1024x64.sv",
  "rtl/fwt_sram_1024x32.sv",
  "rtl/fwt_sram_256x32.sv",
  "rtl/fwt_branch_buffer.sv",
  "rtl/fwt_window_ctrl.sv",
  "rtl/fwt_bus_pipe.sv",
  "rtl/fwt_pilot_tap.sv",
  "rtl/fwt_regs.sv",
  "rtl/fwt_reg_port.sv",
  "rtl/fwt_twiddle.sv",
  "rtl/fwt_engine.sv",
  "rtl/fwt_merge.sv",
  "rtl/fwt_search.sv",
  "rtl/fwt_tracker.sv",
  "rtl/fwt_sequencer.sv",
  "rtl/fwt_refresh.sv",
  "rtl/fwt.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 9.009,
   "target_ns": 9.009
  },
  {
   "port": "reg_clk",
   "period_ns": 37.037,
   "target_ns": 37.037
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fwt_tb",
  "files": [
   "tb/fwt_bench.sv",
   "tb/fwt_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=guards",
   "+test=moving",
   "+test=bigsteps",
   "+test=commit",
   "+test=pullin",
   "+test=weak",
   "+test=reset",
   "+test=regs +then=follow",
   "+test=scan",
   "+test=rearm",
   "+test=rearm_end"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/fwt_model.py",
 "macros": [
  "RM_IHPSG13_1P_1024x64_c2_bm_bist",
  "RM_IHPSG13_1P_1024x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/fwt_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
