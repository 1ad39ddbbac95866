source flow/setup.tcl

set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports

read_db $::env(PLACE_DB)
read_sdc constraints/fwt_func.sdc
set block [ord::get_db_block]

# SHIFT CLOCK INPUTS
# The shift clocks are no clocks in func, so neither the port buffers nor
# the tree reach their long wires to the group muxes, which broke the slew
# limit at two mux inputs. Each gets a strong buffer at its port.
# Placement left a weak input buffer on some of these wires, which made one
# group's test clock 0.8 ns late, so every buffer between a port and its
# muxes is made as strong.
foreach group {0 1 2 3} {
    set port [$block findBTerm "scan_clk\[$group\]"]
    set queue [list [$port getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
            lappend queue [[$inst findITerm X] getNet]
        }
    }
    set box [$port getBBox]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [[$port getNet] getName] \
        -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]] \
        -buffer_name shift_clock -net_name shift_clock]
    set_dont_touch $buffer
}

# SRAM CLOCK PINS
# The SRAMs are taken off the tree while it is built and hung back on it
# about 0.8 ns (slow) ahead of their registers, so that their input hold
# is covered by the offset and the read path gains it.
set sram_roots {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm A_CLK]
    dict set sram_roots [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}
puts "SRAM clock pins off the tree: [dict size $sram_roots]"

# CLOCK TREE
# Liberty allows a fanout of 8 on clock nets too, so leaf clusters hold 8
# sinks at most. Buffers only, so that an SRAM can be hung on any level
# without a change of polarity. The builder spaces its own buffers: a
# distance of 160 um gave 34 levels and 4.4 ns of insertion, 400 um still
# 0.6 ns more than none. The muxes and gates are not copied, because copies
# of the register port mux put the reg_clk port over the fanout limit.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -no_inverters -no_gate_clones
estimate_parasitics -placement

# EARLY SRAM CLOCKS
set sram_offset 0.8

proc slow_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no rising clock arrival at [get_full_name $pin]: $text"
    }
    return $late
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc tree_buffer {inst} {
    expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sram_clock* [$inst getName]]}
}

# Leaf nets of a root, with the net above each tree net.
proc walk_tree {root} {
    set parent [dict create [$root getName] ""]
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[tree_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        dict set parent [[$output getNet] getName] [$net getName]
                        lappend queue [$output getNet]
                    }
                }
            } else {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return [list $parent $leaves]
}

# TREE BALANCE
# The tree is evened out without timing while the SRAMs are still off it,
# because the tuner would count their offset as skew.
repair_clock_tree -no_timing -max_skew 0.15
estimate_parasitics -placement

# The trunk from a group mux to the far SRAM rows takes most of the 0.8 ns,
# so each group's registers get one more stage below the first tree buffer,
# the same in all four groups, and the SRAMs are fed from above it.
foreach root_name [lsort -unique [dict values $sram_roots]] {
    foreach iterm [[$block findNet $root_name] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![tree_buffer $inst]} continue
        lassign [[$inst findITerm X] getAvgXY] found x y
        set stage [insert_buffer -buffer_cell [[$inst getMaster] getName] \
            -net [get_full_name [get_nets -of_objects [get_pins [$inst getName]/X]]] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name clock_stage -net_name clock_stage]
        set_dont_touch $stage
    }
}

# Each SRAM is fed through a pair of buffers from one level of the tree
# between the nearest leaf and the root. The first of the pair sits by the
# level's driver, so that the long wire to the SRAM does not slow the
# registers behind that level. The root itself is left out because a clock
# mux or gate drives it, and so is a net already at the fanout limit of 8.
set sram_chains {}
dict for {name root_name} $sram_roots {
    set sram [$block findInst $name]
    set clock_pin [$sram findITerm A_CLK]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    lassign [walk_tree [$block findNet $root_name]] parent leaves

    # nearest leaf net by its driver
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        set driver [driver_of $leaf]
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set chain {}
    set net_name [$best getName]
    while {$net_name ne ""} {
        if {$net_name ne $root_name && [llength [[$block findNet $net_name] getITerms]] <= 8} {
            lappend chain $net_name
        }
        set net_name [dict get $parent $net_name]
    }

    # Nets near the root serve too, for SRAMs whose nearest leaf hangs on
    # a crowded branch.
    dict for {net_name above} $parent {
        set depth 0
        while {$above ne ""} {
            incr depth
            set above [dict get $parent $above]
        }
        if {$depth >= 1 && $depth <= 3 && $net_name ni $chain
                && [llength [[$block findNet $net_name] getITerms]] <= 8} {
            lappend chain $net_name
        }
    }
    if {![llength $chain]} {
        set chain [list $root_name]
    }

    $clock_pin connect [$block findNet $root_name]
    set near [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name/A_CLK] \
        -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
        -buffer_name sram_clock -net_name sram_clock]
    set far [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [get_full_name $near]/A] \
        -buffer_name sram_clock -net_name sram_clock]
    dict set sram_chains $name [list [get_full_name $near] [get_full_name $far] $chain]
}

proc feed_sram {far_name net_name} {
    set block [ord::get_db_block]
    set far [$block findInst $far_name]
    set net [$block findNet $net_name]
    lassign [[driver_of $net] getAvgXY] found x y
    $far setLocation $x $y
    set input [$far findITerm A]
    $input disconnect
    $input connect $net
}

proc register_mean {} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {![string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} {
            lappend arrivals [slow_arrival $pin]
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# The offset counts from the mean arrival at the core's registers, which
# the pairs themselves move a little, so the levels are chosen twice.
foreach round {1 2} {
    estimate_parasitics -placement
    set mean [register_mean]
    puts [format "round %d: core_clk registers at %.3f ns mean at slow" $round $mean]
    set sram_table {}
    dict for {name feed} $sram_chains {
        lassign $feed near_name far_name chain
        set chosen ""
        set chosen_offset ""
        foreach net_name $chain {
            feed_sram $far_name $net_name
            # a level that other SRAMs have filled to Liberty's fanout of 8 is passed over
            if {[llength [[$block findNet $net_name] getITerms]] > 9} continue
            estimate_parasitics -placement
            set offset [expr {$mean - [slow_arrival [get_pins $name/A_CLK]]}]
            if {$chosen eq "" || abs($offset - $sram_offset) < abs($chosen_offset - $sram_offset)} {
                set chosen $net_name
                set chosen_offset $offset
            }
        }
        if {$chosen eq ""} {
            error "no tree level with room for the clock of $name"
        }
        feed_sram $far_name $chosen
        lappend sram_table [format "%-56s %-28s %6.3f" $name $chosen $chosen_offset]
    }
}
dict for {name feed} $sram_chains {
    set_dont_touch [lrange $feed 0 1]
}
set table [open $reports/sram_clocks.txt w]
puts $table [join $sram_table \n]
close $table
# REGISTER PORT TREE
# In shift and capture the register port runs on scan_clk[3] with group 3,
# so its short tree would miss hold against the core by about 1.5 ns. Delay
# cells at its root bring its registers to the core's mean arrival. The
# crossings in func are bounded without clock latency and do not mind.
set port_root [[[$block findInst u_reg_clock_mux.u_mux] findITerm X] getNet]
set port_delays {}
foreach step {1 2 3 4 5 6 7 8} {
    estimate_parasitics -placement
    set arrivals [lmap pin [all_registers -clock reg_clk -clock_pins] {slow_arrival $pin}]
    set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$port_mean > $mean - 0.3} break
    lassign [[[$block findInst u_reg_clock_mux.u_mux] findITerm X] getAvgXY] found x y
    set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$port_root getName] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name port_clock_delay -net_name port_clock_delay]
    lappend port_delays $delay
}
if {[llength $port_delays]} {
    set_dont_touch $port_delays
}
puts [format "reg_clk registers at %.3f ns mean at slow" $port_mean]

detailed_placement
estimate_parasitics -placement

# PROPAGATED CLOCKS
# Port budgets follow the built tree from here on, in every mode.
source flow/modes.tcl
estimate_parasitics -placement

# TEST CLOCK BALANCE
# In capture the four groups take their edges from their own ports at the
# same time, so paths between groups see the difference of the port wires
# as skew. Delay cells at the mux inputs bring every group's registers to
# the latest group's mean arrival at slow. The register port follows
# scan_clk[3] through its own mux and is balanced the same way.
proc capture_mean {registers} {
    set arrivals {}
    foreach pin $registers {
        with_output_to_variable text {report_arrival -scene capture_slow -digits 4 $pin}
        if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
            lappend arrivals $late
        }
    }
    if {![llength $arrivals]} {
        error "no capture arrivals"
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set port_names [lmap pin [all_registers -clock reg_clk -clock_pins] {get_full_name $pin}]
set_mode capture
set balance [dict create port [list u_reg_clock_mux.u_mux/A1 [get_pins $port_names]]]
foreach group {0 1 2 3} {
    set pins {}
    foreach pin [all_registers -clock scan_clk$group -clock_pins] {
        set inst [get_property $pin instance]
        if {![string match RM_IHPSG13_* [get_property $inst ref_name]] && [get_full_name $pin] ni $port_names} {
            lappend pins $pin
        }
    }
    dict set balance $group [list "g_group\\\[$group\\\].u_clock_mux.u_mux/A1" $pins]
}

# Each early group gets the longest cell whose delay fits its gap. The
# delays start from a first measurement and follow what each insertion
# gave.
set cell_delays {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.4 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.08}
set test_delays {}
set inserted {}
for {set step 1} {$step <= 12} {incr step} {
    estimate_parasitics -placement
    set means {}
    dict for {name entry} $balance {
        dict set means $name [capture_mean [lindex $entry 1]]
    }
    dict for {name cell} $inserted {
        lassign $cell cell before
        dict set cell_delays $cell [expr {[dict get $means $name] - $before}]
    }
    set inserted {}
    puts [format "test clocks, step %d: %s" $step [join [lmap {name mean} $means {format "%s %.3f" $name $mean}] ", "]]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {name mean} $means {
        set gap [expr {$latest - $mean}]
        set cell ""
        dict for {candidate delay} $cell_delays {
            if {$cell eq "" && $delay <= $gap && $gap >= 0.06} { set cell $candidate }
        }
        if {$cell eq ""} continue
        set mux_pin [get_pins [lindex [dict get $balance $name] 0]]
        lassign [[sta::sta_to_db_pin $mux_pin] getAvgXY] found x y
        lappend test_delays [insert_buffer -buffer_cell $cell -load_pins $mux_pin \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name test_clock_delay -net_name test_clock_delay]
        dict set inserted $name [list $cell $mean]
    }
    if {![dict size $inserted]} break
}
set_mode func
if {[llength $test_delays]} {
    set_dont_touch $test_delays
}

# ELECTRICAL REPAIR
# The tree moves the group muxes away from the scan_mode buffers that
# placement left, and one weak buffer drove three of them over 3 mm of
# wire (2.6 ns of slew at slow). The test controls are freed from case
# analysis while the nets are repaired, as at placement.
unset_case_analysis [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Hold into the SRAMs needs 0.1 ns in hand at the fast corner. The delay
# cells are freed for hold alone: with buffers only, the padding took 2.5%
# of the cell area, with them 1.6%.
repair_timing -setup -setup_margin 0.1
unset_dont_use [get_lib_cells sg13g2_dlygate*]
repair_timing -hold -hold_margin 0.1
set_dont_use [get_lib_cells sg13g2_dlygate*]
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement.txt

# RESULTS
write_db $out/fwt.odb
write_def $out/fwt.def

# REPORTS
estimate_parasitics -placement
report_design_area > $reports/area.txt
report_worst_slack -max -digits 3 > $reports/slack.txt
report_tns -max -digits 3 >> $reports/slack.txt
report_worst_slack -min -digits 3 >> $reports/slack.txt
report_tns -min -digits 3 >> $reports/slack.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock -digits 3 > $reports/paths_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format full_clock -digits 3 > $reports/paths_fast.txt
report_clock_latency -digits 3 > $reports/latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# CLOCK PINS
# One line for each register clock pin and corner, with the early and late
# arrival and the worst slew. Registers on port paths are marked, which
# leaves out the clocks, the resets and the test controls.
set quiet_ports {core_clk reg_clk core_rst_n scan_mode scan_en scan_clk*}
set port_registers {}
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    set quiet 0
    foreach pattern $quiet_ports {
        if {[string match $pattern $name]} { set quiet 1 }
    }
    if {!$quiet} { lappend data_inputs $port }
}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
}
set table [open $reports/clock_pins.tsv w]
puts $table "clock\tcorner\tkind\tport\tpin\tearly\tlate\tslew"
foreach clock {core_clk reg_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [get_property $pin instance]
        set kind [expr {[string match RM_IHPSG13_* [get_property $inst ref_name]] ? "sram" : "register"}]
        set port [dict exists $port_registers [get_full_name $inst]]
        foreach corner {slow fast} {
            with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
            if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "no rising clock arrival at [get_full_name $pin]"
            }
            with_output_to_variable text {report_slews -scenes $corner -digits 4 $pin}
            set values [string range $text [string length [get_full_name $pin]] end]
            set slew [lindex [lsort -real [regexp -all -inline {[0-9]+\.[0-9]+} $values]] end]
            puts $table "$clock\t$corner\t$kind\t$port\t[get_full_name $pin]\t$early\t$late\t$slew"
        }
    }
}
close $table
