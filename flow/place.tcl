# dmap placement at the slow corner, with scan chains stitched by location

source flow/setup.tcl
source flow/scan.tcl
file mkdir $::env(REPORT_DIR)

# rough placement, then chains
global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)
stitch_scan_chains $::env(SCAN_CHAINS)
# The constraints name the lockup latches, which exist only from here on.
read_sdc $::env(FLOW_SDC)

# timing-driven placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# repair
# Legalizing moves the cells that repair rebuilt, by up to some tens of um in the crowded
# channels, so setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(REPORT_DIR)/setup.txt
report_checks -path_delay min -group_path_count 10 > $::env(REPORT_DIR)/hold.txt
report_design_area > $::env(REPORT_DIR)/area.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
