# Insertion delay and skew of each clock, on the routed netlist with its extracted parasitics, for one
# mode and one corner a session (CLOCK_SDC, CLOCK_CORNER). A sink's latency is taken midway between
# its early and late arrival of the rising edge, as the port budgets take it. Exits 1 on a miss.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CLOCK_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design lemur_rpd
read_spef $::env(CLOCK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# a clock gate whose enable is held at 1 passes no rising edge in the timer, which would leave the gated
# registers out of the shift figures; the clock path does not depend on scan_en, so it is let free here
unset_case_analysis [get_ports scan_en]
set mode [file rootname [file tail $::env(CLOCK_SDC)]]

# the limits of the specification, in ps from the core_clk port
set insertion_limit {core_clk 380.0 cfg_clk 450.0}
set skew_limit 60.0

# a slew limit on clock paths would need every pin of the tree read; none is set, and one that is
# set without that reading fails here rather than pass unmeasured
set sdc_file [open $::env(CLOCK_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {[regexp {set_max_transition[^\n]*-clock_path} $sdc_text]} {
  puts "clock_report: $mode sets a slew limit on clock paths, which this report does not read"
  exit 1
}

proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# the divider and its hold synchronizer are clocked at the root, ahead of the trunk, by design: the
# registers on the divider's own clock net are left out of the core_clk figures and shown apart; the
# divider is found from the generated clock of the functional constraints, in every mode
set early {}
foreach other $::env(CLOCK_SDCS) {
  set file [open $other]
  set text [read $file]
  close $file
  foreach {match source} [regexp -all -inline {create_generated_clock[^\n]*\[get_pins\s+\{?([^\]\}\s]+)} $text] {
    set cell [get_cells -of_objects [get_pins $source]]
    foreach start [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat] {
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $start]] {
        if {[get_property $pin direction] eq "input"} { lappend early [get_full_name $pin] }
      }
    }
  }
}
if {[llength $early] == 0} {
  puts "clock_report: no divider found from the generated clocks of $::env(CLOCK_SDCS)"
  exit 1
}

# macro clock pins count as sinks too, since the macros are no registers to the timer
set macro_pins {}
foreach cell [get_cells -quiet -filter "is_macro"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property [get_lib_pins -of_objects $pin] is_register_clock]} { lappend macro_pins $pin }
  }
}

set missed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [concat [all_registers -clock $clock -clock_pins -rise_clock $clock] [expr {$name eq "core_clk" ? $macro_pins : {}}]]
  set times {}
  set early_times {}
  foreach pin $sinks {
    # a register of a clock generated from this one belongs to that clock alone
    set clocks [get_property $pin clocks]
    if {$name ni [lmap other $clocks { get_name $other }]} continue
    set generated_elsewhere 0
    foreach other $clocks {
      if {[get_name $other] ne $name && [get_property $other is_generated]} { set generated_elsewhere 1 }
    }
    if {$generated_elsewhere} continue
    if {[get_property $pin arrival_max_rise] eq "" || [get_property $pin arrival_max_rise] < -1e20} continue
    if {[get_full_name $pin] in $early} {
      lappend early_times [latency $pin]
    } else {
      lappend times [list [latency $pin] [get_full_name $pin]]
    }
  }
  if {[llength $times] == 0} {
    puts "clock_report: $mode $corner $name has no sinks with an arrival"
    set missed 1
    continue
  }
  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] low low_pin
  lassign [lindex $times end] high high_pin
  set skew [expr {$high - $low}]
  set limit [dict get $insertion_limit $name]
  set verdict [expr {$high <= $limit && $skew <= $skew_limit ? "met" : "MISSED"}]
  if {$verdict ne "met"} { set missed 1 }
  puts [format "clock_report: %-5s %-7s %-8s sinks %5d insertion %6.1f ps (limit %.0f) skew %5.1f ps (limit %.0f) %s" \
    $mode $corner $name [llength $times] $high $limit $skew $skew_limit $verdict]
  puts "    earliest $low_pin, latest $high_pin"
  if {$name eq "core_clk" && [llength $early_times] > 0} {
    puts [format "    divider branch, early by design and left out: %d registers at %.1f to %.1f ps" [llength $early_times] \
      [tcl::mathfunc::min {*}$early_times] [tcl::mathfunc::max {*}$early_times]]
  }
}
exit $missed
