source flow/setup.tcl

set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports

read_db $::env(ROUTE_DB)
source flow/modes.tcl
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_parasitics -for_timing
set block [ord::get_db_block]

# EARLY LEAVES
# After extraction a few leaf nets of core_clk arrive up to 0.18 ns ahead
# of the rest, which puts the register skew at slow over 0.3 ns. Their
# leaf buffers are made weaker one size at a time, with the extracted
# wires kept, until every register lies within 0.27 ns of the latest.
# A smaller buffer fits the larger one's place, so only the two nets of
# each changed buffer are routed again. Registers on port paths must also
# lie within 0.15 ns of the mean, so their floor is 0.12 ns below it.
proc late_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return $late
}

# The clock pins keep the project's slew target of 0.15 ns, with 10 ps in
# hand for the routes that change.
set max_slew 0.14

proc slow_slew {pin} {
    with_output_to_variable text {report_slews -scenes slow -digits 4 $pin}
    set values [string range $text [string length [get_full_name $pin]] end]
    lindex [lsort -real [regexp -all -inline {[0-9]+\.[0-9]+} $values]] end
}

proc register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {![string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} {
            dict set arrivals [get_full_name $pin] [late_arrival $pin]
        }
    }
    return $arrivals
}

set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_1}
set arrivals [register_arrivals]

set touched {}

set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set floor [expr {$latest - 0.27}]
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set port_floor [expr {$mean - 0.12}]
puts [format "eco: core_clk registers %.3f to %.3f ns at slow, mean %.3f, floor %.3f, port floor %.3f" \
    [tcl::mathfunc::min {*}[dict values $arrivals]] $latest $mean $floor $port_floor]

# port registers, as the clock report marks them
set quiet_ports {core_clk reg_clk core_rst_n scan_mode scan_en scan_clk*}
set data_inputs {}
foreach port [all_inputs] {
    set quiet 0
    foreach pattern $quiet_ports {
        if {[string match $pattern [get_full_name $port]]} { set quiet 1 }
    }
    if {!$quiet} { lappend data_inputs $port }
}
set port_registers {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
}

proc pin_floor {pin} {
    set inst [get_full_name [get_property $pin instance]]
    if {[dict exists $::port_registers $inst]} {
        return [expr {max($::floor, $::port_floor)}]
    }
    return $::floor
}

# lowest margin over the pins' floors, negative while a pin is early
proc floor_margin {pins} {
    tcl::mathfunc::min {*}[lmap pin $pins {expr {[late_arrival $pin] - [pin_floor $pin]}}]
}

# LOCKUP LATCHES
# The tree builder can give a lockup latch a leaf of its own, and a lone
# latch on a small buffer can arrive ahead of every register. Such a latch
# takes its clock from the leaf of the flop that launches into it, or, where
# that leaf already has the eight loads that Liberty allows, from the
# nearest leaf of the same clock group that has room and arrives within the
# window. Its own leaf buffer goes.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc clock_root {net} {
    set driver [driver_of $net]
    while {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set driver [driver_of [[$driver findITerm A] getNet]]
    }
    return $driver
}

proc free_leaf {launcher latch floor} {
    set own [[$launcher findITerm CLK] getNet]
    if {[llength [$own getITerms]] - 1 < 8} {
        return $own
    }
    set root [clock_root $own]
    lassign [$latch getLocation] x y
    set best ""
    set nearest 0
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clknet_leaf_* [$net getName]] || $net eq [[$latch findITerm GATE_N] getNet]} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        if {[llength $loads] >= 8 || [clock_root $net] ne $root} continue
        set sink [lindex $loads 0]
        if {[late_arrival [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]] < $floor} continue
        lassign [[driver_of $net] getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $nearest} {
            set best $net
            set nearest $distance
        }
    }
    return $best
}

set latches {}
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
        lappend latches $inst
    }
}
set relinked {}
foreach inst $latches {
    set gate [$inst findITerm GATE_N]
    set leaf [$gate getNet]
    if {[llength [$leaf getITerms]] != 2 || [late_arrival [get_pins [$inst getName]/GATE_N]] >= $floor} {
        continue
    }
    set launcher [driver_of [[$inst findITerm D] getNet]]
    set buffer [driver_of $leaf]
    if {$launcher eq "" || $buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        error "eco: no launching flop or leaf buffer for [$inst getName]"
    }
    set target [free_leaf $launcher $inst $floor]
    if {$target eq ""} {
        error "eco: no leaf with room in the group of [$launcher getName] for [$inst getName]"
    }
    set parent [[$buffer findITerm A] getNet]
    $gate disconnect
    $gate connect $target
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    dict unset arrivals [$inst getName]/GATE_N
    lappend relinked $target $parent
    puts "eco: [$inst getName] moved to [$target getName], beside [$launcher getName]"
}

set leaves {}
dict for {name arrival} $arrivals {
    if {$arrival >= [pin_floor [get_pins $name]]} continue
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    dict set leaves [$net getName] $net
}
set leaf_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [[[sta::sta_to_db_pin $pin] getNet] getName]
    if {[dict exists $leaves $name]} { dict lappend leaf_pins $name $pin }
}

set table [open $reports/leaves.txt w]
dict for {leaf net} $leaves {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
        error "eco: leaf $leaf has no driver"
    }
    set before [[$driver getMaster] getName]
    set pins [dict get $leaf_pins $leaf]
    while {[dict exists $smaller [[$driver getMaster] getName]]} {
        if {[floor_margin $pins] >= 0} break
        set size [[$driver getMaster] getName]
        $driver swapMaster [[ord::get_db] findMaster [dict get $smaller $size]]
        if {[tcl::mathfunc::max {*}[lmap pin $pins {slow_slew $pin}]] > $max_slew} {
            $driver swapMaster [[ord::get_db] findMaster $size]
            break
        }
    }
    set early [tcl::mathfunc::min {*}[lmap pin $pins {late_arrival $pin}]]
    puts $table [format "%-40s %-16s %-16s %6.3f" $leaf $before [[$driver getMaster] getName] $early]
    if {[[$driver getMaster] getName] ne $before} {
        lappend touched $net [[$driver findITerm A] getNet]
    }
}
close $table
puts "eco: [expr {[llength $touched] / 2}] leaf buffers made weaker"

# EARLY BRANCHES
# A leaf that is still early on its smallest buffer, or at the slew
# target, takes its delay from the buffer above it, where that buffer
# feeds no register beyond the latest arrival once weakened.
proc registers_below {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            } else {
                # a gate, mux or SRAM below: the branch is left alone
                return {}
            }
        }
    }
    return $pins
}

set branches {}
dict for {leaf net} $leaves {
    if {[floor_margin [dict get $leaf_pins $leaf]] >= 0} continue
    set leaf_driver [driver_of $net]
    set branch [driver_of [[$leaf_driver findITerm A] getNet]]
    if {$branch eq "" || ![string match sg13g2_buf_* [[$branch getMaster] getName]]
            || [string match clock_stage* [$branch getName]] || [string match sram_clock* [$branch getName]]} continue
    dict set branches [$branch getName] $branch
}
set weakened 0
dict for {name branch} $branches {
    set pins [registers_below [[$branch findITerm X] getNet]]
    if {![llength $pins]} continue
    set before [[$branch getMaster] getName]
    while {[dict exists $smaller [[$branch getMaster] getName]] && [floor_margin $pins] < 0} {
        set size [[$branch getMaster] getName]
        $branch swapMaster [[ord::get_db] findMaster [dict get $smaller $size]]
        if {[tcl::mathfunc::max {*}[lmap pin $pins {late_arrival $pin}]] > $latest
                || [tcl::mathfunc::max {*}[lmap pin $pins {slow_slew $pin}]] > $max_slew} {
            $branch swapMaster [[ord::get_db] findMaster $size]
            break
        }
    }
    if {[[$branch getMaster] getName] ne $before} {
        incr weakened
        lappend touched [[$branch findITerm X] getNet] [[$branch findITerm A] getNet]
        puts [format "eco: branch %s %s to %s, earliest margin %.3f" $name $before \
            [[$branch getMaster] getName] [floor_margin $pins]]
    }
}
puts "eco: $weakened branch buffers made weaker"

# DELAY CELLS
# A leaf that is still early on its smallest buffer, at the slew target,
# and below a branch that could not be weakened takes a one-size buffer in
# front of its own. The buffer takes the place of the nearest decap cell
# of the same width, so no cell moves. At most three are stacked. The new
# wires have no extracted parasitics yet, so each leaf is taken 30 ps past
# its floor.
set decaps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_decap_4"} { lappend decaps $inst }
}

proc nearest_decap {x y} {
    set best ""
    set nearest 0
    foreach decap $::decaps {
        lassign [$decap getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $nearest} {
            set best $decap
            set nearest $distance
        }
    }
    return [list $best $nearest]
}

# a buf_1 in front of a clock buffer, in the nearest decap cell's place
proc insert_delay {buffer} {
    global decaps delays touched block
    lassign [$buffer getLocation] x y
    lassign [nearest_decap $x $y] decap distance
    if {$decap eq "" || $distance > 40000} {
        puts "eco: no decap cell near [$buffer getName] for a delay"
        return ""
    }
    set decaps [lsearch -all -inline -not -exact $decaps $decap]
    lassign [$decap getLocation] dx dy
    set orient [$decap getOrient]
    odb::dbInst_destroy $decap
    set name leaf_delay$delays
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
    $delay setOrient $orient
    $delay setLocation $dx $dy
    $delay setPlacementStatus FIRM
    set input [$buffer findITerm A]
    set parent [$input getNet]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    $input disconnect
    $input connect $net
    $buffer setDoNotTouch $kept
    [$delay findITerm A] connect $parent
    [$delay findITerm X] connect $net
    lappend touched $parent $net
    incr delays
    return $delay
}

set delays 0
set arrivals [register_arrivals]
set early_leaves {}
dict for {name arrival} $arrivals {
    if {$arrival >= [pin_floor [get_pins $name]]} continue
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    dict set early_leaves [$net getName] $net
}
set early_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [[[sta::sta_to_db_pin $pin] getNet] getName]
    if {[dict exists $early_leaves $name]} { dict lappend early_pins $name $pin }
}
dict for {leaf_name leaf} $early_leaves {
    set pins [dict get $early_pins $leaf_name]
    set leaf_driver [driver_of $leaf]
    if {$leaf_driver eq "" || ![string match sg13g2_buf_* [[$leaf_driver getMaster] getName]]} continue
    foreach step {1 2 3} {
        if {[floor_margin $pins] >= 0.03} break
        set delay [insert_delay $leaf_driver]
        if {$delay eq ""} break
        set leaf_driver $delay
        puts [format "eco: %s in front of %s, earliest margin %.3f" [$delay getName] $leaf_name [floor_margin $pins]]
    }
}
puts "eco: $delays delay buffers in front of early leaves"

# SRAM CLOCKS
# Each SRAM takes its clock 0.6 to 1.1 ns ahead of the registers' mean at
# slow. One that routing left further ahead has its own two feed buffers
# made weaker, one size at a time, and then delays in front of them, until
# it lies within 1.05 ns.
set arrivals [register_arrivals]
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [get_property $pin instance]
    if {![string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
    set feeds {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach level {1 2} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sram_clock* [$driver getName]]} break
        lappend feeds $driver
        set net [[$driver findITerm A] getNet]
    }
    foreach feed $feeds {
        # the tree step keeps these buffers from repair
        $feed setDoNotTouch 0
        while {$mean - [late_arrival $pin] > 1.05 && [dict exists $smaller [[$feed getMaster] getName]]} {
            set size [[$feed getMaster] getName]
            $feed swapMaster [[ord::get_db] findMaster [dict get $smaller $size]]
            if {[slow_slew $pin] > $max_slew || $mean - [late_arrival $pin] < 0.65} {
                $feed swapMaster [[ord::get_db] findMaster $size]
                break
            }
            lappend touched [[$feed findITerm X] getNet] [[$feed findITerm A] getNet]
        }
        $feed setDoNotTouch 1
    }
    set far [lindex $feeds end]
    foreach step {1 2} {
        if {$far eq "" || $mean - [late_arrival $pin] <= 1.05} break
        set delay [insert_delay $far]
        if {$delay eq ""} break
        if {$mean - [late_arrival $pin] < 0.65} {
            error "eco: a delay puts [get_full_name $inst] under 0.65 ns ahead of the mean"
        }
        set far $delay
    }
    puts [format "eco: %s clocked %.3f ns ahead of the mean" [get_full_name $inst] [expr {$mean - [late_arrival $pin]}]]
}

# ROUTES
# The changed buffers' pins moved, so their nets are routed again.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source flow/layers.tcl
global_route -start_incremental
foreach net [lsort -unique [concat $touched $relinked]] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $reports/drc.rpt
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose -report_file_name $reports/check_placement.txt

# RESULTS
write_db $out/fwt.odb
write_def $out/fwt.def

# REPORTS
extract_parasitics -for_timing
report_worst_slack -max -digits 3 > $reports/slack.txt
report_tns -max -digits 3 >> $reports/slack.txt
report_worst_slack -min -digits 3 >> $reports/slack.txt
report_tns -min -digits 3 >> $reports/slack.txt
set arrivals [register_arrivals]
puts [format "eco: core_clk registers %.3f to %.3f ns at slow after the change" \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
