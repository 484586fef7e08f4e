source flow/setup.tcl
source flow/rules.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the stacks from M9 down cross M7 with one column of cuts, which must fall midway between two reserved
# M7 tracks, so the M9 straps are centred on such a track and repeat at a multiple of four tracks;
# pdngen counts the offset to the centre of the first strap
set m7_grid [$block findTrackGrid [$tech findLayer M7]]
set m7_first [um [lindex [$m7_grid getGridX] 0]]
set m7_pitch [expr {[um [lindex [$m7_grid getGridX] 1]] - $m7_first}]
set reserved_pitch [expr {4 * $m7_pitch}]
set core_x0 [um [[$block getCoreArea] xMin]]
set strap_width 0.96
set strap_pitch [expr {20 * $reserved_pitch}]
set strap_spacing [expr {10 * $reserved_pitch - $strap_width}]
set centre [expr {$m7_first + 2 * $m7_pitch}]
set offset [expr {fmod($centre - $core_x0, $reserved_pitch)}]
if {$offset < 0} { set offset [expr {$offset + $reserved_pitch}] }
while {$offset < $strap_width} { set offset [expr {$offset + $reserved_pitch}] }

# standard cell grid: rails and M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
# V6 cuts 0.078 apart at least, V8 0.114
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -cut_pitch 0.078

# macros: M8 straps over each macro tie the M9 straps together where no rail lies below, and the macro's
# M4 pins join the M9 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M8 -width $strap_width -spacing [expr {5.4 - $strap_width}] -pitch 10.8 -offset 2.7
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 1 -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen

# pdngen refuses every stack under a strap that crosses an obstruction, so the reserved tracks come after
# it, and the few stacks that do not fall midway (where a strap only partly covers a macro pin) go
reserve_m7_tracks
clear_reserved_tracks {VDD VSS}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage
