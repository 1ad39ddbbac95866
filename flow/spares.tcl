# SPARE CELLS
# Clusters of spare cells for metal-only changes, laid over the logic bands
# on a grid that puts a cluster centre within about 200 um of every logic
# cell. Every input is tied low by the cluster's own tie cells and every
# output is left open. Logic spares and ties are marked dont_touch, so that
# repair and resizing keep them. The spare flops stay free, because a
# dont_touch flop stops the clock tree builder. Their clock is tied low, so
# they join neither a chain nor the tree.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLUSTER
# Chosen from the synthesized netlist's cell counts (see the specification).
set spare_mix {
    sg13g2_inv_1 2  sg13g2_buf_2 2  sg13g2_nand2_1 2  sg13g2_nor2_1 2
    sg13g2_a22oi_1 2  sg13g2_a21oi_1 1  sg13g2_o21ai_1 2  sg13g2_xnor2_1 1
    sg13g2_xor2_1 1  sg13g2_and2_1 1  sg13g2_or2_1 1  sg13g2_mux2_1 1
    sg13g2_sdfrbpq_1 2
}
set spare_flop sg13g2_sdfrbpq_1
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8
set reach 210.0

# CHANNELS
# The soft blockages between the branch buffers mark the channels, which
# carry the wires between the bands and take no spares.
set channels {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $channels]} {
    error "spares: no channel blockages found"
}

proc overlaps {box others} {
    lassign $box left bottom right top
    foreach other $others {
        lassign $other other_left other_bottom other_right other_top
        if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
            return 1
        }
    }
    return 0
}

# BANDS AND GAPS
# Rows are grouped into rectangles of abutting rows with the same extent.
# Those that cross the whole core are the logic bands, named from north to
# south. The others lie between the SRAMs of rows R3 and R4, where the
# placer also puts logic, or are the channels.
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set bands {}
set gaps {}
dict for {extent spans} $segments {
    lassign $extent left right
    set runs {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $runs] && [lindex $runs end 1] == $low} {
            lset runs end 1 $high
        } else {
            lappend runs [list $low $high]
        }
    }
    foreach run $runs {
        set box [list $left [lindex $run 0] $right [lindex $run 1]]
        if {$left == [$core xMin] && $right == [$core xMax]} {
            lappend bands $box
        } elseif {![overlaps $box $channels]} {
            lappend gaps $box
        }
    }
}
set bands [lsort -integer -decreasing -index 1 $bands]
if {[llength $bands] != 3} {
    error "spares: found [llength $bands] logic bands, expected 3"
}
set gaps [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $gaps]]

# GRID
# A rectangle is split into the fewest cells of a grid whose half diagonal
# stays within the reach, and a cluster sits at the centre of each.
proc grid {box reach} {
    lassign $box left bottom right top
    set width [expr {$right - $left}]
    set height [expr {$top - $bottom}]
    set best {}
    for {set rows 1} {$rows <= 8} {incr rows} {
        set half_height [expr {$height / (2.0 * $rows)}]
        if {$half_height >= $reach} {
            continue
        }
        set columns [expr {int(ceil($width / (2.0 * sqrt($reach ** 2 - $half_height ** 2))))}]
        if {![llength $best] || $rows * $columns <= [lindex $best 0] * [lindex $best 1]} {
            set best [list $rows $columns]
        }
    }
    lassign $best rows columns
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list $row $column \
                [expr {int($left + $width * (2 * $column + 1) / (2.0 * $columns))}] \
                [expr {int($bottom + $height * (2 * $row + 1) / (2.0 * $rows))}]]
        }
    }
    return $points
}

# CLUSTER CENTRES
set reach_dbu [expr {$reach * $dbu}]
set centres {}
foreach box $bands name {A B C} {
    foreach point [grid $box $reach_dbu] {
        lassign $point row column x y
        lappend centres [list [format "%s%d_%02d" $name $row $column] $x $y]
    }
}
set gap_index 0
foreach box $gaps {
    foreach point [grid $box $reach_dbu] {
        lassign $point row column x y
        lappend centres [list [format "G%02d" $gap_index] $x $y]
        incr gap_index
    }
}

# CELLS
# A cluster is laid out in three rows of cells around its centre, from the
# row below the centre up. The later detailed placement legalizes it with
# the logic around it.
proc row_at {block y} {
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y && $y < [$box yMax]} {
            set best $row
            break
        }
    }
    return $best
}

set spare_count 0
set tie_count 0
foreach centre $centres {
    lassign $centre cluster x y
    set instances {}
    set inputs {}
    foreach {name count} $spare_mix {
        set master [$db findMaster $name]
        set short [string map {sg13g2_ ""} $name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_${short}_$index]
            lappend instances $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    lappend inputs $iterm
                }
            }
            incr spare_count
        }
    }

    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$tie_index]
        set net [odb::dbNet_create $block spare_${cluster}_low_$tie_index]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend instances $tie
        incr tie_index
        incr tie_count
    }

    foreach inst $instances {
        if {[[$inst getMaster] getName] ne $spare_flop} {
            $inst setDoNotTouch 1
        }
    }

    set total 0
    foreach inst $instances {
        incr total [[$inst getMaster] getWidth]
    }
    set row_width [expr {$total / 3}]
    set row [row_at $block $y]
    if {$row eq ""} {
        error "spares: no row at the centre of cluster $cluster"
    }
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    set left [expr {$x - $row_width / 2}]
    set left [expr {[$core xMin] + ($left - [$core xMin]) / $site * $site}]
    set bottom [[$row getBBox] yMin]
    set place_x $left
    set line 0
    foreach inst $instances {
        if {$place_x - $left >= $row_width && $line < 2} {
            incr line
            set place_x $left
        }
        set line_row [row_at $block [expr {$bottom + $line * $height}]]
        $inst setOrient [$line_row getOrient]
        $inst setLocation $place_x [[$line_row getBBox] yMin]
        $inst setPlacementStatus PLACED
        incr place_x [[$inst getMaster] getWidth]
    }
}
global_connect
puts "spares: [llength $centres] clusters, $spare_count spare cells, $tie_count tie cells"
