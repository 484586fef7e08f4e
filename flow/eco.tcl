# a round of repair on the routed database for the last violations: the extracted parasitics time it,
# the placement and routes change only around the cells that it touches
set ::clock_tree_built 1
source flow/setup.tcl
source flow/rules.tcl

set platform_rules $platform/rcx_patterns.rules
set report_dir [file dirname $stage_output]
set final_dir [file join [file dirname $report_dir] final]

unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
route_clock_trunks

extract_parasitics -ext_model_file $platform_rules
write_spef $report_dir/eco_before.spef
read_spef $report_dir/eco_before.spef
puts "routed, before the ECO round"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# new cells are legalized among the rest, which moves only their near neighbours: locking the rest
# left new cells against padded ones, which breaks the padding rule
remove_fillers
global_route -start_incremental

# a clock buffer that drives no load leaves with its net, and the trunk that fed it is routed again:
# the narrow slot's west zone is only a halo, so the clock stage's west column there has no register
# or gate (run r45)
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clock_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL"} continue
  set net [$output getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
  set feed [$input getNet]
  puts "clock: [$inst getName] drives no load and is removed"
  $inst setDoNotTouch 0
  set held [expr {$feed ne "NULL" && [$feed isDoNotTouch]}]
  if {$held} { $feed setDoNotTouch 0 }
  if {$net ne "NULL"} { $net setDoNotTouch 0 }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
  if {$held} { $feed setDoNotTouch 1 }
  if {$feed ne "NULL" && [$feed getWire] ne "NULL"} { odb::dbWire_destroy [$feed getWire] }
}

# shift mode first: the test clock reaches the cfg registers through the mux, a path that the functional
# constraints do not time, so its hold is repaired under the shift constraints. Sign-off's extraction
# read the map macro's write data 3 ps closer to its hold limit than this one (runs r25 and r27), so
# the repair adds 7 ps of hold uncertainty at that macro alone; a margin for every path took the
# delay cells onto the completion inputs, whose setup at SS they then broke by 18 ps (run r28)
read_sdc constraints/lemur_rpd_shift.sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 15 [get_pins u_decision.u_map.u_macro/clk]
use_hold_cells
repair_timing -hold -hold_margin 5
hold_completion_nets 0
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# each scan_out gets a port buffer, which buffer_ports left out behind the gate that is held at 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port [get_ports scan_out*] {
  set driver [[[sta::sta_to_db_port $port] getNet] getFirstOutput]
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set box [[lindex [[sta::sta_to_db_port $port] getBPins] 0] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[[$block getCoreArea] yMin] / double($dbu) + 1}]]
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx4_ASAP7_75t_L -location $location \
    -buffer_name scan_out_buffer -net_name scan_out_port
}

# scan_mode is held at 0 by case analysis, which repair passes over, yet its net reaches the test clock
# mux and the gate at every scan_out: it is repaired with the case analysis lifted
unset_case_analysis [get_ports scan_mode]
set_dont_use [get_lib_cells {BUFx*_ASAP7_75t_R HB*xp67_ASAP7_75t_*}]
unset_dont_use [get_lib_cells {BUFx*_ASAP7_75t_L}]
repair_design
set_case_analysis 0 [get_ports scan_mode]

# sign-off's extraction read a table macro's address input up to 9 ps later than this one (run r19),
# so setup keeps a margin, which the hold repair that follows must leave standing
repair_timing -setup -setup_margin 15

# useful skew for what the repair leaves: a register whose data input still misses setup at SS on a
# path from a register or macro, and whose own paths keep 40 ps, is clocked about 15 ps later through a
# buffer of its own. The misses left were captured 55 to 75 ps before their launch, a macro read and
# the stall register among them (runs r35 and r37), and the tree keeps its skew bound, since these
# registers are among its earliest. Paths from input ports are left out: a later capture there costs
# hold at FF against the port's minimum delay, and on the completion inputs it took more hold than it
# gave setup (run r38)
set late_clocked 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"} continue
  if {[get_property [get_property $path startpoint] is_port]} continue
  set register [get_cells -of_objects $pin]
  set name [get_full_name $register]
  if {![string match SDFH* [get_property $register ref_name]] || [string match spare_* $name]} continue
  set clock_pin [get_pins $name/CLK]
  if {[string match clock_skew_delay* [get_full_name [get_nets -of_objects $clock_pin]]]} continue
  if {[get_property [get_pins $name/QN] slack_max] < 40} continue
  set box [[sta::sta_to_db_inst $register] getBBox]
  set_dont_touch [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $clock_pin \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name clock_skew_delay -net_name clock_skew_delay]
  incr late_clocked
}
puts "useful skew: $late_clocked registers clocked later through a buffer of their own"

use_hold_cells
repair_timing -hold -hold_margin 5 -setup_margin 15
hold_completion_nets 0

# hold cells are slow: one drove its load 3 ps over its slew limit at sign-off (run r12b), so slews
# within 10% of a limit are repaired once more after the hold repair, and hold after that
set_dont_use [get_lib_cells {BUFx*_ASAP7_75t_R HB*xp67_ASAP7_75t_*}]
unset_dont_use [get_lib_cells {BUFx*_ASAP7_75t_L}]
repair_design -slew_margin 10
use_hold_cells
repair_timing -hold -hold_margin 5 -setup_margin 15
hold_completion_nets 0

# the last round takes out the delay cells that the final layout no longer needs
if {[info exists ::env(ECO_LAST_ROUND)] && $::env(ECO_LAST_ROUND) eq "1"} {
  source flow/remove_hold_cells.tcl

  # a removal leaves the driver with the whole load, which took one hold cell and the test clock mux's
  # select 0.6 and 0.2 ps over their slew limit at sign-off (run r23), so slews are repaired once more to
  # the round's margin, scan_mode's net with its case analysis lifted as above
  set_dont_use [get_lib_cells {BUFx*_ASAP7_75t_R HB*xp67_ASAP7_75t_*}]
  unset_dont_use [get_lib_cells {BUFx*_ASAP7_75t_L}]
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports scan_mode]
}

pad_dense_cells
detailed_placement -max_displacement 10
check_placement
global_route -end_incremental

route_trunks_first $report_dir/eco_drc.rpt
check_antennas -report_file $report_dir/eco_antenna.rpt
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# sign-off read a weak delay cell 1 ps over its slew limit at SS, on a wire that the routing above made
# slower than the estimate on which this round's slew repair had judged it (run r49), so the last round
# repairs slews once more on the extracted wires, to a margin of 5%, and routes what that changes
if {[info exists ::env(ECO_LAST_ROUND)] && $::env(ECO_LAST_ROUND) eq "1"} {
  extract_parasitics -ext_model_file $platform_rules
  write_spef $report_dir/eco_routed.spef
  read_spef $report_dir/eco_routed.spef
  set_dont_use [get_lib_cells {BUFx*_ASAP7_75t_R HB*xp67_ASAP7_75t_*}]
  unset_dont_use [get_lib_cells {BUFx*_ASAP7_75t_L}]
  remove_fillers
  global_route -start_incremental
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin 5
  set_case_analysis 0 [get_ports scan_mode]
  pad_dense_cells
  detailed_placement -max_displacement 10
  check_placement
  global_route -end_incremental
  route_trunks_first $report_dir/eco_drc.rpt
  check_antennas -report_file $report_dir/eco_antenna.rpt
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement
}

save_stage
file mkdir $final_dir
write_def $final_dir/lemur_rpd.def
# the netlist leaves out the cells that carry no logic, fill and taps
write_verilog -remove_cells [get_lib_cells {FILLER* TAPCELL*}] $final_dir/lemur_rpd.v

extract_parasitics -ext_model_file $platform_rules
write_spef $final_dir/lemur_rpd.spef
read_spef $final_dir/lemur_rpd.spef
puts "routed, after the ECO round"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner $corners {
  report_checks -path_delay max -scene $corner -group_path_count 1 -format end
  report_checks -path_delay min -scene $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/eco_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/eco_hold_ends.rpt
report_design_area
