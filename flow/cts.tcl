# dmap clock tree, with the port budgets moved onto it and timing repaired at both corners

source flow/setup.tcl
file mkdir $::env(REPORT_DIR)

# tree
# Clock wires are estimated on M5, where the tree runs, rather than at the kit's average,
# which would double their resistance.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# repair
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# macro clock lead
# The macros should see the clock ahead of the flops around them; this reports by how much.
proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}
set macro_pins [get_pins -of_objects [get_cells * -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set flop_pins [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "name == CLK"]
set report [open $::env(REPORT_DIR)/clock_lead.txt w]
# Late arrivals come from the slow corner and early ones from the fast corner.
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set macros [mean [lmap pin $macro_pins {get_property $pin $property}]]
    set flops [mean [lmap pin $flop_pins {get_property $pin $property}]]
    puts $report [format "%s: macro clock pins %.1f ps, flop clock pins %.1f ps, lead %.1f ps" $corner $macros $flops [expr {$flops - $macros}]]
}
close $report

# reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(REPORT_DIR)/setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(REPORT_DIR)/hold.txt
report_clock_skew > $::env(REPORT_DIR)/skew.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
