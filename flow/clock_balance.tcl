# clock leaves and macro leads on the extraction
# The tree stage estimates every clock wire on M5, while leaf nets come out about 2.7 times as
# resistive, so each leaf's arrival drifts by its size and layers. Each group of clk registers
# on one net that lies more than CLOCK_BALANCE_LIMIT ps from the mean at SS takes the size of
# its driver that brings it nearest the mean, with no sink slew over CLOCK_BALANCE_SLEW ps.
# Resizing keeps the nets and their extraction, so every size is timed on routed wires.
proc register_clock_pin {pin} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    expr {[string match DFF* $master] || [string match SDF* $master]}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc group_arrival {pins} {
    mean [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc group_slew {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]
}

# driver sizes of the same kind and threshold
proc driver_sizes {master} {
    if {![regexp {^(BUF|ICG)x\d+f?(_ASAP7_75t_[A-Z]+)$} $master -> kind flavour]} {
        return {}
    }
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {[regexp "^${kind}x\\d+f?${flavour}\$" $name]} {
                lappend sizes $name
            }
        }
    }
    return $sizes
}

set groups [dict create]
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    if {![register_clock_pin $pin]} {
        continue
    }
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_property $clock name}]} {
        continue
    }
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    lappend arrivals [get_property $pin arrival_max_rise]
}
set target [mean $arrivals]
set spread_before [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]

set resized 0
dict for {net_name pins} $groups {
    set offset [expr {[group_arrival $pins] - $target}]
    if {abs($offset) <= $::env(CLOCK_BALANCE_LIMIT)} {
        continue
    }
    set net [$block findNet $net_name]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    if {[llength $loads] != [llength $pins]} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    set original [[$driver getMaster] getName]
    set best $original
    set best_offset $offset
    foreach size [driver_sizes $original] {
        $driver swapMaster [[ord::get_db] findMaster $size]
        set trial [expr {[group_arrival $pins] - $target}]
        if {[group_slew $pins] <= $::env(CLOCK_BALANCE_SLEW) && abs($trial) + 1.0 < abs($best_offset)} {
            set best $size
            set best_offset $trial
        }
    }
    $driver swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $original} {
        incr resized
        puts [format "eco: clock leaf %s, %d registers, %+.1f ps from the mean, %s to %s: %+.1f ps" \
            $net_name [llength $pins] $offset $original $best $best_offset]
    }
}
set arrivals [lmap pin [concat {*}[dict values $groups]] {get_property $pin arrival_max_rise}]
puts [format "eco: clock leaves, %d drivers resized, register spread at SS %.1f ps before, %.1f ps after" \
    $resized $spread_before [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]

# macro leads on the extraction
# A macro whose lead at FF is under MACRO_LEAD_FLOOR ps gets SLVT cells on its clock path, from
# its pin buffer up through the tap buffer and the gate to the first copy of the tree, until it
# leads by the floor. They clock it earlier at both corners.
proc neighbour_clock_pins {name} {
    set starts [get_fanin -flat -startpoints_only -only_cells -to [get_pins -quiet "$name/*_in*"]]
    set ends [get_fanout -flat -endpoints_only -only_cells -from [get_pins -quiet "$name/rd_out*"]]
    set pins {}
    foreach cell [concat $starts $ends] {
        set master [get_property $cell ref_name]
        if {[string match DFF* $master] || [string match SDF* $master]} {
            lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
        }
    }
    lsort -unique $pins
}

proc fast_lead {name neighbours} {
    expr {[mean [lmap pin $neighbours {get_property $pin arrival_min_rise}]] - [get_property [get_pins "$name/clk"] arrival_min_rise]}
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set name [$macro getName]
    set neighbours [neighbour_clock_pins $name]
    set before [fast_lead $name $neighbours]
    if {$before >= $::env(MACRO_LEAD_FLOOR)} {
        continue
    }
    set cells {}
    set pin [$macro findITerm clk]
    while {[llength $cells] < 4 && [fast_lead $name $neighbours] < $::env(MACRO_LEAD_FLOOR)} {
        set cell [[[$pin getNet] getFirstOutput] getInst]
        set faster [regsub {_ASAP7_75t_L$} [[$cell getMaster] getName] {_ASAP7_75t_SL}]
        $cell swapMaster [[ord::get_db] findMaster $faster]
        lappend cells $cell
        set pin [expr {[string match ICG* [[$cell getMaster] getName]] ? [$cell findITerm CLK] : [$cell findITerm A]}]
    }
    puts [format "eco: macro %s, lead at FF %.1f ps, %.1f ps with SLVT %s" $name $before [fast_lead $name $neighbours] \
        [join [lmap cell $cells {$cell getName}] " and "]]
}
