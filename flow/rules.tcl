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

# clock trunks: the nets above the sink-driving buffers route on M6 and M7 only, at double width and
# spacing; called by the clock stage once the tree is built
proc route_clock_trunks {} {
  create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
  set_routing_layers -signal M2-M7 -clock M6-M7
  set trunks 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set drives_sink 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getSigType] eq "CLOCK"} {
        set master [[$term getInst] getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          set drives_sink 1
          break
        }
      }
    }
    if {!$drives_sink} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
  puts "rules: $trunks clock trunk nets on M6 and M7"
}
