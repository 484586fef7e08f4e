set platform $::env(FLOW_HOME)/platforms/asap7
set trial_dir $::env(TRIAL_DIR)

# wrapper around the block's abstract; the cell library only gives the floorplan its site
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TRIAL_LEF)
read_verilog $::env(TRIAL_NETLIST)
link_design lemur_rpd_trial

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# 8.64 um is a common multiple of every layer's track pitch and of the M2 track period, so with the
# block that far in from the wrapper's corner its tracks fall on the wrapper's
set margin 8.64
set master [[ord::get_db] findMaster lemur_rpd]
set die_width [expr {[um [$master getWidth]] + 2 * $margin}]
set die_height [expr {[um [$master getHeight]] + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
# FIRM is the database name of DEF's FIXED
place_inst -name block -location [list $margin $margin] -orientation R0 -status FIRM

set inst [$block findInst block]
set box [$inst getBBox]
set block_x0 [$box xMin]
set block_y0 [$box yMin]
set block_x1 [$box xMax]
set block_y1 [$box yMax]

# each signal pin of the block faces a wrapper pin of the same layer and size on the same side
set sides {}
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set pin_box [$iterm getBBox]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set width [um [expr {[$pin_box xMax] - [$pin_box xMin]}]]
  set height [um [expr {[$pin_box yMax] - [$pin_box yMin]}]]
  set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {[$pin_box xMin] == $block_x0} {
    set side west
    set x [expr {$width / 2}]
  } elseif {[$pin_box xMax] == $block_x1} {
    set side east
    set x [expr {$die_width - $width / 2}]
  } elseif {[$pin_box yMin] == $block_y0} {
    set side south
    set y [expr {$height / 2}]
  } elseif {[$pin_box yMax] == $block_y1} {
    set side north
    set y [expr {$die_height - $height / 2}]
  } else {
    error "trial: [$iterm getName] is not on the block's edge"
  }
  place_pin -pin_name [[lindex [$net getBTerms] 0] getName] -layer $layer -location [list $x $y] \
    -pin_size [list $width $height]
  dict incr sides "$side $layer"
}
dict for {side count} $sides {
  puts "trial: $count block [expr {$count == 1 ? "pin" : "pins"}] on the [lindex $side 0] edge on [lindex $side 1],\
    tied to wrapper pins"
}

# reserved tracks of the block: every fourth M7 track from the first of its routed DEF
set def [open $::env(TRIAL_BLOCK_DEF)]
set m7_first ""
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> def_units] && $def_units != $dbu} {
    error "trial: the block's DEF has $def_units units a micron, the wrapper $dbu"
  }
  if {[regexp {^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;} $line -> m7_first m7_count m7_step]} break
  if {[string match COMPONENTS* $line]} break
}
close $def
if {$m7_first eq ""} {
  error "trial: no M7 tracks in $::env(TRIAL_BLOCK_DEF)"
}
set reserved_step [expr {4 * $m7_step}]

# crossing nets: north to south with their pins on the M7 track midway between two reserved tracks,
# so that the router picks the track over the block itself, and west to east on M6 tracks, four
# each spread over the block
set m6_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
set m6_first [lindex [$m6_grid getGridY] 0]
set m6_step [expr {[lindex [$m6_grid getGridY] 1] - $m6_first}]
foreach k {0 1 2 3} fraction {0.2 0.4 0.6 0.8} {
  set index [expr {round($fraction * $m7_count / 4)}]
  set x [um [expr {$block_x0 + $m7_first + $index * $reserved_step + 2 * $m7_step}]]
  place_pin -pin_name "north_in\[$k\]" -layer M7 -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name "south_out\[$k\]" -layer M7 -location [list $x 0] -force_to_die_boundary

  set target [expr {$block_y0 + $fraction * ($block_y1 - $block_y0)}]
  set y [um [expr {$m6_first + round(double($target - $m6_first) / $m6_step) * $m6_step}]]
  place_pin -pin_name "west_in\[$k\]" -layer M6 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "east_out\[$k\]" -layer M6 -location [list $die_width $y] -force_to_die_boundary
}

# routing, on the block's signal layers
set_routing_layers -signal M2-M7
global_route -allow_congestion -congestion_report_file $trial_dir/congestion.rpt -verbose
set drc_report $trial_dir/drc.rpt
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  puts "trial: detailed routing stopped: $message"
  write_def $trial_dir/trial.def
  exit 1
}
write_def $trial_dir/trial.def

# results
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "trial: $violations router violations"

proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $boxes }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        foreach via_box [[$shape getTechVia] getBoxes] {
          lappend boxes [list [[$via_box getTechLayer] getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] via]
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
      }
    }
  }
  return $boxes
}

proc overlaps {a b} {
  lassign $a x0 y0 x1 y1
  lassign $b a0 b0 a1 b1
  expr {$a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0}
}

# every pin of every net is reached by the net's metal on the pin's layer
set nets 0
set reached 0
set missed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr nets
  set boxes [wire_boxes $net]
  set pins {}
  foreach term [$net getITerms] {
    set shape [lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0]
    lappend pins [list [$term getName] [[$shape getTechLayer] getName] [$term getBBox]]
  }
  foreach term [$net getBTerms] {
    set pin [lindex [$term getBPins] 0]
    set pin_box [lindex [$pin getBoxes] 0]
    lappend pins [list [$term getName] [[$pin_box getTechLayer] getName] $pin_box]
  }
  set all 1
  foreach pin $pins {
    lassign $pin name layer pin_box
    set pin_rect [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    set found 0
    foreach item $boxes {
      if {[lindex $item 0] eq $layer && [overlaps [lrange $item 1 4] $pin_rect]} {
        set found 1
        break
      }
    }
    if {!$found} {
      set all 0
      lappend missed "$name ([$net getName])"
    }
  }
  if {$all} { incr reached }
}
puts "trial: $reached of $nets nets reach every pin"
foreach name [lrange $missed 0 19] {
  puts "trial: pin not reached: $name"
}

# crossing nets: layers, wire over the block, and the x of each M7 wire over it
set block_rect [list $block_x0 $block_y0 $block_x1 $block_y1]
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^(north_in|west_in)\[} $name]} continue
  set lengths {}
  set over {}
  set m7_tracks {}
  set beside {}
  set y_low ""
  set y_high ""
  set longest {}
  set longest_length 0
  foreach item [wire_boxes $net] {
    lassign $item layer x0 y0 x1 y1 kind
    if {$kind ne "wire"} continue
    if {max($x1 - $x0, $y1 - $y0) > $longest_length} {
      set longest_length [expr {max($x1 - $x0, $y1 - $y0)}]
      set longest $item
    }
    if {![dict exists $lengths $layer]} { dict set lengths $layer 0 }
    dict set lengths $layer [expr {[dict get $lengths $layer] + [um [expr {max($x1 - $x0, $y1 - $y0)}]]}]
    set y_low [expr {$y_low eq "" ? $y0 : min($y_low, $y0)}]
    set y_high [expr {$y_high eq "" ? $y1 : max($y_high, $y1)}]
    if {$x1 > $block_x0 && $x0 < $block_x1 && $y1 > $block_y0 && $y0 < $block_y1} {
      dict set over $layer 1
      if {$layer eq "M7"} {
        set centre [expr {($x0 + $x1) / 2}]
        set offset [expr {$centre - $block_x0 - $m7_first}]
        set track [expr {$offset % $m7_step == 0 ? $offset / $m7_step : "off-track"}]
        set reserved [expr {$offset % $reserved_step == 0 ? "reserved" : "not reserved"}]
        lappend m7_tracks "x [format %.3f [um [expr {$centre - $block_x0}]]] um in the block (track $track, $reserved)"
      }
    } elseif {$layer eq "M7"} {
      dict set beside [format %.3f [um [expr {($x0 + $x1) / 2}]]] 1
    }
  }
  if {[dict size $beside]} {
    puts "trial: $name M7 beside the block at x [join [dict keys $beside] {, }] um in the wrapper"
  }
  lassign $longest layer x0 y0 x1 y1
  puts "trial: $name longest wire [format %.1f [um $longest_length]] um on $layer, from\
    ([format %.3f [um $x0]], [format %.3f [um $y0]]) to ([format %.3f [um $x1]], [format %.3f [um $y1]]) um in the wrapper"
  set layers [join [lmap {layer length} $lengths { format "%s %.1f um" $layer $length }] ", "]
  puts "trial: $name wire $layers"
  puts "trial: $name over the block on [expr {[dict size $over] ? [join [dict keys $over] {, }] : {no layer}}]"
  foreach line $m7_tracks {
    puts "trial: $name M7 over the block at $line"
  }
  if {[string match west_in* $name] && $y_low ne "" && [dict size $over] == 0} {
    set side [expr {$y_low < $block_y0 ? "south, down to y [format %.3f [um $y_low]]" : "north, up to y [format %.3f [um $y_high]]"}]
    puts "trial: $name goes round the block on the $side um (block y [format %.3f [um $block_y0]] to [format %.3f [um $block_y1]] um)"
  }
}
