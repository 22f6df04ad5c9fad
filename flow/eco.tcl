# dmap timing ECO on the routed database, judged on extracted wires

set ::clock_tree_built 1
source flow/setup.tcl
source flow/macro_taps.tcl
file mkdir $::env(REPORT_DIR)
file delete -force $::env(REPORT_DIR)/route_drc.rpt
set_propagated_clock [all_clocks]

proc extract {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef $::env(REPORT_DIR)/eco.spef
    write_spef $spef
    read_parasitics $spef
}

proc slacks {} {
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# routed timing
extract
lassign [slacks] setup_before hold_before
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# port buffers
# Placement keeps the port buffers out of repair's reach, but here they may be sized: where a
# chain end moved after the tree, a scan_out buffer was left driving 200 um of wire.
set block [ord::get_db_block]
set port_buffers {}
foreach port [$block getBTerms] {
    if {[$port getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$port getNet] getITerms] {
        if {[[$iterm getInst] isDoNotTouch]} {
            [$iterm getInst] setDoNotTouch 0
            lappend port_buffers [$iterm getInst]
        }
    }
}

# hold buffers that the extraction shows needless
# Hold repair on the placement and global-route estimates pads ends that the routed layout
# no longer needs: in release 1.4 the interpolation's result registers kept 36 ps or more of
# hold slack at FF behind buffers that cost 57 ps of setup at SS (run 026). A hold buffer goes
# where its ends keep HOLD_RECOVERY ps of hold slack without it, taking its delay at SS, the
# larger, from their worst slack at either corner.
global_route -start_incremental
set removed 0
set hold_buffers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name]} {
        continue
    }
    incr hold_buffers
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    set delay [expr {max([get_property $output arrival_max_rise] - [get_property $input arrival_max_rise], \
        [get_property $output arrival_max_fall] - [get_property $input arrival_max_fall])}]
    if {[get_property $output slack_min] - $delay >= $::env(HOLD_RECOVERY)} {
        remove_buffers $name
        incr removed
    }
}
puts "eco: $removed of $hold_buffers hold buffers removed"

# repair
source flow/clock_balance.tcl
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_hold
detailed_placement
check_macro_taps eco $::env(MACRO_TAP_PAIR_LIMIT)
check_placement
global_route -end_incremental
foreach inst $port_buffers {
    $inst setDoNotTouch 1
}
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
flow_hook route_check
extract

# reports
lassign [slacks] setup_after hold_after
puts [format "eco: after, setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(REPORT_DIR)/setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(REPORT_DIR)/hold.txt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORT_DIR)/electrical.txt
set cells [lsearch -all -inline -not -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] {*TAPCELL*}]
set cells [lsearch -all -inline -glob $cells {*_ASAP7_75t_*}]
puts [format "eco: %d of %d standard cells SLVT, %.1f%%" [llength [lsearch -all -glob $cells *_SL]] [llength $cells] \
    [expr {100.0 * [llength [lsearch -all -glob $cells *_SL]] / [llength $cells]}]]
report_tns -digits 1
report_design_area

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
