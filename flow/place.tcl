source flow/setup.tcl

set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports

read_db $::env(SCAN_DB)
read_sdc constraints/fwt_func.sdc

# GLOBAL PLACEMENT
# Cells fill about two thirds of the rows that the macros and keep-outs
# leave. A target of 0.6 still spreads them, and the stitched chains pull
# each flop back towards the neighbours that it was ordered by.
global_placement -timing_driven -density 0.60
write_db $out/global.odb

# SPARE CELLS
source flow/spares.tcl

# PORT BUFFERS AND ELECTRICAL REPAIR
# The func constraints hold scan_mode and scan_en by case analysis, and both
# port buffering and repair leave the nets of constant ports alone. Both are
# freed until the nets are repaired, so that scan_en gets a port buffer and
# a tree that reaches every scan flop and clock gate.
unset_case_analysis [get_ports {scan_mode scan_en}]
buffer_ports -buffer_cell sg13g2_buf_4
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# DETAILED PLACEMENT
# Legalizing moves some repair buffers far from where the global placer put
# them, so setup is repaired on the legal placement and legalized again.
detailed_placement

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow one. The repair
# also pads a few SRAM data inputs for hold on its own; hold proper waits for
# the clock tree, where the SRAM clock pins are moved early.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
write_db $out/repaired.odb
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement.txt

# REPORTS
estimate_parasitics -placement
report_design_area > $reports/area.txt
report_worst_slack -max -digits 3 > $reports/slack.txt
report_tns -max -digits 3 >> $reports/slack.txt
report_worst_slack -min -digits 3 >> $reports/slack.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock -digits 3 > $reports/paths_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
check_setup -verbose > $reports/check_setup.txt

set table [open $reports/worst_paths.txt w]
puts $table [format "%-8s  %-60s  %s" slack startpoint endpoint]
foreach path [lrange [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -sort_by_slack] 0 9] {
    puts $table [format "%8.3f  %-60s  %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table

# RESULTS
write_db $out/fwt.odb
write_def $out/fwt.def

# SUPPLY CHECK
# Every cell and macro must reach the grid before routing starts.
check_power_grid -net VDD
check_power_grid -net VSS

# GLOBAL ROUTE CHECK
# The routing stage's layers and adjustments. The run goes on through
# overflow, so that its report shows where the channels are short and by
# how much.
source flow/layers.tcl
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/slack_groute.txt
report_tns -max -digits 3 >> $reports/slack_groute.txt
write_db $out/groute.odb
