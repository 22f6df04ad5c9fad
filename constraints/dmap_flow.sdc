# dmap layout constraints: functional timing with the scan enable left free

source constraints/dmap_func.sdc

# Placement and repair see the shift paths into the scan inputs only while scan_en is free.
unset_case_analysis [get_ports scan_en]

# The chain inputs are timed for hold as in shift mode, so that repair pads their first flops.
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[*]}]
