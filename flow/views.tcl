# hand-off views of the routed block
# One session writes one view kind; the Liberty view gets a session of its own for each corner,
# since with several corners loaded the fast view takes the slow clock-to-output.

set views $::env(VIEWS_DIR)
set kind $::env(VIEW_KIND)
file mkdir $views

# libraries
if {$kind eq "liberty"} {
    set corner $::env(VIEW_CORNER)
    define_corners $corner
    set corner_libs [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
    foreach file [concat $corner_libs $::env(MACRO_LIB_FILES)] {
        read_liberty -corner $corner $file
    }
} else {
    foreach file [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
        read_liberty $file
    }
}

read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

switch $kind {
    lef {
        write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_TOP).lef
    }
    netlist {
        write_verilog $views/$::env(DESIGN_TOP).v
    }
    spef {
        # The kit has one set of extraction rules, so both corners take the same wires.
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        foreach corner {slow fast} {
            write_spef $views/$::env(DESIGN_TOP)_$corner.spef
        }
    }
    liberty {
        # The chip times the block from its own drivers, so the view is written from the
        # functional constraints without the driving cell that they give the block's inputs.
        set sdc_text ""
        set sdc_file [open $::env(VIEW_SDC)]
        foreach line [split [read $sdc_file] "\n"] {
            if {![string match "set_driving_cell*" [string trim $line]]} {
                append sdc_text $line "\n"
            }
        }
        close $sdc_file
        set stripped $views/dmap_view_$corner.sdc
        set out [open $stripped w]
        puts -nonewline $out $sdc_text
        close $out
        set ::clock_tree_built 1
        read_sdc $stripped
        file delete $stripped
        set_propagated_clock [all_clocks]
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        set parasitics $views/dmap_view_$corner.spef
        write_spef $parasitics
        read_spef -corner $corner $parasitics
        file delete $parasitics
        write_timing_model -library_name $::env(DESIGN_TOP)_$corner \
            $views/$::env(DESIGN_TOP)_$corner.lib
    }
    default {
        error "views: unknown view kind $kind"
    }
}
puts "views: wrote $kind"
