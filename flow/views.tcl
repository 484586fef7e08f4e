source flow/setup.tcl

set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# one corner a session: with several loaded, the fast model took the slow clock-to-output
write_timing_model -library_name lemur_rpd_$::env(VIEW_CORNER) -cell_name lemur_rpd $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef $::env(VIEW_LEF)
}
