# floorplan: outline, the block's macros, pins and regions, taps and spare cells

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
# The outline is the block's own, so utilization follows the cells.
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

# macros, pins and regions of the block, which leaves its macros in the list macros
source $::env(BLOCK_DIR)/floorplan.tcl

# taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Back-to-back macros stand on the macro grid, which leaves 0.56 to 1.27 um of rows between
# their halos, beside the macros and in the halo bands above and below them. Those rows and
# their taps are removed, since nothing placed there reaches a pin. Left in the halo bands,
# they drew narrow power straps whose ends could stop flush with a via.
foreach left $macros {
    foreach right $macros {
        set left_box [$left getBBox]
        set right_box [$right getBBox]
        set gap [ord::dbu_to_microns [expr {[$right_box xMin] - [$left_box xMax]}]]
        set bottom [expr {max([$left_box yMin], [$right_box yMin]) - [ord::microns_to_dbu $halo]}]
        set top [expr {min([$left_box yMax], [$right_box yMax]) + [ord::microns_to_dbu $halo]}]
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
