source flow/setup.tcl
source flow/rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
set report_dir [file dirname $stage_output]

# clock wires are estimated as M5, whose resistance is far below the platform's clock value
set_wire_rc -clock -layer M5

# scan_en stays free as in placement, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

proc master_of {inst} { [$inst getMaster] getName }
proc is_gate {inst} { get_property [lindex [get_lib_cells [master_of $inst]] 0] is_clock_gate }
proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet [master_of $inst]] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}
proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return [$term getNet] }
  }
  return NULL
}
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# new clock cells are placed where asked and legalized with the rest
proc add_clock_buffer {name master location input output} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lassign $location x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $inst
  return $inst
}
proc add_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  lappend ::trunk_nets $net
  return $net
}
set trunk_cells {}
set trunk_nets {}

# geometry from the table macros: two rows, the channels between the banks of a way, the central band
# between the rows, and the west and east zones beside them
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set macros_by_master {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict lappend macros_by_master [master_of $inst] $inst }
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
proc by_x {insts} { lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts }
set north_banks [by_x $north_banks]
set band_y0 [tcl::mathfunc::max {*}[lmap inst $south_banks { [$inst getBBox] yMax }]]
set band_y1 [tcl::mathfunc::min {*}[lmap inst $north_banks { [$inst getBBox] yMin }]]
set band_y [expr {($band_y0 + $band_y1) / 2}]
set west_x1 [tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] xMin }]]
set east_x0 [tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] xMax }]]
set east_logic_x1 $core_x1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] > $east_x0} {
    set east_logic_x1 [expr {min($east_logic_x1, [[$inst getBBox] xMin])}]
  }
}

# regions that the trunk serves, as {name x0 y0 x1 y1}, and the columns that group them on the band
set regions {}
set columns {}
set channel_count [expr {[llength $north_banks] / 2}]
set cuts [list $west_x1]
for {set c 0} {$c < $channel_count} {incr c} {
  set x0 [[[lindex $north_banks [expr {2 * $c}]] getBBox] xMax]
  set x1 [[[lindex $north_banks [expr {2 * $c + 1}]] getBBox] xMin]
  lappend channel_x [list $x0 $x1]
  if {$c > 0} {
    lappend cuts [expr {([lindex $channel_x end-1 1] + $x0) / 2}]
  }
}
lappend cuts $east_x0
lappend regions [list west $core_x0 $core_y0 $west_x1 $core_y1]
dict set columns west [list [expr {($core_x0 + $west_x1) / 2}] west]
for {set c 0} {$c < $channel_count} {incr c} {
  lassign [lindex $channel_x $c] x0 x1
  lappend regions [list north_$c $x0 $band_y1 $x1 $core_y1]
  lappend regions [list south_$c $x0 $core_y0 $x1 $band_y0]
  lappend regions [list band_$c [lindex $cuts $c] $band_y0 [lindex $cuts [expr {$c + 1}]] $band_y1]
  dict set columns channel_$c [list [expr {($x0 + $x1) / 2}] north_$c south_$c band_$c]
}
lappend regions [list east_north $east_x0 $band_y1 $core_x1 $core_y1]
lappend regions [list east_band $east_x0 $band_y0 $core_x1 $band_y1]
lappend regions [list east_south $east_x0 $core_y0 $core_x1 $band_y0]
dict set columns east [list [expr {($east_x0 + $east_logic_x1) / 2}] east_north east_band east_south]

proc region_of {x y} {
  set best ""
  set best_distance inf
  foreach region $::regions {
    lassign $region name x0 y0 x1 y1
    set dx [expr {max(0, max($x0 - $x, $x - $x1))}]
    set dy [expr {max(0, max($y0 - $y, $y - $y1))}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# the clock networks as synthesized: every load of the core_clk port net, and the test clock mux,
# whose output starts the cfg_clk network
set port [$block findBTerm core_clk]
set root_net [$port getNet]
set cfg_source [get_property [get_clocks cfg_clk] sources]
set cfg_source_inst [sta::sta_to_db_inst [get_cells -of_objects $cfg_source]]
foreach term [[output_net $cfg_source_inst] getITerms] {
  if {[$term isInputSignal]} { set mux [$term getInst] }
}
set cfg_net [output_net $mux]
set mux_test_term {}
foreach term [$root_net getITerms] {
  if {[$term getInst] eq $mux} { set mux_test_term $term }
}

# the divider branch: the register behind the cfg_clk source and the registers of its own module that
# drive no port; cfg_phase drives one and stays an ordinary sink
set source_input [get_pins -of_objects [get_cells -of_objects $cfg_source] -filter "direction == input"]
set divider [sta::sta_to_db_inst [get_cells -of_objects [get_fanin -to $source_input -startpoints_only]]]
set divider_prefix [string range [$divider getName] 0 [string last . [$divider getName]]]
set port_drivers [lmap cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] { get_full_name $cell }]
set early {}
foreach term [$root_net getITerms] {
  set inst [$term getInst]
  if {![string match "$divider_prefix*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  if {[get_full_name [sta::db_to_sta_inst $inst]] in $port_drivers} continue
  lappend early $term
}
puts "clock: divider branch [join [lmap term $early { [$term getInst] getName }] {, }]"

# sort the loads: macro clock pins come off before the tree, gates are taps of their own, registers
# hang below the taps of their region
proc sort_loads {net skip} {
  set found [dict create macros {} gates {} registers {}]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] || $term in $skip} continue
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend found macros $term
    } elseif {[is_gate $inst]} {
      dict lappend found gates $inst
    } elseif {[[$inst getMaster] isSequential]} {
      dict lappend found registers $term
    } else {
      error "clock: [$inst getName] ([master_of $inst]) on the clock net [$net getName] is neither register, gate nor macro"
    }
  }
  return $found
}
set core_loads [sort_loads $root_net [concat $early [list $mux_test_term]]]
set cfg_loads [sort_loads $cfg_net {}]
set macro_terms [concat [dict get $core_loads macros] [dict get $cfg_loads macros]]
foreach term $macro_terms {
  $term disconnect
}
puts "clock: [llength $macro_terms] macro clock pins taken off before the tree"

# a core_clk gate whose registers were placed in several regions is copied into each region that holds
# 16 or more of them, with the same enable, so that no gated tree crosses the die: placement puts some
# bits of a queue entry beside the select logic in the east zone
set copies {}
foreach inst [dict get $core_loads gates] {
  set by_region {}
  foreach term [[output_net $inst] getITerms] {
    if {[$term isInputSignal]} {
      dict lappend by_region [region_of {*}[centre [list [$term getInst]]]] $term
    }
  }
  if {[dict size $by_region] < 2} continue
  set ranked [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[lmap {region terms} $by_region { list $region [llength $terms] }]]]
  foreach {region count} [lrange $ranked 2 end] {
    if {$count < 16} continue
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$region]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set gated [odb::dbNet_create $block [[output_net $inst] getName]_$region]
    $gated setSigType CLOCK
    [$copy findITerm GCLK] connect $gated
    foreach term [dict get $by_region $region] {
      $term disconnect
      $term connect $gated
    }
    $copy setPlacementStatus PLACED
    lappend copies $copy
  }
}
dict set core_loads gates [concat [dict get $core_loads gates] $copies]
puts "clock: [llength $copies] copies of gates for registers in other regions"

# each gate moves to the middle of its registers, where its tap will be, and takes the LVT cell of
# twice the drive, since it drives a tree of its own
foreach inst [concat [dict get $core_loads gates] [dict get $cfg_loads gates]] {
  regsub {x1_ASAP7_75t_R$} [master_of $inst] x2_ASAP7_75t_L faster
  $inst swapMaster [$db findMaster $faster]
  set registers {}
  foreach term [[output_net $inst] getITerms] {
    if {[$term isInputSignal]} { lappend registers [$term getInst] }
  }
  if {[llength $registers] == 0} continue
  $inst setLocation {*}[centre $registers]
}

# root: the port feeds one buffer beside the pin; the divider, its hold synchronizer, the cfg_clk
# source buffer and the test clock mux are placed around it
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_height [dbu 0.27]
set root_location [list $pin_x [expr {$core_y0 + 2 * $row_height}]]
foreach term [$root_net getITerms] {
  $term disconnect
}
set root_out [add_clock_net clock_root]
add_clock_buffer clock_root_buffer BUFx16f_ASAP7_75t_L $root_location $root_net $root_out
set divider_net [add_clock_net clock_divider]
add_clock_buffer clock_divider_buffer BUFx4_ASAP7_75t_L [list [expr {$pin_x - [dbu 3]}] [expr {$core_y0 + 4 * $row_height}]] $root_out $divider_net
set step 0
foreach term $early {
  $term connect $divider_net
  [$term getInst] setLocation [expr {$pin_x - [dbu 6] + $step * [dbu 1.5]}] [expr {$core_y0 + 6 * $row_height}]
  incr step
}
$mux_test_term connect $root_out

# the cfg_clk source path (divider output, its inverter, the source buffer and the test clock mux) is
# kept beside the root, in LVT: the RTL names these RVT cells only so that the clocks have pins to name
set source_cone {}
set driver [[[$cfg_source_inst findITerm A] getNet] getFirstOutput]
while {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential] && [is_buffer [$driver getInst]]} {
  lappend source_cone [$driver getInst]
  set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
}

# the divider's own logic hangs behind a buffer, so that the register drives the clock path alone
set clock_load [expr {[llength $source_cone] > 0 ? [lindex $source_cone end] : $cfg_source_inst}]
set logic_pins {}
foreach term [[$driver getNet] getITerms] {
  if {[$term isInputSignal] && [$term getInst] ne $clock_load} {
    lappend logic_pins [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  }
}
if {[llength $logic_pins] > 0} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $logic_pins -location [list [um $pin_x] [um [expr {$core_y0 + 8 * $row_height}]]] \
    -buffer_name clock_divider_logic -net_name clock_divider_logic
}
set step 0
foreach inst [concat $source_cone [list $cfg_source_inst $mux]] {
  if {[[$inst getMaster] isSequential] || $inst in $trunk_cells} continue
  regsub {_R$} [master_of $inst] _L faster
  $inst swapMaster [$db findMaster $faster]
  $inst setLocation [expr {$pin_x + [dbu 1.5] * $step}] [expr {$core_y0 + 4 * $row_height}]
  lappend trunk_cells $inst
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { lappend trunk_nets [$term getNet] }
  }
  incr step
}

# trunk: north along the pin's channel to the band, and along the band to a buffer at each column,
# which drives the gates and one buffer for the ungated registers of each region in the column
set band_net [add_clock_net clock_band]
add_clock_buffer clock_band_buffer BUFx16f_ASAP7_75t_L [list $pin_x $band_y] $root_out $band_net

set region_gates {}
set region_registers {}
foreach inst [dict get $core_loads gates] {
  dict lappend region_gates [region_of {*}[centre [list $inst]]] $inst
}
foreach term [dict get $core_loads registers] {
  dict lappend region_registers [region_of {*}[centre [list [$term getInst]]]] $term
}

# groups of points {item x y}: halved along the longer side until each holds at most SIZE within SPAN
proc extent {points} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc split_groups {points size span} {
  lassign [extent $points] dx dy
  if {[llength $points] <= 1 || ([llength $points] <= $size && max($dx, $dy) <= $span)} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $points]
  set cut [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] [split_groups [lrange $sorted $cut end] $size $span]
}
# tap_region NAME CLOCK INPUT GATES REGISTERS: the gates and a buffer for the ungated registers go on the
# trunk net INPUT, each a tap of its own; returns the nets that the tree builder takes over
proc tap_region {name clock input gates registers} {
  set tree_nets {}
  set groups [list $gates]
  if {[llength $gates] > 12} {
    set groups [lmap group [split_groups [lmap gate $gates { list $gate {*}[centre [list $gate]] }] 12 [dbu 60]] {
      lmap point $group { lindex $point 0 }
    }]
  }
  set index 0
  foreach group $groups {
    set gate_net $input
    if {[llength $groups] > 1} {
      set gate_net [add_clock_net clock_gates_${name}_$index]
      add_clock_buffer clock_gates_${name}_${index}_buffer BUFx12f_ASAP7_75t_L [centre $group] $input $gate_net
      incr index
    }
    foreach gate $group {
      [$gate findITerm CLK] connect $gate_net
      lappend tree_nets [output_net $gate]
      dict set ::tap_clock [[output_net $gate] getName] $clock
    }
  }
  if {[llength $registers] > 0} {
    set leaf_net [odb::dbNet_create $::block clock_leaf_$name]
    $leaf_net setSigType CLOCK
    add_clock_buffer clock_leaf_${name}_buffer BUFx8_ASAP7_75t_L [centre [lmap term $registers { $term getInst }]] $input $leaf_net
    foreach term $registers {
      $term connect $leaf_net
    }
    lappend tree_nets $leaf_net
    dict set ::tap_clock [$leaf_net getName] $clock
  }
  return $tree_nets
}

set tree_nets {}
set tap_clock {}
dict for {column spec} $columns {
  set names [lrange $spec 1 end]
  set column_net [add_clock_net clock_column_$column]
  add_clock_buffer clock_column_${column}_buffer BUFx16f_ASAP7_75t_L [list [lindex $spec 0] $band_y] $band_net $column_net
  foreach name $names {
    set gates [expr {[dict exists $region_gates $name] ? [dict get $region_gates $name] : {}}]
    set registers [expr {[dict exists $region_registers $name] ? [dict get $region_registers $name] : {}}]
    lappend tree_nets {*}[tap_region $name core_clk $column_net $gates $registers]
  }
}

# cfg_clk: a buffer beside the mux drives the run to the control block, with its gates and registers
foreach term [$cfg_net getITerms] {
  if {[$term isInputSignal]} { $term disconnect }
}
set cfg_mux_net [add_clock_net clock_cfg_mux]
[$mux findITerm Y] disconnect
[$mux findITerm Y] connect $cfg_mux_net
add_clock_buffer clock_cfg_root_buffer BUFx16f_ASAP7_75t_L [list [expr {$pin_x + [dbu 8]}] [expr {$core_y0 + 4 * $row_height}]] $cfg_mux_net $cfg_net
lappend trunk_nets $cfg_net
set cfg_column [add_clock_net clock_cfg_column]
set cfg_sinks [concat [dict get $cfg_loads gates] [lmap term [dict get $cfg_loads registers] { $term getInst }]]
add_clock_buffer clock_cfg_column_buffer BUFx16f_ASAP7_75t_L [centre $cfg_sinks] $cfg_net $cfg_column
lappend tree_nets {*}[tap_region cfg cfg_clk $cfg_column [dict get $cfg_loads gates] [dict get $cfg_loads registers]]
global_connect

puts "clock: [llength $trunk_cells] trunk buffers, [llength $tree_nets] nets for the tree builder"

# trunk cells and nets are kept as built, apart from the delay cells that balance the taps
proc keep_trunk {keep} {
  set command [expr {$keep ? "set_dont_touch" : "unset_dont_touch"}]
  foreach inst $::trunk_cells {
    $command [get_cells [$inst getName]]
  }
  foreach net $::trunk_nets {
    $command [get_nets [$net getName]]
  }
}
keep_trunk 1

pad_dense_cells
detailed_placement
check_placement

# trees below the taps: each tap's registers are cut into groups of at most 32 within 24 um, by halving
# along the longer side, and each group gets a sink-driving buffer in its middle; the buffers are
# grouped the same way, 8 within 60 um, until the tap drives at most 8 within 90 um. A gate's registers
# spread over its whole channel, where the tree builder stacked five levels and this takes one.
proc build_tree {net} {
  set terms {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend terms $term }
  }
  set level 0
  while 1 {
    set points [lmap term $terms { list $term {*}[centre [list [$term getInst]]] }]
    lassign [extent $points] dx dy
    if {[llength $terms] <= 8 && max($dx, $dy) <= [dbu 90]} break
    set size [expr {$level == 0 ? 32 : 8}]
    set span [dbu [expr {$level == 0 ? 24 : 60}]]
    set master [expr {$level == 0 ? "BUFx6f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]
    set groups [split_groups $points $size $span]
    if {[llength $groups] == [llength $terms]} break
    set next {}
    set index 0
    foreach group $groups {
      set name [$net getName]_$level\_$index
      set group_net [odb::dbNet_create $::block $name]
      $group_net setSigType CLOCK
      set buffer [odb::dbInst_create $::block [$::db findMaster $master] ${name}_buffer]
      lassign [centre [lmap point $group { [lindex $point 0] getInst }]] x y
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      foreach point $group {
        set term [lindex $point 0]
        $term disconnect
        $term connect $group_net
      }
      [$buffer findITerm Y] connect $group_net
      [$buffer findITerm A] connect $net
      lappend next [$buffer findITerm A]
      incr index
    }
    set terms $next
    incr level
  }

  # a gate whose registers are spread over the die gets a strong buffer beside it for the long wires
  set points [lmap term $terms { list $term {*}[centre [list [$term getInst]]] }]
  lassign [extent $points] dx dy
  set driver [[$net getFirstOutput] getInst]
  if {[is_gate $driver] && max($dx, $dy) > [dbu 90]} {
    set boost_net [odb::dbNet_create $::block [$net getName]_boost]
    $boost_net setSigType CLOCK
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx16f_ASAP7_75t_L] [$net getName]_boost_buffer]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    foreach term $terms {
      $term disconnect
      $term connect $boost_net
    }
    [$buffer findITerm Y] connect $boost_net
    [$buffer findITerm A] connect $net
    incr level
  }
  return $level
}
set levels {}
foreach net $tree_nets {
  dict incr levels [build_tree $net]
}
global_connect
puts "clock: trees below the taps, by depth: [join [lmap {depth count} $levels { format "%d levels %d" $depth $count }] {, }]"
set_propagated_clock [all_clocks]

# trunk nets get their rule and layers before any estimate
route_clock_trunks
keep_trunk 0

# each macro clock pin gets a buffer of its own beside it, a sibling of the nearest leaf buffer behind no
# gate, so that it falls in the window of the ungated registers and keeps a sharp edge
proc leaf_nets_below {net} {
  set found {}
  set drives_register 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[leaf_nets_below [output_net $inst]]
    } elseif {[[$inst getMaster] isSequential] && ![is_gate $inst]} {
      set drives_register 1
    }
  }
  if {$drives_register} { lappend found $net }
  return $found
}
set ungated_leaves {}
foreach net $tree_nets {
  set driver [[$net getFirstOutput] getInst]
  if {[is_gate $driver]} continue
  foreach leaf [leaf_nets_below $net] {
    set parent $leaf
    if {$leaf ne $net} {
      set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
    }
    lappend ungated_leaves [list $leaf $parent]
  }
}
set index 0
foreach term $macro_terms {
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach pair $ungated_leaves {
    lassign [centre [list [[[lindex $pair 0] getFirstOutput] getInst]]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best [lindex $pair 1]
      set best_distance $distance
    }
  }
  set macro_net [odb::dbNet_create $block clock_macro_$index]
  $macro_net setSigType CLOCK
  set buffer [add_clock_buffer clock_macro_${index}_buffer BUFx6f_ASAP7_75t_L [list $x $y] $best $macro_net]
  $term connect $macro_net
  puts [format "clock: %s/%s behind %s on %s, %.1f um from the leaf" [[$term getInst] getName] [[$term getMTerm] getName] \
    [$buffer getName] [$best getName] [um $best_distance]]
  incr index
}
global_connect

# the gated and ungated taps are balanced by delay buffers ahead of the early ones, each clock to its
# own latest tap, since the tree builder leaves the gates' extra delay in place
proc tap_sinks {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[tap_sinks [output_net $inst]]
    } elseif {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      lappend found "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
  return $found
}
proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}
proc window_centre {pins} {
  set earliest inf
  set latest -inf
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  expr {($earliest + $latest) / 2}
}
# taps as {driver, input pin, output net}: a gate's clock pin and gated net, or a leaf buffer's input and net;
# delay cells are picked by their slow-corner delay at a light load, and the target is fixed in the
# first round so that a cell that overshoots does not pull the others after it
set taps {}
foreach net $tree_nets {
  set driver [[$net getFirstOutput] getInst]
  lappend taps [list [$driver getName] [expr {[is_gate $driver] ? "CLK" : "A"}] $net]
}
set delay_steps {HB4xp67_ASAP7_75t_R 78 HB3xp67_ASAP7_75t_R 60 HB2xp67_ASAP7_75t_R 45 HB1xp67_ASAP7_75t_R 28 BUFx2_ASAP7_75t_L 15}
proc delay_cell {short} {
  dict for {cell delay} $::delay_steps {
    if {$delay <= $short + 4} { return $cell }
  }
  return ""
}
set tolerance 10.0
set delay_cells {}
set targets {}
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set latencies {}
  foreach tap $taps {
    lassign $tap name input net
    set clock [dict get $tap_clock [$net getName]]
    set latency [mean_latency [tap_sinks $net]]
    dict set latencies $name $latency
    if {$round == 1 && (![dict exists $targets $clock] || $latency > [dict get $targets $clock])} {
      dict set targets $clock $latency
    }
  }
  if {$round == 1} {
    set ranked [lsort -real -decreasing -stride 2 -index 1 $latencies]
    foreach clock [dict keys $targets] {
      set shown {}
      foreach {name latency} $ranked {
        if {[llength $shown] < 3 && [dict get $tap_clock [[lindex [lsearch -exact -inline -index 0 $taps $name] 2] getName]] eq $clock} {
          lappend shown [format "%s %.1f" $name $latency]
        }
      }
      puts "clock: latest taps of $clock: [join $shown {, }]"
    }
  }
  set added 0
  set worst 0.0
  foreach tap $taps {
    lassign $tap name input net
    set short [expr {[dict get $targets [dict get $tap_clock [$net getName]]] - [dict get $latencies $name]}]
    set worst [expr {max($worst, $short)}]
    if {$short < $tolerance} continue
    set cell [delay_cell $short]
    if {$cell eq ""} continue
    lassign [centre [list [$block findInst $name]]] x y
    lappend delay_cells [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/$input] \
      -location [list [um $x] [um $y]] -buffer_name clock_delay -net_name clock_delay]
    incr added
  }
  puts [format "clock: balance round %d, targets %s, earliest tap %.1f short, %d delay cells added" $round \
    [join [lmap {clock latency} $targets { format "%s %.1f" $clock $latency }] ", "] $worst $added]
  if {$added == 0} break
}
foreach cell $delay_cells {
  set_dont_touch $cell
}

# shift: the test clock reaches the cfg registers through the mux, so its input is delayed until
# the middle of their window meets the middle of the core_clk window, since the skew in shift spans
# both; the mux's functional delay stands in for its test delay. Aimed at the core_clk mean, the
# cfg registers came out 0.4 ps early of the window after routing (run r12)
proc sinks_of {clock} {
  set pins {}
  foreach tap $::taps {
    if {[dict get $::tap_clock [[lindex $tap 2] getName]] eq $clock} { lappend pins {*}[tap_sinks [lindex $tap 2]] }
  }
  return $pins
}
set core_middle [window_centre [sinks_of core_clk]]
set cfg_middle [window_centre [sinks_of cfg_clk]]
set mux_name [$mux getName]
set mux_input [get_pins -of_objects [get_nets -of_objects $cfg_source] -filter "direction == input"]
set behind_mux [expr {$cfg_middle - [get_property $mux_input arrival_max_rise]}]
set test_pin [get_pins $mux_name/[[$mux_test_term getMTerm] getName]]
for {set round 1} {$round <= 12} {incr round} {
  set shift_middle [expr {[get_property $test_pin arrival_max_rise] + $behind_mux}]
  set short [expr {$core_middle - $shift_middle}]
  puts [format "clock: shift estimate, middle of the cfg registers %.1f against the middle of core_clk %.1f" $shift_middle $core_middle]
  set cell [delay_cell $short]
  if {$short < $tolerance || $cell eq ""} break
  lassign $root_location x y
  set_dont_touch [insert_buffer -buffer_cell $cell -load_pins $test_pin -location [list [um $x] [um $y]] \
    -buffer_name clock_test_delay -net_name clock_test_delay]
  estimate_parasitics -placement
}
keep_trunk 1

pad_dense_cells
detailed_placement
check_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# setup repair at both corners with LVT and SLVT. Hold is left to the route stage and the ECO rounds:
# delay cells put in on placement estimates were mostly surplus once the layout was routed and extracted
repair_design
repair_timing -setup -setup_margin 0

pad_dense_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner $corners {
  report_checks -path_delay max -scene $corner -group_path_count 1 -format end
  report_checks -path_delay min -scene $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/cts_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $report_dir/cts_hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} > $report_dir/cts_setup_paths.rpt
report_design_area

save_stage
