set database $::env(CONGESTION_DB)
if {[catch {read_db $database} message]} {
  puts "congestion_map: $database is no readable database: $message"
  exit 1
}
source flow/regions.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# the route stage's layers and its derating over the macros
set_routing_layers -signal M2-M7 -clock M2-M7
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
  set_global_routing_region_adjustment $area -layer M5 -adjustment 0.2
  set_global_routing_region_adjustment $area -layer M6 -adjustment 0.2
}

# a routed database keeps the global routes that detailed routing followed, and an empty session of
# edits loads them onto the grid unchanged, while a placed one gets a global route of its own here
set routed 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set routed 1
    break
  }
}
if {$routed} {
  global_route -start_incremental
  global_route -end_incremental
  puts "congestion_map: the database's own global routes"
} else {
  global_route -allow_congestion
  puts "congestion_map: no global routes in the database, routed here on the placement"
}

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "congestion_map: no gcell grid after global route"
  exit 1
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend layers [$tech findLayer $name]
}

set out [open $::env(CONGESTION_TABLE) w]
puts $out "# scripts/congestion_map.tcl from $database"
puts $out "units $dbu"
puts $out "layers [join [lmap layer $layers { list [$layer getName] [string tolower [$layer getDirection]] }]]"
puts $out "grid_x [join $grid_x]"
puts $out "grid_y [join $grid_y]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
if {[catch {region_boxes} regions]} {
  puts "congestion_map: no regions drawn: $regions"
} else {
  dict for {name boxes} $regions {
    foreach box $boxes { puts $out "region $name [join $box]" }
  }
}

# capacity and usage of each gcell on each layer, the grid's index from the west and south
set capacity_total 0
set usage_total 0
set overflow_cells 0
for {set y 0} {$y < [llength $grid_y] - 1} {incr y} {
  for {set x 0} {$x < [llength $grid_x] - 1} {incr x} {
    set line "gcell $x $y"
    set over 0
    foreach layer $layers {
      set capacity [expr {int([$grid getCapacity $layer $x $y])}]
      set usage [expr {int([$grid getUsage $layer $x $y])}]
      append line " $capacity $usage"
      incr capacity_total $capacity
      incr usage_total $usage
      if {$usage > $capacity} { set over 1 }
    }
    incr overflow_cells $over
    puts $out $line
  }
}
close $out
if {$capacity_total == 0} {
  puts "congestion_map: the grid holds no capacity"
  exit 1
}
puts [format "congestion_map: %d by %d gcells, usage %.1f%% of capacity, %d gcells over capacity on a layer" \
  [expr {[llength $grid_x] - 1}] [expr {[llength $grid_y] - 1}] [expr {100.0 * $usage_total / $capacity_total}] $overflow_cells]
