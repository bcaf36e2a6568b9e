# Wildebeest-MEAS scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks: the tester shifts both domains at 100 MHz
# The functional clk period bounds the crossings below. Release 3.1's is 832 ps, and a
# derivative's SDC sets clk_period before it sources this file.
if {![info exists clk_period]} {
    set clk_period 832
}
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ctrl_clk -period $shift_period [get_ports ctrl_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs get twice the standard derate, and
# their setup and hold figures (50 ps) are raised by the same 10%. The timer takes the
# early factor of a check derate for hold and the late one for setup.
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# clk: scan chains 0 to 14
# The tester gets a quarter of the 10 ns period each way for its own skew and the pad
# and board delays, which leaves half the period for the path on the die.
set core [at_mean_arrival clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 2500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# clk: functional ports, held to their functional budgets
set tone_in [get_ports {tone_valid tone_data[*] tone_tag[*]}]
set_input_delay {*}$core -max 400 $tone_in
set_input_delay {*}$core -min 0 $tone_in
set_input_delay {*}$core -max 450 [get_ports rpt_ready]
set_input_delay {*}$core -min 0 [get_ports rpt_ready]
set_output_delay {*}$core -max 450 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rpt_valid rpt_data[*]}]

# ctrl_clk: scan chain 15, with the same tester budget
set ctrl [at_mean_arrival ctrl_clk]
set_input_delay {*}$ctrl -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$ctrl -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ctrl -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$ctrl -min 0 [get_ports {scan_out[15]}]

# ctrl_clk: register port
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$ctrl -max 2000 $reg_in
set_input_delay {*}$ctrl -min 0 $reg_in
set_output_delay {*}$ctrl -max 2000 $reg_out
set_output_delay {*}$ctrl -min 0 $reg_out

# Crossings between clk and ctrl_clk
# No chain crosses between the clocks, but the functional crossings stay in the timing
# graph. They keep the functional bound of one clk period, and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctrl_clk]

# Asynchronous resets
# As in functional mode: the input delays only anchor the ports, the bound keeps the
# assertion within one functional clk period at every reset synchronizer, and hold does
# not apply.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ctrl 0 [get_ports ctrl_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
