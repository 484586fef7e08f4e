set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(READ_CORNER)
set side $::env(READ_SIDE)
set mode $::env(READ_MODE)
set process [dict get {slow SS typical TT fast FF} $corner]

foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# the kit's Liberty warns of its own timing groups; what follows is the hand-off set
puts "reading the hand-off set"
flush stdout
read_verilog $::env(READ_NETLIST)
link_design lemur_rpd

# the block's own constraints measure the clock arrivals while they are read, so the parasitics come
# first there, and are read again after the loads that the constraints set. The hand-off constraints
# are read as a chip would read them, and must source no file
if {$side eq "block"} {
  set ::clock_tree_built 1
  read_spef $::env(READ_SPEF)
} else {
  proc source {args} { error "the hand-off constraints source [lindex $args end]" }
}
if {[catch {read_sdc $::env(READ_SDC)} message]} {
  puts "handoff_reading: $message"
  exit 1
}
read_spef $::env(READ_SPEF)

# setup at SS and hold at FF, each port's worst path
set check [dict get {slow setup fast hold} $corner]
set unconstrained 0
proc slacks {ports} {
  global mode corner side check unconstrained
  foreach name $ports {
    set port [get_ports $name]
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set path_ends [find_timing_paths $direction $port -path_delay [dict get {setup max hold min} $check]]
    if {![llength $path_ends]} {
      puts "handoff_reading: $name has no $check path at $corner in $mode"
      set unconstrained 1
      continue
    }
    puts [format "port_slack %s %s %s %s %s %.1f" $mode $corner $check $name $side [get_property [lindex $path_ends 0] slack]]
  }
}

# in the shift mode every scan flop takes its scan input, so hdr_data[0], which reaches only data inputs
# of scan flops, has no path there
set ports {hdr_valid hdr_data[0] hdr_ready cpl_valid cpl_data[0] dec_valid dec_data[0] s_axi_awvalid s_axi_rdata[0]
  s_axi_bvalid}
if {$mode eq "shift"} {
  set ports [lsearch -all -inline -exact -not $ports hdr_data[0]]
}
slacks $ports

# a clock gate whose enable is held at 1 passes no rising edge in the timer, so the registers behind the
# gates, the ends of chain 0 among them, have no clock in the shift mode as the constraints are read. The
# scan ports are timed with scan_en let free afterwards, since the clock path does not depend on it
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  slacks {scan_in[0] scan_out[0]}
}
exit $unconstrained
