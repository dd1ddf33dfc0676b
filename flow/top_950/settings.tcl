# the 950 MHz grade's top, from release 1.2's routed top

# The register tree's delay buffers keep their flavour: their delay is the
# skew of the schedule (macros ahead of the registers that write them, the
# top's registers after the tiles' registers, issue registers ahead). The
# predicate macro's delay buffers are swapped, since they hold that macro
# back to its lead, which shrinks with the rest of the tree.
set grade_clock_keep {register_clock_delay* register_branch_delay* issue_clock_delay*}

# clock buffers and gates that drive registers, as in the tile
set grade_clock_leaf _L

# margins as for the tile
set grade_setup_margin 20
set grade_hold_margin 10
set grade_swap_rounds 20
set grade_recover_spare 15

# the hclk tree's root, placed this far under the port
set grade_hclk_root clkbuf_0_hclk
set grade_hclk_root_depth 6

# fill next to the fast flavour's cells takes its implant
lappend top_fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
