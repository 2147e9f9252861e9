# Extended-temperature ECO on the final layout

set measure_corner [expr {[info exists ::env(XT_MEASURE_CORNER)] ? $::env(XT_MEASURE_CORNER) : ""}]
set corners [expr {$measure_corner eq "" ? {slow fast} : [list $measure_corner]}]

# Read the corners, the layout and the tighter constraints
set eco_corners $corners
set eco_sdc $::env(XT_SDC)
source [file join [file dirname [info script]] eco_load.tcl]
set dbu [$block getDbUnitsPerMicron]

# Time the routed wires as the base extracted them
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF_IN)
}

# Count the nets over their transition limit and the failing hold ends at each corner
proc slew_nets {corner} {
    with_output_to_variable text {report_check_types -max_slew -violators -scenes $corner -digits 3}
    set nets {}
    set worst 0.0
    set pins 0
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} continue
        incr pins
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        dict set nets [expr {[llength $net] ? [get_full_name $net] : $name}] 1
        set worst [expr {max($worst, $slew)}]
    }
    if {$pins != [regexp -all {VIOLATED} $text]} { error "slew_nets: unread lines in the transition report at $corner" }
    if {[dict size $nets]} { puts "  over the limit at $corner: [lrange [dict keys $nets] 0 9]" }
    list [dict size $nets] $worst
}

proc worst_slack {corner side} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { return none }
    format %+.3f [get_property $path slack]
}

proc failing_hold_ends {corner} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $path slack] < 0} { dict set ends [get_full_name [get_property $path endpoint]] 1 }
    }
    dict size $ends
}

proc measure {label} {
    foreach corner $::corners {
        lassign [slew_nets $corner] slew_count slew_worst
        set hold_ends [failing_hold_ends $corner]
        set setup [worst_slack $corner max]
        set hold [worst_slack $corner min]
        set slew_text [expr {$slew_count ? [format " (worst slew %.3f ns)" $slew_worst] : ""}]
        puts [format "%s: corner %s: %d nets over their transition limit%s, %d hold ends failing, setup %s ns, hold %s ns" \
            $label $corner $slew_count $slew_text $hold_ends $setup $hold]
        dict set ::figures $label $corner [list $slew_count $hold_ends $setup $hold]
    }
}

# Measure the layout alone and stop, one corner at a time
if {$measure_corner ne ""} {
    measure "measure: mode $::env(CONSTRAINT_MODE)"
    exit 0
}
measure before

# Note each cell's master, place and connections, to find what the repair changes
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $states
}

# Count the cells added, resized, moved and removed, and the nets whose pins changed or moved
proc compare_states {before after} {
    set counts [dict create added 0 resized 0 moved 0 removed 0]
    set touched [dict create]
    dict for {name state} $after {
        lassign $state master location orient pins
        if {![dict exists $before $name]} {
            dict incr counts added
            foreach net [dict values $pins] { dict set touched $net 1 }
            continue
        }
        if {[dict get $before $name] eq $state} continue
        lassign [dict get $before $name] old_master old_location old_orient old_pins
        if {$master ne $old_master} { dict incr counts resized }
        if {$location ne $old_location || $orient ne $old_orient} { dict incr counts moved }
        if {$master ne $old_master || $location ne $old_location || $orient ne $old_orient} {
            foreach net [concat [dict values $pins] [dict values $old_pins]] { dict set touched $net 1 }
            continue
        }
        foreach pin [lsort -unique [concat [dict keys $pins] [dict keys $old_pins]]] {
            set net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
            set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
            if {$net ne $old_net} { dict set touched $net 1 ; dict set touched $old_net 1 }
        }
    }
    dict for {name state} $before {
        if {[dict exists $after $name]} continue
        dict incr counts removed
        foreach net [dict values [lindex $state 3]] { dict set touched $net 1 }
    }
    dict set counts nets [dict keys $touched]
    return $counts
}

remove_fillers
set base [cell_states $block]

# Keep the clock tree as it is
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set_dont_touch [$net getName]
    incr clock_nets
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set_dont_touch [[$iterm getInst] getName] }
    }
}
puts "eco: $clock_nets clock nets and their drivers kept"

# Repair in rounds on extracted wires until both corners meet the limits
define_process_corner -ext_model_index 0 X
set rerouted 0
set clock_rerouted 0
set markers 0
set slew_open 1
set hold_open 1
for {set round 1} {$round <= 3} {incr round} {
    set start [cell_states $block]

    # Repair transitions, then hold at both corners, and setup only where that costs it
    # The repair aims 20% under the limits: sign-off read a transition of
    # 0.716 ns at the far end of a 185 um net that this stage read at 0.626 ns
    # (14% less), which 10% under the limit left in place. The hold repair pads
    # only the ends that miss its margin, and a later round repairs only what
    # the last one left, but hold always follows a transition repair, which
    # can speed up a hold cell.
    global_route -start_incremental
    if {$slew_open} { repair_design -slew_margin 20 -verbose }
    if {$slew_open || $hold_open} { repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -verbose }
    repair_timing -setup -skip_last_gasp -skip_cell_moves -skip_pin_swap -skip_remap -skip_gate_cloning -verbose

    # Legalize with the base's unchanged cells locked, so that only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base $name]} continue
        lassign [dict get $base $name] master
        if {$master ne [[$inst getMaster] getName] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Take the wires off every net whose pins changed or moved in this round
    set change [compare_states $start [cell_states $block]]
    set nets 0
    foreach name [dict get $change nets] {
        set net [$block findNet $name]
        if {$name eq "" || $net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr nets
        if {[$net getSigType] eq "CLOCK"} { incr clock_rerouted }
    }
    incr rerouted $nets
    puts [format "eco: round %d: %d added, %d resized, %d moved, %d removed, %d nets to route again" $round \
        [dict get $change added] [dict get $change resized] [dict get $change moved] [dict get $change removed] $nets]

    # Route the touched nets again
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DRC) -verbose 1
    set channel [open $::env(ECO_DRC)]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel

    # Time the new wires at both corners
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_SPEF)
    foreach corner $corners {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
    measure round$round
    set slew_open 0
    set hold_open 0
    dict for {corner values} [dict get $figures round$round] {
        lassign $values slew_count hold_ends setup hold
        incr slew_open $slew_count
        incr hold_open [expr {$hold_ends + ($hold ne "none" && $hold < $::env(ECO_HOLD_MARGIN))}]
    }
    if {$slew_open + $hold_open == 0} break
}

# Count the change against the base
set change [compare_states $base [cell_states $block]]
set base_cells [dict size $base]
set added [dict get $change added]
set resized [dict get $change resized]
set moved [dict get $change moved]
puts [format "eco: %d instances in the base, %d added, %d resized, %d moved, %d removed, %d nets routed again (%d clock nets)" \
    $base_cells $added $resized $moved [dict get $change removed] $rerouted $clock_rerouted]

# Fill the rows again and join every new cell to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
measure after

# Measure the hold cells against the standard cell area
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $::env(HOLD_CELL_NAMES) [$inst getName]] || [string match $::env(HOLD_CELL_MASTERS) [$master getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]

# Hold the change to its allowances
set failed {}
set added_share [expr {100.0 * ($added + $resized) / $base_cells}]
set moved_share [expr {100.0 * $moved / $base_cells}]
puts [format "eco: %.3f%% of the base's instances added or resized (allowed 3%%), %.3f%% moved (allowed 1%%)" $added_share $moved_share]
puts [format "eco: hold cells %.0f um2, %.2f%% of %.0f um2 of standard cells (allowed under 2%%)" $hold_area $hold_share $cell_area]
puts "eco: $markers router violations"
if {$added_share > 3.0} { lappend failed added }
if {$moved_share > 1.0} { lappend failed moved }
if {$hold_share >= 2.0} { lappend failed hold_cells }
if {$markers > 0} { lappend failed router }
dict for {corner values} [dict get $figures after] {
    lassign $values slew_count hold_ends setup hold
    if {$slew_count > 0} { lappend failed transition/$corner }
    if {$hold_ends > 0} { lappend failed hold/$corner }
    if {$setup ne "none" && $setup < 0} { lappend failed setup/$corner }
}

write_db $::env(ECO_OUTPUT)
write_sdc $::env(ECO_SDC_OUT)
if {[llength $failed]} {
    puts "eco: FAIL $failed"
    exit 1
}
puts "eco: every allowance met"
