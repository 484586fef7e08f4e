set supply_volts 0.7
set limit_pct 3.0
set out_dir $::env(IR_OUT)
file mkdir $out_dir

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ohms a square and a cut from the kit's wire values; M8 and M9 have none there and are taken as thin as M7
set sheet_ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer ohms} $sheet_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# cell powers of a sign-off power run at the workload's activity; cells that the database does not
# have yet (clock tree and hold buffers before routing) are made up by scaling the cells it has. Each
# macro takes its power from the specification on top of its Liberty power, as sign-off adds them, or
# from the specification alone with IR_MACROS=specification
set macros_alone [expr {[info exists ::env(IR_MACROS)] && $::env(IR_MACROS) eq "specification"}]
set macro_mw {fakeram_256x128 1.8 fakeregfile_64x64 0.6 fakeram7_64x256 2.0}
set listed {}
set listed_cell_watts 0.0
set power_file [open $::env(IR_POWER)]
gets $power_file
while {[gets $power_file line] >= 0} {
  lassign [split $line "\t"] name master internal switching leakage total
  dict set listed $name $total
  if {![dict exists $macro_mw $master]} {
    set listed_cell_watts [expr {$listed_cell_watts + $total}]
  }
}
close $power_file

set found_cell_watts 0.0
set macro_watts 0.0
set missing_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $macro_mw $master]} {
    if {![dict exists $listed $name]} {
      lappend missing_macros $name
      continue
    }
    set watts [expr {($macros_alone ? 0.0 : [dict get $listed $name]) + 1e-3 * [dict get $macro_mw $master]}]
    set macro_watts [expr {$macro_watts + $watts}]
    dict set listed $name $watts
  } elseif {[dict exists $listed $name]} {
    set found_cell_watts [expr {$found_cell_watts + [dict get $listed $name]}]
  }
}
if {[llength $missing_macros] > 0} {
  error "ir_estimate: no power for the macros $missing_macros"
}
set scale [expr {$listed_cell_watts / $found_cell_watts}]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $listed $name]} {
    set watts 0.0
  } elseif {[dict exists $macro_mw [[$inst getMaster] getName]]} {
    set watts [dict get $listed $name]
  } else {
    set watts [expr {$scale * [dict get $listed $name]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
puts [format "ir_estimate: cells %.1f mW (listed cells scaled by %.3f), macros %.1f mW" \
  [expr {1e3 * $listed_cell_watts}] $scale [expr {1e3 * $macro_watts}]]

# bump points of scripts/bump_points, each a square of IR_BUMP_UM on the strap
set bump_um [expr {[info exists ::env(IR_BUMP_UM)] ? $::env(IR_BUMP_UM) : 1.0}]
set sources_text [read [open $::env(IR_SOURCES)]]
set failed 0
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\\\]\\n" $sources_text -> entries]} {
    error "ir_estimate: no sources for $net in $::env(IR_SOURCES)"
  }
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set vsrc [open $out_dir/$net.vsrc w]
  set count 0
  foreach {all x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $entries] {
    puts $vsrc "$x, $y, $bump_um, $volts"
    incr count
  }
  close $vsrc

  analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $out_dir/$net.voltage.csv -enable_em -em_outfile $out_dir/$net.current.csv

  set worst 0.0
  set worst_place ""
  set voltages [open $out_dir/$net.voltage.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    lassign [split $line ","] name terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply_volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set worst_place "$name ($x, $y)"
    }
  }
  close $voltages
  set pct [expr {100.0 * $worst / $supply_volts}]
  puts [format "ir_estimate: %s %d bump points, worst drop %.2f mV (%.2f%%) at %s" $net $count \
    [expr {1e3 * $worst}] $pct $worst_place]
  if {$pct > $limit_pct} {
    set failed 1
  }
}
if {$failed} {
  puts "ir_estimate: over the limit of $limit_pct%"
  exit 1
}
