# dmap floorplan: macros in facing pairs, the frozen pins and the egress regions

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
set macros [concat $banks $line_macros]
foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# pins
# The pins stay where release 1.0 put them, because the chip's floorplan and the views are
# built around them: video in on the west edge, out on the east, APB and scan on the north,
# clk and rst_n at the middle of the south edge.
source $::env(BLOCK_DIR)/pins.tcl

# egress and checksum regions
# The egress's output registers belong beside the output pins, and the checksum unit reads the
# egress's rounding stage. Both get a region in the channel of the easternmost line store pair:
# the egress centred north to south on the output pins, the checksum unit just north of it.
# The placer keeps other cells out of a region, so each region holds its whole unit: the cells
# that keep the unit's name (registers and clock gates), and the logic that feeds only them,
# found from those backwards, since synthesis keeps no other names. Each is sized for its
# unit at half its area.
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

