# both corners, so that repair sees setup at the slow one and hold at the fast one
define_corners ss ff
foreach lib $::env(LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}
read_db $::env(STAGE_IN)
if {[info exists ::env(PNR_SETUP_HOOK)]} {
  source $::env(PNR_SETUP_HOOK)
}

set_dont_use $::env(PNR_DONT_USE)

# The fast-corner views of these cells hold two arcs more than the slow
# ones, to which the design is linked, and the timer warns of each with both
# corners loaded. Their LVT twins, whose views agree, are taken instead.
set_dont_use $top_link_mismatch_cells
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $top_link_mismatch_cells {
    if {[string match $pattern $master]} {
      $inst swapMaster [[ord::get_db] findMaster [regsub {_R$} $master _L]]
    }
  }
}
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $top_route_bottom-$top_route_top -clock $top_clock_bottom-$top_route_top
