# Hold repair pads each round's layout, and no later round takes a delay cell out again once the layout
# around it has changed. Each delay cell whose paths keep the hold margin without it, in the functional
# and the shift mode at both corners, is removed here, if the setup paths through its driver keep the
# setup margin or lose nothing where they are below it.
#
# The estimates that the timer makes for a changed net put the driver of a long wire far slower than
# extraction does, so hold judged on them failed after routing by up to 17 ps at the macro inputs. Hold
# is judged on the extracted wires instead: a cell is taken out of timing by zero delays on its arcs and
# on the wires on each side of it, which leaves out the wire and the slower driver that the new net
# will add. Setup is judged on the estimates once the cells are gone, which errs the other way.
set removal_start [clock seconds]
# the flow's hold margin of 5 ps, and 5 ps more, since on a layout whose removals were judged at 5 ps the
# flow read hold at +3.7 ps after routing and the sign-off -0.3 ps in the shift mode at FF (run r23)
set removal_hold_margin 10
set removal_setup_margin 15
set block [ord::get_db_block]
set db [ord::get_db]

proc functional_mode {} {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

proc shift_mode {} {
  read_sdc constraints/lemur_rpd_shift.sdc
  set_propagated_clock [all_clocks]
}

proc completion_slacks {} {
  set hold inf
  set setup inf
  foreach path [find_timing_paths -from [get_ports cpl_valid] -path_delay min -scenes fast] {
    set hold [expr {min($hold, [get_property $path slack])}]
  }
  foreach path [find_timing_paths -from [get_ports cpl_valid] -path_delay max -scenes slow] {
    set setup [expr {min($setup, [get_property $path slack])}]
  }
  list $hold $setup
}

# the pin or port that drives a net, or "" for a tie cell or an undriven net
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      if {[string match TIE* [[[$term getInst] getMaster] getName]]} { return "" }
      return [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [get_ports [$bterm getName]] }
  }
  return ""
}

proc input_net {name} { [[$::block findInst $name] findITerm A] getNet }
proc output_net {name} { [[$::block findInst $name] findITerm Y] getNet }

proc load_pins {name} {
  set pins {}
  foreach term [[output_net $name] getITerms] {
    if {[$term isInputSignal]} { lappend pins [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] }
  }
  return $pins
}

proc min_slack {pins property} {
  set slack inf
  foreach pin $pins {
    set slack [expr {min($slack, [get_property $pin $property])}]
  }
  return $slack
}

# delay that the cell and its two wires add to the fastest path from its driver to each load
proc own_delay {name driver} {
  set delay 0.0
  foreach pin [load_pins $name] {
    foreach edge {rise fall} {
      set delay [expr {max($delay, [get_property $pin arrival_min_$edge] - [get_property $driver arrival_min_$edge])}]
    }
  }
  return $delay
}

proc zero_delay {name} {
  set driver [driver_of [input_net $name]]
  foreach corner $::corners {
    set_assigned_delay -net -min -scene $corner -from $driver -to [get_pins $name/A] 0
    set_assigned_delay -cell -min -scene $corner -from [get_pins $name/A] -to [get_pins $name/Y] 0
    foreach pin [load_pins $name] {
      set_assigned_delay -net -min -scene $corner -from [get_pins $name/Y] -to $pin 0
    }
  }
}

# registers, macros and ports whose pins a net reaches through logic
proc endpoints_of {net} {
  set seen {}
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      dict set found [$bterm getName] 1
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        dict set found "[$inst getName]/[[$term getMTerm] getName]" 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  dict keys $found
}

# removal by odb: the loads move to the input net, and the cell and its output net go
proc remove_delay_cell {name} {
  set inst [$::block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach term [$output getITerms] {
    if {[$term getInst] ne $inst} { lappend loads $term }
  }
  set record [dict create name $name master [[$inst getMaster] getName] location [$inst getLocation] \
    orient [$inst getOrient] status [$inst getPlacementStatus] input [$input getName] output [$output getName] \
    loads [lmap term $loads { list [[$term getInst] getName] [[$term getMTerm] getName] }]]
  foreach term $loads {
    $term disconnect
    $term connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $record
}

proc restore_delay_cell {record} {
  set input [$::block findNet [dict get $record input]]
  set output [odb::dbNet_create $::block [dict get $record output]]
  set inst [odb::dbInst_create $::block [$::db findMaster [dict get $record master]] [dict get $record name]]
  $inst setOrient [dict get $record orient]
  $inst setLocation {*}[dict get $record location]
  $inst setPlacementStatus [dict get $record status]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach load [dict get $record loads] {
    lassign $load inst_name pin_name
    set term [[$::block findInst $inst_name] findITerm $pin_name]
    $term disconnect
    $term connect $output
  }
}

# delay cells of hold repair, off the clock network and clear of ports, ties and dont_touch
set clock_nets {}
dict for {kind nets} [clock_network_nets] {
  foreach net $nets {
    dict set clock_nets [$net getName] 1
  }
}
set delay_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match hold* $name] || ![string match HB*xp67_* $master] && ![string match BUF* $master]} continue
  if {[$inst isDoNotTouch]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} continue
  if {[dict exists $clock_nets [$input getName]] || [dict exists $clock_nets [$output getName]]} continue
  if {[llength [$output getITerms]] < 2 || [driver_of $input] eq ""} continue
  lappend delay_cells $name
}

lassign [completion_slacks] completion_hold completion_setup
set endpoints {}
set setup_before {}
foreach name $delay_cells {
  dict set endpoints $name [endpoints_of [output_net $name]]
  set driver [driver_of [input_net $name]]
  dict set setup_before [get_full_name $driver] [get_property $driver slack_max]
}

# hold: cells are zeroed largest surplus first, in batches whose cells reach no endpoint pin in common,
# and each batch is timed in both modes with every cell zeroed so far
shift_mode
set shift_slack {}
foreach name $delay_cells {
  dict set shift_slack $name [get_property [get_pins $name/Y] slack_min]
}
functional_mode

set candidates $delay_cells
set considered -1
set accepted {}
set batches 0
while {1} {
  set ranked {}
  foreach name $candidates {
    set delay [own_delay $name [driver_of [input_net $name]]]
    set surplus [expr {min([get_property [get_pins $name/Y] slack_min], [dict get $shift_slack $name]) - $removal_hold_margin}]
    if {$surplus >= $delay} { lappend ranked [list $name $surplus $delay] }
  }
  if {$considered < 0} { set considered [llength $ranked] }
  if {[llength $ranked] == 0} break
  set ranked [lsort -real -decreasing -index 1 [lsort -real -decreasing -index 2 $ranked]]

  set batch {}
  set taken {}
  foreach entry $ranked {
    set name [lindex $entry 0]
    set free 1
    foreach pin [dict get $endpoints $name] {
      if {[dict exists $taken $pin]} { set free 0 }
    }
    if {!$free} continue
    foreach pin [dict get $endpoints $name] {
      dict set taken $pin 1
    }
    lappend batch $name
    zero_delay $name
  }
  incr batches

  set failed {}
  foreach name $batch {
    if {[min_slack [load_pins $name] slack_min] < $removal_hold_margin} { lappend failed $name }
  }
  shift_mode
  foreach name $batch {
    if {$name ni $failed && [min_slack [load_pins $name] slack_min] < $removal_hold_margin} { lappend failed $name }
  }
  lappend accepted {*}[lmap name $batch { if {$name in $failed} continue; set name }]
  if {[llength $failed] > 0} {
    sta::remove_delay_slew_annotations
    foreach name $accepted {
      zero_delay $name
    }
  }

  set candidates [lmap entry $ranked { set name [lindex $entry 0]; if {$name in $batch} continue; set name }]
  foreach name $candidates {
    dict set shift_slack $name [get_property [get_pins $name/Y] slack_min]
  }
  functional_mode
}
set completion_hold_after [lindex [completion_slacks] 0]
sta::remove_delay_slew_annotations

# removal, in batches that share no net, so that a cell that breaks setup or a limit can be put back
proc limit_violations {} {
  set report [file join $::report_dir removal_limits.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
  set nets {}
  foreach line $lines {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex [regexp -inline {^\S+} $line] 0]]]
    dict set nets [expr {$pin eq "" ? "?" : [get_full_name [get_nets -of_objects $pin]]}] 1
  }
  return $nets
}
set limits_before [limit_violations]
set pending $accepted
set removed {}
set rewired {}
set restored 0
while {[llength $pending] > 0} {
  set batch {}
  set taken {}
  foreach name $pending {
    set nets [list [[input_net $name] getName] [[output_net $name] getName]]
    if {[dict exists $taken [lindex $nets 0]] || [dict exists $taken [lindex $nets 1]]} continue
    dict set taken [lindex $nets 0] 1
    dict set taken [lindex $nets 1] 1
    lappend batch [remove_delay_cell $name]
  }
  set tried [lmap record $batch { dict get $record name }]
  set pending [lmap name $pending { if {$name in $tried} continue; set name }]

  set limits [limit_violations]
  set unexplained [expr {[dict exists $limits ?] && ![dict exists $limits_before ?]}]
  foreach record $batch {
    set driver [driver_of [$block findNet [dict get $record input]]]
    set before $removal_setup_margin
    if {[dict exists $setup_before [get_full_name $driver]]} { set before [dict get $setup_before [get_full_name $driver]] }
    if {$unexplained || [get_property $driver slack_max] < min($removal_setup_margin, $before)
        || [dict exists $limits [get_full_name [get_nets -of_objects $driver]]]} {
      restore_delay_cell $record
      lappend rewired [dict get $record output]
      incr restored
    } else {
      lappend removed $record
    }
    lappend rewired [dict get $record input]
  }
}
set completion_setup_after [lindex [completion_slacks] 1]

# The completion inputs' capture registers sit early at SS and late at FF against the mean arrival that
# their port delays count from, so their paths' hold delay costs setup at SS over and over, and most of
# all in the hold repair's delay cells: an HB2xp67 there gave about 3.4 ps at SS for each ps at FF,
# against about 2.3 for an LVT BUFx2. On the narrow slot's layout of run r49 the removal left the
# completion inputs at -26.7 ps of setup at SS and +17.5 ps of hold at FF, on paths that each held one
# to three delay cells, where release 2.0's paths held LVT buffers and kept +14.4 ps of setup. A delay
# cell on a completion path that misses setup at SS is therefore swapped for an LVT BUFx2, followed
# where that leaves too little hold by up to as many LVT buffers as the cell's size less one, the last
# of them as fast as hold allows (BUFx2, BUFx3 or BUFx4), wherever every path through it keeps a hold
# margin of 4 ps in the functional and the shift mode
proc completion_delay_cells {} {
  set found {}
  set seen {}
  set nets {}
  foreach port [get_ports cpl_*] {
    lappend nets [[sta::sta_to_db_port $port] getNet]
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
      if {[string match HB*xp67_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        dict set found [$inst getName] 1
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  dict keys $found
}
proc completion_setup {} {
  set setup inf
  foreach path [find_timing_paths -from [get_ports cpl_*] -path_delay max -scenes slow] {
    set setup [expr {min($setup, [get_property $path slack])}]
  }
  return $setup
}
# at most as many buffers in a row as the delay cell's size: HB1xp67 gives way to one, HB3xp67 to three
proc faster_chain_limit {master} {
  regexp {^HB([1-4])xp67_} $master -> size
  expr {$size - 1}
}
proc faster_delay_cell {master} {
  if {![string match HB*xp67_* $master]} { return "" }
  return BUFx2_ASAP7_75t_L
}
# the sign-off read the completion inputs' hold 1.9 ps below the flow on release 2.0's layout of the
# same RTL (run r50: +5.1 ps in the flow, +3.3 ps at sign-off), so a margin of 4 ps leaves about 2 ps
set trim_hold_margin 4
set trimmed {}
set trim_start [completion_setup]
if {$trim_start < 0} {
  set progress 1
  while {$progress} {
    set progress 0
    set ranked {}
    foreach name [completion_delay_cells] {
      set setup [get_property [get_pins $name/Y] slack_max]
      if {$setup < 0} { lappend ranked [list $name $setup] }
    }
    puts "completion trim: [llength $ranked] delay cells on completion paths that miss setup at SS"
    foreach entry [lsort -real -index 1 $ranked] {
      set name [lindex $entry 0]
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set next [faster_delay_cell $master]
      if {$next eq "" || [get_property [get_pins $name/Y] slack_max] >= 0} continue
      $inst swapMaster [$db findMaster $next]
      set hold [min_slack [load_pins $name] slack_min]
      set added {}
      set box [$inst getBBox]
      while {1} {
        if {$hold >= $trim_hold_margin} {
          shift_mode
          set hold [expr {min($hold, [min_slack [load_pins $name] slack_min])}]
          functional_mode
        }
        if {$hold >= $trim_hold_margin || [llength $added] >= [faster_chain_limit $master]} break
        set last [expr {[llength $added] ? [lindex $added end] : $name}]
        lappend added [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [load_pins $last] \
          -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
          -buffer_name hold_trim -net_name hold_trim]]
        set hold [min_slack [load_pins $name] slack_min]
        # where the added BUFx2 leaves hold to spare, a faster LVT buffer takes its place if hold allows
        if {$hold >= $trim_hold_margin} {
          set added_inst [$block findInst [lindex $added end]]
          foreach quicker {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
            set kept [[$added_inst getMaster] getName]
            $added_inst swapMaster [$db findMaster $quicker]
            set quick_hold [min_slack [load_pins $name] slack_min]
            if {$quick_hold >= $trim_hold_margin} {
              shift_mode
              set quick_hold [expr {min($quick_hold, [min_slack [load_pins $name] slack_min])}]
              functional_mode
            }
            if {$quick_hold < $trim_hold_margin} {
              $added_inst swapMaster [$db findMaster $kept]
              break
            }
          }
          set hold [min_slack [load_pins $name] slack_min]
        }
      }
      set setup [get_property [get_pins $name/Y] slack_max]
      puts [format "completion trim: %s %s to %s%s, setup %.2f, hold %.2f" $name $master $next \
        [expr {[llength $added] ? " and [join $added {, }]" : ""}] $setup $hold]
      if {$hold < $trim_hold_margin || $setup <= [lindex $entry 1]} {
        foreach cell [lreverse $added] { remove_delay_cell $cell }
        $inst swapMaster [$db findMaster $master]
      } else {
        lappend trimmed [list $name $master $added]
        set progress 1
      }
    }
  }
  if {[llength $trimmed] > 0} {
    foreach entry $trimmed {
      lassign $entry name master added
      if {[$block findInst $name] eq "NULL"} continue
      lappend rewired [[input_net $name] getName] [[output_net $name] getName]
      foreach cell $added {
        if {[$block findInst $cell] ne "NULL"} { lappend rewired [[output_net $cell] getName] }
      }
    }
    puts "completion trim: [llength $trimmed] delay cells swapped for LVT BUFx2"
  }
}
puts [format "completion trim: completion setup at SS %.2f to %.2f ps, cpl_valid hold at FF %.2f ps" \
  $trim_start [completion_setup] [lindex [completion_slacks] 0]]

# the router takes up every net whose pins changed
foreach name [lsort -unique $rewired] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

puts [format "delay cell removal: %d delay cells, %d considered, %d removed, %d kept (%d put back for setup or limits); \
cpl_valid hold at FF %.2f to %.2f ps, setup at SS %.2f to %.2f ps; %d batches, %d s" \
  [llength $delay_cells] $considered [llength $removed] [expr {$considered - [llength $removed]}] $restored \
  $completion_hold $completion_hold_after $completion_setup $completion_setup_after $batches [expr {[clock seconds] - $removal_start}]]
report_worst_slack -max
report_worst_slack -min
