rtl/fwt_sync.sv
rtl/fwt_reset_sync.sv
rtl/fwt_clock_mux.sv
rtl/fwt_clock_gate.sv
rtl/fwt_sram_1024x64.sv
rtl/fwt_sram_1024x32.sv
rtl/fwt_sram_256x32.sv
rtl/fwt_branch_buffer.sv
rtl/fwt_window_ctrl.sv
rtl/fwt_bus_pipe.sv
rtl/fwt_pilot_tap.sv
rtl/fwt_regs.sv
rtl/fwt_reg_port.sv
rtl/fwt_twiddle.sv
rtl/fwt_engine.sv
rtl/fwt_merge.sv
rtl/fwt_search.sv
rtl/fwt_tracker.sv
rtl/fwt_sequencer.sv
rtl/fwt_refresh.sv
rtl/fwt.sv
