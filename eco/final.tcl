source flow/setup.tcl

set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports

read_def $out/fwt.def
source flow/modes.tcl
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# CHECKS
check_antennas -report_file $reports/antenna.txt
check_placement -verbose -report_file_name $reports/check_placement.txt

# RESULTS
write_db $out/fwt.odb
write_verilog $out/fwt.v

# REPORTS
extract_parasitics -for_timing
report_worst_slack -max -digits 3 > $reports/slack.txt
report_tns -max -digits 3 >> $reports/slack.txt
report_worst_slack -min -digits 3 >> $reports/slack.txt
report_tns -min -digits 3 >> $reports/slack.txt
file delete $reports/nets.txt
foreach net {eco13_ring_write_enable eco13_window_begun_n eco13_ring_accept_d} {
    report_net -digits 3 $net >> $reports/nets.txt
}
report_checks -path_delay max -scenes slow -through [get_pins u_window.ring_accept*/D] -format full_clock -digits 3 \
    > $reports/ring_accept.txt
report_checks -path_delay min -scenes fast -through [get_pins u_window.ring_accept*/D] -format full_clock -digits 3 \
    >> $reports/ring_accept.txt
