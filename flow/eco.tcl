# Timing repair on the routed layout

set eco_corners {slow fast}
set eco_sdc $::env(TIMING_SDC)
source [file join [file dirname [info script]] eco_load.tcl]

# Time the routed wires as extracted
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Note where every cell stands, to find the nets that the repair touches
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
# Trim, repair and route again in rounds: each round times the wires that
# the last one routed, so that the trims of the SRAM clock leaves and of the
# register branches act on the routed wires of their own changes, until every
# SRAM clock lead lies SRAM_CLOCK_RETRIM_MARGIN inside the window and every
# register within REGISTER_CLOCK_RETRIM_LIMIT of the mean, or for
# ECO_CLOCK_ROUNDS rounds
proc eco_clock_open {} {
    lassign $::env(SRAM_CLOCK_WINDOW) low high
    set margin $::env(SRAM_CLOCK_RETRIM_MARGIN)
    set open 0
    unset_timing_derate
    dict for {leaf lead} [leaf_leads [sram_clock_leaves [sram_clock_pin_list]]] {
        if {$lead < $low + $margin || $lead > $high - $margin} { incr open }
    }
    set mean [register_mean_arrival]
    foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_register_clock"] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        if {abs([get_property $pin arrival_max_rise] - $mean) > $::env(REGISTER_CLOCK_RETRIM_LIMIT)} { incr open }
    }
    read_sdc $::env(TIMING_SDC)
    set_propagated_clock [all_clocks]
    return $open
}
for {set eco_round 1} {$eco_round <= $::env(ECO_CLOCK_ROUNDS)} {incr eco_round} {
    puts "eco: round $eco_round"
    remove_fillers
    set before [cell_places $block]

    # Trim the SRAM clock leads on the extracted wires
    source [file join [file dirname [info script]] sram_clock_retrim.tcl]

    # Trim the branches of registers that lie wholly early or late
    source [file join [file dirname [info script]] register_clock_retrim.tcl]

    if {$eco_round == 1} {
        # Put a buffer back between each input port and the gates and flops that it
        # reaches directly. Repair takes port buffers out where slack allows, and a
        # port that meets logic with no buffer between fails sign-off's electrical
        # check; scan_in[0] reaches the scan input of a reset synchronizer's flop.
        set port_buffers 0
        foreach bterm [$block getBTerms] {
            set net [$bterm getNet]
            if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            set gates {}
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[regexp {^sg13g2_(buf|inv|antenna)} [$master getName]]} continue
                lappend gates [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
            if {![llength $gates]} continue
            set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $gates \
                -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers]
            if {[catch {$buffer getName} name]} { set name [get_full_name $buffer] }
            set_dont_touch [get_cells $name]
            incr port_buffers
        }
        puts "eco: $port_buffers input ports given a buffer before their logic"

        # Likewise put a buffer between each output port and the gate or flop
        # that drives it directly, such as a scan output's gate
        set output_buffers 0
        foreach bterm [$block getBTerms] {
            set net [$bterm getNet]
            if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [regexp {^sg13g2_(buf|inv|tie)} [[[$driver getInst] getMaster] getName]]} continue
            set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
                -buffer_name output_buffer_$output_buffers -net_name output_buffer_net_$output_buffers]
            if {[catch {$buffer getName} name]} { set name [get_full_name $buffer] }
            set_dont_touch [get_cells $name]
            incr output_buffers
        }
        puts "eco: $output_buffers output ports given a buffer after their logic"
    }

    # Repair hold, and setup where hold buffers cost it, on the extracted wires
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -verbose
    repair_timing -setup -verbose
    detailed_placement
    check_placement -verbose

    # Take the wires off every net of a new, resized or moved cell, and route them again
    set touched {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: $changed cells new or changed, [dict size $touched] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DRC) -verbose 1

    # Fill the rows again and join every new cell to the supplies
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    # Time the new wires
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_SPEF)
    read_spef $::env(ECO_SPEF)
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3

    set open [eco_clock_open]
    puts "eco: round $eco_round: $open SRAM clock leaves and registers outside their aims"
    if {!$open} break
}

# Report the SRAM clock leads on the new wires
unset_timing_derate
dict for {leaf lead} [leaf_leads $retrim_leaves] {
    puts [format "sram clock lead: %-36s %.3f ns" $leaf $lead]
}
write_db $::env(ECO_OUTPUT)
