source flow/tile/settings.tcl
source flow/common/setup.tcl
set_routing_layers -signal $tile_route_bottom-$tile_route_top -clock $tile_clock_bottom-$tile_route_top

# the placement margin holds until the constraints are read again
set_clock_uncertainty -setup $tile_place_uncertainty [get_clocks clk]

buffer_ports
global_placement -timing_driven -density $tile_density

set scan_chains $tile_scan_chains
set scan_chain_max $tile_scan_chain_max
source flow/common/scan_stitch.tcl

estimate_parasitics -placement
repair_design
detailed_placement
check_placement
read_sdc $::env(SDC_FUNC)

estimate_parasitics -placement
set stage 2_place
set report_dir $::env(TILE_DIR)/reports
source flow/common/report.tcl

write_db $::env(TILE_DIR)/2_place.odb
write_def $::env(TILE_DIR)/2_place.def
write_verilog $::env(TILE_DIR)/2_place.v
