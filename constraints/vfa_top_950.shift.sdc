# times in ps, capacitance in fF

# clocks, scan shift at 100 MHz, still asynchronous to each other
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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

# shift mode selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Both resets are held off while the chains shift. Their paths into the other
# domain's synchronizers start 30% into the shift period, past the 1052 ps
# bound of the crossings, and carry no shift data.
set_case_analysis 1 [get_ports {rst_n ahb_hresetn}]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# every port within 30% of the shift period, the AHB side and its chain on hclk
set core_inputs [get_ports * -filter "direction == input"]
set core_inputs [delete_from_list $core_inputs [get_ports {clk hclk ahb_h* scan_in[40]}]]
set core_outputs [get_ports * -filter "direction == output"]
set core_outputs [delete_from_list $core_outputs [get_ports {ahb_h* scan_out[40]}]]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 3000 [get_ports {ahb_h* scan_in[40]} -filter "direction == input"]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_h* scan_in[40]} -filter "direction == input"]
set_output_delay {*}$fabric -max 3000 [get_ports {ahb_h* scan_out[40]} -filter "direction == output"]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_h* scan_out[40]} -filter "direction == output"]

# Every clk/hclk path goes through a synchronizer or a handshake with held
# data, so it is bounded by the faster functional period with clock latency
# left out and has no hold check between the unrelated edges.
set_max_delay 1052 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1052 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
