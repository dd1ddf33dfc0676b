source flow/common/setup.tcl

# Hand-off views carry the block's own timing: its clocks, and the derate of
# the typical-only buffer macro, which the constraints apply at every corner.
# Port delays, drivers, loads, uncertainty and on-chip variation belong to the
# integrating level.
set period 1176
if {[info exists ::env(VIEW_PERIOD)]} {
  set period $::env(VIEW_PERIOD)
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_propagated_clock [all_clocks]

# extracted wires of the top's own nets; extraction alone leaves the timer
# without them, so they are read back
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(VIEW_LIB).spef
if {[info exists ::env(VIEW_SPEF)]} {
  set spef $::env(VIEW_SPEF)
}
write_spef $spef
read_spef $spef

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
write_timing_model -library_name vfa_top_$::env(VIEW_CORNER) -cell_name vfa_top $::env(VIEW_LIB)
