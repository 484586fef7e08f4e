# placement regions: each way's logic in its channel and the outer third of the central band beside it,
# and the control block south of the east macros, beside the AXI pins. The west and east zones and the
# middle of the band stay free, for the hash, the select, load and decision logic and whatever serves
# several ways. Positions come from the placed macros.
proc region_boxes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [$core xMin]
  set core_y0 [$core yMin]
  set core_x1 [$core xMax]
  set core_y1 [$core yMax]
  set halo [expr {round(1.08 * [$block getDbUnitsPerMicron])}]

  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_way\\?\[([0-9]+)\\?\].*g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> way bank]} {
      dict lappend banks $way [$inst getBBox]
    }
  }
  set middle_y [expr {($core_y0 + $core_y1) / 2}]
  set band_y0 $core_y0
  set band_y1 $core_y1
  set east_x0 $core_x0
  dict for {way boxes} $banks {
    foreach box $boxes {
      if {[$box yMin] > $middle_y} {
        set band_y1 [expr {min($band_y1, [$box yMin])}]
      } else {
        set band_y0 [expr {max($band_y0, [$box yMax])}]
      }
      set east_x0 [expr {max($east_x0, [$box xMax])}]
    }
  }
  set strip_y0 [expr {$band_y0 + ($band_y1 - $band_y0) / 3}]
  set strip_y1 [expr {$band_y1 - ($band_y1 - $band_y0) / 3}]

  # every cut falls on a row edge, so that no row straddles two regions
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach name {band_y0 band_y1 strip_y0 strip_y1} {
    set $name [expr {$core_y0 + round(double([set $name] - $core_y0) / $row_height) * $row_height}]
  }

  # a way: the channel between its banks, and the band on its side of the free strip across both banks
  set regions {}
  dict for {way boxes} $banks {
    lassign $boxes first second
    if {[$first xMin] > [$second xMin]} { lassign [list $second $first] first second }
    set x0 [expr {[$first xMax] + $halo}]
    set x1 [expr {[$second xMin] - $halo}]
    set band_x0 [expr {[$first xMin] - $halo / 2}]
    set band_x1 [expr {[$second xMax] + $halo / 2}]
    if {[$first yMin] > $middle_y} {
      set channel [list $x0 [expr {$band_y1 - $row_height}] $x1 $core_y1]
      set band [list $band_x0 $strip_y1 $band_x1 $band_y1]
    } else {
      set channel [list $x0 $core_y0 $x1 [expr {$band_y0 + $row_height}]]
      set band [list $band_x0 $band_y0 $band_x1 $strip_y0]
    }
    dict set regions way_$way [list $channel $band]
  }

  # table-read rows: each row's read register in the middle of the free strip, on its row's side,
  # so that no way's word crosses more than half the row. Placed freely, the register went to the
  # east end of its row while the gate that joined the ways stayed at the west end, and the word of
  # the east way crossed the row twice. The box holds the 128 padded scan flops at about half density
  set row_x0 [dict create 0 $core_x1 1 $core_x1]
  set row_x1 [dict create 0 $core_x0 1 $core_x0]
  dict for {way boxes} $banks {
    foreach box $boxes {
      set row [expr {[$box yMin] > $middle_y ? 0 : 1}]
      dict set row_x0 $row [expr {min([dict get $row_x0 $row], [$box xMin])}]
      dict set row_x1 $row [expr {max([dict get $row_x1 $row], [$box xMax])}]
    }
  }
  set strip_middle [expr {$core_y0 + round(double(($strip_y0 + $strip_y1) / 2 - $core_y0) / $row_height) * $row_height}]
  set read_width [expr {round(24.0 * [$block getDbUnitsPerMicron])}]
  foreach row {0 1} {
    set centre [expr {([dict get $row_x0 $row] + [dict get $row_x1 $row]) / 2}]
    set x0 [expr {$centre - $read_width / 2}]
    set x1 [expr {$centre + $read_width / 2}]
    if {$row == 0} {
      dict set regions read_row_0 [list [list $x0 $strip_middle $x1 $strip_y1]]
    } else {
      dict set regions read_row_1 [list [list $x0 $strip_y0 $x1 $strip_middle]]
    }
  }

  # headers: where a narrower slot leaves no west zone, the header registers and their clock gate
  # get a box at the west end of the band's free middle third, beside their pins. Placed freely
  # there, the group, tag and first bits went 160 to 200 um east toward their loads, and the gate's
  # branch then reached them 34 ps after the mean arrival at FF, over the port skew limit (run r43)
  if {[west_zone_is_halo]} {
    set header_width [expr {round(12.0 * [$block getDbUnitsPerMicron])}]
    dict set regions header [list [list $core_x0 $strip_y0 [expr {$core_x0 + $header_width}] $strip_y1]]
  }

  # completion: the arrival registers under the completion pins, so that the port paths, which have
  # the least budget of any, keep a short wire whatever the registers' names
  set pins_x0 $core_x1
  set pins_x1 $core_x0
  foreach term [$block getBTerms] {
    if {![string match cpl_* [$term getName]]} continue
    foreach pin [$term getBPins] {
      set pins_x0 [expr {min($pins_x0, [[$pin getBBox] xMin])}]
      set pins_x1 [expr {max($pins_x1, [[$pin getBBox] xMax])}]
    }
  }
  set completion_width [expr {max($pins_x1 - $pins_x0, round(12.0 * [$block getDbUnitsPerMicron]))}]
  set completion_x0 [expr {max($core_x0, ($pins_x0 + $pins_x1 - $completion_width) / 2)}]
  set completion_x1 [expr {min($core_x1, $completion_x0 + $completion_width)}]
  set completion_y0 [expr {$core_y1 - 20 * $row_height}]
  dict set regions completion [list [list $completion_x0 $completion_y0 $completion_x1 $core_y1]]

  # control: the east zone below the lowest east macro
  set control_y1 $core_y1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] > $east_x0} {
      set control_y1 [expr {min($control_y1, [[$inst getBBox] yMin])}]
    }
  }
  set control_y1 [expr {$core_y0 + (($control_y1 - $halo - $core_y0) / $row_height) * $row_height}]
  dict set regions control [list [list [expr {$east_x0 + $halo / 2}] $core_y0 $core_x1 $control_y1]]
  return $regions
}

# a slot that gives the west zone only its halo (ZONE_WIDTHS) has no rows beside the header pins
proc west_zone_is_halo {} {
  expr {[info exists ::env(ZONE_WIDTHS)] && [llength $::env(ZONE_WIDTHS)] == 2 && [lindex $::env(ZONE_WIDTHS) 0] < 14.0}
}

# zones by instance path: ways and control are regions, west and east are free zones. The hash's
# per-way copies of the set index and the initialization sweep, which drives every bank, have none and
# follow their loads.
proc zone_of_instance {name} {
  if {[west_zone_is_halo] && [regexp {^u_ingress\.(head_|offered|u_header_gate\.)} $name]} { return header }
  if {[regexp {^u_lookup\.g_way\\?\[([0-9]+)\\?\]\.} $name -> way]} { return way_$way }
  if {[regexp {^u_lookup\.row_data\\?\[([0-9]+)\\?\]} $name -> row]} { return read_row_$row }
  if {[regexp {^(u_lookup\.u_hash\.(way|queue)_|u_ingress\.init_)} $name]} { return "" }
  if {[regexp {^(u_ingress|u_lookup\.u_hash)\.} $name]} { return west }
  if {[regexp {^(u_axi|u_registers)\.} $name]} { return control }
  if {[regexp {^u_load\.(arrival_|event_discarded)} $name]} { return completion }
  if {[regexp {^(u_lookup\.u_select|u_load|u_decision|u_statistics|u_lookup\.u_aging)\.} $name]} { return east }
  return ""
}

proc movable {inst} {
  expr {![[$inst getMaster] isBlock] && ![$inst isPlaced]}
}

proc vote {inst labels} {
  set votes {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set terms [$net getITerms]
    if {[llength $terms] > 24} continue
    foreach other $terms {
      set name [[$other getInst] getName]
      if {![dict exists $labels $name]} continue
      # only the header registers themselves take their box; their logic votes as the west zone's
      set label [dict get $labels $name]
      dict incr votes [expr {$label eq "header" ? "west" : $label}]
    }
  }
  set best ""
  set most 0
  set total 0
  dict for {label count} $votes {
    incr total $count
    if {$count > $most} {
      set best $label
      set most $count
    }
  }
  if {$most < 0.8 * $total} { return "" }
  return $best
}

# the synthesized logic, which has no module path, takes the zone of the cells on its nets of up to
# 24 pins where four fifths of them agree, repeated until nothing changes; the rest is free and is
# placed by its wires, mostly on the band
proc zone_labels {} {
  set block [ord::get_db_block]
  set labels {}
  set open {}
  foreach inst [$block getInsts] {
    if {![movable $inst]} continue
    set zone [zone_of_instance [$inst getName]]
    if {$zone eq ""} {
      lappend open $inst
    } else {
      dict set labels [$inst getName] $zone
    }
  }
  for {set round 1} {$round <= 12} {incr round} {
    set still {}
    set found {}
    foreach inst $open {
      set zone [vote $inst $labels]
      if {$zone eq ""} {
        lappend still $inst
      } else {
        dict set found [$inst getName] $zone
      }
    }
    set labels [dict merge $labels $found]
    set open $still
    if {[dict size $found] == 0} break
  }
  return $labels
}

proc create_placement_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [region_boxes]
  dict for {name region_boxes} $boxes {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $region_boxes {
      odb::dbBox_create $region {*}$box
      puts [format "regions: box %s %.3f %.3f %.3f %.3f" $name {*}[lmap value $box { expr {double($value) / $dbu} }]]
    }
    odb::dbGroup_create $region $name
  }

  set members {}
  set area {}
  dict for {name zone} [zone_labels] {
    if {![dict exists $boxes $zone]} continue
    set inst [$block findInst $name]
    [$block findGroup $zone] addInst $inst
    dict incr members $zone
    set master [$inst getMaster]
    dict set area $zone [expr {([dict exists $area $zone] ? [dict get $area $zone] : 0.0) + \
      double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  dict for {name region_boxes} $boxes {
    set room 0.0
    foreach box $region_boxes {
      lassign $box x0 y0 x1 y1
      set room [expr {$room + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    }
    puts [format "regions: %s holds %d cells, %.0f of %.0f um2" $name [dict get $members $name] [dict get $area $name] $room]
  }
}

# the regions guide global placement only: repair, the clock tree and hold buffers then move cells a
# short way from where it put them, and no fence sends a buffer to the far side of the die
proc release_regions {} {
  set block [ord::get_db_block]
  set count 0
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    incr count
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "regions: $count released after global placement"
}
