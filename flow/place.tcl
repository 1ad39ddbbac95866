source flow/setup.tcl

set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports

read_db $::env(FLOORPLAN_DB)
read_sdc constraints/fwt_func.sdc

# GLOBAL PLACEMENT
# Cells take about half of the room that the macros and keep-outs leave, so
# a target of 0.6 keeps each unit together without crowding the channels.
global_placement -timing_driven -density 0.60
write_db $out/global.odb

# PORT BUFFERS
buffer_ports -buffer_cell sg13g2_buf_4

# ELECTRICAL REPAIR
# The func constraints hold scan_mode and scan_en by case analysis, and
# repair leaves the nets of constant ports alone. Both are freed while the
# nets are repaired, so that scan_en gets a buffer tree that reaches every
# scan flop and clock gate.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_mode scan_en}]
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
