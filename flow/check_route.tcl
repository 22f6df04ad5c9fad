# Holds the routed layout to what CI checks: every net routed, no router violation and no
# negative extracted slack that signoff/pending does not list.

set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
    if {$ok} {
        puts "check: pass $name: $detail"
    } else {
        puts "check: FAIL $name: $detail"
        incr ::failures
    }
}

# The pending list names open slack items as dmap:slack or dmap:slack:ITEM.
proc pending {key} {
    if {![file exists signoff/pending]} {
        return 0
    }
    set file [open signoff/pending]
    set rows [split [read $file] "\n"]
    close $file
    foreach row $rows {
        if {[string match "dmap:$key*" [lindex $row 0]]} {
            return 1
        }
    }
    return 0
}

# unrouted nets
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
result unrouted [expr {[llength $unrouted] == 0}] \
    "[llength $unrouted] nets without wires[expr {[llength $unrouted] ? ": [join [lrange $unrouted 0 4] {, }]" : ""}]"

# router violations
# Each routing stage writes a report of the markers that it left, and an empty report is a clean
# route. A report that holds text but no marker line counts as one marker.
set markers 0
foreach report $::env(ROUTE_REPORTS) {
    if {![file exists $report]} {
        continue
    }
    set file [open $report]
    set text [read $file]
    close $file
    set count [regexp -all -nocase {violation type} $text]
    incr markers [expr {$count == 0 && [string trim $text] ne "" ? 1 : $count}]
}
result router_violations [expr {$markers == 0 || [pending routing]}] "$markers markers in [join $::env(ROUTE_REPORTS) {, }]"

# extracted slack at both corners
foreach corner {slow fast} {
    read_spef -corner $corner $::env(INPUT_SPEF)
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
result setup_slack [expr {$setup >= 0 || [pending slack]}] [format "%.1f ps" $setup]
result hold_slack [expr {$hold >= 0 || [pending slack]}] [format "%.1f ps" $hold]

puts "check: $failures failed"
if {$failures > 0} {
    exit 1
}
