# Global route congestion of the placed design

set_thread_count $::env(THREADS)
read_db $::env(LAYOUT_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT)
