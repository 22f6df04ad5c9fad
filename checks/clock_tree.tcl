# clock arrivals of a routed layout with its extracted wires: register spread, port registers and macro leads

foreach name {INPUT_DB SPEF_FILE OUTPUT_FIGURES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_tree: FAIL $name is not set"
        exit 1
    }
}
foreach name {INPUT_DB SPEF_FILE} {
    if {![file isfile $::env($name)]} {
        puts "clock_tree: FAIL no file '$::env($name)'"
        exit 1
    }
}
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
read_parasitics $::env(SPEF_FILE)
set block [ord::get_db_block]

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc register_clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        set master [get_property $cell ref_name]
        if {[string match DFF* $master] || [string match SDF* $master]} {
            lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
        }
    }
    lsort -unique $pins
}

# registers of each clock, those at the ports, and each macro's own
set registers [dict create]
foreach clock {clk pclk} {
    dict set registers $clock [register_clock_pins [all_registers -edge_triggered -clock $clock]]
}
set port_registers [dict create \
    clk [register_clock_pins [concat \
        [get_fanout -flat -endpoints_only -only_cells -from [get_ports {s_axis_*}]] \
        [get_fanin -flat -startpoints_only -only_cells -to [get_ports {m_axis_*}]]]] \
    pclk [register_clock_pins [concat \
        [get_fanout -flat -endpoints_only -only_cells -from [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]] \
        [get_fanin -flat -startpoints_only -only_cells -to [get_ports {apb_prdata* apb_pready apb_pslverr}]]]]]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [$inst getName]
        lappend macros $name
        set starts [get_fanin -flat -startpoints_only -only_cells -to [get_pins -quiet "$name/*_in*"]]
        set ends [get_fanout -flat -endpoints_only -only_cells -from [get_pins -quiet "$name/rd_out*"]]
        set neighbours($name) [register_clock_pins [concat $starts $ends]]
    }
}
set macros [lsort $macros]

# figures, one a line: name and value in ps
set figures [open $::env(OUTPUT_FIGURES) w]
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    foreach clock {clk pclk} {
        set arrivals [lmap pin [dict get $registers $clock] {get_property $pin $property}]
        set mean_arrival [mean $arrivals]
        set offsets [lmap pin [dict get $port_registers $clock] {
            expr {abs([get_property $pin $property] - $mean_arrival)}
        }]
        set first [tcl::mathfunc::min {*}$arrivals]
        set last [tcl::mathfunc::max {*}$arrivals]
        puts $figures [format "%s_%s_mean %.2f" $corner $clock $mean_arrival]
        puts $figures [format "%s_%s_spread %.2f" $corner $clock [expr {$last - $first}]]
        puts $figures [format "%s_%s_port_offset %.2f" $corner $clock [tcl::mathfunc::max {*}$offsets]]
        puts [format "clock_tree: %s %s, %d registers, %.1f ps mean, spread %.1f ps, port registers at most %.1f ps off the mean" \
            $corner $clock [llength $arrivals] $mean_arrival [expr {$last - $first}] [tcl::mathfunc::max {*}$offsets]]
    }
    foreach macro $macros {
        set flops [mean [lmap pin $neighbours($macro) {get_property $pin $property}]]
        set lead [expr {$flops - [get_property [get_pins "$macro/clk"] $property]}]
        puts $figures [format "%s_lead_%s %.2f" $corner [string map {\\ {}} $macro] $lead]
    }
}
close $figures
puts "clock_tree: wrote $::env(OUTPUT_FIGURES)"
