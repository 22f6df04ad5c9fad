# gatesyn script for dmap at the slow corner

# The netlist is the same at any thread count, so a shared machine may ask for fewer.
if {[info exists ::env(SYNTH_THREADS)]} {
    set_thread_count $::env(SYNTH_THREADS)
} else {
    set_thread_count 8
}

# libraries
# LVT comes first, so that its units hold, and the macros' typical views last.
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
foreach file $::env(MACRO_LIB_FILES) {
    read_liberty $file
}
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
}

# cells
# Plain flops keep only the kinds that have a scan twin (DFFHQN and DFFLQN), in LVT. The
# asynchronous-reset flop stays for the reset synchronizers, which are never scanned.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
    SDF* DHL* DLL*
    ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers
# Every register of the RTL keeps its name and its own flop, so that sign-off can pair the
# netlist with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
# A derivative sets its size by a define, so that the RTL default stays as it is.
foreach define [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : {}}] {
    read_rtl -define $define
}
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SLVT must stay under 35% of cells: pricing its leakage higher than the default keeps it
# near a tenth without losing the clock.
set_layout_estimate -figures {leak_price 0.3}

# The inner stages go beside the netlist and guide the equivalence checker. They leave the
# netlist as it was, byte for byte.
set stages [file rootname $::env(SYNTH_NETLIST)]_stages
file delete -force $stages
synthesize -effort high -goal balanced -stages $stages

report_results
report_cell_usage > $::env(SYNTH_REPORT_DIR)/cells.txt
report_checks -path_count 20 > $::env(SYNTH_REPORT_DIR)/paths.txt
report_estimate > $::env(SYNTH_REPORT_DIR)/estimate.txt
write_netlist $::env(SYNTH_NETLIST)
