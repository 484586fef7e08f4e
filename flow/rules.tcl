# reserved tracks: every fourth M7 track carries an obstruction across the whole block
proc reserve_m7_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set half_width [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set reserved 0
  for {set k 0} {$k < [llength $tracks]} {incr k 4} {
    set x [lindex $tracks $k]
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
  }
  puts "rules: $reserved of [llength $tracks] M7 tracks reserved"
}

# supply stacks whose M7 metal comes within spacing of a reserved track are taken out whole
proc clear_reserved_tracks {nets} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set first [lindex $tracks 0]
  set period [expr {4 * ([lindex $tracks 1] - $first)}]
  set removed 0
  foreach net_name $nets {
    foreach swire [[$block findNet $net_name] getSWires] {
      set stacks {}
      foreach box [$swire getWires] {
        set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
        foreach shape $shapes {
          if {[[$shape getTechLayer] getName] ne "M7"} continue
          set offset [expr {([$shape xMin] - $first) % $period}]
          set low [expr {$offset}]
          set high [expr {$offset + [$shape xMax] - [$shape xMin]}]
          if {$low < $reach || $high > $period - $reach} {
            dict set stacks [list [$box xCenter] [$box yCenter]] 1
          }
        }
      }
      foreach box [$swire getWires] {
        set layer_name [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
        if {$layer_name in {M1 M2 M9}} continue
        if {[dict exists $stacks [list [$box xCenter] [$box yCenter]]]} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "rules: $removed supply shapes taken off the reserved M7 tracks"
}

# padding: one site on each side of scan flops, clock gates and AOI or OAI cells of four inputs or more,
# found from their Liberty pins; set_placement_padding does not outlive the session, so every stage
# that legalizes calls this first
proc pad_dense_cells {} {
  set dense {}
  foreach lib_cell [get_lib_cells *] {
    set name [get_property $lib_cell name]
    set inputs {}
    foreach pin [get_lib_pins -of_objects $lib_cell] {
      if {[get_property $pin direction] eq "input"} {
        lappend inputs [get_property $pin name]
      }
    }
    set scan_flop [expr {[get_property $lib_cell is_sequential] && "SE" in $inputs && "SI" in $inputs}]
    set clock_gate [get_property $lib_cell is_clock_gate]
    set wide_gate [expr {[regexp {^(AOI|OAI)} $name] && [llength $inputs] >= 4}]
    if {($scan_flop || $clock_gate || $wide_gate) && $name ni $dense} {
      lappend dense $name
    }
  }
  set masters {}
  foreach name $dense {
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      lappend masters $name
    }
  }
  set_placement_padding -masters $masters -left 1 -right 1
  puts "rules: [llength $masters] pin-dense masters padded by one site each side"
  return $masters
}

# clock trunks: the nets above the sink-driving buffers route on M6 and M7 only, at double spacing. The
# kit's width table on M6 and M7 (0.032, then 0.160 um) has no double width, and the router writes such
# wires back at the least width without the spacing, so the rule keeps the width and doubles the
# spacing. The nets are found by walking each clock network from its source through buffers, gates and
# the test clock mux; a net that reaches no register or macro is a trunk net, and one that does is a
# leaf net. The router's clock layer range alone lets nets into clock gates leave M6 and M7, so each
# trunk net also gets its own range where the tool has a command for it, and each leaf net M2 to M5.
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [get_nets -quiet -of_objects $source]
      if {$net ne ""} { lappend pending [sta::sta_to_db_net $net] }
    }
  }
  set seen {}
  set trunks {}
  set leaves {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set reaches_sink 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
      if {[$master isBlock] || ([$master isSequential] && ![get_property $cell is_clock_gate])} {
        set reaches_sink 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
    if {$reaches_sink} {
      lappend leaves $net
    } else {
      lappend trunks $net
    }
  }
  dict create trunks $trunks leaves $leaves
}

proc clock_trunk_nets {} {
  dict get [clock_network_nets] trunks
}

proc route_clock_trunks {} {
  if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -spacing {M6:M7 *2}
  }
  set_routing_layers -signal M2-M7 -clock M6-M7
  set clock_nets [clock_network_nets]
  set trunks [dict get $clock_nets trunks]
  set leaves [dict get $clock_nets leaves]
  foreach net $trunks {
    $net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  if {[info commands keep_net_layers] ne ""} {
    keep_net_layers [lmap net $trunks { $net getName }] M6-M7
    keep_net_layers [lmap net $leaves { $net getName }] M2-M5
  } else {
    puts "rules: no command for the layers of single nets; trunks keep to the clock layer range alone"
  }
  puts "rules: [llength $trunks] clock trunk nets on M6 and M7, [llength $leaves] leaf nets on M2 to M5"
  return $trunks
}

# detailed routing holds a net with a non-default rule to its own layers only loosely: routed with the
# rest, trunks ran on M5 and M3 for about 900 um, mostly along the channels. A trunk at double spacing
# fits only the middle track between two reserved M7 tracks, and the supply stacks take some of those.
# So the trunks are routed first and alone, with M6 and M7 as the only routing layers, while the other
# nets are held as special nets, which the routers pass over; those are then routed around the trunks.
proc route_trunks_first {} {
  set block [ord::get_db_block]
  set trunks [route_clock_trunks]
  set trunk_names {}
  foreach net $trunks {
    dict set trunk_names [$net getName] 1
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]]} continue
    $net setSpecial
    lappend held $net
  }
  set_routing_layers -signal M6-M7 -clock M6-M7
  global_route
  detailed_route

  foreach net $held {
    $net clearSpecial
  }
  route_clock_trunks
  global_route
  puts "rules: [llength $trunks] clock trunk nets routed ahead of [llength $held] other nets"
}
