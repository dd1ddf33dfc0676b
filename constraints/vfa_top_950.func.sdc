# times in ps, capacitance in fF

# clocks, asynchronous to each other
create_clock -name clk -period 1052 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The operand-buffer macros have a typical view only, so they take 10% both
# ways at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# functional mode holds the scan muxes and the clock gates' test enables off
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# issue and credit, west edge
set_input_delay {*}$core -max 530 [get_ports {iss_*}]
set_input_delay {*}$core -min 0 [get_ports {iss_*}]
set_output_delay {*}$core -max 470 [get_ports {crd_*}]
set_output_delay {*}$core -min 0 [get_ports {crd_*}]

# writeback, east edge
set_output_delay {*}$core -max 590 [get_ports {wb_*}]
set_output_delay {*}$core -min 0 [get_ports {wb_*}]

# AHB-Lite, north edge, ahb_hresetn included
set_input_delay {*}$fabric -max 900 [get_ports {ahb_h*} -filter "direction == input"]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_h*} -filter "direction == input"]
set_output_delay {*}$fabric -max 900 [get_ports {ahb_h*} -filter "direction == output"]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_h*} -filter "direction == output"]

# reset and test; the last chain is the hclk one
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[40]}]]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[40]}]]
set_input_delay {*}$core -max 530 [concat [get_ports {rst_n scan_en}] $core_scan_in]
set_input_delay {*}$core -min 0 [concat [get_ports {rst_n scan_en}] $core_scan_in]
set_output_delay {*}$core -max 470 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 530 [get_ports {scan_in[40]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$fabric -max 470 [get_ports {scan_out[40]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[40]}]

# Every clk/hclk path goes through a synchronizer or a handshake with held
# data, so it is bounded by the faster period with clock latency left out and
# has no hold check between the unrelated edges.
set_max_delay 1052 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1052 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
