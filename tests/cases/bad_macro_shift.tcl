# Generated test input for the scan shift simulation: a copy of the layout in which the
# macro u_gamut.u_bank2.u_ram is no longer held off by scan_en, as before the wrappers held
# every macro off in shift. Run by make scan-shift-bad-macro, which expects that macro to fail.

read_db $::env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set macro_name u_gamut.u_bank2.u_ram

proc inverting {master} {
    return [regexp {^(INV|CKINV)} [$master getName]]
}

proc buffering {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

# scan_en tree
# Every net that the port reaches through buffers and inverters, with the level it carries
# in function mode, where scan_en is 0.
set scan_enable [[$block findBTerm scan_en] getNet]
set function_level [dict create [$scan_enable getName] 0]
set pending [list $scan_enable]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set level [dict get $function_level [$net getName]]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![buffering $master]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            set driven [$output getNet]
            if {![$output isOutputSignal] || $driven eq "NULL" || [dict exists $function_level [$driven getName]]} {
                continue
            }
            dict set function_level [$driven getName] [expr {$level ^ [inverting $master]}]
            lappend pending $driven
        }
    }
}
puts "scan_en reaches [dict size $function_level] nets through buffers and inverters"

# hold gate
# Search back from the macro's ce_in through combinational cells, level by level, for the
# input that the scan_en tree feeds. The nearest one is the wrapper's hold.
set macro [$block findInst $macro_name]
if {$macro eq "NULL" || ![string match fakeram* [[$macro getMaster] getName]]} {
    error "no macro $macro_name"
}
set chip_enable [[$macro findITerm ce_in] getNet]
set frontier [list $chip_enable]
set visited [dict create [$chip_enable getName] 1]
set held {}
for {set depth 1} {$depth <= 6 && [llength $held] == 0 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set gate [$driver getInst]
            if {[[$gate getMaster] isSequential] || [[$gate getMaster] getType] ne "CORE"} {
                continue
            }
            foreach input [$gate getITerms] {
                set source [$input getNet]
                if {![$input isInputSignal] || $source eq "NULL"} {
                    continue
                }
                if {[dict exists $function_level [$source getName]]} {
                    lappend held $input
                } elseif {![dict exists $visited [$source getName]]} {
                    dict set visited [$source getName] 1
                    lappend next $source
                }
            }
        }
    }
    set frontier $next
}
if {[llength $held] != 1} {
    error "[llength $held] inputs fed by scan_en found behind $macro_name ce_in"
}
set input [lindex $held 0]
set gate [$input getInst]
set level [dict get $function_level [[$input getNet] getName]]
puts "$macro_name ce_in is held by [$gate getName] ([[$gate getMaster] getName]) pin [[$input getMTerm] getName],\
    fed from scan_en net [[$input getNet] getName], level $level in function mode"

# tie
# A new tie cell drives the input at its function level. The copy is only simulated, so the
# cell is left unplaced.
if {$level} {
    set tie_master [$db findMaster TIEHIx1_ASAP7_75t_R]
    set tie_pin H
} else {
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
    set tie_pin L
}
set tie [odb::dbInst_create $block $tie_master bad_macro_shift_tie]
set tie_net [odb::dbNet_create $block bad_macro_shift_level]
[$tie findITerm $tie_pin] connect $tie_net
# scan_en's tree is marked dont-touch, and that must be lifted to move one of its loads
set tree_net [$input getNet]
$tree_net setDoNotTouch 0
$input disconnect
$tree_net setDoNotTouch 1
$input connect $tie_net
puts "[$gate getName] pin [[$input getMTerm] getName] tied to $level by [$tie_master getName]"

write_db $::env(OUTPUT_DB)
