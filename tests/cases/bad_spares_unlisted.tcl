# Generated test input for the spare cell check with a list of used spares: a copy of the
# layout in which the first inverter of the first unwired cluster, in name order, drives the
# net of the nearest input of the design. Run by make frame-done-spares-bad, which expects
# that spare to be found wired but not listed.

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# first cluster whose cells drive no net
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_c\d+_r\d+[a-z]?)_} [$inst getName] -> cluster]} {
        set driving [llength [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set iterm
        }]]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            set driving 0
        }
        dict incr clusters $cluster $driving
    }
}
set spare NULL
foreach cluster [lsort -dictionary [dict keys $clusters]] {
    if {[dict get $clusters $cluster] == 0} {
        set spare [$block findInst ${cluster}_inv_0]
        break
    }
}
if {$spare eq "NULL"} {
    error "bad_spares_unlisted: no unwired cluster with an inverter in $::env(INPUT_DB)"
}

# nearest input of the design on a signal net
lassign [$spare getLocation] x y
set nearest {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$nearest ne "" && $distance >= [lindex $nearest 1]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            set nearest [list $net $distance]
            break
        }
    }
}
set net [lindex $nearest 0]

# The spare is do-not-touch, so the mark is cleared for the change and set again after it.
set output [$spare findITerm Y]
$spare setDoNotTouch 0
$output connect $net
$spare setDoNotTouch 1
puts "bad_spares_unlisted: [$spare getName]/Y joined to net [$net getName]"

write_db $::env(OUTPUT_DB)
