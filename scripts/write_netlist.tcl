read_db $::env(LAYOUT_DB)

set options {}
if {[info exists ::env(NETLIST_SUPPLIES)] && $::env(NETLIST_SUPPLIES)} {
  lappend options -include_pwr_gnd
}

# fill, decap and taps have no timing view, so they are left out by their masters' class, which
# -remove_cells takes by name
if {[info exists ::env(NETLIST_LOGIC_ONLY)] && $::env(NETLIST_LOGIC_ONLY)} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  if {![llength $physical]} {
    error "no fill, decap or tap master in $::env(LAYOUT_DB)"
  }
  lappend options -remove_cells $physical
}

write_verilog {*}$options $::env(LAYOUT_NETLIST)
