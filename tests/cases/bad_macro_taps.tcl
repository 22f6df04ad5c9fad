# Generated test input for the macro tap check: a copy of the layout in which the first
# macro's tap buffer stands 40 um east of its gate, as legalizing left one in release 1.6.
# Run by make macro-taps-bad, which expects the check to fail.

read_db $::env(INPUT_DB)
source flow/macro_taps.tcl

set pair [lindex [macro_tap_pairs] 0]
lassign $pair name gate tap distance
if {$tap eq ""} {
    error "bad_macro_taps: no tap buffer found for $name"
}
set box [$gate getBBox]
$tap setLocation [expr {[$box xMin] + [ord::microns_to_dbu 40]}] [$box yMin]
puts "bad_macro_taps: [$tap getName] moved 40 um east of [$gate getName]"
write_db $::env(OUTPUT_DB)
