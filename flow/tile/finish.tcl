source flow/tile/settings.tcl
source flow/common/setup.tcl

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set report_dir $::env(TILE_DIR)/reports

# The platform's LEF has no antenna rules, so no antenna check runs here.
check_placement

# The outputs are written ahead of extraction, which drops the small metal
# patches that the router added for minimum area.
write_db $::env(TILE_DIR)/5_final.odb
write_def $::env(TILE_DIR)/final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $::env(TILE_DIR)/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TILE_DIR)/final.spef
read_spef -corner slow $::env(TILE_DIR)/final.spef
read_spef -corner fast $::env(TILE_DIR)/final.spef
set stage 5_final
source flow/common/report.tcl
report_clock_skew -corner slow > $report_dir/5_final.skew.rpt
report_clock_skew -hold -corner fast >> $report_dir/5_final.skew.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $report_dir/5_final.hold_fast.rpt
