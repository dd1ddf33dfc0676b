# Upington-VFA top level, 950 MHz speed grade: the specification's limits.
# Source: the Upington-VFA requirements, with the core clock of the 950 MHz grade (plan, "Release 1.3");
# the port budgets are the requirements' own, as for the 850 MHz grade.
# The eight lane tiles are hardened blocks with their own limits (vfa_tile_950.limits.toml).
kind = "block"
kit = "asap7"
cells = 26000                       # the top's own cells: twice its estimate of 13,000

[timing]
max_delay_ns = 1.052                # a clk/hclk crossing is bounded by the faster period

[[timing.clock]]                    # core clock, functional mode: 950 MHz grade
name = ["clk"]
modes = ["func"]
period_ns = 1.052
uncertainty_ns = [0.008, 0.035]     # hold 8 ps, setup 35 ps

[[timing.clock]]                    # fabric (AHB) clock, functional mode: 500 MHz, asynchronous to clk
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]     # hold 8 ps, setup 60 ps

[[timing.clock]]                    # fabric clock during scan shift
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]                    # every other clock during scan shift: 100 MHz
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets, against the mean clock arrival at the block's registers.
[[timing.port]]                     # west edge: issue from the scheduler
name = ["iss_*"]
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]                     # west edge: credit return to the scheduler
name = ["crd_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]                     # east edge: result to the vector register file
name = ["wb_*"]
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]                     # north edge: AHB-Lite slave on hclk, 900 ps each way
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]                     # every other port in functional mode (reset, scan) keeps the west-edge budgets
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]                     # scan shift: every port within 30% of the shift period
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2                     # the top's share of the 3% per rail; each tile adds its own 1%

[power]
macro_mw = { fakeregfile_64x64 = 1.5 }   # each two-port 64x64 operand-buffer macro

[routing]
top_layer = "M7"                    # top signals to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[[goal]]                            # about 1.7 times as tall as wide
figure = "top_aspect"
value = "die_height_um / die_width_um"
min = 1.65
max = 1.75

[[goal]]                            # sustained rate: one 512-bit add per cycle
figure = "bench_adds_per_cycle"
min = 1.0

[[goal]]                            # operand buffer read to east port, element-wise, every format
figure = "bench_max_latency_elementwise"
max = 8

[[goal]]                            # horizontal add, min or max in FP64
figure = "bench_max_latency_horizontal_fp64"
max = 16

[[goal]]                            # horizontal add, min or max in FP32
figure = "bench_max_latency_horizontal_fp32"
max = 20

[[goal]]                            # horizontal add, min or max in FP16
figure = "bench_max_latency_horizontal_fp16"
max = 24

[[goal]]                            # horizontal add, min or max in BF16
figure = "bench_max_latency_horizontal_bf16"
max = 24

[[goal]]                            # horizontal min or max in OCP FP8 (E4M3 and E5M2)
figure = "bench_max_latency_horizontal_fp8"
max = 28

[[goal]]                            # the 850 MHz grade's outline: 192.672 x 328.320 um, eight tile pitches of 38.88 um
figure = "die_area_um2"
min = 62940
max = 63575
