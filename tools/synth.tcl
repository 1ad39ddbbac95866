lassign $argv out_dir engines threads
set reports $out_dir/reports
file mkdir $reports
set_thread_count $threads

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# The cell library goes first because it sets the time unit.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# Wires are estimated from the layers, not from the library's wire load model.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# CELLS
# Scan flops come with scan insertion after the floorplan, delay cells with
# hold repair and clock gates only where the RTL places them. Tri-state
# drivers, bus holders and latches have no use in this design.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dlygate*
    sg13g2_lgcp_* sg13g2_slgcp_*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_dlh* sg13g2_dll*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# DESIGN
set sources {}
set includes {}
set list [open rtl/files.f]
foreach line [split [read $list] \n] {
    set line [string trim [regsub {//.*|#.*} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
        lappend includes {*}[split [string trimright $folder +] +]
    } else {
        lappend sources $line
    }
}
close $list
set options [list -top fwt -parameter ENGINES=$engines]
foreach folder $includes {
    lappend options -include $folder
}
read_rtl {*}$options {*}$sources

# Registers pair by name with the RTL and keep its polarity, so that
# equivalence and sign-off can match every flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/fwt_func.sdc

# Before mapping, the only kit cells are those that the wrappers place, the
# clock gates and the clock muxes. Keep them as written, even where an
# enable is constant.
set placed [get_cells -hierarchical -filter "ref_name =~ sg13g2_*"]
puts "keeping [llength $placed] kit cells placed by the RTL"
set_dont_touch $placed

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_design_area > $reports/area.txt
report_estimate -path_count 20 > $reports/estimate.txt
report_checks -path_count 20 -group_path_count 10 > $reports/paths.txt
report_memories > $reports/memories.txt

write_netlist $out_dir/fwt.v
