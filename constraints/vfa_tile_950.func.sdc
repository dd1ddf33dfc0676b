# times in ps, capacitance in fF

# clk
create_clock -name clk -period 1052 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode holds the scan muxes and the clock gates' test enables off
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets come from the top floorplan. Terms used below:
#   macro read, 218 ps clock-to-output with its 10% derate     240
#   top fold mux and its buffer                                50
#   buffered M6/M7 wire, per 45 um tile pitch                  20
#   top port buffer in the east strip                          25
#   flag OR of eight lanes and the pass flags, to mid-height   100
# The fold loop (fold_out of one tile to fold_in of another, at most two
# pitches apart) must close in 1052 - 35 = 1017 ps, so the two budgets add up
# to 1017 plus the top's share (50 + 2 x 20):
#   fold_out 390 = 50 + 40 + 300 left to the receiving OPR mux and setup
#   fold_in  717 = 1017 - 300, leaving 627 from S3 to fold_out
# The pass-1 source A(i+4) reaches fold_in at 240 + 4 x 20 + 50 = 370, well
# inside 717.

# operand buffer read data, with room for one mux level at the top
set_input_delay {*}$outside -max 330 [get_ports {op_a[*] op_b[*]}]
set_input_delay {*}$outside -min 0 [get_ports {op_a[*] op_b[*]}]

# predicate slice P at mid-height, up to four pitches away
set_input_delay {*}$outside -max 360 [get_ports {op_pred[*]}]
set_input_delay {*}$outside -min 0 [get_ports {op_pred[*]}]

# operation control from the shadow pipeline, 70 clock-to-output plus the
# column distribution
set_input_delay {*}$outside -max 200 [get_ports {op_valid op_wb op_src[*] op_span[*] op_code[*] op_fmt[*] op_dst_fmt[*] op_rm[*] op_fz op_dn op_sat}]
set_input_delay {*}$outside -min 0 [get_ports {op_valid op_wb op_src[*] op_span[*] op_code[*] op_fmt[*] op_dst_fmt[*] op_rm[*] op_fz op_dn op_sat}]

# fold bus
set_input_delay {*}$outside -max 717 [get_ports {fold_in_data[*] fold_in_act[*]}]
set_input_delay {*}$outside -min 0 [get_ports {fold_in_data[*] fold_in_act[*]}]
set_output_delay {*}$outside -max 390 [get_ports {fold_out_data[*] fold_out_act[*] fold_out_flags[*]}]
set_output_delay {*}$outside -min 0 [get_ports {fold_out_data[*] fold_out_act[*] fold_out_flags[*]}]

# result, 590 at the writeback port plus the top's buffer, and the flag OR
set_output_delay {*}$outside -max 625 [get_ports {res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_data[*]}]
set_output_delay {*}$outside -max 715 [get_ports {res_flags[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_flags[*]}]

# The reset and the scan inputs come 530 ps after the mean at the top's west
# edge and take 250 to 300 ps to the farthest tile, so the tile keeps the
# rest of 1017 ps for its own tree and hold delays. In functional mode the
# timing view keeps the scan inputs' paths, which the top then times.
set_input_delay {*}$outside -max 780 [get_ports {rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n}]
set_input_delay {*}$outside -max 830 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]

# test, scan_out routed down the column to the top's south edge (470 there
# plus eight pitches)
set_input_delay {*}$outside -max 200 [get_ports {scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en}]
set_output_delay {*}$outside -max 630 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
