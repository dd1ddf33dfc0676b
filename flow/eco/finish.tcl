source flow/top/settings.tcl
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}
set ::clock_tree_built 1
source flow/top/load.tcl
source flow/top/clock_figures.tcl
set results $::env(ECO_DIR)
set_propagated_clock [all_clocks]

filler_placement $top_fill_cells
global_connect
check_placement -verbose

write_db $results/6_final.odb
write_def $::env(FINAL_DEF)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(FINAL_NETLIST)

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[clock_figures $results/reports/6_final.clock] < $top_buffer_lead_min} {
  error "a macro clock leads the registers that write it by less than $top_buffer_lead_min ps"
}
set stage 6_final
set report_dir $results/reports
source flow/top/report.tcl
