# Corners, layout and constraints of an ECO round

# Read the corners named in eco_corners, the layout and the constraints in eco_sdc
define_corners {*}$eco_corners
foreach corner $eco_corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract with each via's resistance from the technology LEF, as sign-off
# extracts, so that the repair times the wires as sign-off does
source [file join [file dirname [info script]] lef_vias.tcl]
set_lef_via_resistance $::env(TECH_LEF)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_thread_count $::env(NUM_CORES)
