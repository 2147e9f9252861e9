# Setup repair after detailed placement

# Let neighbouring SRAM pins of one polarity share a tie cell
source [file join [file dirname [info script]] tie_pairs.tcl]

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
