# Flat synthesis of bandaisan_mtr for gatesyn

# Read the run's settings
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_OUT)
set sources $::env(RTL_FILES)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros $::env(MACRO_NAMES)
file mkdir $out

set_thread_count $::env(THREADS)

# Read the slow corner, the standard cells first for their units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the layers so that wires come from the process, not a wire-load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $sram/lef/$macro.lef
}

# Keep scan, test and special cells for the later steps
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}

# Keep every register of the text, stored in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build each reset synchronizer as a module of its own, in place, so that the
# test-mode bypass stays one multiplexer and the raw reset pin reaches only
# the synchronizer's stages and that multiplexer. Built flat, the core
# reset's bypass was given a glitch-free form with the pin and the last stage
# in a gate of their own, which the functional mode's case analysis cannot
# cut, and the pin then reached the clock gates and 749 other registers.
set_keep_hierarchy -in_place {reset_sync_both reset_sync}

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep the instantiated clock gates, also those held open
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

synthesize -effort high -stages $out/stages
report_results
report_cell_usage
file mkdir $out/netlist
write_netlist $out/netlist/$top.v

# Write the equivalence job, run from the synthesis folder against the reference
set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
    lappend libraries $sram/lib/${macro}_slow_1p08V_125C.lib
}
set job [open $out/equiv.yaml w]
puts $job "input_paths:"
puts $job "  - \['reference/ref.v', 'reference/ref.v.boxes'\]"
puts $job "  - \['netlist/$top.v', 'reference/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libraries { format '%s' $lib }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_core', 'clk_fabric'\]"
puts $job "control_rule: off"
puts $job "hints: \['stages'\]"
puts $job "budget_wall_s: 1800"
close $job
