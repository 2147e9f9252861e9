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
set retrim_routed $retrim_before

# A leaf can only be delayed, so a leaf that leads by too little is moved
# earlier at the buffers above it that feed SRAM clock pins and no
# register, whose size leaves the register mean as it is. Each such feeder
# of a leaf near an edge, from the top of its chain down, takes the buffer
# of SRAM_CLOCK_RETRIM_FEEDER_CELLS that leaves the least lead under it
# least short of SRAM_CLOCK_RETRIM_MARGIN above the window's low edge (to
# 2 ps), and of those the one that keeps every lead under it closest to the
# middle of the window. The leaf trim below then delays the leaves that
# still lead by too much, in the coarser steps of a leaf's cells.
proc sram_clock_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}
proc sram_clock_only {inst} {
    global sram_clock_only_seen
    set name [$inst getName]
    if {[info exists sram_clock_only_seen($name)]} { return $sram_clock_only_seen($name) }
    set only 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
            if {![$sink isInputSignal]} continue
            set load [$sink getInst]
            if {[[$load getMaster] isBlock]} continue
            if {![regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]] || ![sram_clock_only $load]} { set only 0 }
        }
    }
    set sram_clock_only_seen($name) $only
    return $only
}
# Return the feeders of a leaf, from the top of its chain down
proc sram_clock_feeders {leaf} {
    set feeders {}
    set inst [[ord::get_db_block] findInst $leaf]
    while 1 {
        set net [sram_clock_input_net $inst]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
        set inst [[$net getFirstOutput] getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || ![sram_clock_only $inst]} break
        set feeders [linsert $feeders 0 [$inst getName]]
    }
    return $feeders
}
set retrim_feeder_cells $::env(SRAM_CLOCK_RETRIM_FEEDER_CELLS)
set retrim_feeders {}
set retrim_feeders_resized 0
dict for {leaf lead} $retrim_before {
    if {$lead >= $window_low + $retrim_margin && $lead <= $window_high - $retrim_margin} continue
    foreach feeder [sram_clock_feeders $leaf] {
        if {$feeder ni $retrim_feeders} { lappend retrim_feeders $feeder }
    }
}
foreach feeder $retrim_feeders {
    set under [dict create]
    dict for {leaf pins} $retrim_leaves {
        if {$feeder in [sram_clock_feeders $leaf]} { dict set under $leaf $pins }
    }
    set feeder_inst [[ord::get_db_block] findInst $feeder]
    set feeder_was [[$feeder_inst getMaster] getName]
    set feeder_best {}
    foreach cell $retrim_feeder_cells {
        replace_cell $feeder $cell
        set leads [dict values [leaf_leads $under]]
        set least [::tcl::mathfunc::min {*}$leads]
        set greatest [::tcl::mathfunc::max {*}$leads]
        set short [expr {int(max(0.0, $window_low + $retrim_margin - $least) / 0.002)}]
        set over [expr {max(abs($least - $retrim_aim), abs($greatest - $retrim_aim))}]
        if {![llength $feeder_best] || $short < [lindex $feeder_best 1] ||
            ($short == [lindex $feeder_best 1] && $over < [lindex $feeder_best 2])} {
            set feeder_best [list $cell $short $over $least $greatest]
        }
    }
    replace_cell $feeder [lindex $feeder_best 0]
    if {[lindex $feeder_best 0] ne $feeder_was} { incr retrim_feeders_resized }
    puts [format "sram clock retrim: feeder %-36s %-14s -> %-14s least lead under it %.3f ns, greatest %.3f ns, %d leaves" \
        $feeder $feeder_was [lindex $feeder_best 0] [lindex $feeder_best 3] \
        [lindex $feeder_best 4] [dict size $under]]
}
# A feeder that leaves a lead under it short of the margin at its largest
# size is taken out, so that its leaves hang one buffer higher up the tree,
# where that brings the least lead under it closer to the window and no lead
# more than SRAM_CLOCK_RETRIM_REACH past its high edge, which the delay cells
# of the leaf trim below take back. Where the least lead is still inside the
# window, the feeder is taken out only if every lead under it stays inside,
# since the leaf cells' steps are too coarse to take back a small overshoot.
set retrim_reach $::env(SRAM_CLOCK_RETRIM_REACH)
set retrim_feeders_removed 0
foreach feeder $retrim_feeders {
    set feeder_inst [[ord::get_db_block] findInst $feeder]
    if {$feeder_inst eq "NULL"} continue
    set under [dict create]
    dict for {leaf pins} $retrim_leaves {
        if {$feeder in [sram_clock_feeders $leaf]} { dict set under $leaf $pins }
    }
    set leads [dict values [leaf_leads $under]]
    set least [::tcl::mathfunc::min {*}$leads]
    if {$least >= $window_low + $retrim_margin} continue
    begin_trial
    remove_buffers [list $feeder]
    set leads_now [dict values [leaf_leads $under]]
    set least_now [::tcl::mathfunc::min {*}$leads_now]
    set greatest_now [::tcl::mathfunc::max {*}$leads_now]
    set reach_allowed [expr {$least < $window_low ? $retrim_reach : 0.0}]
    if {$least_now > $least && $greatest_now <= $window_high + $reach_allowed} {
        end_trial -keep
        incr retrim_feeders_removed
        set kept "taken out"
    } else {
        end_trial -undo
        set kept "kept"
    }
    puts [format "sram clock retrim: feeder %-36s %s, least lead under it %.3f ns, without it %.3f ns (greatest %.3f ns)" \
        $feeder $kept $least $least_now $greatest_now]
}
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
        [dict get $retrim_routed $leaf] [dict get $retrim_after $leaf] [join $pins " "]]
}
puts "sram clock retrim: [llength $retrim_feeders] feeders tried, $retrim_feeders_resized resized, $retrim_feeders_removed taken out, [dict size $retrim_off] of [dict size $retrim_leaves] leaves within $retrim_margin ns of an edge tried again"

# Restore the derates of the constraints for the repair that follows
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
