# dmap clock tree, with the port budgets moved onto it and timing repaired at both corners

source flow/setup.tcl
file mkdir $::env(REPORT_DIR)

set block [ord::get_db_block]

proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

# The net at the top of a buffered clock net, where the tree builder started.
proc tree_root {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# macros off the tree
# The macros are taken off their clock net while the tree is built for the flops, and are
# hung on it afterwards at a point that runs the planned lead ahead of the flops. That pays
# most of the macros' input hold and gives the table read more time.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend macro_clocks [list $inst [[$pin getNet] getName]]
        $pin disconnect
    }
}

# tree
# Clock wires are estimated on M5, where the tree runs, rather than at the kit's average,
# which would double their resistance.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macros on an early branch
# Each macro gets a buffer of its own beside its clock pin, fed from a tree buffer of its
# clock. The tap is picked by its arrival and distance, then picked again from the lead that
# the macro actually gets, because the wire to a far tap costs more than its distance says.
set flop_pins [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "name == CLK"]
set flop_arrival [mean [lmap pin $flop_pins {get_property $pin arrival_max_rise}]]
set macro_target [expr {$flop_arrival - $::env(MACRO_CLOCK_LEAD)}]
set taps {}
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        set arrival [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise]
        lappend taps [list $inst [tree_root [[$inst findITerm Y] getNet]] $arrival]
    }
}

proc pick_tap {root x y target} {
    set best ""
    set best_cost 1e12
    foreach tap $::taps {
        lassign $tap inst tap_root arrival
        if {$tap_root ne $root} {
            continue
        }
        lassign [$inst getLocation] tap_x tap_y
        set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
        # One um of wire counts like half a ps of missed lead.
        set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
        if {$cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    return $best
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set macro_buffers {}
set index 0
foreach entry $macro_clocks {
    lassign $entry macro root
    set pin_box [[$macro findITerm clk] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set tap [pick_tap $root $x $y [expr {$macro_target - 30.0}]]
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    [$buffer findITerm A] connect [[[lindex $tap 0] findITerm Y] getNet]
    [$buffer findITerm Y] connect $net
    [$macro findITerm clk] connect $net
    set outside [expr {$x <= [[$macro getBBox] xMin] ? -4 : 4}]
    $buffer setLocation [expr {$x + [ord::microns_to_dbu $outside]}] $y
    $buffer setPlacementStatus PLACED
    lappend macro_buffers [list $macro $buffer $root $x $y [lindex $tap 2]]
    incr index
}
detailed_placement
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set moved 0
    set updated {}
    foreach entry $macro_buffers {
        lassign $entry macro buffer root x y tap_arrival
        set arrival [get_property [get_pins "[$macro getName]/clk"] arrival_max_rise]
        set miss [expr {$arrival - $macro_target}]
        if {abs($miss) > 10.0} {
            set tap [pick_tap $root $x $y [expr {$tap_arrival - $miss}]]
            set source [[[lindex $tap 0] findITerm Y] getNet]
            if {$source ne [[$buffer findITerm A] getNet]} {
                [$buffer findITerm A] disconnect
                [$buffer findITerm A] connect $source
                set tap_arrival [lindex $tap 2]
                incr moved
            }
        }
        lappend updated [list $macro $buffer $root $x $y $tap_arrival]
    }
    set macro_buffers $updated
    puts "cts: round $round moved $moved macro clock taps"
    if {$moved == 0} {
        break
    }
}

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
