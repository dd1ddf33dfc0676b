# the slow corner, unless a step names another; steps from the clock tree on
# repair hold at the fast corner beside it
if {[info exists ::env(FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(LIBS_SS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  set libs $::env(LIBS_SS)
  if {[info exists ::env(CORNER_LIBS)]} {
    set libs $::env(CORNER_LIBS)
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

set_dont_use $::env(PNR_DONT_USE)
if {$::env(SDC_FUNC) ne ""} {
  read_sdc $::env(SDC_FUNC)
}
source $::env(RC_TCL)

if {[info exists ::env(PNR_SETUP_HOOK)]} {
  source $::env(PNR_SETUP_HOOK)
}
