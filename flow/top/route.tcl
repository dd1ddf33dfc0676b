source flow/top/settings.tcl
set ::clock_tree_built 1
source flow/top/load.tcl
source flow/top/clock_figures.tcl
set results $::env(TOP_DIR)
set_propagated_clock [all_clocks]

# global route, with the congestion map kept for the macro and tile channels
global_route -congestion_report_file $results/reports/4_route.congestion.rpt -verbose

# repair on the global routes, with the port budgets' reference register
# chosen again on their parasitics
estimate_parasitics -global_routing
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $top_setup_margin
unset_dont_use $top_hold_cells
repair_timing -hold -hold_margin $top_hold_margin
set_dont_use $top_hold_cells
detailed_placement
global_route -end_incremental
check_placement -verbose

# Detailed route, and repair on extracted wires. The platform's LEF has no
# antenna rules, so the repair checks none.
detailed_route -output_drc $results/reports/4_route.drc.rpt -verbose 1
unset_dont_use $top_hold_cells
repair_routed_timing -setup_margin $top_routed_setup_margin -hold_margin $top_hold_margin -skip_antennas \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
set_dont_use $top_hold_cells

# The database is written ahead of extraction, which drops the router's small
# metal patches.
write_db $results/4_route.odb
write_def $results/4_route.def

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[clock_figures $results/reports/4_route.clock] < $top_buffer_lead_min} {
  error "a macro clock leads the registers that write it by less than $top_buffer_lead_min ps"
}
set stage 4_route
set report_dir $results/reports
source flow/top/report.tcl
