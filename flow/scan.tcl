source flow/setup.tcl

set out $::env(STAGE_DIR)
file mkdir $out/reports

read_db $::env(FLOORPLAN_DB)
read_sdc constraints/fwt_func.sdc

# FIRST PLACEMENT
# The chains are ordered by this placement. Timing comes later, with the
# chains in place.
global_placement -density 0.60
write_db $out/global.odb

# SHIFT-CLOCK GROUPS
# A flop belongs to the group whose clock mux drives it, through clock gates
# and buffers. The register port's mux passes scan_clk[3] in test mode, so
# its flops are in group 3.
set block [ord::get_db_block]
set db [ord::get_db]

proc clock_group {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return -1
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[regexp {g_group\\?\[(\d)\\?\]\.u_clock_mux} $name -> group]} {
            return $group
        }
        if {[string match *u_reg_clock_mux* $name]} {
            return 3
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return -1
        }
    }
    return -1
}

set table [open $out/flops.tsv w]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    puts $table [join [list [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
        [clock_group $clock] [$clock getName]] \t]
}
close $table

# ORDER
# The chains start at the scan pins on the south edge.
set start [[$block findBTerm {scan_in[0]}] getBBox]
set order [expr {[info exists ::env(SCAN_GROUP_ORDER)] ? $::env(SCAN_GROUP_ORDER) : "0,1,2,3"}]
exec python3 flow/scan_chains.py --flops $out/flops.tsv --plan $out/plan.txt --json $out/chains.json \
    --group-order $order --start [expr {[$start xMin] / 1000.0}] [expr {[$start yMin] / 1000.0}] >@ stdout

# STITCH
# Each flop's scan data takes the previous flop's output. At a change of
# group a lockup latch, transparent while the launching clock is low and
# never reset, holds the bit for the later shift clock.
set lockup [$db findMaster sg13g2_dllrq_1]
set high_master [$db findMaster sg13g2_tiehi]
set previous ""
set chain -1
set unloaded {}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc end_chain {chain net} {
    # The RTL drives scan_out through a buffer from a tie cell: the buffer
    # now takes the chain's last bit.
    set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] has no buffer to take the chain"
    }
    set input [$driver findITerm A]
    lappend ::unloaded [$input getNet]
    $input disconnect
    $input connect $net
}

foreach line [split [string trim [read [open $out/plan.txt]]] \n] {
    lassign [split $line " "] kind name launcher
    switch $kind {
        chain {
            if {$chain >= 0} {
                end_chain $chain $previous
            }
            set chain $name
            set port [$block findBTerm "scan_in\[$chain\]"]
            set previous [$port getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
                $port connect $previous
            }
        }
        lockup {
            set flop [$block findInst $launcher]
            set latch [odb::dbInst_create $block $lockup $name]
            set tie [odb::dbInst_create $block $high_master ${name}_tie]
            set high [odb::dbNet_create $block ${name}_high]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            lassign [$flop getLocation] x y
            foreach inst [list $latch $tie] {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
            set previous [output_net $latch Q]
        }
        flop {
            set flop [$block findInst $name]
            set data [$flop findITerm SCD]
            $data disconnect
            $data connect $previous
            set previous [output_net $flop Q]
        }
    }
}
end_chain $chain $previous

# The tie that held scan data low until now drives nothing.
set low [$block findNet scan_data_low]
if {[llength [$low getITerms]] > 1} {
    error "[expr {[llength [$low getITerms]] - 1}] scan inputs are still tied low"
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $low
# So does the RTL's tie behind the scan_out buffers.
foreach net [lsort -unique $unloaded] {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

# RESULTS
write_db $out/fwt.odb
write_def $out/fwt.def
