source flow/setup.tcl
source flow/regions.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# outline: 1.6:1, and cells with macros at 62% of the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.62
set aspect 1.6
set row_height 0.27
set site_width 0.054
if {[string trim $::env(CORE_SIZE)] ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
  set outline_from "given"
} else {
  set core_height [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect)}]
  set core_width [expr {$aspect * $core_height}]
  set outline_from "netlist"
}
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
puts [format "outline (%s): core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $outline_from $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# pins sit in the margin beside macros that are flush with the core edge
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_signal_layers

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# macros by master
proc insts_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set banks [insts_of fakeram_256x128]
set counts [insts_of fakeregfile_64x64]
set maps [insts_of fakeram7_64x256]
if {[llength $banks] != 16 || [llength $counts] != 2 || [llength $maps] != 1} {
  error "floorplan: expected 16 table, 2 count and 1 map macros, found [llength $banks], [llength $counts], [llength $maps]"
}

# way and bank of each table macro, from its instance path
set slots {}
set ways {}
foreach inst $banks {
  if {![regexp {way[^0-9]*([0-9]+).*bank[^0-9]*([0-9]+)} [$inst getName] -> way bank]} {
    error "floorplan: no way and bank in the name [$inst getName]"
  }
  lappend slots [list $way $bank $inst]
  if {$way ni $ways} { lappend ways $way }
}
set banks_per_way [expr {16 / [llength $ways]}]

set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set map_master [[lindex $maps 0] getMaster]
set map_width [um [$map_master getWidth]]
set map_height [um [$map_master getHeight]]
set count_master [[lindex $counts 0] getMaster]
set count_width [um [$count_master getWidth]]
set count_height [um [$count_master getHeight]]

# columns from west to east: the west zone, four ways of two banks around a channel, and the east zone
# with the count and map macros at the east edge. The zones take the width that their logic needs at a
# density of 0.4 over the core height, for the repair and clock cells still to come, and the channels
# share the rest, since each way's queue, bypass and slices must stay in its channel and band.
set halo 1.08
set least_row 14.0
set zone_density 0.4
set logic_area {}
dict for {name label} [zone_labels] {
  set master [[$block findInst $name] getMaster]
  dict set logic_area $label [expr {([dict exists $logic_area $label] ? [dict get $logic_area $label] : 0.0) + \
    [um [$master getWidth]] * [um [$master getHeight]]}]
}
set way_area [tcl::mathfunc::max {*}[lmap {label area} $logic_area { expr {[string match way_* $label] ? $area : 0} }]]
set west_area [dict get $logic_area west]
set east_area [expr {[dict get $logic_area east] + [dict get $logic_area control]}]
set core_height [expr {$core_y1 - $core_y0}]
set east_macros [expr {max($map_width, $count_width) + $halo}]
set free_width [expr {($core_x1 - $core_x0) - 8 * $bank_width - 3 * $halo - $east_macros}]
set west_width [expr {max($least_row + $halo, $west_area / $core_height / $zone_density) + $halo}]
set east_width [expr {max($least_row + $halo, $east_area / $core_height / $zone_density) + 2 * $halo}]

# a narrower slot gives the zone widths instead, the west zone down to the halo alone, whose logic
# then sits in the west end of the central band beside the header pins
if {[info exists ::env(ZONE_WIDTHS)] && [string trim $::env(ZONE_WIDTHS)] ne ""} {
  lassign $::env(ZONE_WIDTHS) west_width east_width
}
set channel_width [expr {($free_width - $west_width - $east_width) / 4}]
set band_third [expr {($core_height - 2 * $bank_height) / 3}]
set way_room [expr {($channel_width - 2 * $halo) * $bank_height + (2 * $bank_width + $channel_width + $halo) * $band_third}]
puts [format "logic: way %.0f um2 (%.0f%% of its channel and band), west %.0f, east and control %.0f um2" \
  $way_area [expr {100 * $way_area / $way_room}] $west_area $east_area]
foreach {zone width} [list west [expr {$west_width - $halo}] channel [expr {$channel_width - 2 * $halo}] \
    east [expr {$east_width - 2 * $halo}] band [expr {($core_y1 - $core_y0) - 2 * $bank_height - 2 * $halo}]] {
  if {$width > 0.01 && $width < $least_row} {
    error [format "floorplan: rows of the %s zone would be %.2f um, under %.1f um" $zone $width $least_row]
  }
}
puts [format "zones: west %.2f, channel %.2f, east logic %.2f, central band %.2f um" \
  $west_width $channel_width $east_width [expr {($core_y1 - $core_y0) - 2 * $bank_height}]]

# table macros: pair p of banks faces channel p, north row ways 0 to 3, south row ways 4 to 7
set way_pitch [expr {2 * $bank_width + $channel_width + $halo}]
foreach slot [lsort -integer -index 1 [lsort -integer -index 0 $slots]] {
  lassign $slot way bank inst
  set index [expr {$way * $banks_per_way + $bank}]
  set pair [expr {$index / 2}]
  set column [expr {$pair % 4}]
  set y [expr {$pair < 4 ? $core_y1 - $bank_height : $core_y0}]
  set x [expr {$core_x0 + $west_width + $column * $way_pitch}]
  if {$index % 2 == 0} {
    # bank 0 west of the channel, mirrored so that its pins face east
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$x + $bank_width + $channel_width}] $y] -orientation R0
  }
}

# map macro at the middle of the east edge, beside the decision pins, pins west toward the load unit
set map_x [expr {$core_x1 - $map_width}]
set map_y [expr {($core_y0 + $core_y1 - $map_height) / 2}]
place_macro -macro_name [[lindex $maps 0] getName] -location [list $map_x $map_y] -orientation R0

# count macros just above and below it, one halo apart, so that no row is left between them
set count_x [expr {$core_x1 - $count_width}]
place_macro -macro_name [[lindex $counts 0] getName] \
  -location [list $count_x [expr {$map_y + $map_height + $halo}]] -orientation R0
place_macro -macro_name [[lindex $counts 1] getName] \
  -location [list $count_x [expr {$map_y - $halo - $count_height}]] -orientation R0

foreach inst [concat $banks $counts $maps] {
  $inst setPlacementStatus FIRM
}

# rows are cut a halo around every macro, so the back-to-back gaps and the slots between the east
# macros hold no rows; a row piece under the least width would get no tap and is dropped too
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $least_row

save_stage
