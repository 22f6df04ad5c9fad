# Generated test input for the routing check: a copy of the final layout whose first routed
# signal net loses its wires. Run by make check-bad-route, which expects the unrouted item to fail.

read_db $::env(INPUT_DB)
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "bad_route: wires of [$net getName] removed"
        break
    }
}
write_db $::env(OUTPUT_DB)
