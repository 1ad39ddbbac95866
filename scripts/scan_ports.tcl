set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(OUT)
set constraints $::env(CONSTRAINTS)

# LIBRARIES AND NETLIST
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_verilog $::env(NETLIST)
link_design fwt

# TEST MODE
# The mode's constraints are written back with every port named, so that
# the check reads the clock of each port's budget.
set mode $::env(MODE)
if {[catch {read_sdc $constraints/fwt_$mode.sdc} message]} {
    puts "scan ports: $mode: $message"
    exit 1
}
write_sdc $out/fwt_$mode.sdc
puts "scan ports: wrote $out/fwt_$mode.sdc"
