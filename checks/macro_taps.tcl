# each macro's clock gate beside its tap buffer in a layout database

read_db $::env(MEASURE_DB)
source flow/macro_taps.tcl

if {[catch {check_macro_taps layout $::env(MACRO_TAP_PAIR_LIMIT)} message]} {
    puts "macro_taps: FAIL $message"
    exit 1
}
puts "macro_taps: PASS every macro's gate within $::env(MACRO_TAP_PAIR_LIMIT) um of its tap buffer"
