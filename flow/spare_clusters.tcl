set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_pitch [expr {round(25.0 * $dbu)}]
set spare_halo [expr {round(1.08 * $dbu)}]

# cluster of spares, as two rows of cells, lower row first; every input is tied low and every output
# left open, but for the SI, SE and QN of a core_clk flop, which the scan stitch puts on a chain. A
# cfg_clk spare flop stays off the chains and wholly tied, as in release 1.3: on the chain, the
# sign-off's equivalence check left its next state undecided (run r34)
set spare_rows {
  {inv_0 INVx2 inv_1 INVx2 nand_0 NAND2x1 nand_1 NAND2x1 nor_0 NOR2x1 nor_1 NOR2x1 buf BUFx4f tie TIELOx1}
  {aoi AOI22x1 oai OAI22x1 xor XOR2x1 xnor XNOR2x1 flop SDFHx1}
}

# zones from the table macros, as the clock stage finds them: the west and east zones, the channels
# between the banks of each way, and the central band between the two rows of banks
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set macros_by_master {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict lappend macros_by_master [[$inst getMaster] getName] $inst }
}
set banks {}
dict for {master insts} $macros_by_master {
  if {[llength $insts] > [llength $banks]} { set banks $insts }
}
set middle_y [expr {($core_y0 + $core_y1) / 2}]
set north_banks {}
set south_banks {}
foreach inst $banks {
  if {[[$inst getBBox] yMin] > $middle_y} { lappend north_banks $inst } else { lappend south_banks $inst }
}
set north_banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $north_banks]
set band_y0 [tcl::mathfunc::max {*}[lmap inst $south_banks { [$inst getBBox] yMax }]]
set band_y1 [tcl::mathfunc::min {*}[lmap inst $north_banks { [$inst getBBox] yMin }]]
set west_x1 [tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] xMin }]]
set east_x0 [tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] xMax }]]

set zones [list [list west $core_x0 $core_y0 [expr {$west_x1 - $spare_halo}] $core_y1]]
for {set c 0} {$c < [llength $north_banks] / 2} {incr c} {
  set x0 [expr {[[[lindex $north_banks [expr {2 * $c}]] getBBox] xMax] + $spare_halo}]
  set x1 [expr {[[[lindex $north_banks [expr {2 * $c + 1}]] getBBox] xMin] - $spare_halo}]
  lappend zones [list north_$c $x0 [expr {$band_y1 + $spare_halo}] $x1 $core_y1]
  lappend zones [list south_$c $x0 $core_y0 $x1 [expr {$band_y0 - $spare_halo}]]
}
lappend zones [list band [expr {$west_x1 - $spare_halo}] [expr {$band_y0 + $spare_halo}] \
  [expr {$east_x0 + $spare_halo}] [expr {$band_y1 - $spare_halo}]]
lappend zones [list east [expr {$east_x0 + $spare_halo}] $core_y0 $core_x1 $core_y1]

# grid: each zone is cut into the fewest equal cells of at most the pitch each way, with a cluster in
# the middle of each. Where a macro covers that point the cluster goes to the nearest point of the
# cell's rows that holds it, and a cell with under a quarter of its area in rows gets none
# a cluster takes 2.5 um of row either side of its point
set spare_reach [expr {round(2.5 * $dbu)}]
set rows [lmap row [$block getRows] { $row getBBox }]
set points {}
foreach zone $zones {
  lassign $zone name x0 y0 x1 y1
  if {$x1 - $x0 < $spare_pitch / 10 || $y1 - $y0 < $spare_pitch / 10} {
    puts "spares: $name, no room"
    continue
  }
  set columns [expr {int(ceil(double($x1 - $x0) / $spare_pitch))}]
  set lines [expr {int(ceil(double($y1 - $y0) / $spare_pitch))}]
  set width [expr {double($x1 - $x0) / $columns}]
  set height [expr {double($y1 - $y0) / $lines}]
  set placed 0
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
      set a0 [expr {$x0 + $i * $width}]
      set a1 [expr {$a0 + $width}]
      set b0 [expr {$y0 + $j * $height}]
      set b1 [expr {$b0 + $height}]
      set x [expr {($a0 + $a1) / 2}]
      set y [expr {($b0 + $b1) / 2}]
      set room 0.0
      set best {}
      set best_distance inf
      foreach box $rows {
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$row_y < $b0 || $row_y >= $b1} continue
        set overlap [expr {min($a1, [$box xMax]) - max($a0, [$box xMin])}]
        if {$overlap <= 0} continue
        set room [expr {$room + $overlap * ([$box yMax] - [$box yMin])}]
        set low [expr {max($a0, [$box xMin] + $spare_reach)}]
        set high [expr {min($a1, [$box xMax] - $spare_reach)}]
        if {$low > $high} continue
        set spot_x [expr {min(max($x, $low), $high)}]
        set distance [expr {abs($spot_x - $x) + abs($row_y - $y)}]
        if {$distance < $best_distance} {
          set best [list $spot_x $row_y]
          set best_distance $distance
        }
      }
      if {$room < 0.25 * $width * $height || $best eq ""} continue
      lappend points [list {*}$best $a0 $b0 $a1 $b1]
      incr placed
    }
  }
  puts [format "spares: %s, %d by %d cells of %.1f by %.1f um, %d clusters" $name $columns $lines \
    [expr {$width / $dbu}] [expr {$height / $dbu}] $placed]
}

# clock: the spare flop takes cfg_clk where most registers of its cell are on it, else core_clk. The
# cfg_clk net is the test clock mux's output, behind the cfg_clk source, as the clock stage finds it
set core_clock_net [[$block findBTerm core_clk] getNet]
set cfg_source [get_property [get_clocks cfg_clk] sources]
set cfg_source_inst [sta::sta_to_db_inst [get_cells -of_objects $cfg_source]]
foreach term [$cfg_source_inst getITerms] {
  if {[$term isOutputSignal]} { set cfg_source_net [$term getNet] }
}
foreach term [$cfg_source_net getITerms] {
  if {[$term isInputSignal]} { set cfg_mux [$term getInst] }
}
foreach term [$cfg_mux getITerms] {
  if {[$term isOutputSignal]} { set cfg_clock_net [$term getNet] }
}

set votes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$inst findITerm CLK] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set index 0
  foreach point $points {
    lassign $point px py a0 b0 a1 b1
    if {$x >= $a0 && $x < $a1 && $y >= $b0 && $y < $b1} {
      foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
        dict incr votes "$index,[get_property $clock name]"
      }
      break
    }
    incr index
  }
}

# clusters. Every cell is held FIRM at its point, so that the place stage's global placement leaves it
# there; the place stage then frees the spares for its first legalization
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[lindex $rows 0] dy]
set spare_flops {}
set spare_count 0
set index 0
foreach point $points {
  lassign $point x y
  set core_votes [expr {[dict exists $votes "$index,core_clk"] ? [dict get $votes "$index,core_clk"] : 0}]
  set cfg_votes [expr {[dict exists $votes "$index,cfg_clk"] ? [dict get $votes "$index,cfg_clk"] : 0}]
  set clock_net [expr {$cfg_votes > $core_votes ? $cfg_clock_net : $core_clock_net}]
  set low [odb::dbNet_create $block spare_${index}_low]
  set cell_y [expr {round($y) - $row_height / 2}]
  foreach cells $spare_rows {
    set length 0
    foreach {type master} $cells {
      incr length [expr {[[$db findMaster ${master}_ASAP7_75t_L] getWidth] + $site}]
    }
    set cell_x [expr {$core_x0 + ((round($x) - $length / 2 - $core_x0) / $site) * $site}]
    foreach {type master} $cells {
      set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] spare_${index}_$type]
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus FIRM
      incr spare_count
      incr cell_x [expr {[[$inst getMaster] getWidth] + $site}]
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$type eq "tie"} { $term connect $low }
        } elseif {$type eq "flop" && [$mterm getName] eq "CLK"} {
          $term connect $clock_net
        } elseif {$type eq "flop" && [$mterm getName] in {SI SE} && $clock_net ne $cfg_clock_net} {
          continue
        } else {
          $term connect $low
        }
      }
      # the flop is not marked dont_touch, because the clock stage moves its clock pin onto a tap
      if {$type eq "flop"} {
        lappend spare_flops $inst
      } else {
        $inst setDoNotTouch 1
      }
    }
    incr cell_y $row_height
  }
  $low setDoNotTouch 1
  incr index
}
global_connect

set clocked {}
foreach inst $spare_flops {
  dict incr clocked [[[$inst findITerm CLK] getNet] getName]
}
puts "spares: [llength $points] clusters, [expr {$spare_count - [llength $points]}] cells and [llength $points] tie cells,\
  flops by clock net: [join [lmap {net count} $clocked { format "%s %d" $net $count }] {, }]"
