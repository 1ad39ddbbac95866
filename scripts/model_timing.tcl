set views $::env(VIEWS)
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
# The SRAMs' fast views are characterized at -55 C.
set corner_libs {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc step {label script} {
    if {[catch {uplevel 1 $script} message]} {
        puts "model timing: $label: $message"
        exit 1
    }
}

# LIBRARIES
# The kit's cells are read at both sides, for the driving cell of the ports.
lassign [dict get $corner_libs $corner] cells macros
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
if {$::env(SIDE) eq "flat"} {
    foreach sram $srams {
        read_liberty $kit/sg13g2_sram/lib/${sram}_$macros.lib
    }
    step fwt.v { read_verilog $views/fwt.v }
    step "link fwt" { link_design fwt }
    step "fwt_$corner.spef" { read_spef $views/fwt_$corner.spef }
} else {
    step "fwt_$corner.lib" { read_liberty $views/fwt_$corner.lib }
    step wrapper { read_verilog $::env(WRAPPER) }
    step "link wrapper" { link_design fwt_wrapper }
}
step constraints { read_sdc $::env(CONSTRAINTS) }
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# PORT SLACKS
set out [open $::env(OUT) w]
foreach port [get_ports *] {
    puts $out [join [list port [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
}

# BOUNDED PORTS
# Worst slack of each port that has a maximum delay and no budget, to each
# clock that captures it. The paths are picked from the path delay group,
# since report_checks -from a port does not end on this design.
foreach clock [all_clocks] {
    set worst {}
    foreach path [find_timing_paths -path_group [list {path delay}] -to $clock -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        if {$start ni $::env(BOUNDED)} {
            continue
        }
        set slack [$path slack]
        if {![dict exists $worst $start] || $slack < [lindex [dict get $worst $start] 0]} {
            dict set worst $start [list $slack [get_full_name [$path pin]]]
        }
    }
    dict for {start found} $worst {
        lassign $found slack end
        puts $out [join [list bounded $start [get_name $clock] [expr {$slack * 1e9}] $end] \t]
    }
}

# REFERENCE REGISTERS
# Early and late clock arrival at each register that the port budgets count
# from, for the wrapper's budgets.
if {[info exists ::env(REFERENCES)]} {
    set names [open $::env(REFERENCES)]
    foreach name [split [string trim [read $names]] \n] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            puts "model timing: reference pin $name not found"
            exit 1
        }
        puts $out [join [list reference $name [get_property $pin arrival_min_rise] \
            [get_property $pin arrival_max_rise]] \t]
    }
    close $names
}
close $out
puts "model timing: $::env(SIDE) $corner done"
