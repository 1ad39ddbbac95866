{
 "top": "fwt",
 "files": [
  "build/metal_fix/src/rtl/fwt_sync.sv",
  "build/metal_fix/src/rtl/fwt_reset_sync.sv",
  "build/metal_fix/src/rtl/fwt_clock_mux.sv",
  "build/metal_fix/src/rtl/fwt_clock_gate.sv",
  "build/metal_fix/src/rtl/fwt_sram_1024x64.sv",
  "build/metal_fix/src/rtl/fwt_sram_1024x32.sv",
  "build/metal_fix/src/rtl/fwt_sram_256x32.sv",
  "build/metal_fix/src/rtl/fwt_branch_buffer.sv",
  "build/metal_fix/src/rtl/fwt_window_ctrl.sv",
  "build/metal_fix/src/rtl/fwt_bus_pipe.sv",
  "build/metal_fix/src/rtl/fwt_pilot_tap.sv",
  "build/metal_fix/src/rtl/fwt_regs.sv",
  "build/metal_fix/src/rtl/fwt_reg_port.sv",
  "build/metal_fix/src/rtl/fwt_twiddle.sv",
  "build/metal_fix/src/rtl/fwt_engine.sv",
  "build/metal_fix/src/rtl/fwt_merge.sv",
  "build/metal_fix/src/rtl/fwt_search.sv",
  "build/metal_fix/src/rtl/fwt_tracker.sv",
  "build/metal_fix/src/rtl/fwt_sequencer.sv",
  "build/metal_fix/src/rtl/fwt_refresh.sv",
  "build/metal_fix/src/rtl/fwt.sv"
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
   "build/metal_fix/src/tb/fwt_bench.sv",
   "build/metal_fix/src/tb/fwt_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases",
   "build/metal_fix/src/tests/cases"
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
   "+test=regs",
   "+test=scan",
   "+test=rearm +case=build/metal_fix/src/tests/cases/rearm.txt",
   "+test=rearm_end +case=build/metal_fix/src/tests/cases/rearm_end.txt"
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