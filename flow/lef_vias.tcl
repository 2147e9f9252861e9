# Via resistance of the technology LEF

# Set each cut layer's resistance to the technology LEF's, where the flow's layer settings left another
proc set_lef_via_resistance {tech_lef} {
    set file [open $tech_lef]
    set text [read $file]
    close $file
    set stated [dict create]
    foreach {whole layer body} [regexp -all -inline -line -- {^\s*LAYER\s+(\w+)\s*\n((?:.*\n)*?)\s*END\s+\1\M} $text] {
        foreach line [split $body \n] {
            if {[regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([-\d.eE+]+)} $line -> ohms]} {
                dict set stated $layer $ohms
                break
            }
        }
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "CUT" || ![dict exists $stated [$layer getName]]} continue
        $layer setResistance [dict get $stated [$layer getName]]
        puts "views: [$layer getName] [dict get $stated [$layer getName]] ohm a cut"
    }
}
