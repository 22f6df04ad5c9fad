# hand-off LEF against the frozen outline and the planned pin sides and layers

read_db $::env(MEASURE_DB)
read_lef $::env(VIEW_LEF)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(DESIGN_TOP)]
if {$master eq "NULL"} {
    puts "views_lef: FAIL no macro $::env(DESIGN_TOP) in $::env(VIEW_LEF)"
    exit 1
}

# The block's frozen outline in um, its core and the margin around it.
set outline_width [expr {$::env(CORE_WIDTH) + 2 * $::env(CORE_MARGIN)}]
set outline_height [expr {$::env(CORE_HEIGHT) + 2 * $::env(CORE_MARGIN)}]
# clk and rst_n enter within this share of the width from the middle of the south edge
set middle_share 0.05

# planned side and layer of each port
proc planned {name} {
    switch -glob -- $name {
        s_axis_* { return {west M4} }
        m_axis_* { return {east M4} }
        apb_* - pclk - presetn - scan_* { return {north M5} }
        clk - rst_n { return {south M5} }
    }
    return {}
}

set problems {}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
if {abs($width - $outline_width) > 0.001 || abs($height - $outline_height) > 0.001} {
    lappend problems [format "size %.3f x %.3f um" $width $height]
}

# Every port of the database must be a pin of the view, and no other.
set ports {}
foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
        lappend ports [$port getName]
    }
}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $mterm
    } else {
        lappend pins [$mterm getName]
    }
}
foreach name $ports {
    if {$name ni $pins} {
        lappend problems "$name missing"
    }
}
foreach name $pins {
    if {$name ni $ports} {
        lappend problems "$name not a port"
    }
}

# The side is the edge that a pin shape touches.
set right [$master getWidth]
set top [$master getHeight]
set placed 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set plan [planned $name]
    if {![llength $plan]} {
        lappend problems "$name has no planned side"
        continue
    }
    lassign $plan side layer
    set shapes 0
    set wrong {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set edges {}
            if {[$box xMin] == 0} { lappend edges west }
            if {[$box xMax] == $right} { lappend edges east }
            if {[$box yMin] == 0} { lappend edges south }
            if {[$box yMax] == $top} { lappend edges north }
            set shape_layer [[$box getTechLayer] getName]
            if {$side ni $edges} {
                lappend wrong "on the [expr {[llength $edges] ? [join $edges /] : {inside}}]"
            }
            if {$shape_layer ne $layer} {
                lappend wrong "on $shape_layer"
            }
            if {$name in {clk rst_n}} {
                set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                if {abs($x - $width / 2.0) > $middle_share * $width} {
                    lappend wrong [format "at x = %.2f um" $x]
                }
            }
        }
    }
    if {$shapes == 0} {
        lappend problems "$name has no shape"
    } elseif {[llength $wrong]} {
        lappend problems "$name [join [lsort -unique $wrong] {, }], planned $side on $layer"
    } else {
        incr placed
    }
}

# Supplies are the M9 straps of the mesh.
foreach type {POWER GROUND} {
    set found 0
    foreach mterm $supplies {
        if {[$mterm getSigType] ne $type} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set found 1
                if {[[$box getTechLayer] getName] ne "M9"} {
                    lappend problems "[$mterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    if {!$found} {
        lappend problems "no [string tolower $type] pin"
    }
}

set problems [lsort -unique $problems]
foreach problem $problems {
    puts "lef: $problem"
}
if {[llength $problems]} {
    set count [llength $problems]
    puts "views_lef: FAIL $count [expr {$count == 1 ? {problem} : {problems}}]: [join [lrange $problems 0 9] {; }]"
    exit 1
}
puts [format "views_lef: PASS outline %.2f x %.2f um, %d pins on their planned sides and layers, supplies on M9" \
    $width $height $placed]
