# dmap functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 740 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 22 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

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

# scan held off
# The tester keeps scan_en low in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Chain inputs are parked low by the tester while scan_en is low.
set_case_analysis 0 [get_ports {scan_in[*]}]

# video input, from the receiver next to the block
set core_arrival [at_mean_arrival clk]
set video_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core_arrival -max 300 $video_inputs
set_input_delay {*}$core_arrival -min 0 $video_inputs

# video output, to the formatter across the die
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

# scan outputs
set_output_delay {*}$core_arrival -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[*]}]
# Chain outputs are read by the tester only while shifting, which the shift mode times.
set_false_path -to [get_ports {scan_out[*]}]

# resets
# Both resets are sampled only by synchronizers, which the crossing bounds below cover.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# synchronizers
# Every first stage of a two-flop synchronizer samples a reset pin or a handshake level of the
# other clock. One core period bounds the wire to it, and its hold check is dropped because the
# stage exists to resolve that input.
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

# scan chain
# The lockup latch on pclk hands shift data to the first clk flop of its chain. It exists
# only once the chains are stitched, in layout.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
    # In this mode the latch's path into clk is a crossing, bounded like the APB ones.
    set_max_delay 740 -ignore_clock_latency -from $lockup_latches -to [get_clocks clk]
    # With scan_en low no clk flop takes its scan input, so hold does not apply.
    set_false_path -hold -from $lockup_latches -to [get_clocks clk]
}
