set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# signal and clock routing on M2 to M7; the grid on M8 and M9 would cover it
set options {}
foreach control {Layers/M8 Layers/M9 Layers/V8 Layers/V7} {
  lappend options -display_option [list $control false]
}
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(LAYOUT_PICTURE)
