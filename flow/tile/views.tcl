source flow/common/setup.tcl

# The views carry the tile's own timing only: the clock, with no outside
# driver, load, port delay, derate or uncertainty, which the top adds itself.
set period 1176
if {[info exists ::env(VIEW_PERIOD)]} {
  set period $::env(VIEW_PERIOD)
}
create_clock -name clk -period $period [get_ports clk]

# a routed tile is timed through its own tree on extracted wires
if {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(VIEW_LIB).spef
  read_spef $::env(VIEW_LIB).spef
} else {
  estimate_parasitics -placement
}

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
write_timing_model -library_name vfa_tile_$::env(VIEW_CORNER) -cell_name vfa_tile $::env(VIEW_LIB)
