# Global routing capacity

# Keep more of Metal2 and Metal3 free for the detailed router, which spends
# most of its time on pin access there, and less of the upper layers.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# The repair after global routing pads only the hold ends that miss the
# margin, as the repair behind the tree does, and changes no cell on a path
# that meets setup (GLOBAL_ROUTE_REPAIR_ARGS)
if {[info procs repair_timing_helper] ne "" && [info procs repair_timing_all_ends] eq ""} {
    rename repair_timing_helper repair_timing_all_ends
    proc repair_timing_helper {args} { repair_timing_all_ends {*}$args {*}$::env(GLOBAL_ROUTE_REPAIR_ARGS) }
}
