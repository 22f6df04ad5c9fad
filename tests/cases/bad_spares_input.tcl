# Generated test input for the spare cell check: a copy of the layout in which input B of
# the first spare NAND gate, in name order, is taken off its tie net and left floating. Run
# by make spares-bad, which expects that input to be found unconnected.

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set gates [lsort -dictionary [lmap inst [$block getInsts] {
    if {![regexp {^spare_c\d+_r\d+[a-z]?_nand_0$} [$inst getName]]} continue
    $inst getName
}]]
if {[llength $gates] == 0} {
    error "bad_spares_input: no spare NAND gate in $::env(INPUT_DB)"
}
set gate [$block findInst [lindex $gates 0]]
set pin [$gate findITerm B]
set net [$pin getNet]

# The gate and its net are do-not-touch, which also keeps the database from changing the
# pin, so both marks are cleared for the change and set again after it.
$gate setDoNotTouch 0
$net setDoNotTouch 0
$pin disconnect
$gate setDoNotTouch 1
$net setDoNotTouch 1
puts "bad_spares_input: [$gate getName]/B taken off [$net getName]"

write_db $::env(OUTPUT_DB)
