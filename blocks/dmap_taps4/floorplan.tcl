# dmap_taps4 floorplan: standing and turned macros in facing pairs, pins by query, egress regions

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
if {[llength $banks] != 8 || [llength $detail_macros] != 1 || [llength $line_macros] != 3} {
    error "floorplan: expected 8 table banks, 3 line macros and 1 detail macro,\
           found [llength $banks], [llength $line_macros] and [llength $detail_macros]"
}
lassign [master_size fakeram_256x128] bank_width bank_height
lassign [master_size fakeram7_2048x39] line_width line_height

# Macros go to the next grid point east or north of where they are asked for, so that no two
# overlap and every channel is at least as wide as its setting.
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# Both macro kinds have every pin on the west edge. Upright, a pair is MY (pins east) beside
# R0 (pins west). Turned, it is MYR90 (pins north) under R90 (pins south), and the long side
# lies west to east.
proc place_upright_pair {left right x y width channel} {
    set x_left [snap_up $x $::macro_step]
    place_macro -macro_name [$left getName] -location [list $x_left $y] -orientation MY
    set x_right [snap_up [expr {$x_left + $width + $channel}] $::macro_step]
    place_macro -macro_name [$right getName] -location [list $x_right $y] -orientation R0
    expr {$x_right + $width}
}

proc place_turned_pair {lower upper x y height channel} {
    set y_lower [snap_up $y $::macro_step]
    place_macro -macro_name [$lower getName] -location [list $x $y_lower] -orientation MYR90
    set y_upper [snap_up [expr {$y_lower + $height + $channel}] $::macro_step]
    place_macro -macro_name [$upper getName] -location [list $x $y_upper] -orientation R90
    expr {$y_upper + $height}
}

# arrangements
# MACRO_ARRANGEMENT chooses the standing arrangement, which the layout uses, or one of the two
# that the outline trials left (run 028): the mixed one, whose turned macros' pins the router
# cannot reach, and standing_west, both bank columns west of the interpolator, whose read buses
# cross two banks.
if {$::env(MACRO_ARRANGEMENT) eq "mixed"} {
    # line store: two turned pairs in the south-east corner, the detail macro northernmost
    # The line macros' long side (166.6 um) fills the east part of the core. Pairs stand back to
    # back at the next grid point, within each other's halo, and the channels hold the vertical
    # filter.
    set line_channel $::env(LINE_CHANNEL)
    set line_left [expr {floor(($core_right - $line_height) / $macro_step) * $macro_step}]
    set y [snap_up $core_bottom $macro_step]
    set line_order [concat $line_macros $detail_macros]
    foreach {lower upper} $line_order {
        set top [place_turned_pair $lower $upper $line_left $y $line_width $line_channel]
        set y $top
    }
    set line_top $top

    # gamut: six standing banks in three pairs along the north edge, two turned banks in the
    # south-west corner, every channel open toward the interpolator between them
    set bank_row [expr {floor(($core_top - $bank_height) / $macro_step) * $macro_step}]
    set bank_channel $::env(BANK_CHANNEL)
    set x [snap_up $core_left $macro_step]
    foreach {left right} [lrange $banks 0 5] {
        set x [expr {[place_upright_pair $left $right $x $bank_row $bank_width $bank_channel]}]
    }
    set standing_right $x
    place_turned_pair [lindex $banks 6] [lindex $banks 7] [snap_up $core_left $macro_step] $core_bottom $bank_width $bank_channel
    set turned_top [expr {[ord::dbu_to_microns [[[lindex $banks 7] getBBox] yMax]]}]
    puts [format "floorplan: line store %.2f to %.2f x %.2f to %.2f um, standing banks to x %.2f from y %.2f, turned banks to y %.2f" \
        $line_left $core_right $core_bottom $line_top $standing_right $bank_row $turned_top]
    if {$standing_right + 2 * $halo > $line_left + 0.01} {
        error "floorplan: the standing banks end at x $standing_right, within two halos of the line store at $line_left"
    }

    set macros [concat $banks $line_order]
    foreach inst $macros {
        $inst setPlacementStatus FIRM
    }

    # pins
    # Video enters on the west edge between the two groups of banks, in front of the ingress, and
    # leaves on the east edge north of the line store. APB and scan use the north edge above the
    # band north of the line store, which holds the register file. clk and rst_n enter at the
    # middle of the south edge.
    set die_right [expr {$core_right + $margin}]
    set die_top [expr {$core_top + $margin}]
    set die_middle [expr {$die_right / 2.0}]
    set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$turned_top + 2.0}] [expr {$bank_row - 2.0}]] \
        -pin_names [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
    set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$line_top + 8.0}] [expr {$die_top - 8.0}]] \
        -pin_names [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
    set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$line_left + 4.0}] [expr {$die_right - 8.0}]] \
        -pin_names [get_ports {apb_* pclk presetn scan_*}]
    place_pin -pin_name clk -layer M5 -location [list [snap [expr {$die_middle - 2.0}] 0.048] 0] -force_to_die_boundary
    place_pin -pin_name rst_n -layer M5 -location [list [snap [expr {$die_middle + 2.0}] 0.048] 0] -force_to_die_boundary
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

} elseif {$::env(MACRO_ARRANGEMENT) in {standing standing_west}} {
    # Standing: two columns of banks, each a pair north over a pair south, with the interpolator
    # between the columns (standing_west: east of both) and the line store in two standing
    # pairs east of them. A pair's channel
    # is shut at the core's edge and at the other row, so each bank's read bus leaves over one bank
    # of its own pair toward the interpolator, never over a second one.
    set line_channel $::env(LINE_CHANNEL)
    set bank_channel $::env(BANK_CHANNEL)
    set line_band [expr {2 * (2 * $line_width + $line_channel + $macro_step)}]
    set line_left [expr {floor(($core_right - $::env(EAST_BAND) - $line_band) / $macro_step) * $macro_step}]
    set line_row [snap [expr {$core_bottom + 0.5 * ($core_height - $line_height)}] $macro_step]
    set x $line_left
    foreach {left right} [concat $line_macros $detail_macros] {
        set x [place_upright_pair $left $right $x $line_row $line_width $line_channel]
    }
    set line_right $x
    set north_row [expr {floor(($core_top - $bank_height) / $macro_step) * $macro_step}]
    set south_row [snap_up $core_bottom $macro_step]
    set pair_width [expr {2 * $bank_width + [snap_up $bank_channel $macro_step] + $macro_step}]
    set west_column [snap_up $core_left $macro_step]
    set west_right [place_upright_pair [lindex $banks 0] [lindex $banks 1] $west_column $north_row $bank_width $bank_channel]
    place_upright_pair [lindex $banks 4] [lindex $banks 5] $west_column $south_row $bank_width $bank_channel
    if {$::env(MACRO_ARRANGEMENT) eq "standing_west"} {
        set east_column $west_right
    } else {
        set east_column [expr {floor(($line_left - 2 * $halo - $pair_width) / $macro_step) * $macro_step}]
    }
    set east_right [place_upright_pair [lindex $banks 2] [lindex $banks 3] $east_column $north_row $bank_width $bank_channel]
    place_upright_pair [lindex $banks 6] [lindex $banks 7] $east_column $south_row $bank_width $bank_channel
    if {$east_right + 2 * $halo > $line_left + 0.01} {
        error "floorplan: the east banks end at x $east_right, within two halos of the line store at $line_left"
    }
    set row_gap_bottom [expr {$south_row + $bank_height}]
    puts [format "floorplan: banks x %.2f to %.2f and %.2f to %.2f, interpolator %.2f um wide, rows %.2f um apart; line store %.2f to %.2f; east band %.2f um" \
        $west_column $west_right $east_column $east_right [expr {$east_column - $west_right - 2 * $halo}] \
        [expr {$north_row - $row_gap_bottom}] $line_left $line_right [expr {$core_right - $line_right}]]
    set macros [concat $banks $line_macros $detail_macros]
    foreach inst $macros {
        $inst setPlacementStatus FIRM
    }

    # Video enters on the west edge in the gap between the rows of banks, which leads to the
    # interpolator, and leaves on the east edge. APB and scan use the north edge above the line
    # store and the east band, which holds the register file.
    set die_right [expr {$core_right + $margin}]
    set die_top [expr {$core_top + $margin}]
    set die_middle [expr {$die_right / 2.0}]
    set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$row_gap_bottom + 0.2}] [expr {$north_row - 0.2}]] \
        -pin_names [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
    set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {0.3 * $die_top}] [expr {0.7 * $die_top}]] \
        -pin_names [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
    set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$line_left + 4.0}] [expr {$die_right - 8.0}]] \
        -pin_names [get_ports {apb_* pclk presetn scan_*}]
    place_pin -pin_name clk -layer M5 -location [list [snap [expr {$die_middle - 2.0}] 0.048] 0] -force_to_die_boundary
    place_pin -pin_name rst_n -layer M5 -location [list [snap [expr {$die_middle + 2.0}] 0.048] 0] -force_to_die_boundary
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

} else {
    error "floorplan: unknown MACRO_ARRANGEMENT '$::env(MACRO_ARRANGEMENT)'"
}

# egress and checksum regions
# As in dmap, the egress's output registers sit beside the output pins and the checksum unit
# just north of them, each region holding its whole unit at half its area.
set output_pins [lmap port [get_ports {m_axis_*}] {$block findBTerm [get_full_name $port]}]
set output_y [expr {[tcl::mathop::+ {*}[lmap pin $output_pins {[[lindex [$pin getBPins] 0] getBBox] yCenter}]] \
    / double([llength $output_pins])}]
set output_y [ord::dbu_to_microns [expr {round($output_y)}]]
set region_right [expr {$core_right - 1.08}]
set region_left [expr {$region_right - $::env(EGRESS_REGION_WIDTH)}]
set egress_top [unit_region $block egress [unit_cells $block u_egress.*] $region_left $region_right centre]
unit_region $block checksum [unit_cells $block u_checksum.*] $region_left $region_right $egress_top
