# core_clk
create_clock -name core_clk -period 625 [get_ports core_clk]

# cfg_clk is made on the kit buffer behind the divider register, because a clock created on the register's own output stops the tree builder
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_clock_divider.u_source_buffer/Y]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: the test clock mux passes cfg_clk and every scan flop takes its data input
set_case_analysis 0 [get_ports scan_mode]
# functional mode: no shift
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so their own delays are derated twice as far
set typical_macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late 1.10 -cell_delay $typical_macros

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# header interface, west
set header_inputs [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core_outside -max 275 $header_inputs
set_input_delay {*}$core_outside -min 0 $header_inputs
set_output_delay {*}$core_outside -max 275 [get_ports hdr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports hdr_ready]

# completion interface, north
set completion_inputs [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$core_outside -max 380 $completion_inputs
set_input_delay {*}$core_outside -min 0 $completion_inputs

# decision interface, east
set decision_outputs [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core_outside -max 310 $decision_outputs
set_output_delay {*}$core_outside -min 0 $decision_outputs

# scan and phase ports, south
set test_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 345 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set core_outputs [get_ports {cfg_phase scan_out[*]}]
set_output_delay {*}$core_outside -max 345 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AXI4-Lite slave on cfg_clk, south
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$cfg_outside -max 690 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 690 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# the cfg reset register runs on core_clk but loads only at edges where cfg_clk rises or while cfg_clk is held,
# which the assertion cfg_reset_moves_on_cfg_edge checks, so its masking of the axi ready and valid outputs has a whole cfg_clk period
set cfg_reset_register [get_cells u_cfg_reset.reset*]
set_multicycle_path -setup -start 2 -from $cfg_reset_register -to $axi_outputs
set_multicycle_path -hold -start 1 -from $cfg_reset_register -to $axi_outputs

# resets
set reset_inputs [get_ports {core_rst_n cfg_rst_n}]

# the reset pins are asynchronous and enter only the synchronizers, which assert at once and release on a core_clk edge, so the pin to synchronizer wire is bounded to one core_clk period instead of timed against a clock
set_max_delay 625 -ignore_clock_latency -from $reset_inputs
# no removal check at the synchronizers, since their release is resampled by the second stage
set_false_path -hold -from $reset_inputs
