set_thread_count $::env(THREADS)

set mode $::env(IR_MODE)
set out $::env(STAGE_DIR)
set scale [expr {[info exists ::env(POWER_SCALE)] ? $::env(POWER_SCALE) : 1.25}]
set activity_file [expr {[info exists ::env(ACTIVITY_FILE)] ? $::env(ACTIVITY_FILE) : ""}]
if {$mode ni {shift func}} {
    error "IR_MODE must be shift or func, not $mode"
}
file mkdir $out/$mode

# TYPICAL CORNER
# The drop is judged at the typical corner, which the flow's own set-up does
# not load, so the script defines it alone.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set supply 1.2
define_corners typ
read_liberty -corner typ $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram $srams {
    read_liberty -corner typ $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}

# DESIGN
# This step runs in OpenROAD, which reads the layout as DEF.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_def $::env(FINAL_DEF)
set ::clock_tree_built 1
read_sdc constraints/fwt_$mode.sdc

# PARASITICS
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out/$mode/fwt.spef
read_spef $out/$mode/fwt.spef

# DEFAULT ACTIVITY
# In shift every flop and lockup latch takes a new scan bit on each edge of
# its group's clock, which we count as 0.5 toggles a 40 ns cycle, and the
# inputs move as often. SRAM outputs follow their reads and are left to the
# propagation, as is all logic.
switch $mode {
    shift {
        set clock scan_clk0
        set registers {}
        foreach cell [all_registers -cells] {
            if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
                lappend registers $cell
            }
        }
        set_power_activity -pins [get_pins -of_objects $registers -filter "direction == output"] \
            -activity 0.5 -clock $clock
        set_power_activity -input -activity 0.5 -clock $clock
        set activity "flop and latch outputs and inputs 0.5 a cycle of $clock, logic propagated"
    }
    func {
        set clock core_clk
        set activity ""
    }
}

# WORKLOAD ACTIVITY
# In func every pin takes its toggle rate and duty from sign-off's simulation
# of the routed netlist on the sustained workload, the same annotation that
# its power check reads. Without it the run stops, because a default rate
# would understate the peak draw. Only the annotation's table is read. Each
# entry gives transitions a second and the duty, keyed by the pin's name
# with '.' for '/'.
if {$mode eq "func"} {
    set annotation [expr {[info exists ::env(WORKLOAD_ACTIVITY)] ? $::env(WORKLOAD_ACTIVITY) : ""}]
    if {$annotation eq "" || ![file readable $annotation]} {
        error "func needs the workload's activity annotation (WORKLOAD_ACTIVITY), not '$annotation'"
    }
    namespace eval ::so {}
    set file [open $annotation]
    while {[gets $file line] >= 0} {
        if {[string match {set "::so::activity(*} $line]} {
            eval $line
        }
    }
    close $file
    set pins 0
    set annotated 0
    foreach pin [get_pins -hierarchical *] {
        set output [expr {[get_property $pin direction] eq "output"}]
        incr pins $output
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($name)]} continue
        lassign $::so::activity($name) density duty
        set_power_activity -pins $pin -density [expr {1e-9 * $density}] -duty $duty
        incr annotated $output
    }
    foreach port [get_ports *] {
        set name [string map {\\ {} / .} [get_full_name $port]]
        if {[get_property $port direction] ne "input" || ![info exists ::so::activity($name)]} continue
        lassign $::so::activity($name) density duty
        set_power_activity -input_ports $port -density [expr {1e-9 * $density}] -duty $duty
    }
    if {$annotated == 0} {
        error "no pin of the design is annotated by $annotation"
    }
    set activity "workload annotation $annotation, $annotated of $pins output pins"
}

# SIMULATED ACTIVITY
# Each line gives a net, its toggles and the cycles of the mode's clock that
# were counted. A net's value goes to its driver and overrides the default.
if {$activity_file ne ""} {
    set file [open $activity_file]
    set matched 0
    set unmatched 0
    while {[gets $file line] >= 0} {
        lassign [split [string trim $line] \t] name toggles cycles
        if {![string is double -strict $toggles] || ![string is double -strict $cycles] || $cycles <= 0} {
            continue
        }
        set value [expr {double($toggles) / $cycles}]
        set port [get_ports -quiet $name]
        if {$port ne "" && [get_property $port direction] eq "input"} {
            set_power_activity -input_ports $port -activity $value -clock $clock
            incr matched
            continue
        }
        set net [get_nets -quiet $name]
        set drivers {}
        if {$net ne ""} {
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        }
        if {$drivers eq ""} {
            incr unmatched
            continue
        }
        set_power_activity -pins $drivers -activity $value -clock $clock
        incr matched
    }
    close $file
    if {$matched == 0} {
        error "no net of $activity_file is in the design"
    }
    set activity "$matched nets from $activity_file ($unmatched not found), default elsewhere"
}

# POWER SCALE
# Each cell's internal and switching power is scaled, leakage is not, and the
# grid analysis takes the cell's result in place of its own figure. It finds
# cells by their database names, which keep the escapes of bus indices.
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] internal switching leakage total
set analyzed 0.0
set macro_power 0.0
foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $scene] cell_internal cell_switching cell_leakage cell_total
    if {$cell_total <= 0.0} continue
    set power [expr {$scale * ($cell_internal + $cell_switching) + $cell_leakage}]
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power $power -corner typ
    set analyzed [expr {$analyzed + $power}]
    if {[get_property $inst ref_name] in $srams} {
        set macro_power [expr {$macro_power + $cell_total}]
    }
}

# SOURCES
# Each rail is fed at its taps, as 10 um squares on its outermost TopMetal2
# line, which is as wide.
set taps [open $::env(TAPS)]
set sources {VDD 0 VSS 0}
set files {}
foreach net {VDD VSS} {
    dict set files $net [open $out/$mode/$net.vsrc w]
}
while {[gets $taps line] >= 0} {
    if {[llength $line] == 0} continue
    lassign $line net layer x y
    if {![dict exists $files $net] || $layer ne "TopMetal2"} {
        error "tap not on a TopMetal2 rail line: $line"
    }
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    puts [dict get $files $net] [format "%.3f, %.3f, 10, %.2f" $x $y $volts]
    dict incr sources $net
}
close $taps
dict for {net file} $files {
    close $file
}
set_pdnsim_net_voltage -net VDD -voltage $supply -corner typ
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner typ

# STATIC DROP
# The figures are read back from the voltage of every supply pin.
set rows {}
foreach net {VDD VSS} {
    if {[dict get $sources $net] == 0} {
        error "no tap for $net in $::env(TAPS)"
    }
    set voltages $out/$mode/$net.voltage.csv
    analyze_power_grid -net $net -corner typ -vsrc $out/$mode/$net.vsrc -voltage_file $voltages
    set reference [expr {$net eq "VDD" ? $supply : 0.0}]
    set worst 0.0
    set sum 0.0
    set pins 0
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        set drop [expr {abs($reference - [lindex [split $line ,] end])}]
        set worst [expr {max($worst, $drop)}]
        set sum [expr {$sum + $drop}]
        incr pins
    }
    close $file
    if {$pins == 0} {
        error "no pin voltages of $net in $voltages"
    }
    lappend rows [format "%-5s %8d %11.3f %10.3f %14.3f" $net [dict get $sources $net] \
        [expr {1000.0 * $worst}] [expr {100.0 * $worst / $supply}] [expr {1000.0 * $sum / $pins}]]
}

# REPORT
set report [open $out/ir_$mode.rpt w]
puts $report "Static IR drop, written by flow/ir.tcl"
puts $report ""
puts $report [format "%-13s %s" mode $mode]
puts $report [format "%-13s %s" database $::env(FINAL_DEF)]
puts $report [format "%-13s %s" corner "typ, supply [format %.2f $supply] V"]
puts $report [format "%-13s %s" activity $activity]
puts $report [format "%-13s %s" taps $::env(TAPS)]
puts $report [format "%-13s %s" "power scale" "$scale on internal and switching power"]
puts $report [format "%-13s %s" "power (W)" [format "internal %.3e switching %.3e leakage %.3e total %.3e" \
    $internal $switching $leakage $total]]
puts $report [format "%-13s %s" "macros (W)" [format "%.3e unscaled" $macro_power]]
puts $report [format "%-13s %s" "analyzed (W)" [format "%.3e" $analyzed]]
puts $report ""
puts $report [format "%-5s %8s %11s %10s %14s" rail sources "worst (mV)" "worst (%)" "pin mean (mV)"]
foreach row $rows {
    puts $report $row
}
close $report
