# dmap scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# tester clocks
# Both clocks come from the tester in phase, so chains that pass from pclk to clk flops
# are timed across the lockup latch.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# shift
# The tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# scan chains
set core_arrival [at_mean_arrival clk]
set_input_delay {*}$core_arrival -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[*]}]

# video ports, held to their functional budgets
set video_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core_arrival -max 300 $video_inputs
set_input_delay {*}$core_arrival -min 0 $video_inputs
set video_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$core_arrival -max 400 $video_outputs
set_output_delay {*}$core_arrival -min 0 $video_outputs

# APB
set apb_arrival [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_arrival -max 4000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 4000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# resets
# Both resets are sampled only by synchronizers, which the crossing bounds below cover.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# synchronizers
# The functional crossings keep their bounds in shift: both clocks come from the tester, but
# their trees are not balanced against each other. Every first stage of a two-flop
# synchronizer samples a reset pin or a handshake level of the other clock.
set_max_delay 740 -ignore_clock_latency -to [get_pins {*sync.stage1*/D}]
# Hold into a synchronizer's first stage is resolved by the synchronizer itself.
set_false_path -hold -to [get_pins {*sync.stage1*/D}]

# APB request, pclk to clk
# Address, data and direction stay in pclk registers while the request level is up, and clk
# reads them only after the synchronized request, so one core period bounds them too.
set_max_delay 740 -ignore_clock_latency -from [get_cells {u_apb.request_address_q* u_apb.request_write_q* u_apb.request_data_q*}] -to [get_clocks clk]
# The held request is stable whenever clk reads it.
set_false_path -hold -from [get_cells {u_apb.request_address_q* u_apb.request_write_q* u_apb.request_data_q*}] -to [get_clocks clk]

# APB response, clk to pclk
# The answer stays in clk registers while the acknowledge is up, and pclk reads it only after
# the synchronized acknowledge.
set_max_delay 740 -ignore_clock_latency -from [get_cells {u_apb.response_data_q* u_apb.response_error_q*}] -to [get_clocks pclk]
# The held answer is stable whenever pclk reads it.
set_false_path -hold -from [get_cells {u_apb.response_data_q* u_apb.response_error_q*}] -to [get_clocks pclk]
