source flow/setup.tcl

set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports

read_db $::env(CTS_DB)
source flow/modes.tcl
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# ROUTING LAYERS
# Signals and clocks stay on Metal2 to Metal5, and Metal1 is reached only
# for pin access. The vertical wires between the bands crowd the three
# channels through the lower row of branch buffers. At 0.5 on Metal2 and
# Metal3 and 0.1 above, 35 gcell edges at the channel mouths stayed one or
# two tracks over, and the detailed route of the same layout was clean.
# Metal2 and Metal3 keep 0.3 for pin access and the upper layers 0.05.
source flow/layers.tcl

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/global_slack.txt
report_tns -max -digits 3 >> $reports/global_slack.txt
report_worst_slack -min -digits 3 >> $reports/global_slack.txt
report_tns -min -digits 3 >> $reports/global_slack.txt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $reports/antenna_global.txt

# TIMING AT GLOBAL ROUTE
# Setup reads worse here than after the tree, and hold at fast lost about
# 0.07 ns to the routes. Both are repaired only where they fall short, with
# the routes updated for the cells that moved.
estimate_parasitics -global_routing
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0.05} {
    global_route -start_incremental
    repair_timing -setup
    unset_dont_use [get_lib_cells sg13g2_dlygate*]
    repair_timing -hold -hold_margin 0.1
    set_dont_use [get_lib_cells sg13g2_dlygate*]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
report_worst_slack -max -digits 3 >> $reports/global_slack.txt
report_worst_slack -min -digits 3 >> $reports/global_slack.txt
write_db $out/global.odb

# DECAP AND FILL
# The kit's rules want 35% of the die in Activ, and the cells and macros
# alone give 30%. Decap cells hold about half as much Activ again as fill
# cells, so they take the free sites, with fill in the gaps that are too
# narrow. They go in before detailed routing, which then keeps Metal1
# clear of their shapes (placed after it, they break M1.b).
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $reports/drc.rpt
check_antennas -report_file $reports/antenna.txt

check_placement -verbose -report_file_name $reports/check_placement.txt

# RESULTS
write_db $out/fwt.odb
write_def $out/fwt.def

# REPORTS
extract_parasitics -for_timing
report_design_area > $reports/area.txt
report_worst_slack -max -digits 3 > $reports/slack.txt
report_tns -max -digits 3 >> $reports/slack.txt
report_worst_slack -min -digits 3 >> $reports/slack.txt
report_tns -min -digits 3 >> $reports/slack.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock -digits 3 > $reports/paths_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format full_clock -digits 3 > $reports/paths_fast.txt
report_clock_latency -digits 3 > $reports/latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# CLOCK PINS
# One line for each register clock pin and corner, with the early and late
# arrival and the worst slew. Registers on port paths are marked, which
# leaves out the clocks, the resets and the test controls.
set quiet_ports {core_clk reg_clk core_rst_n scan_mode scan_en scan_clk*}
set port_registers {}
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    set quiet 0
    foreach pattern $quiet_ports {
        if {[string match $pattern $name]} { set quiet 1 }
    }
    if {!$quiet} { lappend data_inputs $port }
}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
}
set table [open $reports/clock_pins.tsv w]
puts $table "clock\tcorner\tkind\tport\tpin\tearly\tlate\tslew"
foreach clock {core_clk reg_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [get_property $pin instance]
        set kind [expr {[string match RM_IHPSG13_* [get_property $inst ref_name]] ? "sram" : "register"}]
        set port [dict exists $port_registers [get_full_name $inst]]
        foreach corner {slow fast} {
            with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
            if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "no rising clock arrival at [get_full_name $pin]"
            }
            with_output_to_variable text {report_slews -scenes $corner -digits 4 $pin}
            set values [string range $text [string length [get_full_name $pin]] end]
            set slew [lindex [lsort -real [regexp -all -inline {[0-9]+\.[0-9]+} $values]] end]
            puts $table "$clock\t$corner\t$kind\t$port\t[get_full_name $pin]\t$early\t$late\t$slew"
        }
    }
}
close $table
