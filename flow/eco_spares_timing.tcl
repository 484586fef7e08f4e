# timing of the paths through the spares that a metal-only change used, one corner a session, since
# with two corners loaded the divided clock's latency mixes them. Setup is judged at the slow corner
# and hold at the fast one, against the margins of the flow's own repair rounds (15 and 5 ps), and
# the whole layout against 0; the change has no timing repair of its own, so the stage stops where
# one would be needed
set ::clock_tree_built 1
source flow/setup.tcl

set report_dir [file dirname $stage_output]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

set corner [lindex $corners 0]
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set margin [expr {$corner eq "fast" ? 5 : 15}]
report_worst_slack -$delay
report_tns -$delay

set used [open $::env(ECO_SPARES_USED)]
set repairs 0
set count 0
set paths $report_dir/eco_spares_$corner.rpt
file delete $paths
while {[gets $used line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line word inst type net
  set output [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
  set path [lindex [find_timing_paths -through $output -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} { error "eco: no $delay path through $inst" }
  set slack [get_property $path slack]
  sta::redirect_file_append_begin $paths
  report_checks -through $output -path_delay $delay -fields {slew cap fanout}
  sta::redirect_file_end
  puts "eco: $inst $type $delay slack at $corner [format %.2f $slack] ps, margin $margin ps"
  if {$slack < $margin} {
    puts "eco: $inst needs a $delay repair"
    incr repairs
  }
  incr count
}
close $used
if {$count == 0} { error "eco: $::env(ECO_SPARES_USED) lists no used spare" }

# a new load on a tapped net slows the paths that already ran through it, so the whole layout must
# keep a slack of 0 as well
set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
set worst_slack [get_property $worst slack]
puts "eco: worst $delay slack of the layout at $corner [format %.2f $worst_slack] ps, at [get_full_name [get_property $worst endpoint]]"
if {$worst_slack < 0} {
  sta::redirect_file_append_begin $paths
  report_checks -path_delay $delay -fields {slew cap fanout}
  sta::redirect_file_end
  incr repairs
}
if {$repairs > 0} {
  error "eco: $repairs paths through used spares are within the flow's margins, or the layout's slack is negative, at $corner"
}
puts "eco: no $delay repair needed at $corner, $count used spares"
