# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 runs north-south and TopMetal2 east-west, 10 um wide with a pair
# every 50 um, so the current from the five edge taps spreads over a mesh
# of about 0.1 ohm a square. The VDD and VSS lines stand 15 um apart, which
# keeps TM2.bR (5 um beside lines over 5 um wide) with room to spare. The
# TopMetal2 straps are also the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 50.0 -offset 12.5 -spacing 15.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 50.0 -offset 12.5 -spacing 15.0

# The rails join TopMetal1 through stacks only two cuts wide, so that a strap
# blocks two Metal2 and Metal4 tracks for the signals and not the 10 um
# under it.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs have no rails and take their supply on Metal4 lines that run
# across the whole macro. Metal5 straps cross them and meet TopMetal1 above.
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0 -spacing 9.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# SUPPLY TAPS
# The chip grid feeds each rail at 15, 50 and 85% of the north edge and at
# 30 and 70% of the south edge, on the rail's outermost TopMetal2 line.
# Sign-off takes these points as its supply sources.
set die [$block getDieArea]
set width [expr {[$die dx] / 1000.0}]
set lines {}
foreach net {VDD VSS} {
    set north {}
    set south {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
            if {$north eq "" || $y > $north} { set north $y }
            if {$south eq "" || $y < $south} { set south $y }
        }
    }
    foreach share {0.15 0.50 0.85} {
        lappend lines [format "%s TopMetal2 %.3f %.3f" $net [expr {$share * $width}] $north]
    }
    foreach share {0.30 0.70} {
        lappend lines [format "%s TopMetal2 %.3f %.3f" $net [expr {$share * $width}] $south]
    }
}
set taps [open $out/taps.txt w]
puts $taps [join $lines \n]
close $taps
