set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set macro_masters {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256}
set stage_input $::env(STAGE_INPUT)
set stage_output $::env(STAGE_OUTPUT)

# commands of the place-and-route tool's own, where the make include names them
if {[info exists ::env(STAGE_HOOKS)] && $::env(STAGE_HOOKS) ne ""} {
  source $::env(STAGE_HOOKS)
}

# design
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
}

# corners: slow alone, or slow and fast where hold is repaired; LVT first, macros in every corner
set corners slow
if {[info exists ::env(CORNERS)] && [string trim $::env(CORNERS)] ne ""} {
  set corners [string trim $::env(CORNERS)]
}
set corner_libraries {slow SS fast FF typical TT}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set process [dict get $corner_libraries $corner]
  set which [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # the kit has two FF issues of some groups; the first is the one that matches SS and TT
      read_liberty {*}$which [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty {*}$which $lib_dir/$macro.lib
  }
}

if {[file extension $stage_input] ne ".odb"} {
  read_verilog $stage_input
  link_design lemur_rpd
}

# constraints
read_sdc $::env(SDC_FILE)

# wire values; M8 and M9 carry only the grid and have none in the platform
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# signals and clocks on M2 to M7, pins on M1; M8 and M9 are the grid's
proc set_signal_layers {} {
  set_routing_layers -signal M2-M7 -clock M2-M7
}
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_signal_layers
}

# cells that repair may use: LVT and SLVT, and no flop without a scan twin; RVT is kept for the hold
# buffers of a later stage
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* SDFL* ICG* DHL* DLL*]

# hold repair takes RVT buffers and the hold buffers, and no faster buffer, so that it spends little
# setup slack; the stage's later repairs are of hold alone
proc use_hold_cells {} {
  unset_dont_use [get_lib_cells {BUFx*_ASAP7_75t_R HB*xp67_ASAP7_75t_*}]
  set_dont_use [get_lib_cells {BUFx*_ASAP7_75t_L BUFx*_ASAP7_75t_SL}]
  hold_completion_nets 1
}

proc save_stage {} {
  write_db $::stage_output.odb
  write_def $::stage_output.def
}

# Hold repair leaves alone the completion inputs' nets that fan out to several loads, so that each
# register's own input takes the delay. One slow hold cell on cpl_valid's net drove 17 loads and cost
# 152 ps of setup at SS (run r32), where the completion path has about 20 ps between its setup at SS
# and its hold at FF. The nets are held only while hold is repaired
proc completion_fanout_nets {} {
  set found {}
  set nets {}
  foreach port [get_ports cpl_*] {
    lappend nets [[sta::sta_to_db_port $port] getNet]
  }
  for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      set loads {}
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} { lappend loads $term }
      }
      if {[llength $loads] > 4} { lappend found $net }
      foreach term $loads {
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  lsort -unique $found
}

proc hold_completion_nets {held} {
  set nets [completion_fanout_nets]
  foreach net $nets {
    $net setDoNotTouch $held
  }
  if {$held} {
    puts "hold repair: [llength $nets] completion nets of more than 4 loads held: [join [lmap net $nets {$net getName}] {, }]"
  }
}
