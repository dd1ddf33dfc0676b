# the 950 MHz grade's tile, from release 1.2's routed tile

# clock buffers and gates that drive registers
set grade_clock_leaf _L

# Swaps aim 20 ps over the 10 ps setup goal, since extraction here reads a
# few ps from sign-off's, and keep 10 ps of hold, since hold inside a tile
# reads 4 to 6 ps worse when timed flat.
set grade_setup_margin 20
set grade_hold_margin 10
set grade_swap_rounds 20

# recovery takes back cells with 15 ps more than the margin
set grade_recover_spare 15
