set inputs {hdr_valid hdr_data[0] hdr_data[96] hdr_data[107] hdr_data[127] cpl_valid cpl_data[0] cpl_data[15]
  s_axi_awvalid s_axi_awaddr[2] s_axi_wdata[31] s_axi_wstrb[0] s_axi_arvalid s_axi_araddr[2] s_axi_rready s_axi_bready}
set outputs {hdr_ready dec_valid dec_data[0] dec_data[31] s_axi_awready s_axi_wready s_axi_bvalid
  s_axi_arready s_axi_rvalid s_axi_rdata[0]}
set corner $::env(PORT_CORNER)
set side $::env(PORT_SIDE)

# block: the routed netlist with its parasitics and the constraints that the models were written from
if {$side eq "block"} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
  }
  read_verilog $::env(PORT_NETLIST)
  link_design lemur_rpd
  read_sdc $::env(PORT_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(PORT_SPEF)
}

# model: the block's timing model under a wrapper with the same ports, which the netlist's header gives
if {$side eq "model"} {
  set declarations {}
  set names {}
  set handle [open $::env(PORT_NETLIST)]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+);} $line -> direction range name]} {
      lappend declarations " $direction $range$name;"
      lappend names $name
    }
  }
  close $handle
  set wrapper $::env(PORT_OUT)/wrapper.v
  set handle [open $wrapper w]
  puts $handle "module lemur_rpd_wrapper ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle " lemur_rpd u_block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle

  read_liberty $::env(PORT_MODEL)
  read_verilog $wrapper
  link_design lemur_rpd_wrapper
  create_clock -name core_clk -period 625 [get_ports core_clk]
  set_propagated_clock [all_clocks]
  set_load 10 [all_outputs]

  # the model's delay arcs carry no derate, so the top's derates apply to them as to its own cells
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

# every probed port is timed from or to core_clk's edge at the block's clock pin, with no uncertainty,
# so that the block's figures take the form of the model's arcs; an axi port timed on cfg_clk would
# count from the divider's output instead
set_clock_uncertainty 0 [all_clocks]
foreach port $inputs {
  unset_input_delay [get_ports $port]
  set_input_delay 0 -clock core_clk [get_ports $port]
}
foreach port $outputs {
  unset_output_delay [get_ports $port]
  set_output_delay 0 -clock core_clk [get_ports $port]
}

proc ps {time} {
  format %.1f [sta::time_sta_ui $time]
}

# setup and hold at the port against the capture clock's edge at the pin. Every input is launched on
# core_clk, and the cfg_clk edges fall on core_clk edges, so setup is captured one core_clk period
# after the launch and hold on the launch edge
set launch_period [[get_clocks core_clk] period]
foreach port $inputs {
  set setup [lmap path_end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    expr {[$path_end data_arrival_time] - [$path_end data_required_time] + $launch_period}
  }]
  set hold [lmap path_end [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
    expr {[$path_end data_required_time] - [$path_end data_arrival_time]}
  }]
  if {![llength $setup]} {
    puts "port_timing $side $corner $port unconstrained"
    continue
  }
  puts "port_timing $side $corner $port setup [ps [tcl::mathfunc::max {*}$setup]] hold [ps [tcl::mathfunc::max {*}$hold]]"
}

# clock to output, latest and earliest, and apart the latest from the cfg reset register, whose paths
# to the axi outputs have a multicycle in the block's constraints
foreach port $outputs {
  set late [lmap path_end [find_timing_paths -to [get_ports $port] -path_delay max] { $path_end data_arrival_time }]
  set early [lmap path_end [find_timing_paths -to [get_ports $port] -path_delay min] { $path_end data_arrival_time }]
  set line "port_timing $side $corner $port max [ps [tcl::mathfunc::max {*}$late]] min [ps [tcl::mathfunc::min {*}$early]]"
  if {$side eq "block" && [string match s_axi_* $port]} {
    set reset [lmap path_end [find_timing_paths -from [get_cells u_cfg_reset.reset*] -to [get_ports $port] -path_delay max] {
      $path_end data_arrival_time
    }]
    if {[llength $reset]} {
      append line " reset_max [ps [tcl::mathfunc::max {*}$reset]]"
    }
  }
  puts $line
}

if {$side eq "block"} {
  report_checks -from [get_ports s_axi_awaddr[2]] -path_delay max -format full_clock_expanded
  report_checks -from [get_ports s_axi_awaddr[2]] -path_delay min -format full_clock_expanded
  report_checks -to [get_ports s_axi_awready] -path_delay max -format full_clock_expanded
  report_checks -from [get_cells u_cfg_reset.reset*] -to [get_ports s_axi_awready] -path_delay max -format full_clock_expanded
}
