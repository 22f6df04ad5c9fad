# Generated test input for the clock gating check: a copy of the layout in which the flops
# behind the first clock gates, a fifth of all flops, are clocked from the gates' inputs
# instead. Run by make clock-gating-bad, which expects the gated share to fail.

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Clock pins of the flops below a net, through buffers.
proc clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            lappend pins $iterm
        } elseif {[string match BUF* $master]} {
            lappend pins {*}[clock_pins [[[$iterm getInst] findITerm Y] getNet]]
        }
    }
    return $pins
}

set flops 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        incr flops
    }
}

set bypassed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {$bypassed > $flops / 5} {
        break
    }
    # The spare clusters' gates drive nothing and are passed over.
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    foreach pin [clock_pins [[$inst findITerm GCLK] getNet]] {
        $pin disconnect
        $pin connect $clock
        incr bypassed
    }
}
puts "bad_clock_gating: $bypassed of $flops flops taken off their gates"

write_db $::env(OUTPUT_DB)
