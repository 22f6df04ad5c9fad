# hold repair buffers by the endpoints that they delay

foreach name {INPUT_DB} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "hold_buffers: FAIL no database '[expr {[info exists ::env($name)] ? $::env($name) : {}}]'"
        exit 1
    }
}
source flow/setup.tcl
set block [ord::get_db_block]

# The buffers are grouped by the first class that fits, in the order macro inputs, port
# inputs, macro outputs, scan paths, registers. A buffer that serves several endpoints counts
# once, in the class of the first one that fits.
proc classify {buffer} {
    set ends [get_fanout -flat -endpoints_only -from [get_pins $buffer/Y]]
    set starts [get_fanin -flat -startpoints_only -to [get_pins $buffer/A]]
    set kinds {}
    foreach pin $ends {
        if {[get_property $pin is_port]} {
            lappend kinds output_port
            continue
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set pin_name [get_property $pin lib_pin_name]
        if {[string match fakeram* $master]} {
            lappend kinds macro
        } elseif {$pin_name in {SI SE}} {
            lappend kinds scan
        } else {
            lappend kinds register
        }
    }
    set port ""
    set from_macro 0
    foreach pin $starts {
        if {[get_property $pin is_port]} {
            set port [regsub {\[.*} [get_full_name $pin] {}]
        } elseif {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set from_macro 1
        }
    }
    if {"macro" in $kinds} {
        return "macro inputs"
    } elseif {$port ne ""} {
        return "port inputs ($port)"
    } elseif {$from_macro} {
        return "from macro outputs"
    } elseif {"scan" in $kinds} {
        return "scan paths"
    } elseif {"output_port" in $kinds} {
        return "output ports"
    }
    return "register to register ([lindex [split [get_full_name [lindex $ends 0]] .] 0])"
}

set counts [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        dict incr counts [classify [$inst getName]]
    }
}
foreach class [lsort [dict keys $counts]] {
    puts [format "hold_buffers: %-40s %5d" $class [dict get $counts $class]]
}
puts "hold_buffers: [tcl::mathop::+ 0 {*}[dict values $counts]] in all"
