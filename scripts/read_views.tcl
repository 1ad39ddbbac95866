set views $::env(VIEWS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
# The SRAMs' fast views are characterized at -55 C.
set corner_libs {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# Every read is caught, so that a refusal ends the session with its message
# and exit 1.
proc step {label script} {
    if {[catch {uplevel 1 $script} message]} {
        puts "read-back: $label: $message"
        exit 1
    }
}

proc read_kit {corners} {
    global kit srams corner_libs
    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $corner_libs $corner] cells macros
        read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
        foreach sram $srams {
            read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$macros.lib
        }
    }
}

proc bits {port} {
    if {![$port is_bus]} {
        return [list $port]
    }
    set found {}
    set members [$port member_iterator]
    while {[$members has_next]} {
        lappend found [$members next]
    }
    $members finish
    return $found
}

proc masters {dump} {
    set counts {}
    foreach cell [get_cells *] {
        dict incr counts [get_property $cell ref_name]
    }
    dict for {name count} $counts {
        puts $dump "master\t$name\t$count"
    }
}

set dump [open $::env(DUMP) w]
switch -- $::env(READ) {
    liberty {
        # PORTS AND ARCS OF THE MODEL
        set corner $::env(CORNER)
        step "fwt_$corner.lib" { read_liberty $views/fwt_$corner.lib }
        set cells [get_lib_cells -quiet */fwt]
        if {[llength $cells] != 1} {
            puts "read-back: fwt_$corner.lib: [llength $cells] cells named fwt"
            exit 1
        }
        set cell [lindex $cells 0]
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {[$port is_pwr_gnd]} continue
            foreach bit [bits $port] {
                puts $dump "port\t[get_name $bit]\t[get_property $bit direction]"
            }
        }
        $ports finish
        foreach arcs [$cell timing_arc_sets] {
            set from [$arcs from]
            set from [expr {$from eq "NULL" ? "-" : [get_name $from]}]
            puts $dump "arc\t$from\t[get_name [$arcs to]]\t[$arcs role]"
        }
    }
    timing {
        # NETLIST, PARASITICS AND FUNC CONSTRAINTS AT EVERY CORNER
        set corners [dict keys $corner_libs]
        read_kit $corners
        step fwt.v { read_verilog $views/fwt.v }
        step "link fwt.v" { link_design fwt }
        foreach corner $corners {
            step "fwt_$corner.spef" { read_spef -name $corner -corner $corner $views/fwt_$corner.spef }
            # A driver with no net, such as a spare cell's output, has
            # nothing to annotate and is counted apart.
            sta::redirect_string_begin
            report_parasitic_annotation -name $corner -report_unannotated
            set text [sta::redirect_string_end]
            set unannotated 0
            set open 0
            foreach line [split $text \n] {
                if {[regexp {^\s+(\S+/\S+)\s*$} $line -> name]} {
                    if {[[get_pins $name] net] ne "NULL"} {
                        incr unannotated
                    } else {
                        incr open
                    }
                }
            }
            if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
                set partial unknown
            }
            puts "annotation $corner: $unannotated unannotated drivers on nets, $partial partially unannotated,\
                $open drivers without a net"
        }
        step fwt_func.sdc { read_sdc $views/fwt_func.sdc }
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3
        foreach port [get_ports *] {
            puts $dump "port\t[get_full_name $port]\t[get_property $port direction]"
        }
        masters $dump
    }
    mode {
        # TEST MODE CONSTRAINTS
        # The driving cells name the slow library, so all three corners are
        # loaded, as when the constraints were written.
        set mode $::env(MODE)
        read_kit [dict keys $corner_libs]
        step fwt.v { read_verilog $views/fwt.v }
        step "link fwt.v" { link_design fwt }
        step "fwt_$mode.sdc" { read_sdc $views/fwt_$mode.sdc }
        puts $dump "clocks\t[lsort [lmap clock [all_clocks] {get_name $clock}]]"
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3
    }
    power {
        # NETLIST WITH SUPPLY PINS
        read_kit typ
        step fwt_pg.v { read_verilog $views/fwt_pg.v }
        step "link fwt_pg.v" { link_design fwt }
        foreach port [get_ports *] {
            puts $dump "port\t[get_full_name $port]\t[get_property $port direction]"
        }
        masters $dump
    }
    default {
        puts "read-back: no read named $::env(READ)"
        exit 1
    }
}
close $dump
puts "read-back: $::env(READ) done"
