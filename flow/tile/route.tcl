source flow/tile/settings.tcl
source flow/common/setup.tcl

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $tile_route_bottom-$tile_route_top -clock $tile_clock_bottom-$tile_route_top
set_wire_rc -clock -layer M5
set report_dir $::env(TILE_DIR)/reports

# Global route. The data flow from west to east and most wiring is
# horizontal. M4 keeps its whole capacity and M2 gives up less than the
# vertical layers, which leaves no overflow at 58% utilization.
set_global_routing_layer_adjustment M2 0.1
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0
set_global_routing_layer_adjustment M5 0.25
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
# carry M1 shapes that wires laid before them could break. Both threshold
# flavours are listed, since a gap is filled in the implant of its
# neighbours.
filler_placement {DECAPx10_* DECAPx6_* DECAPx4_* DECAPx2_* DECAPx1_* FILLER_* FILLERxp5_*}
global_connect
check_placement

detailed_route -output_drc $report_dir/4_route.drc.rpt

write_db $::env(TILE_DIR)/4_route.odb
write_def $::env(TILE_DIR)/4_route.def
