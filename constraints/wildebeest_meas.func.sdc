# Wildebeest-MEAS functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
# Release 3.1 runs clk at 832 ps. A derivative's SDC sets clk_period and then sources
# this file, and every bound and cycle count below follows from the two periods.
if {![info exists clk_period]} {
    set clk_period 832
}
set ctrl_period 4000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The layout stages from the clock tree on set ::scan_free to leave scan_en open, so
# that one session repairs hold on the shift paths as well as on the functional ones.
if {[info exists ::scan_free] && $::scan_free} {
    set shift_period 10000
    set core_shift_cycles [expr {$shift_period / $clk_period}]
    set ctrl_shift_cycles [expr {$shift_period / $ctrl_period}]
    # Shift runs at 100 MHz, so the paths into the scan inputs get the cycles of each
    # clock that fit in the 10 ns shift period (12 of clk at 832 ps, 10 at 1.0 ns, two
    # of ctrl_clk) and keep the hold check of a single cycle. A flop takes SI only while
    # scan_en is high, and scan_en is high only in shift mode, whose SDC clocks both
    # clocks at 10 ns. Sign-off never sets scan_free, so it times SI at one cycle in
    # functional mode and at 10 ns in shift mode, without these exceptions.
    set_multicycle_path -setup $core_shift_cycles -from [get_clocks clk] -to [get_pins */SI]
    set_multicycle_path -hold [expr {$core_shift_cycles - 1}] -from [get_clocks clk] -to [get_pins */SI]
    set_multicycle_path -setup $ctrl_shift_cycles -from [get_clocks ctrl_clk] -to [get_pins */SI]
    set_multicycle_path -hold [expr {$ctrl_shift_cycles - 1}] -from [get_clocks ctrl_clk] -to [get_pins */SI]
} else {
    # Scan held off in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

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

# clk: tone input from the front end
set core [at_mean_arrival clk]
set tone_in [get_ports {tone_valid tone_data[*] tone_tag[*]}]
set_input_delay {*}$core -max 400 $tone_in
set_input_delay {*}$core -min 0 $tone_in

# clk: reports to the L1 controller
set_input_delay {*}$core -max 450 [get_ports rpt_ready]
set_input_delay {*}$core -min 0 [get_ports rpt_ready]
set_output_delay {*}$core -max 450 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rpt_valid rpt_data[*]}]

# clk: scan pins, idle in this mode
# Chains 0 to 14 run on clk. The tester holds the pins still in this mode, so they keep
# only 100 ps each way, enough to stay constrained. With half a cycle the SI pin of the
# first flop of chain 0 missed by 161 ps behind the long route from the south edge.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# ctrl_clk: register port
set ctrl [at_mean_arrival ctrl_clk]
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$ctrl -max 2000 $reg_in
set_input_delay {*}$ctrl -min 0 $reg_in
set_output_delay {*}$ctrl -max 2000 $reg_out
set_output_delay {*}$ctrl -min 0 $reg_out

# ctrl_clk: scan chain 15
set_input_delay {*}$ctrl -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$ctrl -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ctrl -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$ctrl -min 0 [get_ports {scan_out[15]}]

# Crossings between clk and ctrl_clk
# Requests and responses pass a 4-phase handshake through two-flop synchronizers, and
# address, data and direction are held until the far side acknowledges. One clk period
# bounds every crossing path, so the held data has settled before the synchronized
# request can sample it. KCOEF and KCOEF_SINR are sampled without a synchronizer, because
# software writes them only while no occasion runs, and the same bound covers them. Hold
# is meaningless between unrelated clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctrl_clk]

# Asynchronous resets
# rst_n and ctrl_rst_n only reach the asynchronous pins of their reset synchronizers,
# which release them on their own clock. The input delays only anchor the ports for the
# timer. The bound keeps the assertion within one clk period at every synchronizer, and
# hold does not apply to an unclocked input.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ctrl 0 [get_ports ctrl_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
