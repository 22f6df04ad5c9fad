# dmap fill, final database and DEF, and the extracted timing at both corners

set ::clock_tree_built 1
source flow/setup.tcl
file mkdir $::env(REPORT_DIR)
set_propagated_clock [all_clocks]

# fill
# Every gap in every row gets a filler, since the layout deck counts an empty site as a fault.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# final views
# The DEF is written ahead of extraction, which drops the router's patches.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# extracted timing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
read_parasitics $::env(OUTPUT_SPEF)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(REPORT_DIR)/setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(REPORT_DIR)/hold.txt
report_clock_skew > $::env(REPORT_DIR)/skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/electrical.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# scan enable
# Case analysis holds scan_en in both modes, so no check times it. Its latest and earliest
# arrivals at the scan inputs and clock gates stand here, against the shift period of 10 ns.
report_checks -unconstrained -from [get_ports scan_en] -path_delay max -corner slow -fields {slew cap fanout} \
    -digits 1 > $::env(REPORT_DIR)/scan_enable.txt
report_checks -unconstrained -from [get_ports scan_en] -path_delay min -corner fast -fields {slew cap fanout} \
    -digits 1 >> $::env(REPORT_DIR)/scan_enable.txt
