# core_clk
create_clock -name core_clk -period 5000 [get_ports core_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode: the test clock mux clocks the cfg registers from core_clk, so cfg_clk is not created and chain 7 shifts on core_clk
set_case_analysis 1 [get_ports scan_mode]
# shift mode: every scan flop takes its scan input. The constant stands on the scan flops' own SE pins,
# not on scan_en, which also drives the test enable of every clock gate: the timer passes no clock edge
# through a gate whose test enable is held at 1, so holding scan_en would leave the registers behind the
# gates with no clock. scan_en stays free, as an input on core_clk, and every register is clocked
set scan_select_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF* && name !~ spare_*"] -filter "direction == input && lib_pin_name == SE"]
set_case_analysis 1 $scan_select_pins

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

# every other port, data and scan alike, on core_clk
set clocked_inputs [get_ports {hdr_valid hdr_data[*] cpl_valid cpl_data[*] scan_mode scan_en scan_in[*]
    s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid
    s_axi_araddr[*] s_axi_rready}]
set_input_delay {*}$core_outside -max 1500 $clocked_inputs
set_input_delay {*}$core_outside -min 0 $clocked_inputs
set_output_delay {*}$core_outside -max 1500 [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]

# resets
set reset_inputs [get_ports {core_rst_n cfg_rst_n}]

# the reset pins are asynchronous and enter only the synchronizers, which assert at once and release on a core_clk edge, so the pin to synchronizer wire is bounded to one functional core_clk period instead of timed against a clock
set_max_delay 625 -ignore_clock_latency -from $reset_inputs
# no removal check at the synchronizers, since their release is resampled by the second stage
set_false_path -hold -from $reset_inputs
