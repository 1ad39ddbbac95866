set_thread_count $::env(THREADS)

set view $::env(VIEW)
set out $::env(STAGE_DIR)
file mkdir $out

# CORNERS
# A timing view is written with its own corner alone. With several corners
# loaded, the fast model can take the slow corner's figures (clock-to-output,
# minimum period), which hides hold misses at the top. The constraints are
# written with all three loaded, so that each port's reference register sits
# near the mean arrival at every corner.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
# The SRAMs' fast views are characterized at -55 C.
set corner_libs {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
switch -- $view {
    slow - typ - fast { set corners [list $view] }
    func - shift - capture { set corners [dict keys $corner_libs] }
    layout { set corners {} }
    default { error "views: no view named $view" }
}

if {[llength $corners]} {
    define_corners {*}$corners
}
foreach corner $corners {
    lassign [dict get $corner_libs $corner] cells macros
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    foreach sram $srams {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$macros.lib
    }
}

# LAYOUT
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_db $::env(FINAL_DB)

# ABSTRACT AND NETLISTS
# Every layer that the block uses is closed over the whole die. The abstract
# goes to router/, where the supply pins are still the TopMetal2 straps of
# the core grid, and the flow cuts them down to the taps. The fill cells,
# which outnumber the logic, stay in the power-aware netlist only.
if {$view eq "layout"} {
    file mkdir $out/router
    write_abstract_lef -bloat_occupied_layers $out/router/fwt.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out/fwt.v
    write_verilog -include_pwr_gnd $out/fwt_pg.v
    exit
}

# PARASITICS
# The kit's rules hold one nominal model and no temperature terms, so every
# corner gets the same extraction.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -for_timing

# CONSTRAINTS
# Port budgets follow the built tree.
set ::clock_tree_built 1
if {$view in {func shift capture}} {
    read_sdc constraints/fwt_$view.sdc
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_sdc $out/fwt_$view.sdc
    exit
}

# TIMING MODEL
# The model is written from a copy of the func constraints without the input
# driving cell, which would otherwise be counted into every arc from the
# clock port. It goes to router/ for the flow to replace its first line.
read_sdc $::env(MODEL_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_spef $out/fwt_$view.spef
file mkdir $out/router
write_timing_model -corner $view -library_name fwt_$view $out/router/fwt_$view.lib
