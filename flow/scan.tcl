# scan flops and chains, by database edits

# ASAP7 twins: SDFH and SDFL have the pins of DFFHQN and DFFLQN plus SE and SI. A twin takes
# the place and the placement group of the flop it replaces.
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# Synchronizer flops stay plain and out of the chains: a chain through a first stage would
# give it a second reader.
proc scan_skipped {name} {
    foreach pattern $::env(SCAN_SKIP) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(DFF[HL]QNx[123])(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> kind flavor]} {
            continue
        }
        if {[scan_skipped $name]} {
            continue
        }
        set twin [[ord::get_db] findMaster [dict get $::scan_twins $kind]$flavor]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $scan_enable
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
        incr swapped
    }
    puts "scan: $swapped flops swapped for their scan twins"
}

# Flops are ordered in a serpentine over as many columns as there are chains, so that each
# chain stays in about one column, and the order is cut into chains of equal length. pclk
# flops go first, and a lockup latch on pclk follows the last of them in its chain.
proc stitch_scan_chains {count} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_width [expr {[$core xMax] - [$core xMin]}]
    set apb {}
    set core_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {[clock_port [$inst findITerm CLK]] eq "pclk"} {
            lappend apb [list $inst $x $y]
        } else {
            set column [expr {min($count - 1, int($count * ($x - [$core xMin]) / double($core_width)))}]
            set key [expr {$column % 2 ? -$y : $y}]
            lappend core_flops [list $inst $column $key]
        }
    }
    set order [lmap entry [lsort -integer -decreasing -index 2 $apb] {lindex $entry 0}]
    set apb_count [llength $order]
    foreach entry [lsort -integer -index 1 [lsort -integer -decreasing -index 2 $core_flops]] {
        lappend order [lindex $entry 0]
    }

    set total [llength $order]
    set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
    set lockups 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set previous [$block findNet "scan_in\[$chain\]"]
        for {set index $first} {$index <= $last} {incr index} {
            set inst [lindex $order $index]
            if {$index == $apb_count && $index != $first} {
                set source [lindex $order [expr {$index - 1}]]
                set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
                [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
                [$latch findITerm D] connect $previous
                set previous [odb::dbNet_create $block "scan_lockup_${chain}_out"]
                [$latch findITerm Q] connect $previous
                lassign [$source getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                incr lockups
            }
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        remove_unread_drivers $tied
    }
    puts "scan: $total flops in $count chains of [expr {$total / $count}] to [expr {($total + $count - 1) / $count}], $lockups lockup latches"
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# The scan outputs were tied low in the netlist; their ties and buffers go once unread.
proc remove_unread_drivers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set readers 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr readers
        }
    }
    if {$readers > 0} {
        return
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unread_drivers $input
        }
    }
    odb::dbNet_destroy $net
}

if {[info exists ::env(SCAN_STEP)] && $::env(SCAN_STEP) eq "swap"} {
    source flow/setup.tcl
    swap_scan_flops
    write_db $::env(OUTPUT_DB)
}

# The element that takes the chain on from a net: a scan flop by SI, a lockup latch by D, or the
# scan_out port, through the buffers and inverters that repair put on the way.
proc chain_successor {net chain} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {"scan_out\[$chain\]" in [lmap port [$net getBTerms] {$port getName}]} {
            return end
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
                return $inst
            }
            if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    error "scan: chain $chain breaks at net [$net getName]"
}

proc chain_elements {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    while {[set next [chain_successor $net $chain]] ne "end"} {
        lappend elements $next
        set net [[$next findITerm [expr {[string match DLL* [[$next getMaster] getName]] ? "Q" : "QN"}]] getNet]
    }
    return $elements
}

# Buffers and inverters left with no reader once the chain no longer passes them.
proc remove_unread_buffers {nets} {
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]] > 0 || [llength [lsearch -all -inline -not -glob [lmap iterm [$net getITerms] {
                expr {[$iterm isOutputSignal] ? "driver" : "reader"}}] driver]] > 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                set input [[$inst findITerm A] getNet]
                odb::dbInst_destroy $inst
                if {$input ne "NULL"} {
                    lappend nets $input
                }
            }
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

proc nearest {points x y} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach point $points {
        set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# Once the tree stands, each chain takes its clk flops again leaf by leaf. The flops of one clock
# leaf follow each other in a nearest-neighbour walk, and the leaves follow from the latest
# clock arrival to the earliest. A step within a leaf sees almost no skew, and a step to the
# next leaf goes to a register clocked no later, so shift hold needs no buffer for skew.
# Chains keep their flops, so their balance stays. The buffers at the scan ports stay.
proc reorder_scan_chains {count} {
    set block [ord::get_db_block]
    set steps 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set elements [chain_elements $chain]
        set lockup [lsearch -glob [lmap inst $elements {[$inst getMaster] getName}] DLL*]
        set segment [lrange $elements [expr {$lockup + 1}] end]
        if {[llength $segment] < 2} {
            continue
        }

        # the segment's source and its end at scan_out
        set first_si [[lindex $segment 0] findITerm SI]
        if {$lockup >= 0} {
            set source [[[lindex $elements $lockup] findITerm Q] getNet]
        } else {
            set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set readers [lsearch -all -inline -not [lmap iterm [$source getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
            if {[llength $readers] == 1 && [string match BUF* [[[[lindex $readers 0] getInst] getMaster] getName]]} {
                set source [[[[lindex $readers 0] getInst] findITerm Y] getNet]
            }
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        set sink $port
        set driver [[$port getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set sink [[$driver getInst] findITerm A]
        }

        # leaves and their flops
        set leaves [dict create]
        foreach inst $segment {
            lassign [$inst getLocation] x y
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
        }
        set groups {}
        dict for {leaf flops} $leaves {
            set arrivals [lmap flop $flops {get_property [get_pins "[[lindex $flop 0] getName]/CLK"] arrival_max_rise}]
            lappend groups [list $flops [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
        }
        lassign [[lindex $segment 0] getLocation] x y
        set order {}
        foreach group [lsort -real -decreasing -index 1 $groups] {
            set flops [lindex $group 0]
            while {[llength $flops] > 0} {
                set next [nearest $flops $x $y]
                lassign [lindex $flops $next] inst x y
                lappend order $inst
                set flops [lreplace $flops $next $next]
            }
        }

        # stitch again
        set old_nets {}
        foreach inst $segment {
            set si [$inst findITerm SI]
            lappend old_nets [$si getNet]
            $si disconnect
        }
        # The port buffer is kept from repair, so it is freed while its input moves.
        if {$sink eq $port} {
            lappend old_nets [$port getNet]
            $port disconnect
        } else {
            lappend old_nets [$sink getNet]
            [$sink getInst] setDoNotTouch 0
            $sink disconnect
        }
        set previous $source
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            incr steps
        }
        $sink connect $previous
        if {$sink ne $port} {
            [$sink getInst] setDoNotTouch 1
        }
        remove_unread_buffers [lsort -unique [lsearch -all -inline -not $old_nets $source]]
    }
    puts "scan: $steps chain steps taken again leaf by leaf"
}

# scan enable tree
# scan_en reaches every scan flop and clock gate. Repair buffers a net of that size as a long
# chain, so the tree is built here, level by level: the loads are split at the median of their
# longer side until a group fits one buffer, which sits at the group's centre, and the buffers
# of a level are grouped again the same way. The tree is kept out of repair's reach.
proc split_groups {points size {span 0}} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $size && ($span == 0 || [llength $points] == 1 || $width + $height <= $span)} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] [split_groups [lrange $sorted $half end] $size $span]
}

# The loads behind a net, through the buffers and inverter pairs that placement put on it,
# which go. Every load must see the net's own polarity. SCAN_ENABLE_BUFFERS names the cells
# that count as buffers.
proc unbuffered_loads {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set buffer 0
        foreach pattern $::env(SCAN_ENABLE_BUFFERS) {
            if {[string match $pattern $master]} {
                set buffer 1
            }
        }
        if {$buffer} {
            set output [[$inst findITerm Y] getNet]
            lappend loads {*}[unbuffered_loads $output [expr {$inverted ^ [string match INV* $master]}]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } elseif {$inverted} {
            error "scan: [$inst getName] takes scan_en inverted"
        } else {
            lappend loads [list $iterm {*}[$inst getLocation]]
        }
    }
    return $loads
}

proc build_scan_enable_tree {} {
    set block [ord::get_db_block]
    set net [[$block findBTerm scan_en] getNet]
    set readers [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $readers] == 1 && [string match BUF* [[[[lindex $readers 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $readers 0] getInst] findITerm Y] getNet]
    }
    set loads [unbuffered_loads $net]
    foreach load $loads {
        [lindex $load 0] disconnect
    }
    if {[llength $loads] < 2} {
        error "scan: [$net getName] has [llength $loads] loads, not the scan inputs"
    }

    # leaves of up to 24 loads within 40 um, then levels of up to 12 buffers, then one root
    # A leaf is split by span as well as by count, because a leaf whose loads lay 100 um apart
    # left three clock gates' SE over the slow corner's slew limit in a trial layout.
    set level 0
    set tree {}
    while {[llength $loads] > 1} {
        set span 0
        if {$level == 0} {
            set size 24
            set span [ord::microns_to_dbu $::env(SCAN_ENABLE_LEAF_SPAN)]
            set cell BUFx4_ASAP7_75t_R
        } elseif {[llength $loads] > 12} {
            set size 12
            set cell BUFx8_ASAP7_75t_R
        } else {
            set size 12
            set cell BUFx12_ASAP7_75t_R
        }
        set master [[ord::get_db] findMaster $cell]
        set drivers {}
        foreach group [split_groups $loads $size $span] {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            set name "scan_enable_${level}_[llength $drivers]"
            set buffer [odb::dbInst_create $block $master "${name}_buffer"]
            set output [odb::dbNet_create $block $name]
            [$buffer findITerm Y] connect $output
            foreach load $group {
                [lindex $load 0] connect $output
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend tree $buffer $output
            lappend drivers [list [$buffer findITerm A] $x $y]
        }
        puts "scan: scan_en level $level, [llength $drivers] $cell for [llength $loads] loads"
        set loads $drivers
        incr level
    }
    [lindex $loads 0 0] connect $net
    foreach object [concat $tree $net] {
        $object setDoNotTouch 1
    }
}

# Repair in the clock tree stage can move a clock gate a few hundred um away from the leaf of
# the scan enable tree that it was given, which leaves a long leaf net and the gates' SE pins
# over the slow corner's slew limit. Each load farther than reach from its leaf's buffer is
# moved to the nearest leaf buffer.
proc rejoin_scan_enable_loads {reach} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [$block getNets] {
        if {[regexp {^scan_enable_0_[0-9]+$} [$net getName]]} {
            lappend leaves [list $net {*}[[$block findInst "[$net getName]_buffer"] getLocation]]
        }
    }
    set moves {}
    foreach leaf $leaves {
        lassign $leaf net x y
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] load_x load_y
            if {![$iterm isInputSignal] || abs($load_x - $x) + abs($load_y - $y) <= $reach} {
                continue
            }
            set nearest [lindex [lsort -integer -index 0 [lmap other $leaves {
                lassign $other other_net other_x other_y
                list [expr {abs($load_x - $other_x) + abs($load_y - $other_y)}] $other_net
            }]] 0 1]
            if {$nearest ne $net} {
                lappend moves $iterm $net $nearest
            }
        }
    }
    foreach {iterm from to} $moves {
        $from setDoNotTouch 0
        $to setDoNotTouch 0
        $iterm disconnect
        $iterm connect $to
        $from setDoNotTouch 1
        $to setDoNotTouch 1
    }

    set farthest 0
    foreach leaf $leaves {
        lassign $leaf net x y
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] load_x load_y
                set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
            }
        }
    }
    puts [format "scan: %d scan enable loads moved to a nearer leaf, each load now within %.1f um of its leaf buffer" \
        [expr {[llength $moves] / 3}] [ord::dbu_to_microns $farthest]]
}
