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

# the router takes its ways into pins below the lowest routing layer where it likes, so while the
# trunks route alone, M5 is obstructed in the core everywhere but over the cells on trunk nets, grown
# by the 0.1 um in which a via stack from M6 lands on a pin
proc obstruct_m5_off_trunk_cells {trunks} {
  set boxes {}
  foreach net $trunks {
    foreach term [$net getITerms] {
      lappend boxes [[$term getInst] getBBox]
    }
  }
  set obstructions [obstruct_off_cells M5 $boxes 0.1]
  puts "rules: M5 obstructed off [llength [lsort -unique $boxes]] trunk cells in [llength $obstructions] pieces"
  return $obstructions
}

# obstructs LAYERS in the core everywhere but over BOXES, each grown by GROW um
proc obstruct_off_cells {layers boxes grow} {
  set block [ord::get_db_block]
  set grow [expr {round($grow * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set windows {}
  set edges [list [$core yMin] [$core yMax]]
  foreach box $boxes {
    set y0 [expr {max([$core yMin], [$box yMin] - $grow)}]
    set y1 [expr {min([$core yMax], [$box yMax] + $grow)}]
    dict set windows [list [expr {[$box xMin] - $grow}] $y0 [expr {[$box xMax] + $grow}] $y1] 1
    lappend edges $y0 $y1
  }
  set edges [lsort -integer -unique $edges]
  set obstructions {}
  foreach layer_name $layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
      set open {}
      foreach window [dict keys $windows] {
        lassign $window x0 y0 x1 y1
        if {$y0 <= $low && $y1 >= $high} { lappend open [list $x0 $x1] }
      }
      set x [$core xMin]
      foreach span [lsort -integer -index 0 $open] {
        lassign $span x0 x1
        if {$x0 > $x} { lappend obstructions [odb::dbObstruction_create $block $layer $x $low $x0 $high] }
        set x [expr {max($x, $x1)}]
      }
      if {$x < [$core xMax]} { lappend obstructions [odb::dbObstruction_create $block $layer $x $low [$core xMax] $high] }
    }
  }
  return $obstructions
}

# trunk nets with a wire below M6 that leaves every cell of its own net, grown by 0.1 um. The M5
# windows of the trunk pass are open to every trunk net, so a net can land its via stack over a
# neighbouring trunk cell and run to its own pin below M6
proc trunk_strays {trunks} {
  set grow [expr {round(0.1 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set shape [odb::dbShape]
  set strays {}
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set boxes [lmap term [$net getITerms] { [$term getInst] getBBox }]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set stray 0
    while {!$stray && [$shapes next $shape]} {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getName] in {M6 M7}} continue
      set half [expr {[$layer getWidth] / 2}]
      set stray 1
      foreach box $boxes {
        if {[$shape xMin] + $half >= [$box xMin] - $grow && [$shape xMax] - $half <= [$box xMax] + $grow &&
            [$shape yMin] + $half >= [$box yMin] - $grow && [$shape yMax] - $half <= [$box yMax] + $grow} {
          set stray 0
          break
        }
      }
    }
    if {$stray} { lappend strays $net }
  }
  return $strays
}

# such nets are routed again alone, with M2 to M5 obstructed everywhere but over their own cells, grown
# by 0.08 um, while the other nets are held
proc reroute_trunk_strays {trunks} {
  set strays [trunk_strays $trunks]
  puts "rules: [llength $strays] trunk nets with wire below M6 off their own cells: [join [lmap net $strays { $net getName }] {, }]"
  if {[llength $strays] == 0} return
  set held {}
  foreach net $trunks {
    if {$net in $strays} {
      odb::dbWire_destroy [$net getWire]
    } elseif {![$net isSpecial]} {
      $net setSpecial
      lappend held $net
    }
  }
  set boxes {}
  foreach net $strays {
    foreach term [$net getITerms] {
      lappend boxes [[$term getInst] getBBox]
    }
  }
  set obstructions [obstruct_off_cells {M2 M3 M4 M5} $boxes 0.08]
  global_route
  detailed_route
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $held {
    $net clearSpecial
  }
  set left [trunk_strays $strays]
  puts "rules: [llength $left] trunk nets still with wire below M6 off their own cells after routing them again"
}

# the router keeps only the least spacing beside a held net, so each M6 and M7 wire of a held trunk gets
# a thin obstruction along both sides at that spacing, which keeps other wires at the spacing of the
# trunk rule. The strips stop one spacing short of the wire's ends. A strip that would come within the
# spacing of any trunk metal across it, or within twice that beyond its ends, where the line-end rules
# reach, is left out, because the router counts that as a fault
proc obstruct_beside_trunks {trunks} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  set bin [$block getDbUnitsPerMicron]
  set shape [odb::dbShape]
  set wires {}
  set metal {}
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set boxes {}
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        foreach box [[$shape getTechVia] getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        set boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        lappend wires [lindex $boxes 0]
      }
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
          for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
            dict lappend metal "$layer,$i,$j" [lrange $box 1 end]
          }
        }
      }
    }
  }

  set obstructions {}
  set skipped 0
  foreach box $wires {
    lassign $box layer x0 y0 x1 y1
    if {$layer ni {M6 M7}} continue
    set space [[$tech findLayer $layer] getSpacing]
    if {$x1 - $x0 >= $y1 - $y0} {
      if {$x1 - $x0 <= 2 * $space} continue
      set strips [list [list [expr {$x0 + $space}] [expr {$y1 + $space}] [expr {$x1 - $space}] [expr {$y1 + $space + 1}]] \
        [list [expr {$x0 + $space}] [expr {$y0 - $space - 1}] [expr {$x1 - $space}] [expr {$y0 - $space}]]]
    } else {
      if {$y1 - $y0 <= 2 * $space} continue
      set strips [list [list [expr {$x1 + $space}] [expr {$y0 + $space}] [expr {$x1 + $space + 1}] [expr {$y1 - $space}]] \
        [list [expr {$x0 - $space - 1}] [expr {$y0 + $space}] [expr {$x0 - $space}] [expr {$y1 - $space}]]]
    }
    set across [expr {$space - 1}]
    set along [expr {2 * $space}]
    lassign [expr {$x1 - $x0 >= $y1 - $y0 ? [list $along $across] : [list $across $along]}] reach_x reach_y
    foreach strip $strips {
      lassign $strip a0 b0 a1 b1
      if {$a0 < [$core xMin] || $b0 < [$core yMin] || $a1 > [$core xMax] || $b1 > [$core yMax]} continue
      set clear 1
      for {set i [expr {($a0 - $reach_x) / $bin}]} {$clear && $i <= ($a1 + $reach_x) / $bin} {incr i} {
        for {set j [expr {($b0 - $reach_y) / $bin}]} {$clear && $j <= ($b1 + $reach_y) / $bin} {incr j} {
          if {![dict exists $metal "$layer,$i,$j"]} continue
          foreach other [dict get $metal "$layer,$i,$j"] {
            lassign $other c0 d0 c1 d1
            if {$c0 < $a1 + $reach_x && $c1 > $a0 - $reach_x && $d0 < $b1 + $reach_y && $d1 > $b0 - $reach_y} {
              set clear 0
              break
            }
          }
        }
      }
      if {$clear} {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $a0 $b0 $a1 $b1]
      } else {
        incr skipped
      }
    }
  }
  puts "rules: [llength $obstructions] strips beside the held trunks, $skipped left out near other trunk metal"
  return $obstructions
}

# detailed routing holds a net with a non-default rule to its own layers only loosely: routed with the
# rest, trunks ran on M5 and M3 for about 900 um, mostly along the channels. A trunk at double spacing
# fits only the middle track between two reserved M7 tracks, and the supply stacks take some of those.
# So the trunks are routed first and alone, with M6 and M7 as the only routing layers, while the other
# nets are held as special nets, which the routers pass over. The other nets are then routed around the
# trunks, which are held in turn: left free, the router moved the ways into their pins to make room and
# ran 0.9 um of trunk wire on M5 beside three trunk cells (run r12b)
proc route_trunks_first {drc_report} {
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
  # M5 is obstructed only while no trunk has wires, since in the ECO rounds the held nets' M5 wires
  # would cross the obstructions and stop the trunk pass
  set routed 0
  foreach net $trunks {
    if {[$net getWire] ne "NULL"} { incr routed }
  }
  set obstructions {}
  if {$routed == 0} {
    set obstructions [obstruct_m5_off_trunk_cells $trunks]
  }
  set_routing_layers -signal M6-M7 -clock M6-M7
  global_route
  detailed_route
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  if {$routed == 0} {
    reroute_trunk_strays $trunks
  }

  foreach net $held {
    $net clearSpecial
  }
  route_clock_trunks
  global_route
  foreach net $trunks {
    $net setSpecial
  }
  set obstructions [obstruct_beside_trunks $trunks]
  detailed_route -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $trunks {
    $net clearSpecial
  }
  puts "rules: [llength $held] other nets routed around the trunks"

  # the count that stands is that of the layout without the strips
  detailed_route -check_only -output_drc $drc_report -verbose 1
}
