source flow/tile/settings.tcl
source flow/common/setup.tcl

# outline
set site_width 0.054
set row_height 0.27
set core_width [expr {$tile_sites * $site_width}]
set core_height [expr {$tile_rows * $row_height}]
set die_height [expr {$core_height + 2 * $tile_margin_y}]
set margin_x [expr {round(($tile_aspect * $die_height - $core_width) / 2 / $site_width) * $site_width}]
if {$margin_x < $tile_margin_x_min} {
  error "floorplan: side margin $margin_x um is below $tile_margin_x_min um, add rows"
}
set die_width [expr {$core_width + 2 * $margin_x}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $tile_margin_y [expr {$margin_x + $core_width}] [expr {$tile_margin_y + $core_height}]]
source $::env(TRACKS_TCL)
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

set_routing_layers -signal $tile_route_bottom-$tile_route_top -clock $tile_clock_bottom-$tile_route_top

# scan flops replace plain ones before anything is placed
source flow/common/scan_swap.tcl

tapcell -distance $tile_tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

source flow/tile/pdn.tcl

# pins: the clock at mid-height on the west edge, the results east, the rest west
place_pin -pin_name $tile_clock_pin -layer [lindex $tile_pin_layers end] -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary
set east_pins {}
foreach port $tile_pins_east {
  foreach pin [get_ports "$port $port\[*\]"] {
    lappend east_pins [get_name $pin]
  }
}
set west_pins {}
foreach pin [all_inputs] {
  lappend west_pins [get_name $pin]
}
foreach pin [all_outputs] {
  if {[get_name $pin] ni $east_pins} {
    lappend west_pins [get_name $pin]
  }
}
set west_pins [lsearch -all -inline -not -exact $west_pins $tile_clock_pin]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
place_pins -hor_layers $tile_pin_layers -ver_layers M3 \
  -min_distance $tile_pin_spacing_tracks -min_distance_in_tracks \
  -corner_avoidance $tile_pin_corner_keepout

report_design_area
write_db $::env(TILE_DIR)/1_floorplan.odb
write_def $::env(TILE_DIR)/1_floorplan.def
