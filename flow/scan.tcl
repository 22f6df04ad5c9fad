# scan flops and chains, by database edits

# ASAP7 twins: SDFH and SDFL have the pins of DFFHQN and DFFLQN plus SE and SI.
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
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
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
