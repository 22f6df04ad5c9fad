# dmap power grid: M1 and M2 rails, M5 and M6 straps, M7 to M9 mesh

source flow/setup.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
set strap_pitch $::env(POWER_STRAP_PITCH)
set mesh_pitch $::env(MESH_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 offset puts each end of both nets' M3 via stack pads (below) 3 or 9 nm from the wire
# of the next M3 track, which the router then leaves free, or 27 or 33 nm from it.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.276
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the via arrays inside the deck's V6, V7 and V8 spacing, which the tool's
# default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# The M5 straps cross every upright macro and drop onto its M4 rails. A turned macro's rails run
# north to south under the M5 straps, which meet them only where the two happen to overlap (one
# to six vias a net in a first trial), so the M6 straps, which cross them, drop onto them
# through a via stack.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_2048x39} \
    -orient {R0 R180 MX MY} -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}
define_pdn_grid -name turned_macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_2048x39} \
    -orient {R90 R270 MXR90 MYR90} -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid turned_macros -layers {M4 M6}

pdngen

# The M2 to M5 via stacks leave M3 pads 90 nm wide and 34 nm tall. The kit's M3 rules take
# their 34 nm ends as tips, which need 25 nm to the side of a wire on the next track, while the
# router keeps only 18 nm. The straps' offset keeps the pads of the regular straps clear of
# that. Where a track's wire would still stand 18 to 24 nm from a pad's end, as on a strap
# that the grid adds for rails cut short by a macro, the pad is widened to 17 nm from it, so
# that the router leaves that track free beside the pad.
set m3 [[ord::get_db_tech] findLayer M3]
set half_width [expr {[$m3 getWidth] / 2}]
set tracks [[ord::get_db_block] findTrackGrid $m3]
if {[$tracks getNumGridPatternsX] != 1} {
    error "pdn: M3 has [$tracks getNumGridPatternsX] track patterns, where one is expected"
}
lassign [$tracks getGridPatternX 0] track_origin track_count track_step
set widened 0
foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        set pads [dict create]
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL"} {
                continue
            }
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne $m3} {
                    continue
                }
                set pad [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                if {[dict exists $pads "$x $y"]} {
                    lassign [dict get $pads "$x $y"] x1 y1 x2 y2
                    set pad [list [expr {min($x1, [lindex $pad 0])}] [expr {min($y1, [lindex $pad 1])}] \
                        [expr {max($x2, [lindex $pad 2])}] [expr {max($y2, [lindex $pad 3])}]]
                }
                dict set pads "$x $y" $pad
            }
        }
        dict for {origin pad} $pads {
            lassign $pad x1 y1 x2 y2
            if {$y2 - $y1 > 36 || $x2 - $x1 <= 36} {
                continue
            }
            set left_track [expr {$track_origin + (($x1 - $half_width - $track_origin) / $track_step) * $track_step}]
            set left_gap [expr {$x1 - $left_track - $half_width}]
            set right_track [expr {$track_origin + (($x2 + $half_width - $track_origin + $track_step - 1) / $track_step) * $track_step}]
            set right_gap [expr {$right_track - $half_width - $x2}]
            set new_x1 [expr {$left_gap >= 18 && $left_gap < 25 ? $x1 - ($left_gap - 17) : $x1}]
            set new_x2 [expr {$right_gap >= 18 && $right_gap < 25 ? $x2 + ($right_gap - 17) : $x2}]
            if {$new_x1 != $x1 || $new_x2 != $x2} {
                odb::dbSBox_create $swire $m3 $new_x1 $y1 $new_x2 $y2 DRCFILL
                incr widened
            }
        }
    }
}
puts "pdn: $widened M3 pads of via stacks widened to keep the next track free"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
