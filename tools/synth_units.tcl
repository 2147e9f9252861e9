# Synthesis of bandaisan_mtr for counting only: the units of the block keep
# their hierarchy in place, so that cells and area can be given by unit.
# Its netlist is not used by layout.

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_OUT)
set sources $::env(RTL_FILES)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros $::env(MACRO_NAMES)
file mkdir $out

set_thread_count $::env(THREADS)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $sram/lef/$macro.lef
}

# The same cells and register policy as the layout's synthesis
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units counted apart, each built where it stands
set_keep_hierarchy -in_place $::env(UNIT_MODULES)

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

synthesize
report_results
report_cell_usage
