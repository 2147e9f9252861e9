# Timing repair behind the clock tree

# Drop the SRAM pin latencies that asked for the SRAM clock lead
unset_clock_latency $::sram_clock_pins

# Take the tree cells that the row of macros would have crossed twice to
# their driver's side
source [file join [file dirname [info script]] clock_row_crossings.tcl]

# Trim each SRAM clock pin's lead where the tree missed it
source [file join [file dirname [info script]] sram_clock_trim.tcl]

# Read the constraints again, so that the port budgets count from the
# registers' mean clock arrival in the built tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Make the followers that miss the hold margin scan flops again
source [file join [file dirname [info script]] scan_follower_revert.tcl]

# Repair setup and hold at both corners, padding only the hold ends that
# miss the margin
repair_timing_helper -hold_missed_only

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
