# Holds the placed layout and the flow's settings to the floorplan and scan targets.

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
    if {$ok} {
        puts "check: pass $name: $detail"
    } else {
        puts "check: FAIL $name: $detail"
        incr ::failures
    }
}

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# outline
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
result outline [expr {abs($aspect - $::env(CORE_ASPECT)) <= 0.1}] \
    [format "core %.1f x %.1f um, aspect %.2f against %s" \
        [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect $::env(CORE_ASPECT)]

# utilization at the floorplan
# The floorplan held the synthesized netlist, so its cells are counted from that file.
set netlist [open $::env(SYNTH_NETLIST)]
set floorplan_area 0.0
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> name]} {
        set master [[ord::get_db] findMaster $name]
        if {$master ne "NULL"} {
            set floorplan_area [expr {$floorplan_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
}
close $netlist
set utilization [expr {100.0 * $floorplan_area / $core_area}]
result utilization [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= $::env(UTILIZATION_TOLERANCE)}] \
    [format "%.1f%% of the core at the floorplan against %s%% within %s points" $utilization $::env(CORE_UTILIZATION) $::env(UTILIZATION_TOLERANCE)]

# macros and their keep-outs
set halo $::env(MACRO_HALO)
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set intruders 0
set keepouts {}
foreach macro $macros {
    lassign [microns [$macro getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo + 0.001}] [expr {$y0 - $halo + 0.001}] [expr {$x1 + $halo - 0.001}] [expr {$y1 + $halo - 0.001}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [microns [$inst getBBox]]
    foreach keepout $keepouts {
        if {[overlaps $box $keepout]} {
            incr intruders
            break
        }
    }
}
result keepouts [expr {$intruders == 0}] "$intruders cells within $halo um of the [llength $macros] macros"

set grid [[ord::get_db_tech] getManufacturingGrid]
set loose 0
foreach macro $macros {
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid || [$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        incr loose
    }
}
result macro_grid [expr {$loose == 0}] "$loose macros off the manufacturing grid or not fixed"

# facing pairs
# Every macro stands upright, R0 with its pins on the west edge or MY with them on the east, or
# lies turned, R90 with its pins on the south edge or MYR90 with them on the north. Its pins
# look across a channel at a partner whose pins look back.
set facing_partner {MY R0 R0 MY MYR90 R90 R90 MYR90}
set unpaired {}
foreach macro $macros {
    set orient [$macro getOrient]
    if {![dict exists $facing_partner $orient]} {
        lappend unpaired "[$macro getName] ($orient)"
        continue
    }
    lassign [microns [$macro getBBox]] x0 y0 x1 y1
    set partner ""
    set distance 1e9
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        lassign [microns [$other getBBox]] ox0 oy0 ox1 oy1
        switch $orient {
            MY    { set across [expr {$oy0 < $y1 && $y0 < $oy1 && $ox0 >= $x1 ? $ox0 - $x1 : -1}] }
            R0    { set across [expr {$oy0 < $y1 && $y0 < $oy1 && $x0 >= $ox1 ? $x0 - $ox1 : -1}] }
            MYR90 { set across [expr {$ox0 < $x1 && $x0 < $ox1 && $oy0 >= $y1 ? $oy0 - $y1 : -1}] }
            R90   { set across [expr {$ox0 < $x1 && $x0 < $ox1 && $y0 >= $oy1 ? $y0 - $oy1 : -1}] }
        }
        if {$across >= 0 && $across < $distance} {
            set partner $other
            set distance $across
        }
    }
    if {$partner eq "" || [$partner getOrient] ne [dict get $facing_partner $orient] || $distance < 2 * $halo + 1.0} {
        lappend unpaired "[$macro getName] ($orient)"
    }
}
result facing_pairs [expr {[llength $unpaired] == 0}] \
    "[expr {[llength $macros] - [llength $unpaired]}] of [llength $macros] macros face a partner across a channel[expr {[llength $unpaired] ? ", not [join $unpaired {, }]" : ""}]"

# pin sides
proc pin_side {port} {
    foreach pin [$port getBPins] {
        set box [microns [$pin getBBox]]
        lassign $box x0 y0 x1 y1
        if {$x0 <= $::die_x0} { return west }
        if {$x1 >= $::die_x1} { return east }
        if {$y0 <= $::die_y0} { return south }
        if {$y1 >= $::die_y1} { return north }
    }
    return none
}
set sides {s_axis_* west m_axis_* east apb_* north scan_* north pclk north presetn north clk south rst_n south}
set misplaced {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$port getName]
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            if {[pin_side $port] ne $side} {
                lappend misplaced "$name on [pin_side $port]"
            }
            break
        }
    }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] ports off their edge[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 9] {, }]" : ""}]"
set middle [expr {($die_x0 + $die_x1) / 2.0}]
foreach name {clk rst_n} {
    set box [microns [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]]
    set x [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
    result pin_$name [expr {abs($x - $middle) <= 0.05 * ($die_x1 - $die_x0)}] \
        [format "at x = %.1f um, the south edge's middle is %.1f um" $x $middle]
}

# output registers
# Each video output is driven, through buffers and inverters alone, by a register whose net
# feeds nothing but that path, the next scan flop or scan output (through buffers too) and the
# register's own hold select, so that the port's timing is the register's own. Each path is
# followed from the port back to the register, and then every load on it is accounted for.
proc scan_only {inst depth} {
    if {$depth == 0 || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach port [$net getBTerms] {
        if {![string match scan_out* [$port getName]]} {
            return 0
        }
    }
    foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [[$load getMTerm] getName] eq "SI"} {
            continue
        }
        if {![scan_only [$load getInst] [expr {$depth - 1}]]} {
            return 0
        }
    }
    return 1
}
proc reaches_data_pin {inst register depth} {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            if {[$load getInst] eq $register && [[$load getMTerm] getName] eq "D"} {
                return 1
            }
            if {$depth > 1 && [reaches_data_pin [$load getInst] $register [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}
set shared {}
set output_ports 0
foreach port [$block getBTerms] {
    if {![string match m_axis_* [$port getName]]} {
        continue
    }
    incr output_ports
    set net [$port getNet]
    set path {}
    set register {}
    while {$register eq ""} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            lappend shared "[$port getName]: no driver"
            break
        }
        lappend path $net [$driver getInst]
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[regexp {^S?DFF|^SDF} $master]} {
            set register [$driver getInst]
        } else {
            lappend shared "[$port getName]: driven by $master"
            break
        }
    }
    if {$register eq ""} {
        continue
    }
    foreach {net driver} $path {
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isOutputSignal] || [lsearch -exact $path $load] >= 0 || [[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            if {![reaches_data_pin $load $register 3] && ![scan_only $load 8]} {
                lappend shared "[$port getName]: [$load getName]"
            }
        }
    }
}
result output_registers [expr {$output_ports == 23 && [llength $shared] == 0}] \
    "$output_ports video outputs, [llength $shared] other loads or drivers on their paths[expr {[llength $shared] ? ": [join [lrange $shared 0 9] {, }]" : ""}]"

# macro clock gates
# Each macro's clock pin is driven by a clock gate that drives nothing else and stands
# beside the pin, at most MACRO_GATE_DISTANCE um away.
set gated_macros 0
set macro_count 0
set ungated {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    incr macro_count
    set clock_pin [$macro findITerm clk]
    set net [$clock_pin getNet]
    set gate {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        lappend ungated "[$macro getName]: clock from [expr {$gate eq "" ? "a port" : [[$gate getMaster] getName]}]"
        continue
    }
    lassign [microns [$clock_pin getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
    lassign [microns [$gate getBBox]] gate_x0 gate_y0 gate_x1 gate_y1
    set distance [expr {abs(($pin_x0 + $pin_x1 - $gate_x0 - $gate_x1) / 2.0) + abs(($pin_y0 + $pin_y1 - $gate_y0 - $gate_y1) / 2.0)}]
    if {$loads != 1 || $distance > $::env(MACRO_GATE_DISTANCE)} {
        lappend ungated [format "%s: gate %s with %d loads, %.1f um from the pin" [$macro getName] [$gate getName] $loads $distance]
        continue
    }
    incr gated_macros
}
result macro_clock_gates [expr {$macro_count == $::env(MACRO_COUNT) && $gated_macros == $macro_count}] \
    "$gated_macros of $macro_count macros clocked by a gate of their own beside the clock pin[expr {[llength $ungated] ? ": [join [lrange $ungated 0 5] {, }]" : ""}]"

# routing layers
set top_signal $::env(MAX_ROUTING_LAYER)
result signal_layers [expr {$top_signal eq "M7"}] "signals end at $top_signal"
set high_pins {}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in {M8 M9} && [$port getSigType] ni {POWER GROUND}} {
                lappend high_pins [$port getName]
            }
        }
    }
}
set power_layers {}
foreach net [$block getNets] {
    set power [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {!$power && $layer in {M8 M9}} {
                lappend high_pins [$net getName]
            }
            if {$power} {
                dict set power_layers $layer 1
            }
        }
    }
}
result power_only_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins or special wires on M8 or M9"
set missing [lmap layer {M1 M2 M5 M6 M8 M9} {expr {[dict exists $power_layers $layer] ? [continue] : $layer}}]
result grid_layers [expr {[llength $missing] == 0}] \
    "supply straps on [join [lsort [dict keys $power_layers]] {, }][expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"

# scan chains
# Each chain is followed from its scan_in port through the scan inputs to its scan_out port,
# across the buffers and inverters that repair put on the way.
proc next_in_chain {net chain} {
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
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return ""
}
set lengths {}
set broken {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [$block findNet "scan_in\[$chain\]"]
    set length 0
    set step ""
    while {$net ne "NULL" && $length < 100000} {
        set step [next_in_chain $net $chain]
        if {$step in {end ""}} {
            break
        }
        if {[string match SDF* [[$step getMaster] getName]]} {
            incr length
            set net [[$step findITerm QN] getNet]
        } else {
            set net [[$step findITerm Q] getNet]
        }
    }
    if {$step ne "end"} {
        lappend broken "$chain after $length flops at [expr {$net eq "NULL" ? "an open pin" : [$net getName]}]"
    }
    lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set chained [tcl::mathop::+ {*}$lengths]
result chains [expr {[llength $broken] == 0 && $chained == $scan_flops}] \
    "[llength $lengths] chains hold $chained of $scan_flops scan flops[expr {[llength $broken] ? ", broken: [join $broken {, }]" : ""}]"
result chain_balance [expr {$longest > 0 && ($longest - $shortest) <= 0.05 * $longest}] \
    "chains of $shortest to $longest flops"

puts "check: $failures failed"
if {$failures > 0} {
    exit 1
}
