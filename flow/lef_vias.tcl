# Via resistance of the technology LEF

# Set each cut layer's resistance to the technology LEF's. The platform's
# layer settings for estimates give Via1 to Via4 and the top vias a tenth of
# the LEF's figures, and extraction takes them from the database.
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
        puts "vias: [$layer getName] [dict get $stated [$layer getName]] ohm a cut"
    }
}
