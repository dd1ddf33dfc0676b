# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The default via arrays on V6 and V8 break the cut spacing of the rule deck,
# so the joins through them get a cut pitch. The stacks from M5 to M8 are
# held to eight rows of cuts, since a stack as tall as an M8 strap leaves an
# M6 pad over the deck's 0.64 um width limit for M6 and more V7 rows than
# V6 rows, whose outer cuts M7 does not enclose.
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
set stack_rows 8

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
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $v6_cut_pitch -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

# operand buffers: M5 straps at about five times the core density, across
# their M4 supply pins
define_pdn_grid -name operand_buffer -macro -cells fakeregfile_64x64
add_pdn_stripe -grid operand_buffer -layer M5 -width 0.12 -spacing 0.456 -pitch 1.152 -offset 0.348
add_pdn_connect -grid operand_buffer -layers {M4 M5}
add_pdn_connect -grid operand_buffer -layers {M5 M8} -cut_pitch $v6_cut_pitch -max_rows $stack_rows

# tiles: their M5 straps up to the mesh through stacked vias on M6 and M7
define_pdn_grid -name tile -macro -cells vfa_tile
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch $v6_cut_pitch -max_rows $stack_rows

pdngen -failed_via_report $results/reports/pdn_failed_vias.rpt

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $results/reports/1_floorplan.$net.grid.rpt
}
