# Generated test input for the spare cell check: a copy of the layout without the spare
# cluster nearest the core's lower left corner, its cells and tie nets. Run by make
# spares-bad, which expects sites near that corner to be out of reach.

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# cluster nearest the corner
set nearest {}
set nearest_distance {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c\d+_r\d+[a-z]?)_} [$inst getName] -> cluster]} {
        continue
    }
    set box [$inst getBBox]
    set distance [expr {[$box xMin] - [$core xMin] + [$box yMin] - [$core yMin]}]
    if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $cluster
        set nearest_distance $distance
    }
}
if {$nearest eq ""} {
    error "bad_spares_cluster: no spare cluster in $::env(INPUT_DB)"
}

# Cells and nets marked do-not-touch cannot be changed, so the marks are cleared first.
set nets [lmap level {lo hi} {$block findNet ${nearest}_tie_$level}]
foreach net $nets {
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[string match ${nearest}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net $nets {
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}
puts "bad_spares_cluster: $nearest removed, $removed cells and its tie nets"

write_db $::env(OUTPUT_DB)
