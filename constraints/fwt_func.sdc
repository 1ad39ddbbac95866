# CLOCKS
create_clock -name core_clk -period 9.009 [get_ports core_clk]
create_clock -name reg_clk -period 37.037 [get_ports reg_clk]
set_clock_uncertainty -setup 0.27 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# In functional mode the four group muxes pass core_clk, the register port
# mux passes reg_clk and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low, so the clock gates follow their enables and the scan
# flops take functional data.
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

proc budget_inputs {clock delay ports} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $delay $ports
    set_input_delay {*}$outside -min 0.0 $ports
}

proc budget_outputs {clock delay ports} {
    set outside [at_mean_arrival $clock]
    set_output_delay {*}$outside -max $delay $ports
    set_output_delay {*}$outside -min 0.0 $ports
}

# samples and windows
budget_inputs core_clk 4.0 [get_ports {smp_valid smp_data[*]}]
budget_outputs core_clk 3.6 [get_ports {win_valid win_first win_data[*] win_refresh win_update}]

# FFT bus
budget_inputs core_clk 3.2 [get_ports {fft_in[*]}]
budget_outputs core_clk 4.5 [get_ports {fft_out[*]}]

# register port
budget_inputs reg_clk 15.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}]
budget_outputs reg_clk 15.0 [get_ports {reg_rdata[*] reg_ack}]

# test pins
budget_inputs core_clk 4.5 [get_ports {scan_mode scan_en scan_clk[*] scan_in[*]}]
budget_outputs core_clk 4.5 [get_ports {scan_out[*]}]

# CORE RESET
# core_rst_n asserts asynchronously and has no budget at the port. It is
# bounded to one core_clk period from the pin to the core's reset
# synchronizer and to the register port's synchronizer of its level.
set_max_delay 9.009 -ignore_clock_latency -from [get_ports core_rst_n]
# The release is synchronized on each side, so there is no hold relation
set_false_path -hold -from [get_ports core_rst_n]

# REGISTER PORT CROSSINGS
# Request and acknowledge cross through two-flop synchronizers, and the held
# address, data and read data are stable whenever the other side samples
# them. One core_clk period bounds each direction, so that a held word
# settles before the synchronized request or acknowledge that follows it.
# Bound on the register port's request, address and data into the core
set_max_delay 9.009 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Bound on the acknowledge, read data and core reset state into the port
set_max_delay 9.009 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so the crossings have no hold relation
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The same for the other direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
