# dmap detailed routing on the global route's guides

set ::clock_tree_built 1
source flow/setup.tcl
file mkdir $::env(REPORT_DIR)
set_propagated_clock [all_clocks]

# guides
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route

# route
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
flow_hook route_check

write_db $::env(OUTPUT_DB)
