# port budgets follow the tree that the clock stage built
set ::clock_tree_built 1
source flow/setup.tcl
source flow/rules.tcl

set platform_rules $platform/rcx_patterns.rules
set report_dir [file dirname $stage_output]
set final_dir [file join [file dirname $report_dir] final]

unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# clock trunks on M6 and M7 at double width; the reserved M7 tracks carry their obstructions from the
# grid stage
route_clock_trunks

# the via stacks from the macros' pins take M5 and M6 tracks over the macros that the global router
# counts as free, and the detailed router then left shorts on M6 there
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set area [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  set_global_routing_region_adjustment $area -layer M5 -adjustment 0.2
  set_global_routing_region_adjustment $area -layer M6 -adjustment 0.2
}

# global route: an overflow stops the stage here
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "global route, before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# repair on global routes, setup first, then hold with the slow cells
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
use_hold_cells
repair_timing -hold -hold_margin 5
hold_completion_nets 0
pad_dense_cells
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts "global route, after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/groute_setup_ends.rpt

# detailed route, trunks first, then antennas and fill
route_trunks_first $report_dir/route_drc.rpt
check_antennas -report_file $report_dir/route_antenna.rpt
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# the database and DEF are written before extraction, which drops the router's patches
save_stage
file mkdir $final_dir
write_def $final_dir/lemur_rpd.def
# the netlist leaves out the cells that carry no logic, fill and taps
write_verilog -remove_cells [get_lib_cells {FILLER* TAPCELL*}] $final_dir/lemur_rpd.v

extract_parasitics -ext_model_file $platform_rules
write_spef $final_dir/lemur_rpd.spef
read_spef $final_dir/lemur_rpd.spef
puts "routed, extracted"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner $corners {
  report_checks -path_delay max -scene $corner -group_path_count 1 -format end
  report_checks -path_delay min -scene $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/route_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/route_hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} > $report_dir/route_setup_paths.rpt
report_clock_latency
report_design_area
