# Macro rows

source [file join [file dirname [info script]] lookup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set centre [expr {($core_left + $core_right) / 2}]
set gap [expr {round($::env(MACRO_GAP) * $dbu)}]
set mixed_gap [expr {round($::env(MACRO_MIXED_GAP) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# Find each row's macros and group them between the gaps
foreach row {south middle north} {
    set groups($row) {{}}
    set height($row) 0
    foreach entry $::env(MACRO_ROW_[string toupper $row]) {
        if {$entry eq "gap"} {
            lappend groups($row) {}
            continue
        }
        lassign [split $entry :] path facing
        set inst [find_macro $path]
        set faces($inst) $facing
        lset groups($row) end [concat [lindex $groups($row) end] [list $inst]]
        set height($row) [expr {max($height($row), [[$inst getMaster] getHeight])}]
    }
}

# Put the south and north rows flush with the core and split the height
# left between the two channels in the planned ratio
set free [expr {$core_top - $core_bottom - $height(south) - $height(middle) - $height(north)}]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set lower [expr {round($::env(MACRO_CHANNEL_SPLIT) * $free / $row_pitch) * $row_pitch}]
set middle_bottom [expr {$core_bottom + $height(south) + $lower}]

# Find the edge that holds a macro's signal pins in its own frame
proc pin_edge {master} {
    set low 0
    set high 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box yMin] < [$master getHeight] / 2} { incr low } else { incr high }
            }
        }
    }
    expr {$low >= $high ? "S" : "N"}
}

# Place each row's groups with equal gaps between them and at both ends, so
# that the row stays symmetric about the centre line and the width that the
# row leaves goes to the vertical paths between the channels
foreach row {south middle north} {
    set width 0
    foreach group $groups($row) {
        set last ""
        foreach inst $group {
            incr width [[$inst getMaster] getWidth]
            if {$last ne "" && [[$inst getMaster] getName] ne $last} { incr width $mixed_gap }
            set last [[$inst getMaster] getName]
        }
    }
    set spacing [expr {($core_right - $core_left - $width) / ([llength $groups($row)] + 1)}]
    if {$spacing < $gap - 10} {
        error "row $row leaves gaps of [expr {double($spacing) / $dbu}] um"
    }

    set x [expr {$core_left + $spacing}]
    foreach group $groups($row) {
        set x [expr {$x - $x % 10}]
        set last ""
        foreach inst $group {
            set master [$inst getMaster]
            # Macros of one kind abut; macros of two kinds keep their edge wells apart
            if {$last ne "" && [$master getName] ne $last} { incr x $mixed_gap }
            set last [$master getName]
            # Turn the pins to the planned side, mirror the east half
            set orient [expr {[pin_edge $master] eq $faces($inst) ? "R0" : "MX"}]
            if {$x + [$master getWidth] / 2 > $centre + 1} {
                set orient [dict get {R0 MY MX R180} $orient]
            }
            # Line up the pin edges of the middle row
            switch $row {
                south { set y $core_bottom }
                north { set y [expr {$core_top - [$master getHeight]}] }
                middle {
                    set y $middle_bottom
                    if {$faces($inst) eq "N"} { incr y [expr {$height(middle) - [$master getHeight]}] }
                }
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            odb::dbBlockage_create $block [expr {max($x - $halo, $core_left)}] [expr {max($y - $halo, $core_bottom)}] \
                [expr {min($x + [$master getWidth] + $halo, $core_right)}] [expr {min($y + [$master getHeight] + $halo, $core_top)}]
            puts [format "macro %-40s %-5s at %9.2f %8.2f" [$inst getName] $orient \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr x [$master getWidth]
        }
        incr x $spacing
    }
}
