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

read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $top_route_bottom-$top_route_top -clock $top_clock_bottom-$top_route_top
