# SRAM clock lead trim on the routed wires

# The tree stage trims each SRAM clock leaf on estimated wires, and routing
# then moves a lead by -0.04 to +0.08 ns, more than the 0.2 to 0.3 ns window
# leaves. Each leaf whose routed lead falls within SRAM_CLOCK_RETRIM_MARGIN
# of an edge of the window takes the cell, of SRAM_CLOCK_RETRIM_CELLS, that
# brings it closest to the middle. The extracted wires stay in use, and the
# nets of a changed leaf are routed again with the rest of the ECO.
source [file join [file dirname [info script]] sram_clock_leaves.tcl]
lassign $::env(SRAM_CLOCK_WINDOW) window_low window_high
set retrim_margin $::env(SRAM_CLOCK_RETRIM_MARGIN)
set retrim_cells $::env(SRAM_CLOCK_RETRIM_CELLS)
set retrim_aim [expr {($window_low + $window_high) / 2.0}]

# Time the tree without derates, as the clock figures are judged
unset_timing_derate
set retrim_leaves [sram_clock_leaves [sram_clock_pin_list]]
set retrim_before [leaf_leads $retrim_leaves]

# Try every cell on the leaves near an edge, and keep the closest to the middle
set retrim_off [dict create]
dict for {leaf lead} $retrim_before {
    if {$lead < $window_low + $retrim_margin || $lead > $window_high - $retrim_margin} {
        dict set retrim_off $leaf [dict get $retrim_leaves $leaf]
    }
}
set retrim_best [dict create]
foreach cell $retrim_cells {
    foreach leaf [dict keys $retrim_off] {
        replace_cell $leaf $cell
    }
    dict for {leaf lead} [leaf_leads $retrim_off] {
        set miss [expr {abs($lead - $retrim_aim)}]
        if {![dict exists $retrim_best $leaf] || $miss < [lindex [dict get $retrim_best $leaf] 1]} {
            dict set retrim_best $leaf [list $cell $miss]
        }
    }
}
dict for {leaf choice} $retrim_best {
    replace_cell $leaf [lindex $choice 0]
}

# Report each leaf before and after
set retrim_after [leaf_leads $retrim_leaves]
dict for {leaf pins} $retrim_leaves {
    set cell [[[[ord::get_db_block] findInst $leaf] getMaster] getName]
    puts [format "sram clock retrim: %-36s %-22s %.3f -> %.3f ns  %s" $leaf $cell \
        [dict get $retrim_before $leaf] [dict get $retrim_after $leaf] [join $pins " "]]
}
puts "sram clock retrim: [dict size $retrim_off] of [dict size $retrim_leaves] leaves within $retrim_margin ns of an edge tried again"

# Restore the derates of the constraints for the repair that follows
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
