# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The default via arrays on V6 and V8 break the cut spacing of the rule deck,
# so the joins through them get a cut pitch.
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# Rails of the top's rows, M5 straps, and the M8 and M9 mesh over the whole
# die. The M5 offsets here and below put every strap on an M5 track.
define_pdn_grid -name top -pins $top_strap_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.568 -pitch 5.376 -offset 1.188
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

# operand buffers: M5 straps at about five times the core density, across
# their M4 supply pins
define_pdn_grid -name operand_buffer -macro -cells fakeregfile_64x64
add_pdn_stripe -grid operand_buffer -layer M5 -width 0.12 -spacing 0.456 -pitch 1.152 -offset 0.348
add_pdn_connect -grid operand_buffer -layers {M4 M5}
add_pdn_connect -grid operand_buffer -layers {M5 M8} -cut_pitch $v6_cut_pitch

# tiles: their M5 straps up to the mesh through stacked vias on M6 and M7
define_pdn_grid -name tile -macro -cells vfa_tile
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch $v6_cut_pitch

pdngen -failed_via_report $results/reports/pdn_failed_vias.rpt

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $results/reports/1_floorplan.$net.grid.rpt
}
