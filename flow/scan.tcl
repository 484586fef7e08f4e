source flow/setup.tcl
source flow/rules.tcl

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

# a first placement gives the flops their places for stitching
pad_dense_cells
global_placement -density 0.6

# chains 0 to 6 take the core_clk flops, chain 7 the cfg_clk flops
set domains [dict create core_clk {} cfg_clk {}]
foreach name $swapped {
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
  dict lappend domains $domain [list $inst $x $y]
}

# each domain is cut into vertical strips of equal flop count, one a chain, and each strip is walked
# as a snake over columns about 10 um wide, so that each flop feeds a near neighbour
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

proc strips {flops count} {
  set sorted [lsort -integer -index 1 $flops]
  set size [expr {int(ceil(double([llength $sorted]) / $count))}]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    lappend result [lrange $sorted [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
  }
  return $result
}

set chains [concat [strips [dict get $domains core_clk] 7] [list [dict get $domains cfg_clk]]]

# stitch: scan_in[i] to the first SI, each QN to the next SI, the last QN to scan_out[i]; every SE on scan_en
set enable [[$block findBTerm scan_en] getNet]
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
  foreach flop [snake $chain] {
    set inst [lindex $flop 0]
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

  # the port was tied low until now; its tie cell goes if nothing else reads it
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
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
  puts "scan: chain $chain_index holds $length flops"
  incr chain_index
}

save_stage
