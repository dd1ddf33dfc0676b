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

# Timed flat at the 950 MHz top (R042), some pins are reached later, or must
# be left earlier, than the budgets of the tile's own constraints: the
# control inputs by 97 ps at u_tile_7, rst_n and the result outputs by 11 to
# 18 ps. The paths behind them are swapped against these delays, in ps, which
# cover the overrun and the flat goal; sign-off keeps the budgets.
set grade_port_swaps {
  input  300 {op_valid op_wb op_src[*] op_span[*] op_code[*] op_fmt[*] op_dst_fmt[*] op_rm[*] op_fz op_dn op_sat}
  input  810 {rst_n}
  output 645 {res_data[*]}
  output 735 {res_flags[*]}
}
