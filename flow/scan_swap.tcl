# SCAN TWINS
# Every flop is replaced by its scan twin under the same name, with the same
# connections. The kit has no command for it before the grid exists, so the
# database is edited: a flop without a twin stops the run.
set block [ord::get_db_block]
set db [ord::get_db]
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
    error "scan_en has no net"
}

# Scan data stays low until the chains are stitched after global placement.
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_tie_low]
set low [odb::dbNet_create $block scan_data_low]
[$tie findITerm L_LO] connect $low

set swapped 0
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    set master [[$inst getMaster] getName]
    set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} $master]]
    if {$twin eq "NULL"} {
        error "[$inst getName] ($master) has no scan twin"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
    [$scan findITerm SCD] connect $low
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    error "$left flops are left without a scan twin"
}
puts "scan: swapped $swapped flops for their scan twins"
