# scan chain balance, traced through the database from each scan_in port to its scan_out

read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set limit_pct 5.0

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

# Buffers, inverters (clock inverters too, which repair also uses) and the lockup latches
# pass the chain on in order.
proc passes_chain {inst} {
    regexp {^(BUF|HB|INV|CKINV|DLL|DHL)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Scan inputs and output ports reached from a net through buffers, inverters and latches.
proc chain_sinks {net} {
    set scan_inputs {}
    set ports {}
    set latches 0
    set pending [list $net]
    set visited {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend ports [$port getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend scan_inputs $inst
            } elseif {[passes_chain $inst]} {
                if {[string match D* [[$inst getMaster] getName]]} {
                    incr latches
                }
                lappend pending [output_net $inst]
            }
        }
    }
    list $scan_inputs $ports $latches
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
}

# chains
set lengths {}
set failures {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend failures "scan_in\[$chain\] missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set latches 0
    set end ""
    while {$length <= $scan_flops} {
        lassign [chain_sinks $net] scan_inputs ports passed
        incr latches $passed
        if {[llength $scan_inputs] > 1} {
            set end "forks into [llength $scan_inputs] scan inputs after $length flops"
            break
        }
        if {[llength $scan_inputs] == 0} {
            set end "no scan output after $length flops"
            # The last flop of a chain may also drive a functional output, such as a valid.
            foreach name $ports {
                if {[string match scan_out* $name]} {
                    set end $name
                }
            }
            break
        }
        set net [output_net [lindex $scan_inputs 0]]
        incr length
    }
    puts [format "chain %2d: %4d flops, %d lockup latches, ends at %s" $chain $length $latches $end]
    if {$end ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain ends at $end"
    }
    lappend lengths $length
    incr chained $length
}

# verdict
if {$chained != $scan_flops} {
    lappend failures "[expr {$scan_flops - $chained}] of $scan_flops scan flops are in no chain"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread_pct [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
if {$spread_pct > $limit_pct} {
    lappend failures [format "spread %.1f%% over %.0f%%" $spread_pct $limit_pct]
}
set figure [format "%d chains of %d to %d flops (spread %.1f%%, limit %.0f%%), %d scan flops" \
    [llength $lengths] $shortest $longest $spread_pct $limit_pct $scan_flops]
if {[llength $failures] > 0} {
    puts "scan_balance: FAIL $figure: [join $failures {; }]"
    exit 1
}
puts "scan_balance: PASS $figure"
