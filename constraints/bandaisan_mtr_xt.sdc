# Bandaisan-MTR extended-temperature constraints

# Read the base constraints beside this file
source [file join [file dirname [file normalize [info script]]] bandaisan_mtr.sdc]

# Tighten hold uncertainty on both clocks
set_clock_uncertainty -hold 0.06 [get_clocks {clk_core clk_fabric}]

# Tighten the transition limits
set_max_transition 0.7 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]
