# floorplan, in rows of 0.27 um and sites of 0.054 um; the die is four times
# as wide as tall and the side margins follow from that
set tile_rows 109
set tile_sites 2200
set tile_margin_y 0.54
set tile_margin_x_min 0.8
set tile_aspect 4.0
set tile_route_bottom M2
set tile_route_top M5
set tile_clock_bottom M4

# pins, all on the west edge but the results, which leave east, and the clock
# at mid-height of the west edge
set tile_pins_east {res_data res_flags}
set tile_pins_west {*}
set tile_clock_pin clk
set tile_pin_layers {M2 M4}
set tile_pin_spacing_tracks 2
set tile_pin_corner_keepout 1.0

# taps and power grid
set tile_tap_distance 25
set tile_strap_layer M5
set tile_strap_width 0.12
set tile_strap_pitch 5.4

# placement; standard cells and taps are to fill 58% of the core once routed.
# The clock tree and timing repair added 1.5% to the placed area on a trial at
# the slow corner, so 5% is kept for them, hold at the fast corner and repair
# after routing. Global placement times setup with 59 ps (5% of the period)
# over the 35 ps uncertainty.
set tile_density 0.62
set tile_place_uncertainty [expr {35 + 59}]
set tile_util_final 58
set tile_growth_after_place 5

# scan
set tile_scan_chains 4
set tile_scan_chain_max 600
