set block [ord::get_db_block]

# the scan stage made the spares at their grid points and held them there through global placement;
# here they are freed for the first legalization and fixed after it
set spare_locations {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_} [$inst getName]]} continue
  dict set spare_locations [$inst getName] [$inst getLocation]
  $inst setPlacementStatus PLACED
}
puts "spares: [dict size $spare_locations] cells at their grid points, freed for legalization"

# Each spare flop drives a scan link, and repair upsized the flop of a long link, so the flops are kept
# out of this stage's repair like the gates. They are freed again once fixed, because the clock stage
# moves their clock pins.
foreach name [dict keys $spare_locations] {
  if {[string match *_flop $name]} {
    [$block findInst $name] setDoNotTouch 1
  }
}

# after the first legalization the spares stay where they are
proc fix_spares {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0.0
  set worst 0.0
  dict for {name location} $::spare_locations {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lassign $location x0 y0
    set moved [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
    set total [expr {$total + $moved}]
    set worst [expr {max($worst, $moved)}]
    $inst setPlacementStatus FIRM
    if {[string match *_flop $name]} {
      $inst setDoNotTouch 0
    }
  }
  puts [format "spares: %d cells legalized and fixed, displacement mean %.2f um, largest %.2f um" \
    [dict size $::spare_locations] [expr {$total / [dict size $::spare_locations]}] $worst]
}
