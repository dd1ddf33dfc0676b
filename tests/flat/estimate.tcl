foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
read_def $::env(FLAT_DEF)
source $::env(RC_TCL)

estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)

# fill, decap and taps have no timing view, so they stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
