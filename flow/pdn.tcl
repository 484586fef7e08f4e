source flow/setup.tcl
source flow/rules.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the stacks from M9 down cross M7 with one column of cuts, which must fall midway between two reserved
# M7 tracks, so every strap that takes stacks is centred on such a track. M9 is thin (0.4 ohm a square),
# so its straps are 2.3 um wide, which leaves the 1.0 um that the kit asks beside metal over 1 um wide
set m7_grid [$block findTrackGrid [$tech findLayer M7]]
set m7_first [um [lindex [$m7_grid getGridX] 0]]
set m7_pitch [expr {[um [lindex [$m7_grid getGridX] 1]] - $m7_first}]
set reserved_pitch [expr {4 * $m7_pitch}]
set middle_track [expr {$m7_first + 2 * $m7_pitch}]
set core [$block getCoreArea]
set strap_width 2.3
set offset [expr {fmod($middle_track - [um [$core xMin]], $reserved_pitch)}]
if {$offset < 0} { set offset [expr {$offset + $reserved_pitch}] }
while {$offset < $strap_width} { set offset [expr {$offset + $reserved_pitch}] }

# cell rails and M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {13 * $reserved_pitch - $strap_width}] \
  -pitch [expr {26 * $reserved_pitch}] -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -cut_pitch 0.078

# M8 straps run over the macros where the cell rails would lie, VDD over VDD rails, so that the straps
# drawn over the rows below continue them. M7 straps on the middle tracks take the M4 pins up to them,
# over the table and map macros on every sixteenth group of tracks only, because each stack takes an
# M5 and an M6 track from the routes that cross the macros; the count macros draw the most current for
# their size and get one on every second group
set first_row [lindex [$block getRows] 0]
set row_y [um [[$first_row getBBox] yMin]]
set vdd_rail_y [expr {[$first_row getOrient] eq "R0" ? $row_y + 0.27 : $row_y}]

# the stacks keep 2 um clear of both macro edges, so that the signal pins on the channel side keep
# their M5 and M6 access; closer, the router left shorts at the pins
set pin_clearance 2.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set groups [expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? 2 : 16}]
  set m7_offset [expr {fmod($middle_track - [um [$box xMin]], $reserved_pitch)}]
  if {$m7_offset < 0} { set m7_offset [expr {$m7_offset + $reserved_pitch}] }
  while {$m7_offset < $pin_clearance} { set m7_offset [expr {$m7_offset + $reserved_pitch}] }
  set m8_offset [expr {fmod($vdd_rail_y - [um [$box yMin]], 0.54)}]
  if {$m8_offset < 0} { set m8_offset [expr {$m8_offset + 0.54}] }

  # the grid tool reads instance names once more as a list
  set grid "macro_[$inst getId]"
  set name [string map [list "\\" "\\\\\\"] [$inst getName]]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list $name] -halo {0 0 0 0} -starts_with POWER
  add_pdn_stripe -grid $grid -layer M7 -width 0.032 -spacing [expr {$groups * $reserved_pitch - 0.032}] \
    -pitch [expr {2 * $groups * $reserved_pitch}] -offset $m7_offset
  add_pdn_stripe -grid $grid -layer M8 -width 0.2 -spacing 0.07 -pitch 0.54 -offset $m8_offset
  add_pdn_connect -grid $grid -layers {M4 M7} -cut_pitch 0.078 -ongrid {M5 M6}
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.078 -max_rows 1
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

pdngen

# pdngen refuses every stack under a strap that crosses an obstruction, so the reserved tracks come after
# it, and the few stacks that do not fall midway go
reserve_m7_tracks
clear_reserved_tracks {VDD VSS}

# M8 over every rail, across the whole core. pdngen stops (PDN-0179) when M8 shares a grid with the
# rails, so the straps are drawn here. Each one takes in the stacks of its own rail, whose V8 cuts
# join it to the M9 straps, and stops short of any shape of the other net that it would meet
proc cut_interval {pieces low high} {
  set result {}
  foreach piece $pieces {
    lassign $piece x0 x1
    if {$high <= $x0 || $low >= $x1} {
      lappend result $piece
      continue
    }
    if {$low > $x0} { lappend result [list $x0 $low] }
    if {$high < $x1} { lappend result [list $high $x1] }
  }
  return $result
}

set m8 [$tech findLayer M8]
set step [expr {round(0.27 * $dbu)}]
set half_width [expr {round(0.1 * $dbu)}]
set clearance [expr {round(0.05 * $dbu)}]
set m8_shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      foreach shape [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
        if {[[$shape getTechLayer] getName] ne "M8"} continue
        set row [expr {([$shape yMin] + [$shape yMax]) / 2 / $step}]
        dict lappend m8_shapes $row [list $net_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

set drawn 0
set cut 0
set y [expr {round($vdd_rail_y * $dbu)}]
while {$y > [$core yMin]} { incr y [expr {-2 * $step}] }
for {set index 0} {$y <= [$core yMax]} {incr index; incr y $step} {
  if {$y < [$core yMin]} continue
  set net_name [expr {$index % 2 == 0 ? "VDD" : "VSS"}]
  set y0 [expr {$y - $half_width}]
  set y1 [expr {$y + $half_width}]
  set pieces [list [list [$core xMin] [$core xMax]]]
  set row [expr {$y / $step}]
  foreach near [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if {![dict exists $m8_shapes $near]} continue
    foreach shape [dict get $m8_shapes $near] {
      lassign $shape other x0 shape_y0 x1 shape_y1
      if {$other eq $net_name} continue
      if {$shape_y1 + $clearance <= $y0 || $shape_y0 - $clearance >= $y1} continue
      set pieces [cut_interval $pieces [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
      incr cut
    }
  }
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  foreach piece $pieces {
    lassign $piece x0 x1
    odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
    incr drawn
  }
}
puts "grid: $drawn M8 straps over the rows, cut $cut times"

# where an M9 strap crosses a macro's edge, the macro's cut arrays from M8 to M9 come too close to the
# single V8 cuts of the rail stacks beside them; those single cuts go, since the M8 strap joins both
set reach [expr {round(0.1 * $dbu)}]
set removed 0
foreach net_name {VDD VSS} {
  set arrays {}
  set singles {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set cuts {}
      foreach shape [$box getViaBoxes] {
        if {[[$shape getTechLayer] getName] eq "V8"} {
          lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
      if {[llength $cuts] == 1} {
        lappend singles [list $box {*}[lindex $cuts 0]]
      } elseif {[llength $cuts] > 1} {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        for {set bin_x [expr {[$box xMin] / $dbu - 1}]} {$bin_x <= [$box xMax] / $dbu + 1} {incr bin_x} {
          for {set bin_y [expr {[$box yMin] / $dbu - 1}]} {$bin_y <= [$box yMax] / $dbu + 1} {incr bin_y} {
            dict lappend arrays "$bin_x,$bin_y" $rect
          }
        }
      }
    }
  }
  foreach single $singles {
    lassign $single box x0 y0 x1 y1
    set bin "[expr {$x0 / $dbu}],[expr {$y0 / $dbu}]"
    if {![dict exists $arrays $bin]} continue
    foreach rect [dict get $arrays $bin] {
      lassign $rect array_x0 array_y0 array_x1 array_y1
      if {$x1 + $reach > $array_x0 && $x0 - $reach < $array_x1 && $y1 + $reach > $array_y0 && $y0 - $reach < $array_y1} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
}
puts "grid: $removed single V8 cuts beside cut arrays taken out"

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage
