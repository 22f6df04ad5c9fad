# dmap release 1.1: the output checksum, as a functional ECO on release 1.0's routed database
# Release 1.0's cells keep their places and their wires. The new registers and their cones come
# from the changed netlist (flow/eco_cones.py), the two new registers reach the APB at the D pins
# of the response registers, and only the nets that the change touches are routed again.

set ::clock_tree_built 1
source flow/setup.tcl
source flow/scan.tcl
file mkdir $::env(REPORT_DIR)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc slacks {} {
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}

proc nearest_inst {insts x y} {
    set best ""
    set best_distance 1e18
    foreach inst $insts {
        set d [distance $inst $x $y]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    return $best
}

# A pin joins a release net even where that net is held from repair (the scan enable tree).
proc join_net {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# Nets whose wires must go, because their pins changed.
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# release timing
read_parasitics $::env(INPUT_SPEF)
lassign [slacks] setup_before hold_before
puts [format "eco_checksum: release 1.0, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# release cells held, fill out
# The fill comes out whole and goes back wherever no new cell stands, under its own name.
set fillers {}
set released [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
        lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
        continue
    }
    dict set released [$inst getName] [list $inst [$inst getPlacementStatus] [$inst getLocation] $master]
}
global_route -start_incremental

# new cells from the cones
# A register of the release that feeds a cone is read on the net nearest the new cell that
# carries its value, found once the new cells stand.
set eco_cells {}
set clock_loads {}
set scan_enable_loads {}
set register_loads {}

proc eco_net {name} {
    set net [$::block findNet "eco_net_$name"]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_net_$name"]
    }
    touch $net
    return $net
}

# Brackets inside a name are escaped, as in the release's own names, so that no reader of the
# DEF or netlist takes them for a bus index.
proc eco_inst {name master} {
    set name [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
    if {[$::block findInst $name] ne "NULL"} {
        error "eco_checksum: $name is already in the release"
    }
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco_checksum: no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    lappend ::eco_cells $inst
    return $inst
}

proc eco_cell {name master pins} {
    if {[regexp {^(DFF[HL]QNx[123])(_ASAP7_75t_[A-Z]+)$} $master -> kind flavor]} {
        set master [dict get $::scan_twins $kind]$flavor
    }
    set inst [eco_inst $name $master]
    dict for {pin spec} $pins {
        set iterm [$inst findITerm $pin]
        switch [lindex $spec 0] {
            net {
                $iterm connect [eco_net [lindex $spec 1]]
            }
            register {
                set source [$::block findInst [lindex $spec 1]]
                if {$source eq "NULL"} {
                    error "eco_checksum: register [lindex $spec 1] is not in the release"
                }
                set net [[$source findITerm [lindex $spec 2]] getNet]
                join_net $iterm $net
                touch $net
                lappend ::register_loads $iterm
            }
            port {
                switch [lindex $spec 1] {
                    clk {lappend ::clock_loads $iterm}
                    scan_en {lappend ::scan_enable_loads $iterm}
                    default {error "eco_checksum: $name/$pin reads port [lindex $spec 1]"}
                }
            }
        }
    }
    if {[string match SDF* $master]} {
        lappend ::scan_enable_loads [$inst findITerm SE]
    }
}

source $::env(ECO_CONES)
set cone_cells [llength $eco_cells]

# read path
# OUT_CHECKSUM (0x018) and OUT_FRAMES (0x01C) join the read word at the D pins of the response
# registers: a read of either ORs its value in, and clears the refusal that a hole in the map
# gave before. The scan flops have only a QN output, so a value bit is the complement of its
# register's output.
# The release's read word is late, so it meets the new bits in the last gate, in SLVT.
proc flop_output {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_checksum: no register $name"
    }
    set net [[$inst findITerm QN] getNet]
    touch $net
    return $net
}

proc bit_register {prefix bit} {
    set matches {}
    foreach inst $::eco_cells {
        if {[string match "$prefix\\\[$bit\\\]*" [string map {\\[ [ \\] ]} [$inst getName]]]} {
            lappend matches [$inst getName]
        }
    }
    if {[llength $matches] != 1} {
        error "eco_checksum: [llength $matches] registers match $prefix\[$bit\]"
    }
    return [lindex $matches 0]
}

set patch_count 0
proc patch_gate {master inputs} {
    set inst [eco_inst "eco_read_[incr ::patch_count]" $master]
    foreach {pin net} $inputs {
        join_net [$inst findITerm $pin] $net
    }
    set output [eco_net "read_$::patch_count"]
    [$inst findITerm Y] connect $output
    return $output
}

proc move_input {inst_name pin net} {
    set iterm [[$::block findInst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    touch $old
    $iterm disconnect
    join_net $iterm $net
    touch $net
    return $old
}

set address {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend address [flop_output "u_apb.command_address_q\[$bit\]\$_DFF_P_"]
}
set not_valid [flop_output {u_apb.command_valid_q$_DFF_P_}]
set not_write [flop_output {u_apb.command_write_q$_DFF_P_}]

# a read of 0x018 or 0x01C: bits 11 to 5, 1 and 0 low, 4 and 3 high
set low [patch_gate NOR3x1_ASAP7_75t_L [list A $not_valid B [lindex $address 4] C [lindex $address 3]]]
set high_a [patch_gate AND4x1_ASAP7_75t_L [list A $not_write B [lindex $address 11] C [lindex $address 10] D [lindex $address 9]]]
set high_b [patch_gate AND4x1_ASAP7_75t_L [list A [lindex $address 8] B [lindex $address 7] C [lindex $address 6] D [lindex $address 5]]]
set high_c [patch_gate AND3x1_ASAP7_75t_L [list A [lindex $address 1] B [lindex $address 0] C $low]]
set new_read [patch_gate AND3x1_ASAP7_75t_L [list A $high_a B $high_b C $high_c]]
set bit_two [patch_gate INVx1_ASAP7_75t_L [list A [lindex $address 2]]]
set not_checksum_read [patch_gate NAND2x1_ASAP7_75t_L [list A $new_read B [lindex $address 2]]]
set not_frames_read [patch_gate NAND2x1_ASAP7_75t_L [list A $new_read B $bit_two]]

for {set bit 0} {$bit < 32} {incr bit} {
    set flop "u_regs.resp_read_data_q\[$bit\]\$_DFF_P_"
    set old_word [[[$block findInst $flop] findITerm D] getNet]
    set checksum_bit [patch_gate NOR2x1_ASAP7_75t_L [list A [flop_output [bit_register u_checksum.checksum_q $bit]] B $not_checksum_read]]
    set new_bit $checksum_bit
    if {$bit < 16} {
        set frames_bit [patch_gate NOR2x1_ASAP7_75t_L [list A [flop_output [bit_register u_checksum.frames_q $bit]] B $not_frames_read]]
        set new_bit [patch_gate OR2x2_ASAP7_75t_L [list A $checksum_bit B $frames_bit]]
    }
    move_input $flop D [patch_gate OR2x2_ASAP7_75t_SL [list A $old_word B $new_bit]]
}

set old_error [[[$block findInst {u_regs.resp_error_q$_DFF_P_}] findITerm D] getNet]
set not_new_read [patch_gate INVx1_ASAP7_75t_L [list A $new_read]]
move_input {u_regs.resp_error_q$_DFF_P_} D [patch_gate AND2x2_ASAP7_75t_L [list A $old_error B $not_new_read]]
puts "eco_checksum: $cone_cells cells from the cones, [expr {[llength $eco_cells] - $cone_cells}] in the read path"

# placement
# The unit's cells start together at the output registers, which the CRC reads, and the read
# path's gates at the mean place of the release cells that they share a net with, in the
# register file. Detailed placement then spreads each group into the free sites nearby while
# every release cell is locked, so the CRC's XOR tree stays compact and only the unit's few
# inputs from the ingress and the register file, and its two values on their way to the read
# path, cross the block.
set anchor_x {}
set anchor_y {}
foreach inst [$block getInsts] {
    if {[string match {u_egress.m_axis_*} [string map {\\[ [ \\] ]} [$inst getName]]]} {
        lassign [$inst getLocation] x y
        lappend anchor_x $x
        lappend anchor_y $y
    }
}
if {[llength $anchor_x] == 0} {
    error "eco_checksum: no output register found"
}
set egress [list [expr {int([tcl::mathop::+ {*}$anchor_x] / [llength $anchor_x])}] \
    [expr {int([tcl::mathop::+ {*}$anchor_y] / [llength $anchor_y])}]]

proc release_neighbour_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[dict exists $::released [$neighbour getName]]} {
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

set read_path_x {}
set read_path_y {}
foreach inst [lrange $eco_cells $cone_cells end] {
    set place [release_neighbour_centre $inst]
    if {$place ne ""} {
        lappend read_path_x [lindex $place 0]
        lappend read_path_y [lindex $place 1]
    }
}
set register_file [list [expr {int([tcl::mathop::+ {*}$read_path_x] / [llength $read_path_x])}] \
    [expr {int([tcl::mathop::+ {*}$read_path_y] / [llength $read_path_y])}]]
set index 0
foreach inst $eco_cells {
    set place [expr {$index < $cone_cells ? $egress : [release_neighbour_centre $inst]}]
    if {$place eq ""} {
        set place $register_file
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    incr index
}
puts "eco_checksum: the unit starts at $egress, the read path about $register_file"

# gated branches
# A gated branch of the release is a gate below a leaf of the tree, a buffer at the gate and a
# buffer for each cluster of its flops. Each new gate's branch is built the same way, so that
# its flops see the arrival of the release's gated flops and the chains' shift paths between
# them need no hold repair. Clusters are cut by place to at most ten flops.
proc split_by_place {insts size} {
    if {[llength $insts] <= $size} {
        return [list $insts]
    }
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}}} $axis] $insts]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] [split_by_place [lrange $sorted $half end] $size]
}

proc centre {insts} {
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

proc clock_buffer {name master input location} {
    set inst [eco_inst $name $master]
    [$inst findITerm A] connect $input
    set output [eco_net $name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $output
}

set branch 0
set leaves 0
foreach gate $eco_cells {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set flops {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend flops [$iterm getInst]
            $iterm disconnect
        }
    }
    incr branch
    $gate setLocation {*}[centre $flops]
    set root [clock_buffer "eco_clock_$branch" BUFx12_ASAP7_75t_L $gated [centre $flops]]
    set index 0
    foreach group [split_by_place $flops 10] {
        incr index
        set leaf [clock_buffer "eco_clock_${branch}_$index" BUFx6f_ASAP7_75t_L $root [centre $group]]
        foreach flop $group {
            [$flop findITerm CLK] connect $leaf
        }
        incr leaves
    }
}
puts "eco_checksum: $branch gated branches with $leaves leaf buffers"

# The release cells stay locked until the last legalisation, after repair.
dict for {name entry} $released {
    [lindex $entry 0] setPlacementStatus LOCKED
}
detailed_placement
check_placement

# clock and scan enable
# A new clock gate joins the clock net of the nearest release gate on clk, so that it sees the
# same arrival.
# A leaf net that also clocks a port register is left alone, so that no port's timing moves. The
# port registers sit behind the port buffers.
set port_leaves [dict create]
foreach port [$block getBTerms] {
    if {![regexp {^(s_axis|m_axis)_} [$port getName]]} {
        continue
    }
    set nets [list [$port getNet]]
    foreach iterm [[$port getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm [expr {[$iterm isOutputSignal] ? "A" : "Y"}]] getNet]
        }
    }
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set clock [[$iterm getInst] findITerm CLK]
            if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                dict set port_leaves [[$clock getNet] getName] 1
            }
        }
    }
}
puts "eco_checksum: [dict size $port_leaves] leaf nets clock port registers"
set clk_gates {}
set scan_flops {}
dict for {name entry} $released {
    set inst [lindex $entry 0]
    set master [lindex $entry 3]
    if {[string match ICG* $master] && [clock_port [$inst findITerm CLK]] eq "clk" &&
            ![dict exists $port_leaves [[[$inst findITerm CLK] getNet] getName]]} {
        lappend clk_gates $inst
    }
    if {[string match SDF* $master]} {
        lappend scan_flops $inst
    }
}
foreach iterm $clock_loads {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        error "eco_checksum: [$inst getName] takes clk without a clock gate"
    }
    set sibling [nearest_inst $clk_gates {*}[$inst getLocation]]
    set net [[$sibling findITerm CLK] getNet]
    join_net $iterm $net
    touch $net
}

# The scan enable tree's leaves are full, so each cluster of at most twelve new scan enable pins
# gets a buffer of its own, which hangs on the leaf of the nearest release scan flop.
set scan_enable_insts [lmap iterm $scan_enable_loads {$iterm getInst}]
set index 0
foreach group [split_by_place $scan_enable_insts 12] {
    incr index
    set place [centre $group]
    set sibling [nearest_inst $scan_flops {*}$place]
    set leaf [[$sibling findITerm SE] getNet]
    set buffer [eco_inst "eco_scan_enable_$index" BUFx4_ASAP7_75t_L]
    join_net [$buffer findITerm A] $leaf
    touch $leaf
    set net [eco_net "scan_enable_$index"]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    foreach inst $group {
        [$inst findITerm SE] connect $net
    }
}
puts "eco_checksum: $index scan enable buffers for [llength $scan_enable_insts] pins"

# register outputs
# Repair spread a release register's value over buffers. A new load takes the copy whose driver
# stands nearest to it.
proc copies {net} {
    set nets [list $net]
    set found {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] &&
                    [dict exists $::released [$inst getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
foreach iterm $register_loads {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach net [copies [$iterm getNet]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set d [distance [$driver getInst] $x $y]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best ne [$iterm getNet]} {
        $iterm disconnect
        join_net $iterm $best
        touch $best
    }
}

# The release's nets take one small buffer each, placed at their driver, which drives all the
# new loads, so that the drivers, the output registers among them, see almost the load they had. A large first cell of
# a cone put straight on m_axis_tuser slowed its port buffer past the slew limit. The taps are
# held from repair, which buffers after them where the new loads need it.
set taps {}
set tap_loads [dict create]
foreach iterm $register_loads {
    dict lappend tap_loads [[$iterm getNet] getName] $iterm
}
dict for {name loads} $tap_loads {
    set net [$block findNet $name]
    set tap [eco_inst "eco_tap_[llength $taps]" BUFx2_ASAP7_75t_L]
    set output [eco_net "tap_[llength $taps]"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    join_net [$tap findITerm A] $net
    [$tap findITerm Y] connect $output
    $tap setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    $tap setPlacementStatus PLACED
    $tap setDoNotTouch 1
    lappend taps $tap
}
puts "eco_checksum: [llength $taps] release nets tapped by a buffer each"

# scan chains
# Each new flop goes into the chain whose nearest flop stands closest, just ahead of that flop,
# as long as the chain stays within 4% of the shortest, which keeps the 5% balance.
set chain_count $::env(SCAN_CHAINS)
set lengths {}
set members {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set elements [chain_elements $chain]
    set flops {}
    foreach inst $elements {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    lappend members $flops
    lappend lengths [llength $elements]
}
set room [expr {int(0.04 * [tcl::mathfunc::min {*}$lengths])}]
set added [lrepeat $chain_count 0]
set new_flops {}
foreach inst $eco_cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    }
}
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
    set name [$flop getName]
    lassign [$flop getLocation] x y
    set best_chain -1
    set best_distance 1e18
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {[lindex $added $chain] >= $room} {
            continue
        }
        set next [nearest_inst [lindex $members $chain] $x $y]
        set d [distance $next $x $y]
        if {$d < $best_distance} {
            set best_chain $chain
            set best_distance $d
            set best_next $next
        }
    }
    if {$best_chain < 0} {
        error "eco_checksum: no chain has room for $name"
    }
    set incoming [[$best_next findITerm SI] getNet]
    [$best_next findITerm SI] disconnect
    join_net [$flop findITerm SI] $incoming
    join_net [$best_next findITerm SI] [[$flop findITerm QN] getNet]
    touch $incoming
    touch [[$flop findITerm QN] getNet]
    lset added $best_chain [expr {[lindex $added $best_chain] + 1}]
}
puts "eco_checksum: [llength $new_flops] scan flops added to the chains: $added"

# repair and routing
# Repair sizes and buffers the new logic only, since every release cell is held, and the cells
# that it adds take the ECO's prefix. The first round works on the placement, with the release's
# extracted wires and estimates for the new nets. The second works on the routed and extracted
# ECO and mends what routing left, mostly hold at the fast corner.
proc repair_new_logic {round} {
    global released eco_cells
    set held {}
    dict for {name entry} $released {
        set inst [lindex $entry 0]
        lappend held [list $inst [$inst isDoNotTouch]]
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
    }
    if {$round > 1} {
        global_route -start_incremental
    }
    repair_design
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    set known [dict create]
    foreach inst $eco_cells {
        dict set known [$inst getName] 1
    }
    set added 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $released $name] && ![dict exists $known $name]} {
            $inst rename "eco_repair_$name"
            lappend eco_cells $inst
            incr added
        }
    }
    puts "eco_checksum: round $round, $added cells added by repair"
    detailed_placement
    check_placement
    foreach entry $held {
        [lindex $entry 0] setDoNotTouch [lindex $entry 1]
    }
    dict for {name entry} $released {
        [lindex $entry 0] setPlacementStatus [lindex $entry 1]
    }
    foreach inst $eco_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                touch $net
            }
        }
    }
}

# Only the touched nets lose their wires, and the router wires them again.
proc route_touched {round} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    dict for {name net} $::touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco_checksum: round $round, [dict size $::touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORT_DIR)/route_drc_$round.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    flow_hook route_check
    set ::touched [dict create]
}

proc extract {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef $::env(REPORT_DIR)/$name.spef
    write_spef $spef
    read_parasitics $spef
    lassign [slacks] setup hold
    puts [format "eco_checksum: %s, setup %.1f ps, hold %.1f ps" $name $setup $hold]
}

set routed_nets [dict create]
repair_new_logic 1
dict for {name net} $touched {
    dict set routed_nets $name 1
}
route_touched 1
extract round_1
repair_new_logic 2
dict for {name net} $touched {
    dict set routed_nets $name 1
}
route_touched 2

# fill
# Release fill goes back where no new cell stands, and the gaps left get fill of their own.
set cell_rows [dict create]
foreach inst $eco_cells {
    set box [$inst getBBox]
    dict lappend cell_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
    lassign $filler name master x y orient
    set cell [[ord::get_db] findMaster $master]
    set right [expr {$x + [$cell getWidth]}]
    set clear 1
    if {[dict exists $cell_rows $y]} {
        foreach span [dict get $cell_rows $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                set clear 0
                break
            }
        }
    }
    if {$clear} {
        set inst [odb::dbInst_create $block $cell $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
}
filler_placement -prefix eco_fill_ $::env(FILL_CELLS)
global_connect
check_placement
puts "eco_checksum: [llength $fillers] fill cells of the release, $restored put back"

# what changed
set moved 0
set removed 0
dict for {name entry} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[$inst getLocation] ne [lindex $entry 2]} {
        incr moved
    }
}
puts "eco_checksum: [llength $eco_cells] cells added, $moved release cells moved, $removed removed, [dict size $routed_nets] nets routed again"
set report [open $::env(REPORT_DIR)/eco_cells.txt w]
foreach inst $eco_cells {
    puts $report "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $report

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# extracted timing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
read_parasitics $::env(OUTPUT_SPEF)
lassign [slacks] setup_after hold_after
puts [format "eco_checksum: release 1.1, setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(REPORT_DIR)/setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(REPORT_DIR)/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/electrical.txt
report_design_area
