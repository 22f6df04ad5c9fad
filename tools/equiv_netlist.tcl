# layout netlist for the equivalence check, whole and without the scan outputs

read_db $::env(INPUT_DB)
write_verilog $::env(OUTPUT_NETLIST)

# The RTL ties scan_out low and the chains drive it here, so the check compares the
# netlist without these ports, and the reference without them too.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} {
        $port disconnect
        odb::dbBTerm_destroy $port
    }
}
write_verilog $::env(OUTPUT_FUNCTIONAL)
