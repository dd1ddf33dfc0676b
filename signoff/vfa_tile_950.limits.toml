# Upington-VFA lane tile, 950 MHz speed grade: the specification's limits for the hardened tile level.
# Source: the Upington-VFA requirements, with the core clock of the 950 MHz grade (plan, "Release 1.3").
# Port budgets of this partition follow the top's floorplan and are set by the project, not here.
kind = "block"
kit = "asap7"
cells = 46000                       # twice the tile's estimate of 23,000 cells

[timing]

[[timing.clock]]                    # core clock, functional mode: 950 MHz grade
name = ["clk"]
modes = ["func"]
period_ns = 1.052
uncertainty_ns = [0.008, 0.035]     # hold 8 ps, setup 35 ps

[[timing.clock]]                    # scan shift at 100 MHz
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 1                     # the tile's share of the 3% per rail; its drop adds to the top's 2%

[routing]
top_layer = "M5"                    # tile routes M1 to M5
top_supply_layer = "M5"             # M6 and above belong to the top

[[goal]]                            # four times as wide as tall
figure = "tile_aspect"
value = "die_width_um / die_height_um"
min = 3.95
max = 4.05

[[goal]]                            # the 850 MHz grade's outline: 122.04 x 30.51 um
figure = "die_area_um2"
min = 3705
max = 3742
