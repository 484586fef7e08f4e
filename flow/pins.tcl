source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set core [$block getCoreArea]
set core_x1 [um [$core xMax]]

proc ports_like {pattern} {
  set names {}
  foreach term [$::block getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return $names
}

proc macro_box {master_name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

# core_clk at the middle of the south edge, where the trunk starts, on M7 so that the trunk never
# leaves M6 and M7. A trunk at double spacing fits only the M7 track midway between two reserved
# tracks (every fourth from the first), so the pin takes the nearest such track
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set clock_x [lindex $m7_tracks 2]
for {set k 2} {$k < [llength $m7_tracks]} {incr k 4} {
  set x [lindex $m7_tracks $k]
  if {abs([um $x] - $die_x1 / 2) < abs([um $clock_x] - $die_x1 / 2)} { set clock_x $x }
}
place_pin -pin_name core_clk -layer M7 -location [list [um $clock_x] 0] -force_to_die_boundary

# headers on the west edge, one group in bit order across the central band, where the accept
# register and the hash sit. Left to the pin placer, the upper header bits went to the corners of
# the edge, 90 um from their registers, in an order that followed the netlist's names
set middle_y [expr {[um [$die yMax]] / 2}]
set band_y0 0
set band_y1 [um [$die yMax]]
foreach box [macro_box fakeram_256x128] {
  if {[um [$box yMin]] > $middle_y} {
    set band_y1 [expr {min($band_y1, [um [$box yMin]])}]
  } else {
    set band_y0 [expr {max($band_y0, [um [$box yMax]])}]
  }
}
set header_pins [concat hdr_valid hdr_ready [lsort -dictionary [ports_like hdr_data*]]]
set_io_pin_constraint -group -order -pin_names $header_pins -region left:$band_y0-$band_y1

# decisions on the east edge, level with the map macro that the decision register sits beside
set map [lindex [macro_box fakeram7_64x256] 0]
set_io_pin_constraint -pin_names [ports_like dec_*] -region right:[um [$map yMin]]-[um [$map yMax]]

# completions on the north edge over the east zone, east of the last table macro
set row_end 0
foreach box [macro_box fakeram_256x128] {
  set row_end [expr {max($row_end, [um [$box xMax]])}]
}
set_io_pin_constraint -pin_names [ports_like cpl_*] -region top:[expr {$row_end + 2}]-$core_x1

# AXI on the south edge under the east zone, where the control block sits; resets, scan and cfg_phase
# around the clock pin
set_io_pin_constraint -pin_names [ports_like s_axi_*] -region bottom:[expr {$row_end + 2}]-$core_x1
set south_ports [concat [ports_like scan_*] core_rst_n cfg_rst_n cfg_phase]
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[expr {0.25 * $die_x1}]-[expr {0.75 * $die_x1}]

# from release 1.3 on the pins stay where release 1.2 had them, since the chip routes to them: with a
# table of pin places (PIN_PLACES) each signal pin is placed from it, and the pin placer under the
# constraints above runs only without one
set places [expr {[info exists ::env(PIN_PLACES)] ? $::env(PIN_PLACES) : ""}]
if {$places eq ""} {
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4
} else {
  set listed {}
  set handle [open $places]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} { error "pins: $places names $name, which is no port" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    dict set listed $name 1
  }
  close $handle
  foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$term getName]]} { error "pins: $places has no place for [$term getName]" }
  }
  puts "pins: [dict size $listed] pins placed from $places"
}

save_stage
