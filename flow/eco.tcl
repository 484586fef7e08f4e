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

# only new and resized cells move: the rest is locked around legalization
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0
use_hold_cells
repair_timing -hold -hold_margin 5
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} { $inst setPlacementStatus PLACED }
}
pad_dense_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental

detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco_antenna.rpt
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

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
