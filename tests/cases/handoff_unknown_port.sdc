# every port of the trial reading is constrained, and one more delay names hdr_vaild, which the block does
# not have, so that unknown name is the only fault that the reading must find
create_clock -name core_clk -period 625 [get_ports core_clk]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_clock_divider.u_source_buffer/Y]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set_input_delay -clock core_clk -max 275 [get_ports {hdr_valid hdr_data[*]}]
set_input_delay -clock core_clk -max 380 [get_ports {cpl_valid cpl_data[*]}]
set_input_delay -clock cfg_clk -max 690 [get_ports s_axi_awvalid]
set_output_delay -clock core_clk -max 275 [get_ports hdr_ready]
set_output_delay -clock core_clk -max 310 [get_ports {dec_valid dec_data[*]}]
set_output_delay -clock cfg_clk -max 690 [get_ports {s_axi_bvalid s_axi_rdata[*]}]

set_input_delay -clock core_clk -max 275 [get_ports hdr_vaild]
