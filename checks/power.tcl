# standard-cell power at the typical corner, from one workload's activity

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
puts "database: $::env(MEASURE_DB)"
puts "activity: $::env(ACTIVITY_FILE)"
puts [format "window: %.1f %.1f ns" [expr {$window_start / 1000.0}] [expr {$window_end / 1000.0}]]
puts [format "period: %.1f ps" [get_property [get_clocks clk] period]]
puts "pins: [llength [get_pins -of_objects [get_nets *]]] on nets"
report_power -digits 6
