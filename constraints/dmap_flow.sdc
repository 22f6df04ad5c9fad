# dmap layout constraints: functional timing with the scan enable left free

source constraints/dmap_func.sdc

# Placement and repair see the shift paths into the scan inputs only while scan_en is free.
unset_case_analysis [get_ports scan_en]
