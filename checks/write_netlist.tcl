# netlist of a layout database, for the scan and power simulations

read_db $::env(MEASURE_DB)
write_verilog $::env(OUTPUT_NETLIST)
