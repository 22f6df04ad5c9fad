# share of flops behind clock gates, traced back from each clock pin through buffers only,
# with the spare flops apart

read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set limit_pct 95.0

# What drives a net, seen through buffers: a clock gate, a port or another cell.
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return "port [$port getName]"
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return "no driver"
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return gate
        }
        if {![string match BUF* $master]} {
            return "cell [regsub {_ASAP7_75t_.*} $master {}]"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return "no driver"
}

# A spare flop that waits for an ECO has its clock tied low by its cluster's tie cell and is
# counted apart. One that an ECO has put to use is counted with the design's flops.
proc clock_tie {inst} {
    if {![string match spare_* [$inst getName]]} {
        return ""
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# Edge-triggered cells only: the lockup latches and the macros are not counted.
set flops 0
set gated 0
set ungated [dict create]
set spares {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
        continue
    }
    set tie [clock_tie $inst]
    if {$tie ne ""} {
        lappend spares [list [$inst getName] $tie]
        continue
    }
    incr flops
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq "gate"} {
        incr gated
    } else {
        dict incr ungated $source
    }
}

# verdict
dict for {source count} $ungated {
    puts "ungated: $count flops clocked from $source"
}
foreach spare [lsort -dictionary -index 0 $spares] {
    lassign $spare name tie
    puts "spare: $name, clock tied low by $tie, not on the tree"
}
if {$flops == 0} {
    puts "clock_gating: FAIL no flops in $::env(MEASURE_DB)"
    exit 1
}

# The spares are judged against the limit too, but only the design's own flops decide.
set spare_count [llength $spares]
set with_spares_pct [expr {100.0 * $gated / ($flops + $spare_count)}]
puts [format "clock_gating_spares: %d spare flops left out (clock tied low, not on the tree),\
    with them %.1f%% of flops gated (%d of %d), %s the %.0f%% limit" $spare_count $with_spares_pct \
    $gated [expr {$flops + $spare_count}] [expr {$with_spares_pct < $limit_pct ? "under" : "within"}] $limit_pct]

set share_pct [expr {100.0 * $gated / $flops}]
set figure [format "%.1f%% of flops gated (%d of %d, limit %.0f%%)" $share_pct $gated $flops $limit_pct]
if {$share_pct < $limit_pct} {
    puts "clock_gating: FAIL $figure"
    exit 1
}
puts "clock_gating: PASS $figure"
