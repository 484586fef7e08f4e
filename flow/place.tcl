source flow/setup.tcl
source flow/rules.tcl
source flow/regions.tcl

set report_dir [file dirname $stage_output]

# scan_en is left free here, unlike in the functional constraints, so that it gets a buffer tree and
# shift paths are repaired with the rest
unset_case_analysis [get_ports scan_en]
# scan_en changes only in shift mode, at 5 ns, so its setup against the functional clocks is not repaired
set_false_path -setup -from [get_ports scan_en]

# port buffers; scan_mode stays under case analysis, which buffer_ports passes over
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -net [get_nets -of_objects [get_ports scan_mode]] -buffer_cell BUFx4_ASAP7_75t_L \
  -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# The completion registers load through an enable mux whose select, cpl_valid, has the least budget
# of any input. Hold repair put its delay cells between that mux and the registers, on the enable's
# setup path of every bit (run r19), so those nets are closed to it: each bit's hold delay then goes
# on its own data input, and the enable's on its port, once for all bits
set_dont_touch [get_nets -of_objects [get_pins u_load.arrival_data*/D]]

# timing-driven global placement from scratch, the scan chains stitched; the placer's own repair is
# left out, because the buffers that it adds would belong to no region, and a region is closed to them
pad_dense_cells
global_placement -timing_driven -density 0.6 -keep_resize_below_overflow 0
release_regions

# spare cells at their grid points, kept out of repair and fixed once legal
source flow/spares.tcl

# electrical repair, setup repair in the placer's stead, and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
pad_dense_cells
detailed_placement
fix_spares
improve_placement
check_placement

# slow corner, ideal clocks
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/place_setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} > $report_dir/place_setup_paths.rpt
report_design_area

save_stage
