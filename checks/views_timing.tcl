# port timing at one corner, read from the Liberty view or from the block's own database

set corner $::env(VIEW_CORNER)
set reading $::env(VIEW_READING)
set sdc_file [open $::env(VIEW_SDC)]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file

if {$reading eq "liberty"} {
    # The view as the chip sees it, one instance in a wrapper with the same ports
    read_lef $::env(TECH_LEF)
    read_lef $::env(VIEW_LEF)
    read_liberty $::env(VIEW_LIBERTY)
    set master [[ord::get_db] findMaster $::env(DESIGN_TOP)]
    set widths [dict create]
    set directions [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set index -1
        regexp {^(.*)\[([0-9]+)\]$} $name -> name index
        dict set directions $name [string tolower [$mterm getIoType]]
        if {![dict exists $widths $name] || [dict get $widths $name] < $index} {
            dict set widths $name $index
        }
    }
    set declarations {}
    set connections {}
    dict for {name top} $widths {
        set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
        lappend declarations "  [dict get $directions $name] $range$name;"
        lappend connections "    .$name\($name\)"
    }
    set wrapper [file join $::env(VIEW_WORK) wrapper_$corner.v]
    set out [open $wrapper w]
    puts $out "module view_wrapper ([join [dict keys $widths] {, }]);"
    puts $out [join $declarations "\n"]
    puts $out "  $::env(DESIGN_TOP) block (\n[join $connections ",\n"]\n  );"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design view_wrapper

    # Only the clocks and the plain derates of the functional mode apply around one instance.
    set derate [dict create early 1.0 late 1.0]
    foreach line $sdc_lines {
        set line [string trim $line]
        if {[string match "create_clock *" $line]} {
            eval $line
        } elseif {[regexp {^set_timing_derate -(early|late) ([0-9.]+) -(cell|net)_delay$} $line -> side factor kind]} {
            eval $line
            if {$kind eq "cell"} {
                dict set derate $side $factor
            }
        }
    }
    set_propagated_clock [all_clocks]
} else {
    define_corners $corner
    set corner_libs [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
    foreach file [concat $corner_libs $::env(MACRO_LIB_FILES)] {
        read_liberty -corner $corner $file
    }
    read_db $::env(MEASURE_DB)

    # The functional constraints without the driving cell, as the view was written. The port
    # budgets are replaced by zero below, so they need no reference register on the tree.
    set stripped [file join $::env(VIEW_WORK) functional_$corner.sdc]
    set out [open $stripped w]
    foreach line $sdc_lines {
        if {![string match "set_driving_cell*" [string trim $line]]} {
            puts $out $line
        }
    }
    close $out
    read_sdc $stripped
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $::env(SPEF_FILE)
}

# ports under zero budgets
# The view's checks carry no clock uncertainty, so it is removed here too. Only the measured
# ports lose their budgets. The others keep them, so that the timing windows of neighbouring
# nets, which can set their crosstalk, stay as in the functional mode.
set_clock_uncertainty 0 [all_clocks]
set inputs {s_axis_tdata[0] clk apb_pwdata[0] pclk}
set outputs {m_axis_tdata[0] clk apb_prdata[0] pclk}
foreach {port clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load 0 [get_ports $port]
}

proc figure {kind port clock edge value} {
    puts [format "figure %s %s %s %s %.3f" $kind $port $clock $edge $value]
}

# Arrival and slack of the worst path, or nothing where there is none.
proc worst_path {args} {
    with_output_to_variable text {report_checks {*}$args -format full -digits 3}
    if {[regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival] &&
        [regexp {(-?[0-9.]+)\s+slack \(} $text -> slack]} {
        return [list $arrival $slack]
    }
    puts "no path: report_checks $args"
    return {}
}

# input setup and hold
foreach {port clock} $inputs {
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
        set path [worst_path -${edge}_from [get_ports $port] -path_delay max]
        if {[llength $path]} {
            figure setup $port $clock $edge [expr {$period - [lindex $path 1]}]
        }
        set path [worst_path -${edge}_from [get_ports $port] -path_delay min]
        if {[llength $path]} {
            figure hold $port $clock $edge [expr {-[lindex $path 1]}]
        }
    }
}

# clock to output
foreach {port clock} $outputs {
    foreach edge {rise fall} {
        foreach side {max min} {
            set path [worst_path -${edge}_to [get_ports $port] -path_delay $side]
            if {[llength $path]} {
                figure output_$side $port $clock $edge [lindex $path 0]
            }
        }
    }
}

# clock pin latency
# The view gives the tree inside the block as the clock pin's internal latency, without the
# on-chip derate. The chip's constraints add that derate, so it is added here too.
set liberty_text ""
if {$reading eq "liberty"} {
    set file [open $::env(VIEW_LIBERTY)]
    set liberty_text [read $file]
    close $file
}
foreach clock {clk pclk} {
    if {$reading eq "liberty"} {
        set start [string first "pin(\"$clock\")" $liberty_text]
        set end [string first "pin(" $liberty_text [expr {$start + 1}]]
        set pin_text [string range $liberty_text $start [expr {$end < 0 ? "end" : $end}]]
        if {$start < 0 || ![string match "*max_clock_tree_path*" $pin_text] ||
            ![string match "*min_clock_tree_path*" $pin_text]} {
            puts "figure latency_min $clock $clock rise absent"
            puts "figure latency_max $clock $clock rise absent"
            continue
        }
        with_output_to_variable text {report_clock_latency -clock $clock -include_internal_latency -digits 3}
    } else {
        with_output_to_variable text {report_clock_latency -clock $clock -digits 3}
    }
    if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n} $text -> early late]} {
        puts "no clock latency for $clock"
        continue
    }
    if {$reading eq "liberty"} {
        set early [expr {$early * [dict get $derate early]}]
        set late [expr {$late * [dict get $derate late]}]
    }
    figure latency_min $clock $clock rise $early
    figure latency_max $clock $clock rise $late
}
puts "timing: read from the $reading at $corner"
