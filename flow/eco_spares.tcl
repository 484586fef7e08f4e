# metal-only ECO on the routed database of the release before: the patch's gates are spare cells,
# taken off their tie nets and wired into the logic. No cell is added, removed, moved or resized, and
# only the nets whose pins changed get new wires, below M6
set ::clock_tree_built 1
source flow/setup.tcl
source flow/rules.tcl

set platform_rules $platform/rcx_patterns.rules
set report_dir [file dirname $stage_output]
set final_dir $::env(ECO_FINAL_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held_layers {M6 M7 M8 M9 V5 V6 V7 V8}

unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# free spares by type: every input still on the cluster's tie net
set spare_pins {
  inv {A} buf {A} nand {A B} nor {A B} aoi {A1 A2 B1 B2} oai {A1 A2 B1 B2} xor {A B} xnor {A B}
  flop {D SE SI}
}
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z]+)(_\d+)?$} [$inst getName] -> cluster type]} continue
  if {![dict exists $spare_pins $type]} continue
  set tie spare_${cluster}_low
  set unused 1
  foreach pin [dict get $spare_pins $type] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $tie} { set unused 0 }
  }
  if {$unused} { dict lappend free $type $inst }
}

# the patch: gates by type with their connections, pins of existing cells moved to other nets, and
# the flop that joins a scan chain
set requests {}
set moves {}
set chained {}
# spare NAME TYPE {PIN NET ...} ?-clock DOMAIN? ?-weight {PIN WEIGHT ...}?: a weight above 1 draws
# the gate closer to that pin's net, for a path with little slack or a net that it taps
proc spare {name type connections args} {
  if {![dict exists $::spare_pins $type]} { error "eco: $name asks for a spare of type $type, which the clusters lack" }
  set request [dict create type $type pins $connections weights {}]
  foreach {option value} $args {
    switch -- $option {
      -clock { dict set request clock $value }
      -weight { dict set request weights $value }
      default { error "eco: $name has an unknown option $option" }
    }
  }
  dict set ::requests $name $request
}
proc connect {inst pin net} {
  lappend ::moves [list $inst $pin $net]
}
proc chain {name} {
  lappend ::chained $name
}
proc avoid {inst reason} {
  foreach type [dict keys $::free] {
    dict set ::free $type [lsearch -all -inline -not -exact [dict get $::free $type] [$::block findInst $inst]]
  }
  puts "eco: $inst is not used: $reason"
}
source $::env(ECO_SPARE_PATCH)

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# clock source of a register: the clock pin's net traced up through buffers and inverters
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} { return none }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return none }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} { return [[$driver getInst] getName] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return none
}

# wire items of a net on the held layers: segments on them and vias that touch them
proc held_items {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set count 0
  set held 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set held [expr {$layer ne "NULL" && [$layer getName] in $::held_layers}]
    }
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] && $held} { incr count }
    if {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
        if {$layer ne "NULL" && [$layer getName] in $::held_layers} { incr count }
      }
    }
  }
  return $count
}

proc held_wire {net} {
  expr {[held_items $net] > 0}
}

# points a net offers to a new pin: its existing pins, or the other ends of a new net
proc net_points {name exclude} {
  set points {}
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      lappend points [center [$iterm getInst]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list existing $points]
  }
  foreach move $::moves {
    lassign $move inst pin net_name
    if {$net_name eq $name} { lappend points [center [$::block findInst $inst]] }
  }
  dict for {other request} $::requests {
    if {$other eq $exclude || ![dict exists $::chosen $other]} continue
    dict for {pin net_name} [dict get $request pins] {
      if {$net_name eq $name} { lappend points [center [dict get $::chosen $other]] }
    }
  }
  return [list new $points]
}

# cost of a spare for a request: the squares of the distances to the nearest pin of each existing net
# it joins and to every other end of each new net, in um and weighted by pin, so a chain of buffers
# spreads out evenly
proc spare_cost {name inst} {
  set here [center $inst]
  set cost 0.0
  set weights [dict get $::requests $name weights]
  dict for {pin net_name} [dict get $::requests $name pins] {
    set weight [expr {[dict exists $weights $pin] ? [dict get $weights $pin] : 1}]
    lassign [net_points $net_name $name] kind points
    if {$kind eq "existing"} {
      set nearest ""
      foreach point $points {
        set d [distance $here $point]
        if {$nearest eq "" || $d < $nearest} { set nearest $d }
      }
      set points [expr {$nearest eq "" ? {} : [list $nearest]}]
    } else {
      set points [lmap point $points { distance $here $point }]
    }
    foreach d $points {
      set cost [expr {$cost + $weight * pow($d / double($::dbu), 2)}]
    }
  }
  return $cost
}

# each gate takes the free spare of its type with the least cost, in rounds until no choice changes;
# a flop must be clocked from the domain that the patch names
set chosen {}
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  dict for {name request} $requests {
    set type [dict get $request type]
    set taken {}
    dict for {other inst} $chosen {
      if {$other ne $name} { lappend taken $inst }
    }
    set best ""
    foreach inst [dict get $free $type] {
      if {$inst in $taken} continue
      if {[dict exists $request clock] && [clock_root $inst] ne [dict get $request clock]} continue
      set cost [spare_cost $name $inst]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $inst] }
    }
    if {$best eq ""} { error "eco: no free spare of type $type for $name" }
    if {![dict exists $chosen $name] || [dict get $chosen $name] ne [lindex $best 1]} {
      dict set chosen $name [lindex $best 1]
      set changed 1
    }
  }
  if {!$changed} break
}
if {$changed} { error "eco: the choice of spares did not settle in $round rounds" }
dict for {name inst} $chosen {
  lassign [center $inst] x y
  puts "eco: $name takes [$inst getName] at [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]]"
}

# nets whose pins change, with their pins before, for the change lists
set changed_nets {}
proc note_net {net} {
  if {$net eq "NULL" || [dict exists $::changed_nets [$net getName]]} return
  set members {}
  foreach iterm [$net getITerms] {
    lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set ::changed_nets [$net getName] [lsort $members]
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} { error "eco: no net $name in the design" }
    set net [odb::dbNet_create $::block $name]
    dict set ::changed_nets $name {}
  } else {
    note_net $net
  }
  return $net
}

# spares and their tie nets are dont_touch, which holds them against the flow's repairs; a spare
# keeps it once used
proc move_pin {inst pin net_name} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set old [$term getNet]
  note_net $old
  set net [eco_net $net_name]
  set touched {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL"} {
      lappend touched $object [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} { $term disconnect }
  $term connect $net
  foreach {object touch} $touched {
    $object setDoNotTouch $touch
  }
}

# wire the spares
set used {}
dict for {name request} $requests {
  set inst [dict get $chosen $name]
  dict for {pin net_name} [dict get $request pins] {
    move_pin $inst $pin $net_name
  }
  set type [dict get $request type]
  set output [expr {$type eq "flop" ? "QN" : "Y"}]
  lappend used [list $inst $type [dict get [dict get $request pins] $output] $name]
}
foreach move $moves {
  lassign $move inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  move_pin $inst $pin $net_name
}

# scan: the flop takes the place in a chain that adds the least wire, between two functional scan
# flops of its own domain whose link is a plain net, and its scan enable from the later one
set chain_changes {}
foreach name $chained {
  set flop [dict get $chosen $name]
  set domain [clock_root $flop]
  set here [center $flop]
  set best ""
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set link [[$inst findITerm SI] getNet]
    if {$link eq "NULL" || [$link isSpecial] || [held_wire $link]} continue
    set previous ""
    foreach iterm [$link getITerms] {
      if {[$iterm isOutputSignal]} { set previous [$iterm getInst] }
    }
    if {$previous eq "" || ![string match SDFH* [[$previous getMaster] getName]] || [string match spare_* [$previous getName]]} continue
    set enable [[$inst findITerm SE] getNet]
    if {[held_wire $enable]} continue
    set added [expr {[distance [center $previous] $here] + [distance $here [center $inst]] - [distance [center $previous] [center $inst]]}]
    if {$best ne "" && $added >= [lindex $best 0]} continue
    if {[clock_root $inst] ne $domain || [clock_root $previous] ne $domain} continue
    set best [list $added $previous $inst $link $enable]
  }
  if {$best eq ""} { error "eco: no scan link of domain $domain for $name" }
  lassign $best added previous next link enable
  set output_net [[$flop findITerm QN] getNet]
  move_pin $flop SI [$link getName]
  move_pin $flop SE [$enable getName]
  move_pin $next SI [$output_net getName]
  lappend chain_changes [list $name [$previous getName] [$next getName] [expr {$added / double($dbu)}]]
  puts "eco: $name joins the chain between [$previous getName] and [$next getName], [format %.1f [expr {$added / double($dbu)}]] um more wire"
}

# A net that only gains pins keeps its wires, and the router adds the new branches to them, so a net
# with wire on M6 or above can be tapped. A net that loses a pin has its wires made again, which a
# change below M6 can do only where they lie below M6; a net left with its driver alone loses them
set routed_again {}
set spliced {}
set unloaded {}
dict for {name before} $changed_nets {
  set net [$block findNet $name]
  if {[$net isSpecial]} { error "eco: the patch changes the special net $name" }
  set now {}
  foreach iterm [$net getITerms] {
    lappend now "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set lost 0
  foreach member $before {
    if {$member ni $now} { set lost 1 }
  }
  if {[llength $now] + [llength [$net getBTerms]] < 2} {
    if {[held_wire $net]} { error "eco: $name loses its loads but has wire on M6 or above" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend unloaded $net
  } elseif {$lost || $before eq {}} {
    if {[held_wire $net]} { error "eco: $name loses a pin but has wire on M6 or above, which a change below M6 cannot route again" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend routed_again $net
  } else {
    dict set spliced $name [held_items $net]
    lappend routed_again $net
  }
}
puts "eco: [dict size $chosen] spares used, [llength $moves] pins of other cells moved, [llength $routed_again] nets to route, [dict size $spliced] of them keeping their wires, [llength $unloaded] left without a load"

# Routing, in two passes, with every other net held as a special net, which the routers pass over.
# The router makes a net with wire above its top layer again, so the first pass taps the changed nets
# with wire on M6 or above, with M6 and M7 open to the router but given no capacity, so that their
# new branches keep to M2 to M5, while the spares' other pins are still free. The second pass routes
# every other changed net on M2 to M5. The spares stand packed in their clusters, where the held nets
# left too few tracks into their pins, so in the second pass signal nets with wires near a used spare
# and none on M6 or above stay free, and the router may move them to make way
set reach [expr {round(1.5 * $dbu)}]
set windows {}
dict for {name inst} $chosen {
  set box [$inst getBBox]
  lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set tapped {}
set first_pass {}
foreach net $routed_again {
  if {[dict exists $spliced [$net getName]] && [dict get $spliced [$net getName]] > 0} {
    lappend tapped $net
  } else {
    lappend first_pass $net
  }
}
set made_way {}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $routed_again} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL" || [held_wire $net]} continue
  set box [$wire getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
      lappend made_way $net
      break
    }
  }
}
puts "eco: [llength $tapped] nets tapped in the first pass, [llength $first_pass] routed in the second, where [llength $made_way] beside the used spares may make way"

proc route_pass {nets layers} {
  set held {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || $net in $nets} continue
    $net setSpecial
    lappend held $net
  }
  set_routing_layers -signal $layers -clock $layers
  global_route -verbose
  detailed_route -verbose 1
  foreach net $held {
    $net clearSpecial
  }
}

if {$tapped ne {}} {
  set_global_routing_layer_adjustment M6-M7 1.0
  route_pass $tapped M2-M7
  set_global_routing_layer_adjustment M6-M7 0
}
route_pass [concat $first_pass $made_way] M2-M5
set_signal_layers
detailed_route -check_only -output_drc $report_dir/eco_spares_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco_spares_antenna.rpt

# the stage stops on any marker, antenna fault, changed net left without wires or wire on a held layer
if {![file exists $report_dir/eco_spares_drc.rpt] || [file size $report_dir/eco_spares_drc.rpt] > 0} {
  error "eco: the router's check left markers in $report_dir/eco_spares_drc.rpt"
}
if {![file exists $report_dir/eco_spares_antenna.rpt] || [file size $report_dir/eco_spares_antenna.rpt] > 0} {
  error "eco: antenna faults in $report_dir/eco_spares_antenna.rpt"
}
foreach net $routed_again {
  set name [$net getName]
  if {[$net getWire] eq "NULL"} { error "eco: $name has no wires after routing" }
  if {[dict exists $spliced $name]} {
    if {[held_items $net] != [dict get $spliced $name]} { error "eco: $name changed its wire on M6 or above" }
  } elseif {[held_wire $net]} {
    error "eco: $name was routed on M6 or above"
  }
}
foreach net $made_way {
  if {[held_wire $net]} { error "eco: [$net getName], which made way, was routed on M6 or above" }
}

# change lists: the spares used, for the spare check and list; the netlist difference, for the
# comparison of the hand-off sets; and the record of the stage
set spares_file [open $report_dir/eco_spares.txt w]
puts $spares_file "# spares used by the change: used INSTANCE TYPE NET"
foreach item $used {
  lassign $item inst type net name
  puts $spares_file "used [$inst getName] $type $net"
}
close $spares_file

# names as the netlist writer gives them: escaped where they are not plain identifiers
proc verilog_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} { return $name }
  return "\\$name"
}

set changes [open $report_dir/eco_netlist_changes.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  set now {}
  foreach iterm [$net getITerms] {
    lappend now "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set before [dict get $changed_nets $name]
  if {$before eq {}} {
    puts $changes "net_added [verilog_name $name]"
  } else {
    puts $changes "net_changed [verilog_name $name]"
  }
  foreach member [lsort $now] {
    if {$member ni $before} {
      set slash [string last / $member]
      puts $changes "connection [verilog_name [string range $member 0 [expr {$slash - 1}]]]/[string range $member [expr {$slash + 1}] end] [verilog_name $name]"
    }
  }
}
close $changes

set record [open $report_dir/eco_spares_record.txt w]
dict for {name request} $requests {
  set inst [dict get $chosen $name]
  lassign [center $inst] x y
  puts $record "gate $name [dict get $request type] [$inst getName] at [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]"
  dict for {pin net_name} [dict get $request pins] {
    lassign [net_points $net_name $name] kind points
    set nearest ""
    foreach point $points {
      set d [distance [center $inst] $point]
      if {$d > 0 && ($nearest eq "" || $d < $nearest)} { set nearest $d }
    }
    if {$nearest eq ""} { set nearest 0 }
    puts $record "  pin $pin $net_name nearest other end [format %.1f [expr {$nearest / double($dbu)}]] um"
  }
}
foreach item $chain_changes {
  lassign $item name previous next added
  puts $record "chain $name after $previous before $next added [format %.1f $added] um"
}
foreach move $moves {
  puts $record "moved [join $move { }]"
}
foreach net $routed_again {
  set how [expr {[dict exists $spliced [$net getName]] ? "branches added" : "routed again"}]
  puts $record "net [$net getName] $how"
}
foreach net $made_way {
  puts $record "net [$net getName] free to make way"
}
foreach net $unloaded {
  set driver ""
  foreach iterm [$net getITerms] { set driver [[$iterm getInst] getName] }
  puts $record "unloaded [$net getName] driven by $driver, which stays in place"
}
close $record

save_stage
file mkdir $final_dir
write_def $final_dir/lemur_rpd.def
write_verilog -remove_cells [get_lib_cells {FILLER* TAPCELL*}] $final_dir/lemur_rpd.v

extract_parasitics -ext_model_file $platform_rules
write_spef $final_dir/lemur_rpd.spef
read_spef $final_dir/lemur_rpd.spef
puts "routed, after the metal-only ECO"
report_worst_slack -max
report_tns -max

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
