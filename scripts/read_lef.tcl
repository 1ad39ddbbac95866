if {[catch {
    read_lef $::env(TECH_LEF)
    read_lef $::env(LEF)
} message]} {
    puts "read-back: fwt.lef: $message"
    exit 1
}
set master [[ord::get_db] findMaster fwt]
if {$master eq "NULL"} {
    puts "read-back: fwt.lef: no macro fwt"
    exit 1
}

proc box {kind name shape} {
    if {[$shape isVia]} {
        set layer "via:[[$shape getTechVia] getName]"
    } else {
        set layer [[$shape getTechLayer] getName]
    }
    format "%s\t%s\t%s\t%d\t%d\t%d\t%d" $kind $name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

set dump [open $::env(DUMP) w]
puts $dump "macro\t[$master getType]\t[$master getWidth]\t[$master getHeight]\t[[ord::get_db] getDbuPerMicron]"
foreach term [$master getMTerms] {
    puts $dump "term\t[$term getName]\t[$term getSigType]\t[$term getIoType]"
    foreach pin [$term getMPins] {
        foreach shape [$pin getGeometry] {
            puts $dump [box pin [$term getName] $shape]
        }
    }
}
foreach shape [$master getObstructions] {
    puts $dump [box obs - $shape]
}
close $dump
puts "read-back: fwt.lef done"
