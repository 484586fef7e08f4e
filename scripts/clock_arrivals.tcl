set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(ARRIVAL_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design lemur_rpd

# the mode's constraints up to the port budgets, which are what the arrivals are measured for
set file [open $::env(ARRIVAL_SDC)]
set text [read $file]
close $file
set cut [string first "\nsource /opt/signoff/sdc.tcl\n" $text]
if {$cut < 0} {
  puts "clock_arrivals: $::env(ARRIVAL_SDC) does not source the sign-off's sdc.tcl, so there is no port budget to resolve"
  exit 1
}
set head [file rootname $::env(ARRIVAL_TABLE)]_head.sdc
set file [open $head w]
puts $file [string range $text 0 $cut]
close $file
read_sdc $head
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVAL_SPEF)

# registers that make a generated clock (the divider) are no sinks of the tree
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach cell [get_fanin -to [get_property $clock sources] -flat -only_cells] {
    lappend dividers [get_full_name $cell]
  }
}

# a sink's latency is taken midway between its early and late arrival of the rising edge, as the port
# budgets take it. Macros are left out too
proc sinks {clock dividers} {
  set name [get_name $clock]
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_full_name $cell] in $dividers} continue

    # a register of a clock generated from this one belongs to that clock alone
    set clocks [get_property $pin clocks]
    if {$name ni [lmap other $clocks { get_name $other }]} continue
    set generated_elsewhere 0
    foreach other $clocks {
      if {[get_name $other] ne $name && [get_property $other is_generated]} { set generated_elsewhere 1 }
    }
    if {$generated_elsewhere} continue

    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late < -1e20} continue
    dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
  }
  return $found
}

# a clock gate whose enable is held at 1 passes no rising edge in the timer, so in the shift mode the
# gated registers have no clock as the constraints are read. They count into the mean with scan_en let
# free, since the clock path does not depend on it, but only a register that is clocked as read can be
# the reference pin
set clocked {}
foreach clock [all_clocks] {
  dict set clocked [get_name $clock] [sinks $clock $dividers]
}
unset_case_analysis [get_ports scan_en]

set table [open $::env(ARRIVAL_TABLE) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set found [sinks $clock $dividers]
  dict for {pin time} $found {
    puts $table [format "%s %s %.4f %d" $name $pin $time [dict exists $clocked $name $pin]]
  }
  puts [format "clock_arrivals: %s %s %d registers, %d clocked as the constraints are read" $corner $name \
    [dict size $found] [dict size [dict get $clocked $name]]]
  if {![dict size [dict get $clocked $name]]} {
    puts "clock_arrivals: $name reaches no register at $corner"
    exit 1
  }
}
close $table
