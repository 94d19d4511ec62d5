# Congestion map of the global-route stage's database
# The map is drawn from a fresh global route of that database, with the stage's own layer
# settings, so that the stage itself does not need to keep its guides.
source flow/lib/common.tcl

load_stage grt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set reports $::build/grt
global_route -allow_congestion -congestion_report_file $reports/congestion_map_overflow.rpt
source flow/lib/congestion.tcl
