# dmap floorplan: outline, macros, pins and taps

source flow/setup.tcl

set block [ord::get_db_block]
# Macro corners sit on this grid: it holds whole sites and rows, and the M4 and M5 tracks.
set macro_step 2.16
set halo $::env(MACRO_HALO)

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# macros by kind
set banks {}
set line_macros {}
set detail_macros {}
foreach name [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        lappend banks $inst
    } elseif {$master eq "fakeram7_2048x39" && [string match -nocase *detail* [$inst getName]]} {
        lappend detail_macros $inst
    } elseif {$master eq "fakeram7_2048x39"} {
        lappend line_macros $inst
    }
}
if {[llength $banks] != 8 || [llength $detail_macros] != 1 || [llength $line_macros] < 3 || [llength $line_macros] % 2 == 0} {
    error "floorplan: expected 8 table banks, 1 detail macro and an odd number of line macros,\
           found [llength $banks], [llength $detail_macros] and [llength $line_macros]"
}
set line_macros [concat $line_macros $detail_macros]

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The outline is frozen, so utilization follows the cells.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# bands, west to east
# The width that the macros leave goes to the bands and to the channels between facing pins
# by these weights. Pairs stand back to back, one halo apart on each side, so that no
# short rows remain between them.
lassign [master_size fakeram_256x128] bank_width bank_height
lassign [master_size fakeram7_2048x39] line_width line_height
set line_pairs [expr {[llength $line_macros] / 2}]
set fixed_width [expr {4 * $bank_width + 2 * $line_pairs * $line_width + 2 * $halo * $line_pairs}]
set weights {west 0.5 gamut_channel 1.5 middle 2.0 line_channel 2.0 east 1.5}
set weight_sum [expr {[dict get $weights west] + 2 * [dict get $weights gamut_channel] \
    + [dict get $weights middle] + $line_pairs * [dict get $weights line_channel] + [dict get $weights east]}]
set unit [expr {($core_width - $fixed_width) / $weight_sum}]
set gamut_channel [expr {[dict get $weights gamut_channel] * $unit}]
set line_channel [expr {[dict get $weights line_channel] * $unit}]
puts [format "floorplan: channels %.1f um in the gamut band, %.1f um in the line store" $gamut_channel $line_channel]

# Each pair is a mirrored macro with its pins facing east and a plain one facing west.
proc place_pair {left right x y width channel} {
    place_macro -macro_name [$left getName] -location [list [snap $x $::macro_step] [snap $y $::macro_step]] -orientation MY
    set x_right [expr {$x + $width + $channel}]
    place_macro -macro_name [$right getName] -location [list [snap $x_right $::macro_step] [snap $y $::macro_step]] -orientation R0
    expr {$x_right + $width}
}

# gamut: two pairs north and two south of the interpolator's channel
set spare_height [expr {$core_height - 2 * $bank_height}]
set north_row [expr {$core_top - 0.3 * $spare_height - $bank_height}]
set south_row [expr {$core_bottom + 0.2 * $spare_height}]
set x [expr {$core_left + [dict get $weights west] * $unit}]
set pair_start $x
foreach {left right} [lrange $banks 0 3] {
    set x [expr {[place_pair $left $right $x $north_row $bank_width $gamut_channel] + 2 * $halo}]
}
set x $pair_start
foreach {left right} [lrange $banks 4 7] {
    set x [expr {[place_pair $left $right $x $south_row $bank_width $gamut_channel] + 2 * $halo}]
}

# line store: pairs standing north to south, the detail macro easternmost
set line_row [expr {$core_bottom + 0.4 * ($core_height - $line_height)}]
set line_band [expr {$line_pairs * (2 * $line_width + $line_channel) + ($line_pairs - 1) * 2 * $halo}]
set x [expr {$core_right - [dict get $weights east] * $unit - $line_band}]
foreach {left right} $line_macros {
    set x [expr {[place_pair $left $right $x $line_row $line_width $line_channel] + 2 * $halo}]
}
foreach inst [concat $banks $line_macros] {
    $inst setPlacementStatus FIRM
}

# pins
# The pins stay where release 1.0 put them, because the chip's floorplan and the views are
# built around them: video in on the west edge, out on the east, APB and scan on the north,
# clk and rst_n at the middle of the south edge.
source flow/pins.tcl

# egress and checksum regions
# The egress's output registers belong beside the output pins, and the checksum unit reads the
# egress's rounding stage. Both get a region in the channel of the easternmost line store pair:
# the egress centred north to south on the output pins, the checksum unit just north of it.
# The placer keeps other cells out of a region, so each region holds its whole unit: the cells
# that keep the unit's name (registers and clock gates), and the logic that feeds only them,
# found from those backwards, since synthesis keeps no other names. Each is sized for its
# unit at half its area.
proc unit_cells {block pattern} {
    set unit [dict create]
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            dict set unit [$inst getName] $inst
        }
    }
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [dict values $unit] {
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                    continue
                }
                foreach driver [[$input getNet] getITerms] {
                    set candidate [$driver getInst]
                    if {![$driver isOutputSignal] || [dict exists $unit [$candidate getName]]} {
                        continue
                    }
                    set master [$candidate getMaster]
                    if {[$master isBlock] || [$master isSequential]} {
                        continue
                    }
                    set private 1
                    foreach output [$candidate getITerms] {
                        if {![$output isOutputSignal]} {
                            continue
                        }
                        if {[llength [[$output getNet] getBTerms]] > 0} {
                            set private 0
                        }
                        foreach load [[$output getNet] getITerms] {
                            if {[$load isInputSignal] && ![dict exists $unit [[$load getInst] getName]]} {
                                set private 0
                            }
                        }
                    }
                    if {$private} {
                        dict set unit [$candidate getName] $candidate
                        set grown 1
                    }
                }
            }
        }
    }
    dict values $unit
}

proc unit_region {block name cells left right bottom} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    if {[llength $cells] == 0} {
        error "floorplan: no cells for the $name region"
    }
    set height [snap [expr {$area / 0.50 / ($right - $left)}] 0.27]
    if {$bottom eq "centre"} {
        set bottom [snap [expr {$::output_y - $height / 2.0}] 0.27]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu [expr {$bottom + $height}]]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "floorplan: %s region %.2f to %.2f x %.2f to %.2f um for %d cells of %.0f um2" \
        $name $left $right $bottom [expr {$bottom + $height}] [llength $cells] $area]
    expr {$bottom + $height}
}

set detail_box [[lindex $detail_macros 0] getBBox]
set channel_left 0
foreach inst $line_macros {
    set box [$inst getBBox]
    if {[$box xMax] < [$detail_box xMin] && [$box xMax] > $channel_left} {
        set channel_left [$box xMax]
    }
}
set channel_left [expr {[ord::dbu_to_microns $channel_left] + $halo}]
set channel_right [expr {[ord::dbu_to_microns [$detail_box xMin]] - $halo}]
set output_pins [lmap port [get_ports {m_axis_*}] {$block findBTerm [get_full_name $port]}]
set output_y [expr {[tcl::mathop::+ {*}[lmap pin $output_pins {[[lindex [$pin getBPins] 0] getBBox] yCenter}]] \
    / double([llength $output_pins])}]
set output_y [ord::dbu_to_microns [expr {round($output_y)}]]
set egress_top [unit_region $block egress [unit_cells $block u_egress.*] $channel_left $channel_right centre]
unit_region $block checksum [unit_cells $block u_checksum.*] $channel_left $channel_right $egress_top

# taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Back-to-back macros stand on the macro grid, which leaves 0.56 to 1.27 um of rows between
# their halos. Those rows and their taps are removed, since nothing placed there reaches a pin.
set macros [concat $banks $line_macros]
foreach left $macros {
    foreach right $macros {
        set left_box [$left getBBox]
        set right_box [$right getBBox]
        set gap [ord::dbu_to_microns [expr {[$right_box xMin] - [$left_box xMax]}]]
        set bottom [expr {max([$left_box yMin], [$right_box yMin])}]
        set top [expr {min([$left_box yMax], [$right_box yMax])}]
        if {$gap <= 0 || $gap >= 2 * $halo + $macro_step || $top <= $bottom} {
            continue
        }
        set removed 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] >= [$left_box xMax] && [$box xMax] <= [$right_box xMin] && [$box yMin] >= $bottom && [$box yMax] <= $top} {
                odb::dbRow_destroy $row
                incr removed
            }
        }
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {![[$inst getMaster] isBlock] && [$box xMin] >= [$left_box xMax] && [$box xMax] <= [$right_box xMin] \
                    && [$box yMin] >= $bottom && [$box yMax] <= $top} {
                odb::dbInst_destroy $inst
            }
        }
        if {$removed > 0} {
            puts [format "floorplan: %d short rows removed between %s and %s, %.2f um apart" $removed [$left getName] [$right getName] $gap]
        }
    }
}

# spare cells
source flow/spares.tcl

write_db $::env(OUTPUT_DB)
