# Failing endpoints of one mode, corner and check (CLASS_SDC, CLASS_CORNER, CLASS_CHECK setup or
# hold) on a routed netlist with its parasitics, sorted into classes by the names of their worst
# path's start and end, with the make-up of each class's worst path. Exits 1 on a missing input, on an
# endpoint counted other than once, or on a path whose parts do not add up to its slack.
foreach name {CLASS_NETLIST CLASS_SPEF CLASS_SDC CLASS_CORNER CLASS_CHECK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "timing_classes: $name is not set"
    exit 1
  }
}
foreach name {CLASS_NETLIST CLASS_SPEF CLASS_SDC} {
  if {![file readable $::env($name)]} {
    puts "timing_classes: $name $::env($name) is missing"
    exit 1
  }
}
set corner $::env(CLASS_CORNER)
set check $::env(CLASS_CHECK)
if {![dict exists {slow SS typical TT fast FF} $corner] || $check ni {setup hold}} {
  puts "timing_classes: CLASS_CORNER must be slow, typical or fast and CLASS_CHECK setup or hold, not $corner and $check"
  exit 1
}
set process [dict get {slow SS typical TT fast FF} $corner]
set side [dict get {setup max hold min} $check]
set mode [file rootname [file tail $::env(CLASS_SDC)]]

# The kit's clock gates make their clock arc depend on the enable and scan_en, so a mode that holds
# scan_en at 1 stops every gated clock in the timer. The sequential libraries are read through a
# temporary copy without that condition, as the sign-off reads them.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set library [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    if {$group ne "SEQ"} {
      read_liberty $library
      continue
    }
    set file [open $library]
    if {[file extension $library] eq ".gz"} { zlib push gunzip $file }
    set text [read $file]
    close $file
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {$count == 0} {
      puts "timing_classes: no conditional clock gate arc in $library"
      exit 1
    }
    set file [file tempfile copy lemur_rpd_seq.lib]
    puts -nonewline $file $text
    close $file
    read_liberty $copy
    file delete $copy
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(CLASS_NETLIST)
link_design lemur_rpd
read_spef $::env(CLASS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]

# macro instances by master
set macro_master {}
foreach master {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} {
  foreach cell [get_cells -quiet * -filter "ref_name == $master"] {
    dict set macro_master [get_full_name $cell] $master
  }
}

proc instance_of {pin_name} {
  set slash [string last / $pin_name]
  expr {$slash < 0 ? "" : [string range $pin_name 0 $slash-1]}
}

# The first rule that matches names the class, ports first, then the clock pair, then the core_clk
# units of the RTL hierarchy. The count loop's first stage is the least-loaded choice into the E5
# registers of rpd_load, and its second the E5 count update into the E3 to E6 rows.
set classes {
  {hdr_* in} {hdr_ready out} {cpl_* in} {dec_* out} {s_axi_* in} {s_axi_* out} {scan, reset and cfg_phase ports}
  {between the clocks} {cfg_clk to cfg_clk} {macro read to slice register} {macro read to engine word} {count-loop stage 1}
  {count-loop stage 2} {select} {hash to macro address} {write queues} {control to table macro inputs}
  {load and least-loaded} {other}
}

proc classify {start end start_port end_port start_clock end_clock} {
  set start_cell [instance_of $start]
  set end_cell [instance_of $end]
  set start_macro [expr {[dict exists $::macro_master $start_cell] ? [dict get $::macro_master $start_cell] : ""}]
  set end_macro [expr {[dict exists $::macro_master $end_cell] ? [dict get $::macro_master $end_cell] : ""}]
  set queue {^u_lookup\.g_way\[\d+\]\.u_way\.u_queue\.}

  if {$start_port && [string match hdr_* $start]} { return {hdr_* in} }
  if {$end_port && $end eq "hdr_ready"} { return {hdr_ready out} }
  if {$start_port && [string match cpl_* $start]} { return {cpl_* in} }
  if {$end_port && [string match dec_* $end]} { return {dec_* out} }
  if {$start_port && [string match s_axi_* $start]} { return {s_axi_* in} }
  if {$end_port && [string match s_axi_* $end]} { return {s_axi_* out} }
  if {$start_port || $end_port} { return {scan, reset and cfg_phase ports} }
  if {$start_clock ne $end_clock} { return {between the clocks} }
  if {$start_clock eq "cfg_clk"} { return {cfg_clk to cfg_clk} }
  if {[regexp {\.u_slice\.} $end_cell]} { return {macro read to slice register} }
  if {$start_macro eq "fakeram_256x128"} { return {macro read to engine word} }
  if {[regexp {^u_load\.(update_index_e5|update_select_e5|load_worker_e5)\[} $end_cell]} { return {count-loop stage 1} }
  if {[regexp {^u_load\.row_e[3-6]\[} $end_cell] && $start_macro eq ""} { return {count-loop stage 2} }
  if {[string match u_lookup.u_select.* $end_cell]} { return {select} }
  if {[string match u_lookup.u_hash.* $end_cell]} { return {hash to macro address} }
  if {$end_macro eq "fakeram_256x128" && [string match u_lookup.u_hash.* $start_cell]} { return {hash to macro address} }
  if {[regexp $queue $end_cell] || ($end_macro eq "fakeram_256x128" && [regexp $queue $start_cell])} { return {write queues} }
  if {$end_macro eq "fakeram_256x128"} { return {control to table macro inputs} }
  if {[string match u_load.* $end_cell]} { return {load and least-loaded} }
  return other
}

# unit of a pin: its instance path without the register, two levels at most
proc unit_of {end} {
  set cell [instance_of $end]
  if {$cell eq ""} { return port }
  set parts [lrange [split $cell .] 0 end-1]
  if {![llength $parts]} { return top }
  join [lrange $parts 0 1] .
}

proc ps {time} {
  sta::time_sta_ui $time
}

proc clock_name {clock} {
  expr {$clock in {NULL {}} ? "none" : [get_name $clock]}
}

# every endpoint once, with its worst path
set path_ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
set endpoints {}
foreach path_end $path_ends {
  set end [get_full_name [$path_end pin]]
  set slack [ps [$path_end slack]]
  if {[dict exists $endpoints $end] && [lindex [dict get $endpoints $end] 0] <= $slack} continue
  set start_pin [get_property $path_end startpoint]
  set start [get_full_name $start_pin]
  set start_clock [clock_name [get_property $path_end startpoint_clock]]
  set end_clock [clock_name [get_property $path_end endpoint_clock]]
  set class [classify $start $end [$start_pin is_top_level_port] [[$path_end pin] is_top_level_port] $start_clock $end_clock]
  dict set endpoints $end [list $slack $class $start $start_clock $end_clock [$path_end pin]]
}

set failing [lsort -real -index 1 [lmap {end entry} $endpoints {
  if {[lindex $entry 0] >= 0} continue
  list $end [lindex $entry 0]
}]]
set ranked [lsort -real -index 1 [lmap {end entry} $endpoints { list $end [lindex $entry 0] }]]
set violations [sta::endpoint_violation_count $side]
set total [tcl::mathop::+ 0 {*}[lmap item $failing { lindex $item 1 }]]
puts [format "timing_classes: %s %s %s, %d endpoints, %d failing (the timer counts %d), worst %.1f ps, total %.1f ps" \
  $mode $corner $check [dict size $endpoints] [llength $failing] $violations [lindex $ranked 0 1] $total]
set missed 0
if {[llength $failing] != $violations} {
  puts "timing_classes: the failing endpoints found differ from the timer's count"
  set missed 1
}

# class figures
set figures {}
foreach class $classes { dict set figures $class [list 0 0.0 "" ""] }
dict for {end entry} $endpoints {
  lassign $entry slack class
  lassign [dict get $figures $class] count tns worst worst_end
  if {$slack < 0} {
    incr count
    set tns [expr {$tns + $slack}]
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_end $end
  }
  dict set figures $class [list $count $tns $worst $worst_end]
}

puts ""
puts [format "%-34s %8s %10s %10s" class failing "worst ps" "total ps"]
foreach class $classes {
  lassign [dict get $figures $class] count tns worst
  if {$worst eq ""} {
    puts [format "%-34s %8s %10s %10s" $class - - -]
  } else {
    puts [format "%-34s %8d %10.1f %10.1f" $class $count $worst $tns]
  }
}

# what other holds, by unit of start and end
set units {}
dict for {end entry} $endpoints {
  lassign $entry slack class start
  if {$class ne "other" || $slack >= 0} continue
  set key "[unit_of $start] to [unit_of $end]"
  lassign [expr {[dict exists $units $key] ? [dict get $units $key] : {0 0.0 0.0}}] count tns worst
  dict set units $key [list [incr count] [expr {$tns + $slack}] [expr {min($worst, $slack)}]]
}
puts ""
puts "failing endpoints in other, by unit of start and end:"
foreach key [lsort [dict keys $units]] {
  lassign [dict get $units $key] count tns worst
  puts [format "    %-50s %4d worst %7.1f total %8.1f" $key $count $worst $tns]
}

puts ""
puts "worst endpoints:"
foreach item [lrange $ranked 0 9] {
  lassign [dict get $endpoints [lindex $item 0]] slack class start
  puts [format "    %7.1f %-32s %s from %s" $slack $class [lindex $item 0] $start]
}

# Make-up of one path from its full report: launch and capture latency at the register clock pins
# (or at the reference pin of a port budget), the start arc (clock to output, macro access or input
# budget), cell and wire delay, the check, and the Vt of every data path cell. The latencies are sums
# of the clock lines' delays, since the report gives a launch clock line's time without its edge
# where the edge is not at 0. The parts must give the slack that the timer reports.
proc make_up {pin} {
  sta::with_output_to_variable report [list report_checks -to $pin -path_delay $::side \
    -format full_clock_expanded -fields {input_pins} -digits 3]
  regexp -line {^Startpoint: (\S+)} $report -> start_cell
  set port_start [regexp -line {^Startpoint: \S+ \(input port} $report]
  set parts [dict create gap 0.0 launch 0.0 capture 0.0 skew 0.0 sum 0.0 start_kind "clock to output" \
    start_arc 0.0 cells 0.0 wires 0.0 check_kind "" check_time 0.0 uncertainty 0.0 pessimism 0.0 \
    L 0 SL 0 R 0 slack "" report $report]
  set edges {}
  set section launch
  set in_data 0
  set previous ""
  set latency 0.0
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      lappend edges $time
      set latency 0.0
      set last_time $time
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
      dict set parts slack $slack
      break
    }
    if {[string match "*data arrival time" $line]} {
      set section capture
      continue
    }
    if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?(.*\S)\s*$} $line -> delay time text]} continue
    switch -regexp -matchvar match -- $text {
      {^input external delay$} {
        dict set parts launch $latency
        dict set parts start_kind "input delay"
        dict set parts start_arc $delay
        set in_data 1
        continue
      }
      {^output external delay$} {
        dict set parts check_kind "output delay"
        dict set parts check_time $delay
        continue
      }
      {^clock uncertainty$} {
        dict set parts uncertainty $delay
        continue
      }
      {^clock reconvergence pessimism$} {
        dict set parts pessimism $delay
        continue
      }
      {^library (\S+) time$} {
        dict set parts check_kind "[lindex $match 1] time"
        dict set parts check_time $delay
        continue
      }
    }
    if {![regexp {^(\S+) \((\S+)\)$} $text -> name cell]} {
      set latency [expr {$latency + $delay}]
      continue
    }
    set instance [instance_of $name]
    if {$section eq "capture"} {
      set latency [expr {$latency + $delay}]
      dict set parts capture $latency
      continue
    }

    # Where the budget of an input port refers to a register of a generated clock, the report leaves
    # out the rest of the clock path, the budget and the port. The data path then starts at the gap in
    # the arrivals, and the launch latency counts in with the budget.
    if {!$in_data && $port_start && $time - $delay - $last_time > 0.01} {
      dict set parts start_kind "input delay and reference latency"
      dict set parts start_arc [expr {$time - $delay - [lindex $edges end]}]
      set in_data 1
    }
    set last_time $time
    if {!$in_data} {
      set latency [expr {$latency + $delay}]
      if {$instance ne "" && $instance eq $start_cell} {
        dict set parts launch $latency
        if {[dict exists $::macro_master $instance]} { dict set parts start_kind "macro access" }
        set in_data 1
        set previous $instance
      }
      continue
    }

    # an arc within one instance is the cell's, an arc between two is the wire's
    if {$instance ne "" && $instance eq $previous} {
      if {$instance eq $start_cell} {
        dict set parts start_arc $delay
      } else {
        dict set parts cells [expr {[dict get $parts cells] + $delay}]
      }
      if {![dict exists $::macro_master $instance] && [regexp {_ASAP7_75t_(SL|L|R)$} $cell -> kind]} {
        dict incr parts $kind
      }
    } else {
      dict set parts wires [expr {[dict get $parts wires] + $delay}]
    }
    set previous $instance
  }
  if {[llength $edges] != 2 || [dict get $parts slack] eq ""} {
    error "timing_classes: no full report for [get_full_name $pin]"
  }
  dict with parts {
    set gap [expr {[lindex $edges 1] - [lindex $edges 0]}]
    set skew [expr {$capture - $launch}]
    set margin [expr {$gap + $skew + $uncertainty + $pessimism + $check_time}]
    set data [expr {$start_arc + $cells + $wires}]
    set sum [expr {$::side eq "max" ? $margin - $data : $data - $margin}]
  }
  return $parts
}

puts ""
puts "worst path of each class (ps):"
set reports {}
foreach class $classes {
  lassign [dict get $figures $class] count tns worst worst_end
  if {$worst_end eq ""} continue
  lassign [dict get $endpoints $worst_end] slack class start start_clock end_clock pin
  set parts [make_up $pin]
  dict with parts {
    puts [format "  %s: %.1f, %s (%s) to %s (%s)" $class $slack $start $start_clock $worst_end $end_clock]
    puts [format "    edges %.1f apart, launch latency %.1f, capture latency %.1f, skew %+.1f, uncertainty %+.1f, pessimism %+.1f" \
      $gap $launch $capture $skew $uncertainty $pessimism]
    puts [format "    %s %.1f, cells %.1f, wires %.1f, %s %.1f, Vt L %d SL %d R %d" \
      $start_kind $start_arc $cells $wires $check_kind [expr {abs($check_time)}] $L $SL $R]
    if {abs($sum - $slack) > 0.05} {
      puts [format "timing_classes: the parts of the path to %s give %.3f, the timer %.3f" $worst_end $sum $slack]
      set missed 1
    }
  }
  lappend reports $class $report
}

puts ""
puts "failing endpoints:"
foreach item $failing {
  lassign [dict get $endpoints [lindex $item 0]] slack class start
  puts [format "    %7.1f %-32s %s from %s" $slack $class [lindex $item 0] $start]
}

puts ""
foreach {class report} $reports {
  puts "class $class, worst path:"
  puts $report
}
exit $missed
