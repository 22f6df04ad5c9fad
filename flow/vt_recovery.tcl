# give spare setup slack back to LVT, on the routed database
# Repair reaches for SLVT cells, and the routed block ends over the specification's SLVT
# share. An SLVT cell and its LVT twin have the same footprint and pins, so a swap needs no
# new wiring. Cells go back in order of their slack, batch by batch, and a batch that takes
# the worst setup slack under the floor is undone.

set ::clock_tree_built 1
source flow/setup.tcl
file mkdir $::env(REPORT_DIR)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(REPORT_DIR)/vt_recovery.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

proc worst_setup {} {
    sta::time_sta_ui [sta::worst_slack_cmd max]
}

proc share {block} {
    set cells [lsearch -all -inline -not -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] {*TAPCELL*}]
    set cells [lsearch -all -inline -glob $cells {*_ASAP7_75t_*}]
    list [llength [lsearch -all -glob $cells *_SL]] [llength $cells]
}

# candidates with their setup slack
set block [ord::get_db_block]
set db [ord::get_db]
set floor_ps $::env(VT_RECOVERY_FLOOR)
set candidates {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch]} {
        continue
    }
    set twin [$db findMaster "[string range $name 0 end-2]L"]
    if {$twin eq "NULL"} {
        continue
    }
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    lappend candidates [list $inst $twin [$inst getMaster] [sta::time_sta_ui $slack]]
}
set candidates [lsort -real -decreasing -index 3 $candidates]
lassign [share $block] slvt cells
puts [format "vt: before, %d of %d standard cells SLVT (%.1f%%), setup %.1f ps, %d candidates" \
    $slvt $cells [expr {100.0 * $slvt / $cells}] [worst_setup] [llength $candidates]]

# swaps, in batches down the slack order
set target [expr {int(floor($::env(VT_RECOVERY_SHARE) * $cells / 100.0))}]
set batch_size 1000
set index 0
while {$slvt > $target && $index < [llength $candidates]} {
    set batch [lrange $candidates $index [expr {$index + $batch_size - 1}]]
    set kept {}
    foreach entry $batch {
        if {[lindex $entry 3] >= $floor_ps} {
            lappend kept $entry
        }
    }
    set batch $kept
    if {[llength $batch] == 0} {
        break
    }
    foreach entry $batch {
        [lindex $entry 0] swapMaster [lindex $entry 1]
    }
    set setup [worst_setup]
    if {$setup < $floor_ps} {
        foreach entry $batch {
            [lindex $entry 0] swapMaster [lindex $entry 2]
        }
        if {$batch_size > 50} {
            set batch_size [expr {$batch_size / 4}]
            continue
        }
        break
    }
    incr index [llength $batch]
    lassign [share $block] slvt cells
    puts [format "vt: %d swapped, %d SLVT (%.1f%%), setup %.1f ps" $index $slvt [expr {100.0 * $slvt / $cells}] $setup]
}

# reports
lassign [share $block] slvt cells
puts [format "vt: after, %d of %d standard cells SLVT (%.1f%%), setup %.1f ps, hold %.1f ps" \
    $slvt $cells [expr {100.0 * $slvt / $cells}] [worst_setup] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORT_DIR)/setup.txt
file delete $spef
write_db $::env(OUTPUT_DB)
