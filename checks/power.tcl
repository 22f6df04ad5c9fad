# standard-cell and macro power at the typical corner, from one workload's activity

foreach file [concat $::env(TYPICAL_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $file
}
read_db $::env(MEASURE_DB)
read_sdc constraints/dmap_func.sdc
set block [ord::get_db_block]

# Before the clock tree the clock port drives every register, and an ideal clock is nearer
# the truth than the slew of that one net.
set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$clock_loads < 100} {
    set_propagated_clock [all_clocks]
    puts "clocks: propagated through the tree"
} else {
    puts "clocks: ideal, no tree yet ($clock_loads loads on clk)"
}

# parasitics
if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    puts "parasitics: extracted, $::env(SPEF_FILE)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}

# activity over the workload's window
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)
lassign $::env(ACTIVITY_WINDOW) window_start window_end
set period [get_property [get_clocks clk] period]
puts "database: $::env(MEASURE_DB)"
puts "activity: $::env(ACTIVITY_FILE)"
puts [format "window: %.1f %.1f ns" [expr {$window_start / 1000.0}] [expr {$window_end / 1000.0}]]
puts [format "period: %.1f ps" $period]
puts "pins: [llength [get_pins -of_objects [get_nets *]]] on nets"

# counts of one pin of one instance in the activity file
proc saif_escape {name} {
    regsub -all {[^A-Za-z0-9_]} $name {\\&}
}

proc saif_section {text instance} {
    set key "(INSTANCE [saif_escape $instance]"
    set start 0
    while {[set start [string first $key $text $start]] >= 0} {
        incr start [string length $key]
        if {[string is space [string index $text $start]]} {
            set end [string first "(INSTANCE " $text $start]
            if {$end < 0} {
                set end [string length $text]
            }
            return [string range $text $start $end]
        }
    }
    return ""
}

proc saif_counts {section pin} {
    set counts [dict create]
    set key "([saif_escape $pin] "
    set start [string first $key $section]
    if {$start < 0} {
        return $counts
    }
    set end [string first "))" $section $start]
    foreach {- name value} [regexp -all -inline {\((T0|T1|TX|TC)\s+(\d+)\)} [string range $section $start $end]] {
        dict set counts $name $value
    }
    return $counts
}

set file [open $::env(ACTIVITY_FILE)]
set saif [read $file]
close $file
set units {fs 0.001 ps 1 ns 1000 us 1000000}
if {![regexp {\(DURATION\s+(\d+)\)} $saif -> duration] ||
    ![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $saif -> scale unit]} {
    puts "activity_duration: none"
    set duration 0
} else {
    set duration_ps [expr {$duration * $scale * [dict get $units $unit]}]
    puts "activity_duration: $duration_ps ps"
}

# macro clock pins
# The power report gives a pin that the clock reaches through buffers alone the rate of the
# clock's definition, and ignores both the activity file and set_power_activity there. The
# clock is therefore stopped at each macro clock pin that the file names, and the pin gets
# the file's own counts, so that a gated macro clock is charged only for the edges it sees.
set chip_enable ce_in
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set cell [get_cells [$inst getName]]
    set name [string map {\\ ""} [$inst getName]]
    set section [saif_section $saif $name]
    set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    set clock_counts [saif_counts $section [get_property $clock_pin name]]
    set enable_counts [saif_counts $section $chip_enable]

    set toggles none
    set clock_high none
    if {$duration > 0 && [dict exists $clock_counts TC] && [dict exists $clock_counts T1]} {
        set toggles [dict get $clock_counts TC]
        set clock_high [dict get $clock_counts T1]
        set_sense -stop_propagation -clocks [get_clocks clk] $clock_pin
        set_power_activity -pins $clock_pin -clock clk -activity [expr {$toggles * $period / $duration_ps}] \
            -duty [expr {double($clock_high) / $duration}]
    }
    set enable_high none
    if {[dict exists $enable_counts T1]} {
        set enable_high [dict get $enable_counts T1]
    }
    lappend macros [list $cell $name [[$inst getMaster] getName] $clock_pin \
        "clock_toggles=$toggles clock_high=$clock_high enable_high=$enable_high"]
}

# Each query after a change of the clocks times the design again, so all pins are set first.
set macro_cells {}
foreach macro $macros {
    lassign $macro cell name master clock_pin counts
    lappend macro_cells $cell
    lassign [get_property $clock_pin activity] density duty origin
    puts "macro: $name master=$master clock_pin=[get_property $clock_pin name] enable_pin=$chip_enable\
        $counts used_density=$density used_duty=$duty used_origin=$origin"
}

report_power -digits 6
report_power -instances $macro_cells -digits 6

# spare cells
# Their leakage is summed here rather than reported by instance, because power.py reads every
# instance row of the report as a macro.
set spare_cells [get_cells -quiet spare_*]
set spare_leakage 0.0
foreach cell $spare_cells {
    set spare_leakage [expr {$spare_leakage + [lindex [sta::instance_power $cell [sta::cmd_corner]] 2]}]
}
puts [format "spares: leakage %.3f uW in %d spare cells at TT, within the standard-cell figures above" \
    [expr {$spare_leakage * 1e6}] [llength $spare_cells]]
