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
