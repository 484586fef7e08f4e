set database $::env(DENSITY_DB)
if {![file readable $database]} {
  puts "way_density: cannot read $database"
  exit 1
}
if {[file extension $database] eq ".def"} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} {
    read_lef $lef_dir/$macro.lef
  }
  set reader read_def
} else {
  set reader read_db
}
if {[catch {$reader $database} message]} {
  puts "way_density: $database is no readable database: $message"
  exit 1
}
source flow/regions.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set region_names {way_0 way_1 way_2 way_3 way_4 way_5 way_6 way_7 read_row_0 read_row_1 completion control}

# regions as the database holds them, or as the placement stage computed them before it released them
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    dict lappend regions [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set source database
if {[dict size $regions] == 0} {
  set source region_boxes
  if {[catch {set regions [region_boxes]} message]} {
    puts "way_density: the regions cannot be computed: $message"
    exit 1
  }
}
set missing {}
foreach name $region_names {
  if {![dict exists $regions $name]} { lappend missing $name }
}
if {[llength $missing] > 0} {
  puts "way_density: missing regions [join $missing {, }] (regions from $source)"
  exit 1
}

# free zones from the regions' edges: the column west of the ways, the free strip of the band on
# either side of the table-read registers, and the column east of the ways less its regions
lassign $core_box core_x0 core_y0 core_x1 core_y1
set ways_x0 $core_x1
set ways_x1 $core_x0
foreach way {0 1 2 3 4 5 6 7} {
  foreach box [dict get $regions way_$way] {
    set ways_x0 [expr {min($ways_x0, [lindex $box 0])}]
    set ways_x1 [expr {max($ways_x1, [lindex $box 2])}]
  }
}
lassign [lindex [dict get $regions read_row_1] 0] read_x0 strip_y0 read_x1
set strip_y1 [lindex [dict get $regions read_row_0] 0 3]
set zones [dict create \
  west [list [list $core_x0 $core_y0 $ways_x0 $core_y1]] \
  band_west [list [list $ways_x0 $strip_y0 $read_x0 $strip_y1]] \
  band_east [list [list $read_x1 $strip_y0 $ways_x1 $strip_y1]] \
  east [list [list $ways_x1 $core_y0 $core_x1 $core_y1]]]
set excluded [dict create east [concat [dict get $regions control] [dict get $regions completion]]]

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# x intervals of the boxes across a row at height y, merged
proc row_spans {y boxes row_x0 row_x1} {
  set spans {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y < $y0 || $y >= $y1} continue
    set from [expr {max($x0, $row_x0)}]
    set to [expr {min($x1, $row_x1)}]
    if {$to > $from} { lappend spans [list $from $to] }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    if {[llength $merged] > 0 && $from <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $to)}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

proc span_length {spans} {
  set length 0
  foreach span $spans { incr length [expr {[lindex $span 1] - [lindex $span 0]}] }
  return $length
}

# a row counts where its middle line lies inside a box, as a cell counts by its centre
proc row_area {boxes excluded_boxes} {
  global block dbu
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set spans [row_spans $y $boxes [$box xMin] [$box xMax]]
    set length [span_length $spans]
    if {[llength $excluded_boxes] > 0} {
      set inner {}
      foreach piece $excluded_boxes {
        lassign $piece x0 y0 x1 y1
        foreach span $spans {
          lappend inner [list [expr {max($x0, [lindex $span 0])}] $y0 [expr {min($x1, [lindex $span 1])}] $y1]
        }
      }
      set length [expr {$length - [span_length [row_spans $y $inner [$box xMin] [$box xMax]]]}]
    }
    set area [expr {$area + double($length) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
  }
  return $area
}

# cells by the zone that holds their centre, without fill, decap and taps
set groups {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set groups [$inst getName] [$group getName]
  }
}
set group_source database
if {[dict size $groups] == 0} {
  # the placement stage's labels, taken again on the placed cells, repair's buffers included
  set group_source labels
  proc movable {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match DECAP* [$master getName]]}
  }
  set groups [zone_labels]
}

set names [concat $region_names [dict keys $zones]]
foreach name $names {
  dict set count $name 0
  dict set area $name 0.0
  dict set group_count $name 0
  dict set group_area $name 0.0
}
set total_count 0
set total_area 0.0
set elsewhere 0
set elsewhere_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr total_count
  set total_area [expr {$total_area + $cell_area}]
  set found ""
  foreach name $region_names {
    if {[inside $x $y [dict get $regions $name]]} {
      set found $name
      break
    }
  }
  if {$found eq ""} {
    dict for {name boxes} $zones {
      if {[inside $x $y $boxes] && !([dict exists $excluded $name] && [inside $x $y [dict get $excluded $name]])} {
        set found $name
        break
      }
    }
  }
  if {$found eq ""} {
    incr elsewhere
    set elsewhere_area [expr {$elsewhere_area + $cell_area}]
    continue
  }
  dict incr count $found
  dict set area $found [expr {[dict get $area $found] + $cell_area}]
  if {[dict exists $groups [$inst getName]] && [dict get $groups [$inst getName]] eq $found} {
    dict incr group_count $found
    dict set group_area $found [expr {[dict get $group_area $found] + $cell_area}]
  }
}

puts "way_density: $database, regions from $source, groups from $group_source"
puts [format "way_density: %-10s %9s %7s %9s %7s %7s %9s %7s" zone "rows um2" cells "cell um2" density group "grp um2" "grp %"]
set way_densities {}
foreach name $names {
  if {[dict exists $regions $name]} {
    set rows [row_area [dict get $regions $name] {}]
  } else {
    set rows [row_area [dict get $zones $name] [expr {[dict exists $excluded $name] ? [dict get $excluded $name] : {}}]]
  }
  set density [expr {$rows > 0 ? 100.0 * [dict get $area $name] / $rows : 0.0}]
  set group_density [expr {$rows > 0 ? 100.0 * [dict get $group_area $name] / $rows : 0.0}]
  if {[string match way_* $name]} { lappend way_densities $density }
  if {[dict exists $regions $name]} {
    puts [format "way_density: %-10s %9.1f %7d %9.1f %6.1f%% %7d %9.1f %6.1f%%" $name $rows [dict get $count $name] \
      [dict get $area $name] $density [dict get $group_count $name] [dict get $group_area $name] $group_density]
  } else {
    puts [format "way_density: %-10s %9.1f %7d %9.1f %6.1f%% %7s %9s %7s" $name $rows [dict get $count $name] \
      [dict get $area $name] $density - - -]
  }
}
set way_densities [lsort -real $way_densities]
puts [format "way_density: summary ways %.1f%% to %.1f%%, %d cells of %.1f um2 counted, %d of %.1f um2 outside every zone" \
  [lindex $way_densities 0] [lindex $way_densities end] $total_count $total_area $elsewhere $elsewhere_area]
