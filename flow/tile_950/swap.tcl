source flow/tile/settings.tcl
source flow/tile_950/settings.tcl
source flow/common/setup.tcl
source flow/common/vt_swap.tcl

# the fast flavour, which the start does not use
read_lef -library $::env(SLVT_LEF)
foreach lib $::env(SLVT_LIBS_SS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SLVT_LIBS_FF) {
  read_liberty -corner fast $lib
}
set_dont_use $::env(PNR_DONT_USE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set report_dir $::env(TILE_DIR)/reports
file mkdir $report_dir

# a swap keeps every wire, so the start's extraction stands
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TILE_DIR)/1_swap.spef
read_spef -corner slow $::env(TILE_DIR)/1_swap.spef
read_spef -corner fast $::env(TILE_DIR)/1_swap.spef
puts [format "start: setup %.1f ps at SS, hold %.1f ps" [worst_slack -max -corner slow] [worst_slack -min]]
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 1 > $report_dir/1_swap.start.rpt

vt_clock_tree {} $grade_clock_leaf
puts [format "clock tree swapped: setup %.1f ps at SS, hold %.1f ps at FF" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
vt_swap_paths slow $grade_setup_margin $grade_hold_margin $grade_swap_rounds
vt_recover slow $grade_setup_margin $grade_recover_spare
vt_hold_recover fast $grade_hold_margin slow $grade_setup_margin $grade_swap_rounds

# the paths behind the pins that the top reaches late, then the budgets again
set outside [at_mean_arrival clk]
foreach {direction delay ports} $grade_port_swaps {
  set_${direction}_delay {*}$outside -max $delay [get_ports $ports]
}
puts [format "port swaps: setup %.1f ps at SS against the top's arrivals" [worst_slack -max -corner slow]]
vt_swap_paths slow $grade_setup_margin $grade_hold_margin $grade_swap_rounds
vt_hold_recover fast $grade_hold_margin slow $grade_setup_margin $grade_swap_rounds
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

vt_counts
vt_by_unit $report_dir/1_swap.vt_units.txt
puts [format "swapped: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
  [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

set stage 1_swap
source flow/common/report.tcl
write_db $::env(TILE_DIR)/1_swap.odb
