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
# the core grid, and the flow cuts them down to the taps. The fill and
# decap cells, which outnumber the logic, stay in the power-aware netlist
# only.
if {$view eq "layout"} {
    file mkdir $out/router
    write_abstract_lef -bloat_occupied_layers $out/router/fwt.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $out/fwt.v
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
set model_file $out/router/fwt_$view.lib
write_timing_model -corner $view -library_name fwt_$view $model_file

# CORE RESET ARCS
# The reset's maximum delay ignores clock latency, but the writer takes each
# synchronizer's latency off its setup arc, which let the reset arrive up
# to 2.3 ns late at slow. Each setup table of the pin is therefore written
# again from flat timing, as the latest arrival at the clock's synchronizers
# plus their recovery time (the core's reset synchronizer) or setup time
# (the register port's synchronizer of the reset's level) at every pin
# transition of the table, rounded up. The clock pin's transition moves neither, so every row is the same.
set reset core_rst_n
set stream [open $model_file]
set model [read $stream]
close $stream
if {![string match {*time_unit : "1ns";*} $model]} {
    error "views: $model_file is not in ns"
}

# the pin's group
set start [string first "pin(\"$reset\")" $model]
if {$start < 0} {
    error "views: no pin $reset in $model_file"
}
set depth 0
for {set end [string first "\{" $model $start]} {$end < [string length $model]} {incr end} {
    switch -- [string index $model $end] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} break }
    }
}
set pin [string range $model $start $end]
# A clock whose synchronizer takes the reset as data, not as a clear, has a
# fall table for the assertion beside the rise table.
set arc_pattern {timing\(\) \{\s*related_pin : "(\w+)";\s*timing_type : setup_rising;\s*rise_constraint\((\w+)\) \{\s*values\(([^)]*)\);\s*\}(\s*fall_constraint\((\w+)\) \{\s*values\(([^)]*)\);\s*\})?\s*\}}
set arcs [regexp -all -inline -indices $arc_pattern $pin]
if {![llength $arcs] || [llength $arcs] != 7 * [regexp -all {timing\(\)} $pin]} {
    error "views: $reset has arcs other than one rising setup table a clock, with or without a fall table"
}

# every clock that flat timing reaches has an arc
set related {}
foreach {whole clock template values fall fall_template fall_values} $arcs {
    lappend related [string range $pin {*}$clock]
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -from [get_ports $reset] -to $clock -path_delay max]
    if {[llength $paths] && $name ni $related} {
        error "views: $reset reaches $name, which has no arc in $model_file"
    }
}

# one table's rows from flat timing, for the reset's rise or fall
proc flat_rows {reset clock edge template model} {
    if {![regexp "lu_table_template\\($template\\) \\{(\[^\}\]*)\\}" $model -> axes]
            || ![regexp {variable_1 : related_pin_transition;\s*variable_2 : constrained_pin_transition;} $axes]
            || ![regexp {index_1\("([^"]*)"\)} $axes -> clock_transitions]
            || ![regexp {index_2\("([^"]*)"\)} $axes -> transitions]} {
        error "views: table $template of $reset is not over clock and pin transitions"
    }
    set row {}
    foreach transition [split $transitions ,] {
        set_input_transition -$edge $transition [get_ports $reset]
        set worst {}
        foreach path [find_timing_paths -${edge}_from [get_ports $reset] -to [get_clocks $clock] \
                -path_delay max -group_path_count 100 -endpoint_path_count 1] {
            set need [expr {([$path data_arrival_time] + [$path margin]) * 1e9}]
            if {$worst eq {} || $need > $worst} {
                set worst $need
            }
        }
        if {$worst eq {}} {
            error "views: no path from the $edge of $reset to $clock"
        }
        lappend row [format %.5f [expr {ceil($worst * 1e5) / 1e5}]]
    }
    puts "views: $reset $edge setup to $clock, from flat timing: [lindex $row 0] to [lindex $row end] ns"
    lrepeat [llength [split $clock_transitions ,]] "\"[join $row ,]\""
}

# new tables, last first so that the indices hold
for {set index [expr {[llength $arcs] - 7}]} {$index >= 0} {incr index -7} {
    lassign [lrange $arcs $index [expr {$index + 6}]] whole clock template values fall fall_template fall_values
    set clock [string range $pin {*}$clock]
    if {[lindex $fall 0] >= 0} {
        set rows [flat_rows $reset $clock fall [string range $pin {*}$fall_template] $model]
        set pin [string replace $pin {*}$fall_values [join $rows ",\\\n "]]
    }
    set rows [flat_rows $reset $clock rise [string range $pin {*}$template] $model]
    set pin [string replace $pin {*}$values [join $rows ",\\\n "]]
}
set model [string replace $model $start $end $pin]
set stream [open $model_file w]
puts -nonewline $stream $model
close $stream
