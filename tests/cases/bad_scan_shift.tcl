# Generated test input for the scan shift simulation: a copy of the layout in which the
# 200th flop of chain 5 takes its scan input from scan_in[6], so chain 5 never returns its
# own pattern. Run by make scan-shift-bad, which expects chain 5 to fail.

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# The scan input that a net reaches, directly or behind buffers and inverters.
proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            set buffered [next_scan_input [[$inst findITerm Y] getNet]]
            if {$buffered ne "NULL"} {
                return $buffered
            }
        }
    }
    return NULL
}

set input [next_scan_input [[$block findBTerm "scan_in\[5\]"] getNet]]
for {set index 1} {$index < 200} {incr index} {
    set input [next_scan_input [[[$input getInst] findITerm QN] getNet]]
}
$input disconnect
$input connect [[$block findBTerm "scan_in\[6\]"] getNet]

write_db $::env(OUTPUT_DB)
