set ::clock_tree_built 1
source flow/tile/settings.tcl
source flow/common/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $tile_route_bottom-$tile_route_top -clock $tile_clock_bottom-$tile_route_top
set_wire_rc -clock -layer M5
set report_dir $::env(TILE_DIR)/reports

# global route
set_global_routing_layer_adjustment $tile_route_bottom-$tile_route_top 0.25
global_route -congestion_report_file $report_dir/4_route.congestion.rpt
estimate_parasitics -global_routing

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 10
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
set stage 4_groute
source flow/common/report.tcl

# Fill and decap go in ahead of detailed routing, because the decap cells
# carry M1 shapes that wires laid before them could break.
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

detailed_route -output_drc $report_dir/4_route.drc.rpt

write_db $::env(TILE_DIR)/4_route.odb
write_def $::env(TILE_DIR)/4_route.def
