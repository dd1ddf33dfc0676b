source flow/tile/settings.tcl
source flow/common/setup.tcl
set_routing_layers -signal $tile_route_bottom-$tile_route_top -clock $tile_clock_bottom-$tile_route_top

# The platform prices clock wires at 51 ohm/um. The tree runs on M4 and M5,
# so it is estimated at M5's 19 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  {*}$::env(CTS_ARGS)

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners, with hold margin for the flat reading at the top
repair_design
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
set stage 3_cts
set report_dir $::env(TILE_DIR)/reports
source flow/common/report.tcl
report_clock_skew -corner slow > $report_dir/3_cts.skew.rpt
report_clock_skew -hold -corner fast >> $report_dir/3_cts.skew.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $report_dir/3_cts.hold_fast.rpt

# scan_en must reach the scan flops through a buffer tree
set scan_enable_loads [llength [[[ord::get_db_block] findNet scan_en] getITerms]]
puts "scan_en: $scan_enable_loads loads on the port net"
if {$scan_enable_loads > 32} {
  error "scan_en drives $scan_enable_loads pins without a buffer tree"
}

write_db $::env(TILE_DIR)/3_cts.odb
write_def $::env(TILE_DIR)/3_cts.def
