# macro clock pairs: each macro's gate and the tap buffer that it drives stand together

# Returns, for each macro, its name, gate, tap buffer and their distance in um, from the
# macro's clock pin back through its pin buffer.
proc macro_tap_pairs {} {
    set pairs {}
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set gate ""
        set tap ""
        set net [[$macro findITerm clk] getNet]
        for {set depth 0} {$depth < 4 && $net ne "NULL" && $gate eq ""} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set gate $inst
            } else {
                set tap $inst
                set net [[$inst findITerm A] getNet]
            }
        }
        if {$gate eq "" || $tap eq ""} {
            lappend pairs [list [$macro getName] $gate $tap -1]
            continue
        }
        set gate_box [$gate getBBox]
        set tap_box [$tap getBBox]
        set distance [expr {abs([$gate_box xCenter] - [$tap_box xCenter]) + abs([$gate_box yCenter] - [$tap_box yCenter])}]
        lappend pairs [list [$macro getName] $gate $tap [ord::dbu_to_microns $distance]]
    }
    return $pairs
}

# Fails the stage where legalizing parted a gate from its tap buffer: the wire between them
# then runs ungated and early at every cycle, and the macro's lead moves (36 ps at FF in
# release 1.6's trial r8, with the tap buffer 52 um from its gate).
proc check_macro_taps {stage limit} {
    set parted {}
    set farthest 0.0
    foreach pair [macro_tap_pairs] {
        lassign $pair name gate tap distance
        if {$distance < 0} {
            lappend parted "$name (no gate and tap buffer found)"
        } elseif {$distance > $limit} {
            lappend parted [format "%s (%s to %s, %.1f um)" $name [$gate getName] [$tap getName] $distance]
        }
        set farthest [expr {max($farthest, $distance)}]
    }
    if {[llength $parted] > 0} {
        error "macro taps: $stage: [llength $parted] gates stand more than $limit um from their tap buffers: [join $parted {, }]"
    }
    puts [format "macro taps: %s: every macro's gate within %.1f um of its tap buffer, at most %s um" $stage $farthest $limit]
}

# Legalizing can move a gate and its tap buffer to opposite sides of a macro (release 1.6 left
# one 52 um apart). Each parted tap buffer goes back beside its gate, whose place was chosen
# for the macro's lead, and only the cells that it then overlaps are legalized again.
proc rejoin_macro_taps {stage limit} {
    set moved 0
    foreach pair [macro_tap_pairs] {
        lassign $pair name gate tap distance
        if {$distance > $limit} {
            set gate_box [$gate getBBox]
            $tap setLocation [$gate_box xMax] [$gate_box yMin]
            $tap setPlacementStatus PLACED
            puts [format "macro taps: %s: %s moved back beside %s, %.1f um away" $stage [$tap getName] [$gate getName] $distance]
            incr moved
        }
    }
    if {$moved > 0} {
        detailed_placement
    }
    check_macro_taps $stage $limit
}
