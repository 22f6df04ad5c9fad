# dmap clock tree, with the port budgets moved onto it and timing repaired at both corners

source flow/setup.tcl
source flow/scan.tcl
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
# Each macro gets a buffer of its own beside its clock pin, fed from a tree buffer of its clock.
# The lead is judged at the fast corner, where hold binds, against the registers that drive or
# read the macro. A tap is moved only while the move brings the lead nearer its aim, because
# the wire to a far tap costs more than its distance says.
proc register_clock_pins {cells} {
    set clock_pins {}
    foreach cell $cells {
        if {[string match {*DFF*} [get_property $cell ref_name]] || [string match {SDF*} [get_property $cell ref_name]]} {
            lappend clock_pins [get_pins -of_objects $cell -filter "name == CLK"]
        }
    }
    lsort -unique $clock_pins
}

proc neighbour_clock_pins {macro} {
    set name [$macro getName]
    set starts [get_fanin -flat -startpoints_only -only_cells -to [get_pins -quiet "$name/*_in*"]]
    set ends [get_fanout -flat -endpoints_only -only_cells -from [get_pins -quiet "$name/rd_out*"]]
    register_clock_pins [concat $starts $ends]
}

proc arrival {pin property} {
    get_property [get_pins $pin] $property
}

proc macro_lead {entry property} {
    set macro [dict get $entry macro]
    set flops [mean [lmap pin [dict get $entry neighbours] {get_property $pin $property}]]
    expr {$flops - [arrival "[$macro getName]/clk" $property]}
}

# tree buffers with their root and their arrival at the fast corner
proc collect_taps {} {
    set ::taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf* [$inst getName]]} {
            lappend ::taps [list $inst [tree_root [[$inst findITerm Y] getNet]] \
                [arrival "[$inst getName]/Y" arrival_min_rise]]
        }
    }
}

# The cost counts one um of wire like half a ps of missed arrival.
proc pick_tap {root x y target {skip {}}} {
    set best ""
    set best_cost 1e12
    foreach tap $::taps {
        lassign $tap inst tap_root arrival
        if {$tap_root ne $root || [$inst getName] in $skip} {
            continue
        }
        lassign [$inst getLocation] tap_x tap_y
        set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
        set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
        if {$cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    return $best
}

proc hang {buffer tap} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[[lindex $tap 0] findITerm Y] getNet]
}

set lead_aim $::env(MACRO_CLOCK_LEAD)
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set macro_entries {}
set index 0
foreach entry $macro_clocks {
    lassign $entry macro root
    set pin_box [[$macro findITerm clk] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    [$buffer findITerm Y] connect $net
    [$macro findITerm clk] connect $net
    set outside [expr {$x <= [[$macro getBBox] xMin] ? -4 : 4}]
    $buffer setLocation [expr {$x + [ord::microns_to_dbu $outside]}] $y
    $buffer setPlacementStatus PLACED
    lappend macro_entries [dict create macro $macro buffer $buffer root $root x $x y $y tap {}]
    incr index
}
detailed_placement
estimate_parasitics -placement
set flop_arrival [mean [lmap pin [register_clock_pins [all_registers -edge_triggered -clock clk]] {get_property $pin arrival_min_rise}]]

# first taps, from the mean register arrival less the lead and the buffer's own delay
collect_taps
set updated {}
foreach entry $macro_entries {
    dict set entry neighbours [neighbour_clock_pins [dict get $entry macro]]
    set tap [pick_tap [dict get $entry root] [dict get $entry x] [dict get $entry y] [expr {$flop_arrival - $lead_aim - 15.0}]]
    hang [dict get $entry buffer] $tap
    dict set entry tap $tap
    lappend updated $entry
}
set macro_entries $updated

# The lead is aimed 10 ps over its floor, and a tap moves only if the move gains. A far tap
# gave one bank 146 ps of wire at the slow corner, which doubled its lead there and broke
# setup into it, so no move may take the slow lead over MACRO_CLOCK_LEAD_SLOW_LIMIT.
proc tune_macro_taps {entries} {
    collect_taps
    set aim [expr {$::env(MACRO_CLOCK_LEAD) + 10.0}]
    for {set round 0} {$round < $::env(MACRO_TAP_ROUNDS)} {incr round} {
        estimate_parasitics -placement
        set moved 0
        set updated {}
        foreach entry $entries {
            set lead [macro_lead $entry arrival_min_rise]
            set miss [expr {$aim - $lead}]
            set old_tap [dict get $entry tap]
            set old_arrival [arrival "[[lindex $old_tap 0] getName]/Y" arrival_min_rise]
            if {abs($miss) > 8.0} {
                set tap [pick_tap [dict get $entry root] [dict get $entry x] [dict get $entry y] \
                    [expr {$old_arrival - $miss}] [list [[lindex $old_tap 0] getName]]]
                hang [dict get $entry buffer] $tap
                estimate_parasitics -placement
                set slow_lead [macro_lead $entry arrival_max_rise]
                if {abs($aim - [macro_lead $entry arrival_min_rise]) < abs($miss) && $slow_lead <= $::env(MACRO_CLOCK_LEAD_SLOW_LIMIT)} {
                    dict set entry tap $tap
                    incr moved
                } else {
                    hang [dict get $entry buffer] $old_tap
                }
            }
            lappend updated $entry
        }
        set entries $updated
        puts "cts: round $round moved $moved macro clock taps"
        if {$moved == 0} {
            break
        }
    }
    return $entries
}
set macro_entries [tune_macro_taps $macro_entries]

# chains by clock leaf
reorder_scan_chains $::env(SCAN_CHAINS)
estimate_parasitics -placement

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

# Setup repair moves register clocks a little where a path misses narrowly, which left some
# macros under their lead at TAPS = 10, so the taps are tuned once more and the macro
# branches are then kept out of repair's reach.
set macro_entries [tune_macro_taps $macro_entries]
foreach entry $macro_entries {
    [dict get $entry buffer] setDoNotTouch 1
    [[[dict get $entry buffer] findITerm Y] getNet] setDoNotTouch 1
}
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# clock report
# Late arrivals come from the slow corner and early ones from the fast corner. Port registers
# are held to the mean arrival of their clock, as the port budgets count from it.
set report [open $::env(REPORT_DIR)/clock_lead.txt w]
set port_registers [dict create \
    clk [register_clock_pins [concat \
        [get_fanout -flat -endpoints_only -only_cells -from [get_ports {s_axis_*}]] \
        [get_fanin -flat -startpoints_only -only_cells -to [get_ports {m_axis_*}]]]] \
    pclk [register_clock_pins [concat \
        [get_fanout -flat -endpoints_only -only_cells -from [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]] \
        [get_fanin -flat -startpoints_only -only_cells -to [get_ports {apb_prdata* apb_pready apb_pslverr}]]]]]
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    foreach clock {clk pclk} {
        set arrivals [lmap pin [register_clock_pins [all_registers -edge_triggered -clock $clock]] {get_property $pin $property}]
        set mean_arrival [mean $arrivals]
        set offsets [lmap pin [dict get $port_registers $clock] {expr {abs([get_property $pin $property] - $mean_arrival)}}]
        puts $report [format "%s %s: registers %.1f ps mean, %.1f to %.1f ps; %d port registers at most %.1f ps off the mean" \
            $corner $clock $mean_arrival [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [llength $offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    set leads [lmap entry $macro_entries {macro_lead $entry $property}]
    puts $report [format "%s: macro lead over their own registers %.1f ps mean, %.1f to %.1f ps" $corner \
        [mean $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
foreach entry $macro_entries {
    puts $report [format "macro %s: lead %.1f ps slow, %.1f ps fast, over %d registers" [[dict get $entry macro] getName] \
        [macro_lead $entry arrival_max_rise] [macro_lead $entry arrival_min_rise] [llength [dict get $entry neighbours]]]
}
set hold_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
puts $report "hold buffers: $hold_buffers"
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
