# Generated test input for the scan balance check: a copy of the layout in which chain 3
# starts at its 101st flop, so it is 100 flops short and those 100 flops are in no chain.
# Run by make scan-balance-bad, which expects the spread to fail.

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

set head [[$block findBTerm "scan_in\[3\]"] getNet]
set first [next_scan_input $head]
set input $first
for {set index 0} {$index < 100} {incr index} {
    set input [next_scan_input [[[$input getInst] findITerm QN] getNet]]
}
$first disconnect
$input disconnect
$input connect $head

write_db $::env(OUTPUT_DB)
