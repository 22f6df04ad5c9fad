# Holds the routed layout to what CI checks: every net routed, no router violation and no
# negative extracted slack that the pending list does not name.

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

# pending list
# Open items of this block stand as BLOCK:slack or BLOCK:routing, or with an item after a
# further colon. The list is read first, so that a missing list fails even when nothing
# needs it.
set pending_keys {}
if {![file isfile $::env(PENDING_LIST)]} {
    result pending_list 0 "no pending list '$::env(PENDING_LIST)'"
} else {
    set file [open $::env(PENDING_LIST)]
    foreach row [split [read $file] "\n"] {
        if {[regexp {^(\S+)} $row -> key]} {
            lappend pending_keys $key
        }
    }
    close $file
    result pending_list 1 "[llength $pending_keys] rows in $::env(PENDING_LIST)"
}

proc pending {check} {
    foreach key $::pending_keys {
        if {$key eq "$::env(BLOCK):$check" || [string match "$::env(BLOCK):$check:*" $key]} {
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
# route. A report that holds text but no marker line counts as one marker. A missing report
# fails the item, since that stage's route is then unknown.
set markers 0
set missing {}
foreach report $::env(ROUTE_REPORTS) {
    if {![file isfile $report]} {
        lappend missing $report
        continue
    }
    set file [open $report]
    set text [read $file]
    close $file
    set count [regexp -all -nocase {violation type} $text]
    incr markers [expr {$count == 0 && [string trim $text] ne "" ? 1 : $count}]
}
if {[llength $::env(ROUTE_REPORTS)] == 0} {
    result router_violations 0 "no routing report named"
} elseif {[llength $missing] > 0} {
    result router_violations 0 "no report [join $missing {, }]"
} else {
    result router_violations [expr {$markers == 0 || [pending routing]}] "$markers markers in [join $::env(ROUTE_REPORTS) {, }]"
}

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
