# dmap global routing, with setup and hold repaired on its wires

set ::clock_tree_built 1
source flow/setup.tcl
source flow/macro_taps.tcl
file mkdir $::env(REPORT_DIR)
set_propagated_clock [all_clocks]

# route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

# repair
# The port budgets count from the mean clock arrival, read again here on the routed wires.
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
check_macro_taps global_route $::env(MACRO_TAP_PAIR_LIMIT)
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion.rpt

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(REPORT_DIR)/setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(REPORT_DIR)/hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $::env(OUTPUT_DB)
