# laypnr: opens, dead ends and rings in the routed wires, by metal alone
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
    error "route_check: check_wiring found $wiring_faults faults"
}
