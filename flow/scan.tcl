source flow/setup.tcl
source flow/rules.tcl
source flow/regions.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# instance paths of the modules that keep plain flops, found in the RTL
set unscanned_modules {rpd_reset_sync rpd_clock_divider}
set unscanned_paths {}
foreach source [glob rtl/*.sv] {
  set file [open $source]
  set text [read $file]
  close $file
  foreach module $unscanned_modules {
    foreach {match name} [regexp -all -inline -line "^\\s*$module\\s+(?:#\\(.*?\\)\\s*)?(\\w+)\\s*\\(" $text] {
      lappend unscanned_paths $name
    }
  }
}
puts "scan: flops of [join $unscanned_paths {, }] stay plain"

proc unscanned {name} {
  foreach path $::unscanned_paths {
    if {[string match "$path.*" $name]} {
      return 1
    }
  }
  return 0
}

# swap each functional flop for its scan twin in place, keeping its name and nets; swapMaster refuses
# masters with more pins, so the instance is made anew
set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> size vt]} continue
  set name [$inst getName]
  if {[unscanned $name]} continue
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
      dict set nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  lappend swapped $name
}
puts "scan: [llength $swapped] flops swapped for scan flops"
global_connect

create_placement_regions

# a first placement gives the flops their places for stitching
pad_dense_cells
global_placement -density 0.6

# spare clusters at their grid points, so that each core_clk spare flop is stitched by its place like every other
# scan flop. A metal-only change that takes one then moves only its D off the tie net
source flow/spare_clusters.tcl
set spare_names [lmap inst $spare_flops { $inst getName }]

# chains 0 to 6 take the core_clk flops, chain 7 the cfg_clk flops
set domains [dict create core_clk {} cfg_clk {}]
set spare_domains [dict create core_clk {} cfg_clk {}]
set spares_off_chains {}
foreach name [concat $swapped $spare_names] {
  set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] { get_property $clock name }]
  if {"cfg_clk" in $clocks} {
    set domain cfg_clk
  } elseif {$clocks eq "core_clk"} {
    set domain core_clk
  } else {
    error "scan: $name is clocked by {$clocks}, not by core_clk or cfg_clk"
  }
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  if {$name in $spare_names && $domain eq "cfg_clk"} {
    lappend spares_off_chains $name
  } elseif {$name in $spare_names} {
    dict lappend spare_domains $domain [list $inst $x $y]
  } else {
    dict lappend domains $domain [list $inst $x $y]
  }
}

# flops are taken in bins of one region and one clock gate (or none), since the clock stage gives each
# gate and each region's ungated flops a tap of their own; neighbours in a bin then share a tap and need
# no hold buffer on their scan input. Regions run west to east, bins within a region south to north,
# and each bin is walked as a snake over columns about 10 um wide. The walk is cut into chains of equal
# length, so only the steps between bins cross taps.
proc snake {flops} {
  set column_width [expr {10 * $::dbu}]
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 1] / $column_width}] $flop
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -integer -index 2 [dict get $columns $column]]
    if {!$upward} { set sorted [lreverse $sorted] }
    lappend order {*}$sorted
    set upward [expr {!$upward}]
  }
  return $order
}

proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && [get_property [lindex [get_lib_cells [[[$driver getInst] getMaster] getName]] 0] is_clock_gate]} {
    return [[$driver getInst] getName]
  }
  return ""
}

proc mean_of {flops index} {
  set sum 0.0
  foreach flop $flops { set sum [expr {$sum + [lindex $flop $index]}] }
  expr {$sum / [llength $flops]}
}

proc walk {flops} {
  set bins {}
  set regions {}
  foreach flop $flops {
    set inst [lindex $flop 0]
    set group [$inst getGroup]
    set region [expr {$group eq "NULL" ? "" : [$group getName]}]
    dict lappend bins [list $region [clock_gate_of $inst]] $flop
    dict lappend regions $region $flop
  }
  set region_order [lmap {region members} $regions { list $region [mean_of $members 1] }]
  set order {}
  foreach entry [lsort -real -index 1 $region_order] {
    set bin_order {}
    dict for {key members} $bins {
      if {[lindex $key 0] eq [lindex $entry 0]} { lappend bin_order [list $key [mean_of $members 2]] }
    }
    foreach bin [lsort -real -index 1 $bin_order] {
      lappend order {*}[snake [dict get $bins [lindex $bin 0]]]
    }
  }
  return $order
}

# Each spare flop goes into the link of the walk whose two flops are nearest to it, counted together,
# before the walk is cut, so the chains stay balanced. The wire that a link would gain is no measure:
# a spare inside the box of a long link adds none there and would get two long links.
# No chain ends on a spare flop. The last flop of a chain drives scan_out, and a change may make a
# spare flop the first stage of a synchronizer, so a spare that the cut leaves last trades places
# with the last flop before it that is not a spare.
proc chains_of {flops spares count} {
  set order [walk $flops]
  foreach spare $spares {
    lassign $spare inst x y
    set best 1
    set least inf
    lassign [lindex $order 0] - x0 y0
    for {set i 1} {$i < [llength $order]} {incr i} {
      lassign [lindex $order $i] - x1 y1
      set reach [expr {abs($x - $x0) + abs($y - $y0) + abs($x1 - $x) + abs($y1 - $y)}]
      if {$reach < $least} {
        set least $reach
        set best $i
      }
      set x0 $x1
      set y0 $y1
    }
    set order [linsert $order $best $spare]
  }

  set size [expr {int(ceil(double([llength $order]) / $count))}]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    set chain [lrange $order [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
    for {set k [expr {[llength $chain] - 1}]} {$k > 0} {incr k -1} {
      if {[[lindex $chain $k 0] getName] ni $::spare_names} break
    }
    if {$k != [llength $chain] - 1} {
      set last [lindex $chain end]
      lset chain end [lindex $chain $k]
      lset chain $k $last
    }
    lappend result $chain
  }
  return $result
}

puts "scan: spare flops off the chains: [llength $spares_off_chains] [join [lsort $spares_off_chains]]"

set chains [concat [chains_of [dict get $domains core_clk] [dict get $spare_domains core_clk] 7] \
  [chains_of [dict get $domains cfg_clk] [dict get $spare_domains cfg_clk] 1]]

# stitch: scan_in[i] to the first SI, each QN to the next SI, the last QN to scan_out[i]; every SE on scan_en
set enable [[$block findBTerm scan_en] getNet]
set scan_mode [[$block findBTerm scan_mode] getNet]
set chain_index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no port scan_in or scan_out for chain $chain_index"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain_index"]
    $scan_in connect $previous
  }
  set length 0
  set spares 0
  foreach flop $chain {
    set inst [lindex $flop 0]
    if {[$inst getName] in $spare_names} { incr spares }
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "scan_chain_${chain_index}_$length"]
      [$inst findITerm QN] connect $output
    }
    set previous $output
    incr length
  }

  # scan_out is the last flop's output gated by scan_mode, so that it is low in functional mode even
  # where that flop has no reset
  set tied [$scan_out getNet]
  $scan_out disconnect
  set gated [odb::dbNet_create $block "scan_out_$chain_index"]
  $scan_out connect $gated
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain_index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $gated

  # the port was tied low until now; its tie cell goes if nothing else reads it
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set readers 0
    foreach term [$tied getITerms] {
      if {[$term isInputSignal]} { incr readers }
    }
    if {$readers == 0} {
      foreach term [$tied getITerms] {
        odb::dbInst_destroy [$term getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "scan: chain $chain_index holds $length flops, $spares of them spare flops"
  incr chain_index
}
global_connect

save_stage
