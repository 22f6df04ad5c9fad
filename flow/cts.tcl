# dmap clock tree, with the port budgets moved onto it and timing repaired at both corners

source flow/setup.tcl
source flow/scan.tcl
source flow/macro_taps.tcl
file mkdir $::env(REPORT_DIR)

set block [ord::get_db_block]

proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

# macros on an early branch
# Each macro is clocked through a gate of its own. A tree built through those gates to an
# early target delays every register by the macros' lead instead (insertion delay 555 ps
# against 446 ps at SS in trial u1), so the gates are taken off the clock net while the tree
# is built for the registers, and then tapped from the tree where it runs ahead of the
# registers around each macro.
set macros {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        lappend macro_gates $gate
        [$gate findITerm CLK] disconnect
    }
}

# tree
# Clock wires are estimated on M5, where the tree runs, rather than at the kit's average,
# which would double their resistance. The layout hook adds the tool's own tree options: a
# skew limit of CLOCK_SKEW_LIMIT, which holds the registers together and keeps repair from
# spending skew on data paths, and the macros' pin latency built as skew.
set_wire_rc -clock -layer M5
set ::tree_options {}
flow_hook clock_tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    {*}$::tree_options
set_propagated_clock [all_clocks]

# register tree delay
# The macros' branch takes a fixed delay from the clock port (gate, tap buffer, wire and pin
# buffer), so in a block whose register tree is shallow the macros cannot lead by the plan's
# 60 ps at FF from any tap. The cells of REGISTER_TREE_DELAY then stand between the clock port
# and the tree's root, and the macros' taps start ahead of them, at the port. Every register
# path shares the added delay, so the tree's spread and the port budgets, which count from the
# registers' mean arrival, keep their figures.
set clock_port_net [[$block findBTerm clk] getNet]
set tree_root ""
foreach iterm [$clock_port_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^clkbuf_0_clk$} [[$iterm getInst] getName]]} {
        set tree_root [$iterm getInst]
    }
}
if {[llength $::env(REGISTER_TREE_DELAY)] > 0 && $tree_root eq ""} {
    error "cts: no root buffer of the clk tree on the clock port's net"
}
foreach cell $::env(REGISTER_TREE_DELAY) {
    insert_buffer -buffer_cell $cell -load_pins [get_pins "[$tree_root getName]/A"] \
        -buffer_name register_delay -net_name register_delay_net
}
if {[llength $::env(REGISTER_TREE_DELAY)] > 0} {
    puts "cts: [llength $::env(REGISTER_TREE_DELAY)] cells ahead of the register tree's root"
}
estimate_parasitics -placement

proc register_clock_pins {cells} {
    set clock_pins {}
    foreach cell $cells {
        if {[string match {*DFF*} [get_property $cell ref_name]] || [string match {SDF*} [get_property $cell ref_name]]} {
            lappend clock_pins [get_pins -of_objects $cell -filter "name == CLK"]
        }
    }
    lsort -unique $clock_pins
}

# the registers that drive a macro's inputs or read its outputs
proc neighbour_clock_pins {macro} {
    set name [$macro getName]
    set starts [get_fanin -flat -startpoints_only -only_cells -to [get_pins -quiet "$name/*_in*"]]
    set ends [get_fanout -flat -endpoints_only -only_cells -from [get_pins -quiet "$name/rd_out*"]]
    register_clock_pins [concat $starts $ends]
}
foreach macro $macros {
    set ::neighbours([$macro getName]) [neighbour_clock_pins $macro]
}

# macro gate taps
# Each gate is fed at a buffer of the ungated clk tree above its leaves and drives a buffer of
# its own to the macro,
# so that its macro runs ahead of the registers around it: MACRO_CLOCK_LEAD at the slow corner,
# and at least MACRO_CLOCK_LEAD_FAST at the fast corner, where the macros' input hold binds.
# The delay from a tap to the macro pin grows with the distance, so the taps are tried: for
# each gate the MACRO_TAP_TRIES buffers within MACRO_TAP_RADIUS um whose arrival plus a delay
# guessed from MACRO_GATE_DELAY and the distance comes nearest the slow target, and the gate
# keeps the one whose macro meets the fast floor and comes nearest the slow target.
proc macro_lead {macro neighbours property} {
    set flops [mean [lmap pin $neighbours {get_property $pin $property}]]
    expr {$flops - [get_property [get_pins "[$macro getName]/clk"] $property]}
}
proc clock_driver {inst} {
    set output [[[$inst findITerm A] getNet] getFirstOutput]
    expr {$output eq "NULL" ? "" : [$output getInst]}
}

set tree_buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clkbuf_.*_clk$} $name] && ![string match *_pclk $name] && ![string match *leaf* $name] && [clock_driver $inst] ne ""} {
        lappend tree_buffers $inst
    }
}

# tap copies
# A tap on a tree buffer loads it after the builder has balanced the tree, and delays every
# register below it: in release 1.3 the taps delayed the west half of the tree by 13 ps and the
# rest by 5 to 8 ps, and the register spread grew from 15.3 to 23.5 ps. The taps therefore hang
# on copies of the tree buffers from the root down to the chosen one, placed beside the
# originals, and the tree itself gains only one input on the clock port's net. The copies are
# of the tap cell, whatever the original's size, as they drive the taps.
set tap_master [[ord::get_db] findMaster $::env(MACRO_TAP_CELL)]

proc tap_source {buffer} {
    set name [$buffer getName]
    if {![info exists ::tap_copies($name)]} {
        set parent [clock_driver $buffer]
        if {$parent eq ""} {
            set feed [[$buffer findITerm A] getNet]
        } elseif {[string match register_delay* [$parent getName]]} {
            set feed $::clock_port_net
        } else {
            set feed [[[tap_source $parent] findITerm Y] getNet]
        }
        set block [ord::get_db_block]
        set level [string range $name 7 end-4]
        set copy [odb::dbInst_create $block $::tap_master "clkbuf_macro_$level"]
        set net [odb::dbNet_create $block "clknet_macro_$level"]
        $net setSigType CLOCK
        [$copy findITerm A] connect $feed
        [$copy findITerm Y] connect $net
        $copy setLocation [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]
        $copy setPlacementStatus PLACED
        set ::tap_copies($name) $copy
    }
    return $::tap_copies($name)
}

proc remove_idle_tap_copies {} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach name [array names ::tap_copies] {
            set net [[$::tap_copies($name) findITerm Y] getNet]
            if {[llength [$net getITerms]] == 1} {
                odb::dbInst_destroy $::tap_copies($name)
                odb::dbNet_destroy $net
                unset ::tap_copies($name)
                set removed 1
            }
        }
    }
}

# The gate stands part of the way from the tree to its macro (MACRO_TAP_SPLIT), and within
# MACRO_TAP_REACH um of the macro's clock pin, with its tap buffer beside it. Its first place,
# beside the clock pin, marks the macro's end of the way.
proc tap {driver buffer gate} {
    set input [$gate findITerm CLK]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    remove_idle_tap_copies
    set source [tap_source $buffer]
    $input connect [[$source findITerm Y] getNet]
    lassign $::gate_home([$gate getName]) home_x home_y
    set distance [ord::dbu_to_microns [expr {abs($home_x - [[$source getBBox] xMin]) + abs($home_y - [[$source getBBox] yMin])}]]
    set split [expr {max($::env(MACRO_TAP_SPLIT), 1 - $::env(MACRO_TAP_REACH) / max($distance, 1.0))}]
    set x [expr {round((1 - $split) * [[$source getBBox] xMin] + $split * $home_x)}]
    set y [expr {round((1 - $split) * [[$source getBBox] yMin] + $split * $home_y)}]

    # A point over a macro goes to the macro's nearer side, where legalizing would put it.
    set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
    set width [expr {[[$gate getMaster] getWidth] + [[$driver getMaster] getWidth]}]
    foreach macro $::macros {
        set box [$macro getBBox]
        set left [expr {[$box xMin] - $halo - $width}]
        set right [expr {[$box xMax] + $halo}]
        if {$x > $left && $x < $right && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
            set x [expr {$x - $left < $right - $x ? $left : $right}]
        }
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $driver setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
}

set radius [ord::microns_to_dbu $::env(MACRO_TAP_RADIUS)]
# The tap buffer follows its gate, so that while a macro idles its gate stops the buffer and
# the long wire to the macro as well. The wire ends at a small pin buffer where the gate stood,
# which drives the macro's 25 fF clock pin with a sharp edge.
set pin_master [[ord::get_db] findMaster $::env(MACRO_PIN_CELL)]
set drivers {}
foreach gate $macro_gates macro $macros {
    set index [llength $drivers]
    set ::gate_home([$gate getName]) [list [[$gate getBBox] xMin] [[$gate getBBox] yMin]]
    set driver [odb::dbInst_create $block $::tap_master "macro_tap_$index"]
    set net [odb::dbNet_create $block "macro_tap_net_$index"]
    $net setSigType CLOCK
    set pin_buffer [odb::dbInst_create $block $pin_master "macro_pin_$index"]
    set pin_net [odb::dbNet_create $block "macro_pin_net_$index"]
    $pin_net setSigType CLOCK
    set clock_pin [$macro findITerm clk]
    set gated [$clock_pin getNet]
    $clock_pin disconnect
    [$driver findITerm A] connect $gated
    [$driver findITerm Y] connect $net
    [$pin_buffer findITerm A] connect $net
    [$pin_buffer findITerm Y] connect $pin_net
    $clock_pin connect $pin_net
    $pin_buffer setLocation {*}$::gate_home([$gate getName])
    $pin_buffer setPlacementStatus PLACED
    $driver setPlacementStatus PLACED
    lappend drivers $driver
}

# A gate tapped early in a round sees lighter copies than the later taps leave, so the gates are
# tried again, for up to MACRO_TAP_ROUNDS rounds, until none changes its tap. A tap that misses
# the fast floor ranks behind every tap that meets it, and while the best tap misses it, the
# buffer above that tap is tried too.
set choices {}
for {set round 1} {$round <= $::env(MACRO_TAP_ROUNDS)} {incr round} {
    set last_choices $choices
    set choices {}
    set report {}
    foreach gate $macro_gates macro $macros driver $drivers {
        set flops $::neighbours([$macro getName])
        set target [expr {[mean [lmap pin $flops {get_property $pin arrival_max_rise}]] - $::env(MACRO_CLOCK_LEAD)}]
        set candidates {}
        lassign $::gate_home([$gate getName]) home_x home_y
        foreach buffer $tree_buffers {
            set distance [expr {abs([[$buffer getBBox] xMin] - $home_x) + abs([[$buffer getBBox] yMin] - $home_y)}]
            if {$distance <= $radius} {
                set delay [expr {$::env(MACRO_GATE_DELAY) + $::env(MACRO_TAP_WIRE_DELAY) * [ord::dbu_to_microns $distance]}]
                set arrival [get_property [get_pins "[$buffer getName]/Y"] arrival_max_rise]
                lappend candidates [list [expr {abs($arrival + $delay - $target)}] $buffer]
            }
        }
        if {[llength $candidates] == 0} {
            error "cts: no clock tree buffer within $::env(MACRO_TAP_RADIUS) um of [$gate getName]"
        }

        set best {}
        set best_score {}
        set tries [lmap candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$::env(MACRO_TAP_TRIES) - 1}]] {lindex $candidate 1}]
        while {[llength $tries]} {
            set tries [lassign $tries buffer]
            tap $driver $buffer $gate
            estimate_parasitics -placement
            set slow [macro_lead $macro $flops arrival_max_rise]
            set fast [macro_lead $macro $flops arrival_min_rise]
            set score [expr {abs($slow - $::env(MACRO_CLOCK_LEAD))}]
            if {$fast < $::env(MACRO_CLOCK_LEAD_FAST)} {
                set score [expr {1000 + $::env(MACRO_CLOCK_LEAD_FAST) - $fast}]
            }
            if {$best eq "" || $score < $best_score} {
                set best $buffer
                set best_score $score
                set best_leads [list $slow $fast]
            }
            set above [clock_driver $best]
            if {[llength $tries] == 0 && $best_score >= 1000 && $above in $tree_buffers && ![info exists tried_above($best)]} {
                set tried_above($best) 1
                lappend tries $above
            }
        }
        array unset tried_above
        tap $driver $best $gate
        lappend choices $best
        lappend report [format "cts: %s tapped from %s, lead %.1f ps slow, %.1f ps fast" [$gate getName] [$best getName] {*}$best_leads]
    }
    if {$choices eq $last_choices} {
        break
    }
}
puts [join $report "\n"]
puts "cts: taps chosen in [expr {min($round, $::env(MACRO_TAP_ROUNDS))}] rounds"
remove_idle_tap_copies
puts "cts: [array size ::tap_copies] tree buffers copied for the macro taps"
estimate_parasitics -placement

# Late arrivals come from the slow corner and early ones from the fast corner. Port registers
# are held to the mean arrival of their clock, as the port budgets count from it.
proc report_tree {file stage macros} {
    set port_registers [dict create \
        clk [register_clock_pins [concat \
            [get_fanout -flat -endpoints_only -only_cells -from [get_ports {s_axis_*}]] \
            [get_fanin -flat -startpoints_only -only_cells -to [get_ports {m_axis_*}]]]] \
        pclk [register_clock_pins [concat \
            [get_fanout -flat -endpoints_only -only_cells -from [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]] \
            [get_fanin -flat -startpoints_only -only_cells -to [get_ports {apb_prdata* apb_pready apb_pslverr}]]]]]
    set report [open $file w]
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
        foreach clock {clk pclk} {
            set arrivals [lmap pin [register_clock_pins [all_registers -edge_triggered -clock $clock]] {get_property $pin $property}]
            set mean_arrival [mean $arrivals]
            set offsets [lmap pin [dict get $port_registers $clock] {expr {abs([get_property $pin $property] - $mean_arrival)}}]
            set first [tcl::mathfunc::min {*}$arrivals]
            set last [tcl::mathfunc::max {*}$arrivals]
            puts $report [format "%s %s %s: registers %.1f ps mean, %.1f to %.1f ps, spread %.1f ps; %d port registers at most %.1f ps off the mean" \
                $stage $corner $clock $mean_arrival $first $last [expr {$last - $first}] [llength $offsets] [tcl::mathfunc::max {*}$offsets]]
        }
        set leads {}
        foreach macro $macros {
            lappend leads [macro_lead $macro $::neighbours([$macro getName]) $property]
        }
        puts $report [format "%s %s: macro lead over their own registers %.1f ps mean, %.1f to %.1f ps" $stage $corner \
            [mean $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
    foreach macro $macros {
        set neighbours $::neighbours([$macro getName])
        puts $report [format "%s macro %s: lead %.1f ps slow, %.1f ps fast, over %d registers" $stage [$macro getName] \
            [macro_lead $macro $neighbours arrival_max_rise] [macro_lead $macro $neighbours arrival_min_rise] [llength $neighbours]]
    }
    set names [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
    puts $report "$stage: [llength [lsearch -all -glob $names clkbuf*]] clock buffers, [llength [lsearch -all -glob $names hold*]] hold buffers"
    close $report
}
report_tree $::env(REPORT_DIR)/clock_tree.txt tree $macros

# chains by clock leaf
# The output registers' nets are kept from repair, and the new order reconnects scan inputs
# on them, so their mark is lifted while the chains are reordered.
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept_nets $net
        $net setDoNotTouch 0
    }
}
reorder_scan_chains $::env(SCAN_CHAINS)

# A chain step out of an output register runs on its kept net, where hold repair may not add a
# buffer, and in trial r4 of run 026 such a step to a later clock leaf held by 4.9 ps only. The
# scan input on such a net gets a buffer of its own, whose net the repair may pad.
set branches 0
foreach net $kept_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            insert_buffer -buffer_cell $::env(SCAN_BRANCH_CELL) -load_pins [get_pins "[[$iterm getInst] getName]/SI"] \
                -buffer_name scan_branch -net_name scan_branch_net
            incr branches
        }
    }
}
puts "cts: $branches scan inputs on kept nets buffered"
foreach net $kept_nets {
    $net setDoNotTouch 1
}
estimate_parasitics -placement

# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# repair
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_hold
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

estimate_parasitics -placement
repair_hold
detailed_placement
rejoin_macro_taps cts $::env(MACRO_TAP_PAIR_LIMIT)
rejoin_scan_enable_loads [ord::microns_to_dbu $::env(SCAN_ENABLE_LEAF_SPAN)]
check_placement

# clock report
report_tree $::env(REPORT_DIR)/clock_lead.txt repaired $macros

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
