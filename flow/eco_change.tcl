# functional ECO on the routed database of the release before: the patch's cells go into free sites beside
# their loads, every other cell stays where it is, and only the nets whose pins changed are routed again
set ::clock_tree_built 1
source flow/setup.tcl
source flow/rules.tcl

set platform_rules $platform/rcx_patterns.rules
set report_dir [file dirname $stage_output]
set final_dir $::env(ECO_FINAL_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# patch
set added_cells {}
set removed_cells {}
set changed_nets {}
set created_nets {}
set moved_pins {}

proc net_members {net} {
  set members {}
  foreach term [$net getITerms] {
    lappend members "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [lsort $members]
}

# each changed net with its pins before the patch, for the list of netlist changes
proc note_net {net} {
  if {$net eq "NULL" || [dict exists $::changed_nets [$net getName]]} return
  dict set ::changed_nets [$net getName] [net_members $net]
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} { error "eco: no net $name in the design" }
    set net [odb::dbNet_create $::block $name]
    dict set ::created_nets $name 1
  }
  note_net $net
  return $net
}

proc eco_add_cell {name master_name connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net_name} $connections {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "eco: $master_name has no pin $pin" }
    $term connect [eco_net $net_name]
  }
  lappend ::added_cells $inst
}

# a moved pin keeps the net it had before the patch, for its connection line
proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "eco: $inst_name has no pin $pin" }
  set old [$term getNet]
  set member "[$inst getName]/[[$term getMTerm] getName]"
  if {![dict exists $::moved_pins $member]} {
    dict set ::moved_pins $member [expr {$old eq "NULL" ? "" : [$old getName]}]
  }
  if {$old ne "NULL"} {
    note_net $old
    $term disconnect
  }
  $term connect [eco_net $net_name]
}

# a removed cell must have lost every load first
proc eco_remove_cell {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$term isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { error "eco: $inst_name still drives [[$other getInst] getName]/[[$other getMTerm] getName]" }
      }
    }
    note_net $net
  }
  lappend ::removed_cells [list $inst_name [[$inst getMaster] getName] [$inst getLocation]]
  odb::dbInst_destroy $inst
}

source $::env(ECO_PATCH)

# nets left without pins go, the others lose their wires
set routed_again {}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed_again $net
}
puts "eco: [llength $added_cells] cells added, [llength $removed_cells] removed, [llength $routed_again] nets to route"

# placement: each new cell takes the nearest run of free or filler sites to the mean of the cells it
# connects to, in a row of its own height. A pin-dense neighbour keeps its one site of padding, and a
# new pin-dense cell gets its own
set dense_masters [pad_dense_cells]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set rows_by_y {}
foreach row [$block getRows] {
  dict set rows_by_y [lindex [$row getOrigin] 1] $row
}

proc is_dense {inst} {
  expr {[[$inst getMaster] getName] in $::dense_masters}
}

# placed cells by row, as {xMin xMax instance}
set row_height [$site getHeight]
set first_row [lindex [lsort -integer [dict keys $rows_by_y]] 0]
set row_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  set row_y [expr {$first_row + (([$box yMin] - $first_row) / $row_height) * $row_height}]
  for {} {$row_y < [$box yMax]} {incr row_y $row_height} {
    if {[dict exists $rows_by_y $row_y]} {
      dict lappend row_cells $row_y [list [$box xMin] [$box xMax] $inst]
    }
  }
}

proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set own_pad [expr {[is_dense $inst] ? $::site_width : 0}]
  set reach [expr {round(6.0 * $::dbu)}]
  set best {}
  foreach row_y [lsort -integer [dict keys $::rows_by_y]] {
    set row [dict get $::rows_by_y $row_y]
    if {[[$row getSite] getHeight] != $height || abs($row_y - $y) > $reach} continue
    set box [$row getBBox]

    # cells that block the row near the mark, fillers aside, grown by their padding
    set blocks {}
    if {[dict exists $::row_cells $row_y]} {
      foreach cell [dict get $::row_cells $row_y] {
        lassign $cell low high other
        if {$high < $x - $reach - $width || $low > $x + $reach + $width} continue
        if {[[$other getMaster] getType] eq "CORE_SPACER"} continue
        set pad [expr {[is_dense $other] ? $::site_width : 0}]
        lappend blocks [list [expr {$low - $pad}] [expr {$high + $pad}]]
      }
    }
    lappend blocks [list [$box xMax] [$box xMax]]
    set start [$box xMin]
    foreach span [lsort -integer -index 0 $blocks] {
      lassign $span low high
      set first [expr {$start + $own_pad}]
      set last [expr {$low - $own_pad - $width}]
      if {$last >= $first} {
        set want [expr {max($first, min($last, $x - $width / 2))}]
        set origin [expr {[$box xMin] + (($want - [$box xMin]) / $::site_width) * $::site_width}]
        if {$origin < $first} { incr origin $::site_width }
        if {$origin <= $last} {
          set cost [expr {abs($origin + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $origin $row_y [$row getOrient]]
          }
        }
      }
      set start [expr {max($start, $high)}]
    }
  }
  if {$best eq ""} { error "eco: no free sites for [$inst getName] within 6 um" }
  lassign $best cost origin row_y orient
  $inst setOrient $orient
  $inst setLocation $origin $row_y
  $inst setPlacementStatus PLACED

  # fillers under the new cell go
  set kept {}
  set removed 0
  foreach cell [dict get $::row_cells $row_y] {
    lassign $cell low high other
    if {[[$other getMaster] getType] eq "CORE_SPACER" && $high > $origin && $low < $origin + $width} {
      lappend ::removed_fillers [$other getName]
      odb::dbInst_destroy $other
      incr removed
      continue
    }
    lappend kept $cell
  }
  lappend kept [list $origin [expr {$origin + $width}] $inst]
  dict set ::row_cells $row_y $kept
  puts "eco: [$inst getName] at [expr {$origin / double($::dbu)}] [expr {$row_y / double($::dbu)}], [expr {$cost / double($::dbu)}] um from its mark, $removed fillers taken out"
}

set removed_fillers {}
foreach inst $added_cells {
  set x 0
  set y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      lassign [$other_inst getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {$count == 0} { error "eco: [$inst getName] connects to no placed cell" }
  place_near $inst [expr {$x / $count}] [expr {$y / $count}]
}
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# routing: every other net is held as a special net, which the routers pass over, and the changed nets
# keep to M2 to M5, so M6 and M7, with the clock trunks and the reserved tracks, stay as they were
set held {}
set again_names {}
foreach net $routed_again {
  dict set again_names [$net getName] 1
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $again_names [$net getName]]} continue
  $net setSpecial
  lappend held $net
}
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -verbose
detailed_route -verbose 1
foreach net $held {
  $net clearSpecial
}
set_signal_layers
detailed_route -check_only -output_drc $report_dir/eco_change_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco_change_antenna.rpt

# the stage stops on any marker, antenna fault or changed net left without wires
if {![file exists $report_dir/eco_change_drc.rpt] || [file size $report_dir/eco_change_drc.rpt] > 0} {
  error "eco: the router's check left markers in $report_dir/eco_change_drc.rpt"
}
if {![file exists $report_dir/eco_change_antenna.rpt] || [file size $report_dir/eco_change_antenna.rpt] > 0} {
  error "eco: antenna faults in $report_dir/eco_change_antenna.rpt"
}
foreach net $routed_again {
  if {[$net getWire] eq "NULL"} { error "eco: [$net getName] has no wires after routing" }
}

# change lists: the netlist difference that the hand-off comparison must find, and the stage's own
# record. A pin of a kept cell that the patch moved gets a connection line with its new net, while an
# added or removed cell is one line and its pins show in the lines of the nets that they join
proc verilog_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} { return $name }
  return "\\$name"
}

# the netlist writer names a port's net by the port bit
proc netlist_net {net} {
  set ports [$net getBTerms]
  if {[llength $ports] > 0} { return [string map {\\ {}} [[lindex $ports 0] getName]] }
  return [verilog_name [$net getName]]
}

set changes [open $report_dir/eco_netlist_changes.txt w]
foreach inst $added_cells {
  puts $changes "cell_added [verilog_name [$inst getName]]"
}
foreach removed $removed_cells {
  puts $changes "cell_removed [verilog_name [lindex $removed 0]]"
}
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  set before [dict get $changed_nets $name]
  if {$net eq "NULL"} {
    if {$before ne {}} { puts $changes "net_removed [verilog_name $name]" }
    continue
  }
  set now [net_members $net]
  if {[dict exists $created_nets $name]} {
    puts $changes "net_added [netlist_net $net]"
  } elseif {$now ne $before} {
    puts $changes "net_changed [netlist_net $net]"
  }
  foreach member $now {
    if {[dict exists $moved_pins $member] && [dict get $moved_pins $member] ne $name} {
      set slash [string last / $member]
      set inst_name [string range $member 0 [expr {$slash - 1}]]
      set pin [string map {\\ {}} [string range $member [expr {$slash + 1}] end]]
      puts $changes "connection [verilog_name $inst_name]/$pin [netlist_net $net]"
    }
  }
}
close $changes

set changes [open $report_dir/eco_change.txt w]
foreach inst $added_cells {
  puts $changes "cell_added [$inst getName] [[$inst getMaster] getName]"
}
foreach removed $removed_cells {
  puts $changes "cell_removed [lindex $removed 0] [lindex $removed 1]"
}
foreach name [lsort $removed_fillers] {
  puts $changes "filler_removed $name"
}
foreach net $routed_again {
  puts $changes "net_routed [$net getName]"
}
close $changes

save_stage
file mkdir $final_dir
write_def $final_dir/lemur_rpd.def
write_verilog -remove_cells [get_lib_cells {FILLER* TAPCELL*}] $final_dir/lemur_rpd.v

extract_parasitics -ext_model_file $platform_rules
write_spef $final_dir/lemur_rpd.spef
read_spef $final_dir/lemur_rpd.spef
puts "routed, after the functional ECO"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner $corners {
  report_checks -path_delay max -scene $corner -group_path_count 1 -format end
  report_checks -path_delay min -scene $corner -group_path_count 1 -format end
}
# the paths through new cells must keep the margins of the flow's own repair rounds (setup 15 ps, hold
# 5 ps); the stage has no repair of its own, so it stops where one would be needed
set repairs 0
foreach inst $added_cells {
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  report_checks -path_delay min_max -through $output
  foreach {delay margin} {max 15 min 5} {
    set slack [get_property [lindex [find_timing_paths -through $output -path_delay $delay] 0] slack]
    puts "eco: [$inst getName] $delay slack [format %.2f $slack] ps, margin $margin ps"
    if {$slack < $margin} {
      puts "eco: [$inst getName] needs a $delay repair"
      incr repairs
    }
  }
}
if {$repairs > 0} {
  error "eco: $repairs paths through new cells are within the flow's margins"
}
puts "eco: no timing repair needed"
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/eco_change_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/eco_change_hold_ends.rpt
report_design_area
