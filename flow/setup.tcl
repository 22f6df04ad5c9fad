# libraries, corners and wires for every layout stage

set_thread_count 8
suppress_message STA 1212

# corners
# The macros have one typical view, which stands in at both corners under a wider derate.
define_corners slow fast
foreach file [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $file
}
foreach file [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $file
}

# design
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_lef $::env(TECH_LEF)
    foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $file
    }
    read_verilog $::env(SYNTH_NETLIST)
    link_design $::env(DESIGN_TOP)
}

# wires
source $::env(PLATFORM_DIR)/setRC.tcl
# The kit leaves M8 and M9 without resistance, which stops any analysis of the grid there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[info exists ::env(INPUT_DB)]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
}

# cells
# Repair keeps to the synthesis set: no scan flops or latches of its own, LVT flops only.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
    SDF* DHL* DLL* ICG*
}
# Hold repair may take the kit's delay cells, which give two to three times a small
# buffer's delay at FF in about the same area. With REPAIR_DELAY_CELLS = hold they serve hold
# repair alone, because other repair used them as plain buffers, where they are slow, and the
# scan enable tree could not see through them (release 1.6).
set delay_cells {HB*xp67_ASAP7_75t_R}
if {$::env(REPAIR_DELAY_CELLS) eq "all"} {
    unset_dont_use $delay_cells
}

proc repair_hold {} {
    if {$::env(REPAIR_DELAY_CELLS) ne "all"} {
        unset_dont_use $::delay_cells
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    if {$::env(REPAIR_DELAY_CELLS) ne "all"} {
        set_dont_use $::delay_cells
    }
}

# constraints
read_sdc $::env(FLOW_SDC)

# Extracted wires at both corners. The port budgets count from the mean clock arrival, so the
# constraints are read again once the wires are in, and the wires after them, since a load set
# by the constraints is timed wrongly until the parasitics are read again.
proc read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    read_sdc $::env(FLOW_SDC)
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# tool steps
# The build may name a folder of steps of the layout tool's own (LAYOUT_HOOKS). A stage sources
# the file of a name there where it calls flow_hook, and runs without it where there is none.
proc flow_hook {name} {
    if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(LAYOUT_HOOKS)/$name.tcl]
    }
}
flow_hook setup
