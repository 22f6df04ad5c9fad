# share of SLVT standard cells, taps, fill and decaps left out, tie cells counted, spare cells apart

read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set limit_pct 35.0

set counts [dict create L 0 R 0 SL 0]
set spares [dict create L 0 R 0 SL 0]
set unknown {}
set skipped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        continue
    }
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr skipped
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        lappend unknown $name
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        dict incr spares $flavor
    } else {
        dict incr counts $flavor
    }
}

# verdict
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "cells: %d LVT, %d RVT, %d SLVT, %d taps, fill and decaps left out" \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $skipped]
if {[llength $unknown] > 0} {
    puts "slvt_share: FAIL [llength $unknown] cells of no known threshold, such as [lindex $unknown 0]"
    exit 1
}
if {$cells == 0} {
    puts "slvt_share: FAIL no standard cells in $::env(MEASURE_DB)"
    exit 1
}
set share_pct [expr {100.0 * [dict get $counts SL] / $cells}]

# The spare clusters are LVT and are left out of the share, which is that of the design's own cells.
set spare_cells [tcl::mathop::+ {*}[dict values $spares]]
set with_spares_pct [expr {100.0 * ([dict get $counts SL] + [dict get $spares SL]) / ($cells + $spare_cells)}]
puts [format "slvt_share_spares: %d spare cells left out (%d LVT, %d RVT, %d SLVT), with them %.1f%% SLVT (%d of %d)" \
    $spare_cells [dict get $spares L] [dict get $spares R] [dict get $spares SL] $with_spares_pct \
    [expr {[dict get $counts SL] + [dict get $spares SL]}] [expr {$cells + $spare_cells}]]
set figure [format "%.1f%% SLVT (%d of %d standard cells, limit %.0f%%)" \
    $share_pct [dict get $counts SL] $cells $limit_pct]
if {$share_pct > $limit_pct} {
    puts "slvt_share: FAIL $figure"
    exit 1
}
puts "slvt_share: PASS $figure"
