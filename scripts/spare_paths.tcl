# worst setup or hold path through each spare that a metal-only change used, read from the sign-off's
# own layout, Liberty and parasitics of one corner and the constraints of one mode, one session each
set corner $::env(CORNER)
set run $::env(SIGNOFF_RUN)
set kind [expr {$corner eq "SS" ? "max" : "min"}]

foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*] {
  read_liberty $lib
}
foreach lib [glob $run/liberty/*/*/*/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_${corner}_nldm_*.lib] {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set used [open $::env(SPARES_USED)]
while {[gets $used line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line word inst type net
  set output [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
  set path [lindex [find_timing_paths -through $output -path_delay $kind -sort_by_slack] 0]
  if {$path eq ""} {
    puts "spare_paths: $inst $kind none"
    continue
  }
  puts "spare_paths: $inst $type $kind [format %.1f [get_property $path slack]] ps to [get_full_name [get_property $path endpoint]]"
}
close $used
