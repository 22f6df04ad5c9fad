# Spare cell clusters for metal-only ECOs, placed and fixed at the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# cluster contents
# Three rows of cells, listed west to east, each entry a name and a master. Every data input
# is tied through the cluster's own tie cells, so an ECO that takes a spare rewires only
# inside the cluster and to the logic it mends.
set spare_rows {
    {lo TIELOx1 inv_0 INVx2 nand_0 NAND2x2 nor_0 NOR2x2 aoi AOI21x1 flop_0 DFFHQNx1}
    {hi TIEHIx1 inv_1 INVx2 nand_1 NAND2x2 nor_1 NOR2x2 oai OAI21x1 flop_1 DFFHQNx1}
    {xor XOR2x2 select AO22x2 gate ICGx2}
}
set spare_flavor _ASAP7_75t_L
# Inputs tied high: the NAND, AOI and OAI gates then sit with their outputs at a steady low or
# high, and the two tie cells share the cluster's 29 inputs. Clocks and the gate's enables are
# tied low, so a spare flop sees no edge and draws no clock power.
set tied_high {nand_0 nand_1 aoi oai}
# Two empty sites between cells and beside the cluster leave the router access to every pin.
set cell_gap [expr {2 * $site_width}]

# A cluster stands in three rows, or where only a narrow stretch has room (beside the core's
# edge), as a column of one cell a row. Each shape is a list of rows, west to east.
set column_shape {}
foreach row $spare_rows {
    foreach {cell master} $row {
        lappend column_shape [list $cell $master]
    }
}
set shapes [list $spare_rows $column_shape]

proc shape_size {shape} {
    set widest 0
    foreach row $shape {
        set width $::cell_gap
        foreach {cell master} $row {
            set width [expr {$width + [[$::db findMaster $master$::spare_flavor] getWidth] + $::cell_gap}]
        }
        set widest [expr {max($widest, $width)}]
    }
    list $widest [expr {[llength $shape] * $::row_height}]
}

# blocked area
# Macros with their halos, the unit regions and every cell already placed (taps, macro
# gates) are kept clear. Rows are the placeable area.
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set keep_out {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst isPlaced]} {
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# The places that placement gives the macros' clock gates and the port buffers are kept too.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [[$inst findITerm clk] getBBox]
    set box [$inst getBBox]
    set clearance [ord::microns_to_dbu 4]
    lappend keep_out [list [expr {[$box xMin] - $halo - $clearance}] [expr {[$pin yMin] - $clearance}] \
        [expr {[$box xMax] + $halo + $clearance}] [expr {[$pin yMax] + $clearance}]]
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        set box [$pin getBBox]
        set clearance [ord::microns_to_dbu 3]
        lappend keep_out [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set core [$block getCoreArea]
set rows_by_y [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_origin [$core yMin]

# Kept boxes are filed under every row that they touch, so a test reads only its own rows.
set kept_by_row [dict create]
proc keep {box} {
    lassign $box x0 y0 x1 y1
    set first [expr {int(floor(double($y0 - $::row_origin) / $::row_height))}]
    set last [expr {int(ceil(double($y1 - $::row_origin) / $::row_height))}]
    for {set row $first} {$row < $last} {incr row} {
        dict lappend ::kept_by_row $row $box
    }
}
foreach box $keep_out {
    keep $box
}

proc overlaps {x0 y0 x1 y1} {
    set first [expr {int(floor(double($y0 - $::row_origin) / $::row_height))}]
    set last [expr {int(ceil(double($y1 - $::row_origin) / $::row_height))}]
    for {set row $first} {$row < $last} {incr row} {
        if {![dict exists $::kept_by_row $row]} {
            continue
        }
        foreach box [dict get $::kept_by_row $row] {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                return 1
            }
        }
    }
    return 0
}

# A cluster stands with its lower left corner at (x, y) if its box, with a gap all round,
# lies on rows and clear of everything kept out.
proc cluster_fits {shape x y} {
    lassign [shape_size $shape] width height
    set x1 [expr {$x + $width}]
    set y1 [expr {$y + $height}]
    for {set row_y $y} {$row_y < $y1} {incr row_y $::row_height} {
        if {![dict exists $::rows_by_y $row_y]} {
            return 0
        }
        set on_row 0
        foreach row [dict get $::rows_by_y $row_y] {
            lassign $row rx0 rx1
            if {$x >= $rx0 && $x1 <= $rx1} {
                set on_row 1
            }
        }
        if {!$on_row} {
            return 0
        }
    }
    expr {![overlaps [expr {$x - $::cell_gap}] [expr {$y - $::row_height}] \
        [expr {$x1 + $::cell_gap}] [expr {$y1 + $::row_height}]]}
}

# The shape and legal corner whose centre lies nearest to a wanted centre, searched outwards
# by rows and by steps of ten sites. The three-row shape wins a tie.
proc nearest_fit {x y} {
    set best {}
    set best_distance {}
    foreach shape $::shapes {
        lassign [shape_size $shape] width height
        set left [expr {$x - $width / 2}]
        set bottom [expr {$y - $height / 2}]
        set column [expr {round(double($left - [$::core xMin]) / $::site_width)}]
        set row [expr {round(double($bottom - $::row_origin) / $::row_height)}]
        for {set reach 0} {$reach < 400} {incr reach} {
            # Once a fit is found, the search goes on only while a nearer one can remain.
            if {$best ne "" && $reach * $::row_height > $best_distance && $reach * $::site_width * 10 > $best_distance} {
                break
            }
            for {set step_y -$reach} {$step_y <= $reach} {incr step_y} {
                foreach step_x [lsort -unique [list [expr {-10 * ($reach - abs($step_y))}] [expr {10 * ($reach - abs($step_y))}]]] {
                    set cx [expr {[$::core xMin] + ($column + $step_x) * $::site_width}]
                    set cy [expr {$::row_origin + ($row + $step_y) * $::row_height}]
                    set distance [expr {abs($cx - $left) + abs($cy - $bottom)}]
                    if {($best eq "" || $distance < $best_distance) && [cluster_fits $shape $cx $cy]} {
                        set best [list $shape $cx $cy]
                        set best_distance $distance
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        error "spares: no room for a cluster near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
    }
    return $best
}

# placeable sites
# Each row's stretches clear of the macros with their halos and of the placement blockages,
# as x intervals at the row's centre.
proc placeable_rows {} {
    set cuts {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend cuts [list [expr {[$box xMin] - $::halo}] [expr {[$box yMin] - $::halo}] \
                [expr {[$box xMax] + $::halo}] [expr {[$box yMax] + $::halo}]]
        }
    }
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set rows {}
    dict for {row_y row_list} $::rows_by_y {
        set stretches {}
        foreach row $row_list {
            lappend stretches [lrange $row 0 1]
        }
        foreach box $cuts {
            lassign $box bx0 by0 bx1 by1
            if {$row_y + $::row_height <= $by0 || $row_y >= $by1} {
                continue
            }
            set cut {}
            foreach stretch $stretches {
                lassign $stretch x0 x1
                if {$x0 < $bx0} {
                    lappend cut [list $x0 [expr {min($x1, $bx0)}]]
                }
                if {$x1 > $bx1} {
                    lappend cut [list [expr {max($x0, $bx1)}] $x1]
                }
            }
            set stretches $cut
        }
        if {[llength $stretches] > 0} {
            lappend rows [list [expr {$row_y + $::row_height / 2}] $stretches]
        }
    }
    return $rows
}
set placeable [placeable_rows]

# The first site centre of a row that lies farther than the reach from every cluster, or {}.
set reach [ord::microns_to_dbu $::env(SPARE_REACH)]
proc first_uncovered {} {
    foreach row $::placeable {
        lassign $row y stretches
        set covered {}
        foreach cluster $::clusters {
            lassign $cluster name cx cy
            set slack [expr {$::reach - abs($y - $cy)}]
            if {$slack >= 0} {
                lappend covered [list [expr {$cx - $slack}] [expr {$cx + $slack}]]
            }
        }
        set covered [lsort -integer -index 0 $covered]
        foreach stretch $stretches {
            lassign $stretch x0 x1
            set x [expr {$x0 + $::site_width / 2}]
            foreach interval $covered {
                lassign $interval c0 c1
                if {$c0 > $x} {
                    break
                }
                if {$c1 >= $x} {
                    set x [expr {$x0 + $::site_width / 2 + (($c1 - $x0 - $::site_width / 2) / $::site_width + 1) * $::site_width}]
                }
            }
            if {$x < $x1} {
                return [list $x $y]
            }
        }
    }
    return {}
}

# A cluster is named by its centre's place on a grid of half the pitch.
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
proc cluster_name {x y} {
    set step [expr {$::pitch / 2}]
    set name [format "spare_c%02d_r%02d" [expr {round(double($x - [$::core xMin]) / $step)}] \
        [expr {round(double($y - [$::core yMin]) / $step)}]]
    set taken [lmap cluster $::clusters {lindex $cluster 0}]
    set suffix ""
    set index 0
    while {"$name$suffix" in $taken} {
        set suffix [string index "abcdefghijklmnopqrstuvwxyz" $index]
        incr index
    }
    return $name$suffix
}

# A cluster is planned first: its shape and place, kept clear of the clusters after it.
set clusters {}
proc plan_cluster {x y} {
    lassign [nearest_fit $x $y] shape x0 y0
    lassign [shape_size $shape] width height
    keep [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
    set cx [expr {$x0 + $width / 2}]
    set cy [expr {$y0 + $height / 2}]
    lappend ::clusters [list [cluster_name $cx $cy] $cx $cy $shape $x0 $y0]
}

# Creates a cluster's cells and tie nets, places and fixes them, and keeps everything else
# off: repair, buffering and resizing leave cells and nets marked do-not-touch alone, and the
# placer moves no fixed cell.
proc build_cluster {name shape x0 y0} {
    set nets [dict create lo [odb::dbNet_create $::block ${name}_tie_lo] hi [odb::dbNet_create $::block ${name}_tie_hi]]
    set row_y $y0
    foreach row $shape {
        set orient [lindex [lsearch -inline -index 2 [dict get $::rows_by_y $row_y] *] 2]
        set x [expr {$x0 + $::cell_gap}]
        foreach {cell master} $row {
            set inst [odb::dbInst_create $::block [$::db findMaster $master$::spare_flavor] ${name}_$cell]
            $inst setOrient $orient
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [dict get $nets [expr {$cell in $::tied_high ? "hi" : "lo"}]]
                }
            }
            set x [expr {$x + [[$inst getMaster] getWidth] + $::cell_gap}]
        }
        incr row_y $::row_height
    }
    [[$::block findInst ${name}_lo] findITerm L] connect [dict get $nets lo]
    [[$::block findInst ${name}_hi] findITerm H] connect [dict get $nets hi]
    foreach net [dict values $nets] {
        $net setSigType SIGNAL
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}

# grid
# Clusters stand on a checkerboard that spans the core from edge to edge, with pitches of at
# most SPARE_PITCH in x and in y. Every point of the core then lies within half the sum of
# the two pitches, Manhattan, of a grid point, and the rest of the reach is left for moving
# a cluster off a tap, a pin or the core's edge. A point that falls on a macro moves to the
# nearest room, and a cluster is added wherever a site is still out of reach.
set columns [expr {int(ceil(double([$core dx]) / $pitch)) + 1}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch)) + 1}]
set pitch_x [expr {double([$core dx]) / ($columns - 1)}]
set pitch_y [expr {double([$core dy]) / ($grid_rows - 1)}]
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column [expr {$row % 2}]} {$column < $columns} {incr column 2} {
        set x [expr {round([$core xMin] + $column * $pitch_x)}]
        set y [expr {round([$core yMin] + $row * $pitch_y)}]
        plan_cluster $x $y
    }
}
puts [format "spares: grid of %d x %d points at %.2f x %.2f um" $columns $grid_rows \
    [ord::dbu_to_microns [expr {round($pitch_x)}]] [ord::dbu_to_microns [expr {round($pitch_y)}]]]
set grid_clusters [llength $clusters]
while {[set gap [first_uncovered]] ne ""} {
    lassign $gap x y
    plan_cluster $x $y
    if {[first_uncovered] eq $gap} {
        error "spares: the site at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um stays out of reach"
    }
}
set filled_clusters [expr {[llength $clusters] - $grid_clusters}]

# A cluster whose square the others cover between them is dropped, the latest first.
set dropped 0
for {set index [expr {[llength $clusters] - 1}]} {$index >= 0} {incr index -1} {
    set kept $clusters
    set clusters [lreplace $clusters $index $index]
    if {[first_uncovered] ne ""} {
        set clusters $kept
    } else {
        incr dropped
    }
}

# likely fixes
# Two clusters in the table read channel between the north and south banks, where the
# interpolator takes the bank words, one under the APB pins for the register file, and one
# beside the egress region.
set bank_boxes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    $inst getBBox
}]
set channel_bottom [tcl::mathfunc::max {*}[lmap box $bank_boxes {expr {[$box yMax] < [$core yCenter] ? [$box yMax] : 0}}]]
set channel_top [tcl::mathfunc::min {*}[lmap box $bank_boxes {expr {[$box yMin] > [$core yCenter] ? [$box yMin] : [$core yMax]}}]]
set banks_left [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box xMin}]]
set banks_right [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box xMax}]]
foreach share {0.33 0.67} {
    set x [expr {round($banks_left + $share * ($banks_right - $banks_left))}]
    set y [expr {($channel_bottom + $channel_top) / 2}]
    plan_cluster $x $y
}
set apb_pins [lmap port [$block getBTerms] {
    if {![string match apb_* [$port getName]]} continue
    [lindex [$port getBPins] 0] getBBox
}]
set x [expr {round([tcl::mathop::+ {*}[lmap box $apb_pins {$box xCenter}]] / double([llength $apb_pins]))}]
plan_cluster $x [expr {[$core yMax] - $pitch / 3}]
set egress [lindex [[$block findRegion egress] getBoundaries] 0]
plan_cluster [$egress xMin] [$egress yCenter]
set focus_clusters 4

foreach cluster $clusters {
    build_cluster {*}[lreplace $cluster 1 2]
}

set spare_cells [expr {[llength $clusters] * [llength [concat {*}$spare_rows]] / 2}]
puts [format "spares: %d clusters (%d on the grid, %d added for reach, %d dropped as covered, %d at likely fixes), %d cells, pitch %.1f um, reach %.1f um" \
    [llength $clusters] $grid_clusters $filled_clusters $dropped $focus_clusters $spare_cells \
    $::env(SPARE_PITCH) $::env(SPARE_REACH)]
