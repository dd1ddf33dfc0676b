source flow/top/settings.tcl
source flow/top_950/settings.tcl
set ::clock_tree_built 1
source flow/top/load.tcl
source flow/top/clock_figures.tcl
source flow/common/vt_swap.tcl
set results $::env(TOP_DIR)

# the fast flavour, which the start does not use
read_lef -library $::env(SLVT_LEF)
foreach lib $::env(SLVT_LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(SLVT_LIBS_FF) {
  read_liberty -corner ff $lib
}
set_dont_use $::env(PNR_DONT_USE)
set_propagated_clock [all_clocks]

# a swap keeps every wire, so the start's extraction stands
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts [format "start: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
set report_dir $results/reports
file mkdir $report_dir
report_checks -corner ss -path_delay max -group_path_count 40 -format end -digits 1 > $report_dir/1_swap.start.rpt

vt_clock_tree $grade_clock_keep $grade_clock_leaf
puts [format "clock tree swapped: setup %.1f ps at SS, hold %.1f ps at FF, macros lead by %.1f ps" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ff] [clock_figures $report_dir/1_swap.clock]]
vt_swap_paths ss $grade_setup_margin $grade_hold_margin $grade_swap_rounds
vt_recover ss $grade_setup_margin $grade_recover_spare
vt_hold_recover ff $grade_hold_margin ss $grade_setup_margin $grade_swap_rounds
vt_counts
vt_by_unit $report_dir/1_swap.vt_units.txt
puts [format "swapped: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]

set stage 1_swap
source flow/top/report.tcl
write_db $results/1_swap.odb
