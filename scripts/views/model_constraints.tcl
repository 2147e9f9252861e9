# Constraints of a model session

# Read the wires, the constraints, and the wires again for the loads that they set
proc read_model_constraints {spef sdc} {
    read_spef $spef
    set ::clock_tree_built 1

    # Leave out each driving cell, also in files that the constraints source, because its delay would count into every arc
    rename ::set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} { incr ::views_dropped }
    read_sdc $sdc
    rename ::set_driving_cell {}
    rename ::views_set_driving_cell ::set_driving_cell

    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    read_spef $spef
}

# Kinds of check that each clock puts on the inputs that reach a recovery or removal check, as {port {clock {kind ...}}}
proc reset_checks {} {
    set found [dict create]
    foreach end [find_timing_paths -from [all_inputs] -path_group asynchronous -path_delay min_max \
        -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
        if {[$end check_role] in {recovery removal}} { dict set found [get_full_name [[[$end path] start_path] pin]] {} }
    }
    dict for {port clocks} $found {
        foreach end [find_timing_paths -from [get_ports $port] -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
            if {[$end target_clk] eq "NULL"} continue
            set clock [get_name [$end target_clk]]
            dict lappend clocks $clock [$end check_role]
            dict set clocks $clock [lsort -unique [dict get $clocks $clock]]
        }
        dict set found $port $clocks
    }
    return $found
}
