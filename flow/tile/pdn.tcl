add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, straps on M5, which the top reaches from M6
define_pdn_grid -name tile -pins $tile_strap_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer $tile_strap_layer -width $tile_strap_width -spacing 0.072 -pitch $tile_strap_pitch -offset 1.35 -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers "M2 $tile_strap_layer"

pdngen
