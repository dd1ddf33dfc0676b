name,figure,value
vfa_tile,bench_adds_per_cycle,1
vfa_tile,bench_latency_elementwise,5
vfa_tile,bench_latency_horizontal_bf16,21
vfa_tile,bench_latency_horizontal_fp16,21
vfa_tile,bench_latency_horizontal_fp32,17
vfa_tile,bench_latency_horizontal_fp64,13
vfa_tile,bench_latency_horizontal_fp8,25
vfa_tile,cell_area_um2,2025.57
vfa_tile,core_area_um2,3496.28
vfa_tile,die_area_um2,3723.44
vfa_tile,excepted_endpoints,0
vfa_tile,exceptions,2
vfa_tile,hold_slack_ns,0.009148
vfa_tile,period_ns,1.176
vfa_tile,power_mw,4.77985
vfa_tile,setup_slack_ns,0.05256
vfa_tile,synth_cells,13776
vfa_tile,tile_aspect,4
vfa_tile,timed_endpoints,6678
vfa_tile,wire_length_um,106184
vfa_tile_950,bench_adds_per_cycle,1
vfa_tile_950,bench_latency_elementwise,5
vfa_tile_950,bench_latency_horizontal_bf16,21
vfa_tile_950,bench_latency_horizontal_fp16,21
vfa_tile_950,bench_latency_horizontal_fp32,17
vfa_tile_950,bench_latency_horizontal_fp64,13
vfa_tile_950,bench_latency_horizontal_fp8,25
vfa_tile_950,cell_area_um2,2025.57
vfa_tile_950,core_area_um2,3496.28
vfa_tile_950,die_area_um2,3723.44
vfa_tile_950,excepted_endpoints,0
vfa_tile_950,exceptions,2
vfa_tile_950,hold_slack_ns,0.006706
vfa_tile_950,period_ns,1.052
vfa_tile_950,power_mw,5.47114
vfa_tile_950,setup_slack_ns,0.024025
vfa_tile_950,synth_cells,13776
vfa_tile_950,tile_aspect,4
vfa_tile_950,timed_endpoints,6678
vfa_tile_950,wire_length_um,106184
vfa_top,bench_adds_per_cycle,1
vfa_top,bench_latency_elementwise,5
vfa_top,bench_latency_horizontal_bf16,21
vfa_top,bench_latency_horizontal_fp16,21
vfa_top,bench_latency_horizontal_fp32,17
vfa_top,bench_latency_horizontal_fp64,13
vfa_top,bench_latency_horizontal_fp8,25
vfa_top,cell_area_um2,2302.36
vfa_top,core_area_um2,58984.7
vfa_top,die_area_um2,63258.1
vfa_top,excepted_endpoints,116
vfa_top,exceptions,11
vfa_top,hold_slack_ns,0.012502
vfa_top,max_delays_ns,1.176
vfa_top,period_ns,1.176
vfa_top,power_mw,152.541
vfa_top,setup_slack_ns,0.036059
vfa_top,synth_cells,6594
vfa_top,timed_endpoints,20068
vfa_top,top_aspect,1.70404
vfa_top,wire_length_um,250835
vfa_top_950,bench_adds_per_cycle,1
vfa_top_950,bench_latency_elementwise,5
vfa_top_950,bench_latency_horizontal_bf16,21
vfa_top_950,bench_latency_horizontal_fp16,21
vfa_top_950,bench_latency_horizontal_fp32,17
vfa_top_950,bench_latency_horizontal_fp64,13
vfa_top_950,bench_latency_horizontal_fp8,25
vfa_top_950,cell_area_um2,2320.3
vfa_top_950,core_area_um2,58984.7
vfa_top_950,die_area_um2,63258.1
vfa_top_950,excepted_endpoints,128
vfa_top_950,exceptions,11
vfa_top_950,hold_slack_ns,0.010808
vfa_top_950,max_delays_ns,1.052
vfa_top_950,period_ns,1.052
vfa_top_950,power_mw,168.455
vfa_top_950,setup_slack_ns,0.019302
vfa_top_950,synth_cells,6610
vfa_top_950,timed_endpoints,20096
vfa_top_950,top_aspect,1.70404
vfa_top_950,wire_length_um,251447
vfa_top_eco,bench_adds_per_cycle,1
vfa_top_eco,bench_latency_elementwise,5
vfa_top_eco,bench_latency_horizontal_bf16,21
vfa_top_eco,bench_latency_horizontal_fp16,21
vfa_top_eco,bench_latency_horizontal_fp32,17
vfa_top_eco,bench_latency_horizontal_fp64,13
vfa_top_eco,bench_latency_horizontal_fp8,25
vfa_top_eco,cell_area_um2,2308.82
vfa_top_eco,core_area_um2,58984.7
vfa_top_eco,die_area_um2,63258.1
vfa_top_eco,excepted_endpoints,128
vfa_top_eco,exceptions,11
vfa_top_eco,hold_slack_ns,0.01073
vfa_top_eco,max_delays_ns,1.176
vfa_top_eco,period_ns,1.176
vfa_top_eco,power_mw,152.548
vfa_top_eco,setup_slack_ns,0.036193
vfa_top_eco,synth_cells,6610
vfa_top_eco,timed_endpoints,20096
vfa_top_eco,top_aspect,1.70404
vfa_top_eco,wire_length_um,251483
