# CLOCKS
# Group g's shift clock rises at g times the stagger, which fwt_shift.sdc
# sets to 10 ns and fwt_capture.sdc to 0, as they set scan_enable.
foreach group {0 1 2 3} {
    set rise [expr {$group * $scan_stagger}]
    create_clock -name scan_clk$group -period 40.0 -waveform [list $rise [expr {$rise + 20.0}]] \
        [get_ports "scan_clk\[$group\]"]
}
set_clock_uncertainty -setup 0.27 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# In test mode the four group muxes pass scan_clk[3:0], the register port
# mux passes scan_clk[3] and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Scan enable high in shift, low in capture.
set_case_analysis $scan_enable [get_ports scan_en]
if {$scan_enable} {
    # Both resets are held off while the chains shift.
    set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Every port has 10 ns in or out against the shift clock of the group that
# holds its register. The samples follow their branch's buffer, and the FFT
# bus, the windows and the status ports stay with the window controller in
# group 0. The register port, the reset synchronizers and the register file
# run in group 3, and core_rst_n, which reaches every group in capture, is
# timed there too. Each scan_in is timed in the group of its chain's first
# flop and each scan_out in that of its last.
source /opt/signoff/sdc.tcl

proc budget_ports {clock ports} {
    set outside [at_mean_arrival $clock]
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max 10.0 $inputs
        set_input_delay {*}$outside -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max 10.0 $outputs
        set_output_delay {*}$outside -min 0.0 $outputs
    }
}

set groups {0 {} 1 {} 2 {} 3 {}}
for {set branch 0} {$branch < 8} {incr branch} {
    set bits {}
    for {set bit [expr {20 * $branch}]} {$bit < 20 * $branch + 20} {incr bit} {
        lappend bits "smp_data\[$bit\]"
    }
    dict lappend groups [expr {$branch % 4}] {*}$bits
}
# first and last group of each chain, as doc/scan_chains.json gives them
set chain_ends {
     0 {0 0}   1 {0 0}   2 {0 0}   3 {0 0}
     4 {0 1}   5 {1 1}   6 {1 1}   7 {1 1}
     8 {1 2}   9 {2 2}  10 {2 2}  11 {2 2}
    12 {2 3}  13 {3 3}  14 {3 3}  15 {3 3}
}
dict for {chain ends} $chain_ends {
    lassign $ends first last
    dict lappend groups $first "scan_in\[$chain\]"
    dict lappend groups $last "scan_out\[$chain\]"
}
dict lappend groups 0 core_clk smp_valid fft_in* fft_out* win_*
dict lappend groups 3 core_rst_n reg_* scan_mode scan_en

dict for {group ports} $groups {
    budget_ports scan_clk$group $ports
}
