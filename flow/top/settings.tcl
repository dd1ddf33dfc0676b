# outline in um, with the die's width following from the height of the tile
# column
set top_aspect 1.70
set top_margin_x_min 1.08
set top_margin_y 1.08
set top_south_strip 4.32
set top_north_strip_min 15.0
set top_tile_channel_max 10.0
set top_buffer_p_channel 6.48
set top_pair_channel 10.0
set top_logic_column_min 20.0
set top_east_strip_min 5.4
set top_block_halo 1.08
# tiles upright, operand buffers mirrored so that their pins face east
set top_macro_orient {R0 MY}

# pins, sides by port name
set top_pins_west {iss_* crd_* clk rst_n}
set top_pins_east {wb_*}
set top_pins_north {ahb_* hclk}
set top_pins_south {scan_*}
set top_pin_layers {M6 M7}
set top_pin_spacing_tracks 2
set top_pin_corner_keepout 1.0

# routing, fill and supply
set top_fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set top_route_bottom M2
set top_route_top M7
set top_clock_bottom M4
set top_strap_layer M9
set top_tap_distance 25

# placement
set top_density 0.6

# scan chains of the top's own clock domains (clock, first scan bit, chain
# count), after the tiles' bits 0 to 31
set top_scan_domains {clk 32 8 hclk 40 1}
set top_scan_chain_max 600
set top_sync_first_stage {sync[^.]*\.meta}

# registers placed beside the buffer of a port (instance pattern, port)
set top_near_port {u_ahb.u_sync.meta*0* rst_n}

# clock tree; times in ps
set top_core_clock clk
set top_tile_master vfa_tile
set top_tile_clock_pin clk
set top_register_lag 55
# the tree builder's skew bound (30 ps up to run R027; 20 ps from R030 on,
# which moved the latest port registers no closer to the mean)
set top_clock_max_skew 20
set top_buffer_master fakeregfile_64x64
set top_buffer_clock_pins {rclk wclk}
set top_buffer_lead_min 60
set top_buffer_lead_aim 70
set top_clock_delay_cell BUFx4f_ASAP7_75t_R
set top_clock_delay_max 16
set top_buffer_root_cell BUFx16f_ASAP7_75t_R
set top_buffer_branch_cell BUFx12f_ASAP7_75t_R
set top_buffer_branch_lanes 2
set top_buffer_tap_cell BUFx6f_ASAP7_75t_R
# The branch to lanes 0 and 1 runs 128 um from the root at the clock port,
# the branch to lanes 4 and 5 about 30 um. With a repeater every 40 um the
# macros of lanes 0 and 1 came 46 ps after those of lanes 4 and 5 at FF, and
# their issue registers, held 70 ps after their macros, had the least hold
# margin on the operand inputs; with one every 64 um, 37 ps (runs R029, R030).
set top_buffer_repeat 64
# issue registers, ahead of the other registers at the fast corner, in
# steps of about one delay buffer
set top_issue_gates {u_issue.gen_lane*u_icg}
set top_issue_advance 60
set top_issue_step 12
set top_setup_margin 15
set top_routed_setup_margin 5
# hold margin of the repair; with 7 ps sign-off read +7.6 ps at FF on an
# AHB input (run R030), short of the project's 8 ps
set top_hold_margin 9
set top_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
