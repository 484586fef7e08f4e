lassign $argv netlist report sdc threads
set sources [lrange $argv 4 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $threads

# slow corner, LVT first so that it sets the units and gives the flops
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# macros last, since their views are in ns and pF
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}

# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the scan stage and the
# wrappers; RVT stays for the hold buffers of layout, and the RVT cells that the RTL instantiates are kept
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL* *_ASAP7_75t_R]

# registers stay as written, so that checks can pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top lemur_rpd {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize
write_netlist $netlist

report_results > $report
report_cell_usage -flat >> $report
