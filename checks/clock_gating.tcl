# share of flops behind clock gates, traced back from each clock pin through buffers only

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

# Edge-triggered cells only: the lockup latches and the macros are not counted.
set flops 0
set gated 0
set ungated [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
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
if {$flops == 0} {
    puts "clock_gating: FAIL no flops in $::env(MEASURE_DB)"
    exit 1
}
set share_pct [expr {100.0 * $gated / $flops}]
set figure [format "%.1f%% of flops gated (%d of %d, limit %.0f%%)" $share_pct $gated $flops $limit_pct]
if {$share_pct < $limit_pct} {
    puts "clock_gating: FAIL $figure"
    exit 1
}
puts "clock_gating: PASS $figure"
