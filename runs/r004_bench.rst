R004: testbench through sign-off
================================

Commit 8971ece, ``signoff run signoff/vfa_top.toml --only lock,design,bench``.
All ten runs pass in Verilator (61 s for the build and the runs).

=================================== ======== =========
figure                              measured bound
=================================== ======== =========
bench_adds_per_cycle                1.0      >= 1.0
bench_max_latency_elementwise       5        8
bench_max_latency_horizontal_fp64   13       16
bench_max_latency_horizontal_fp32   17       20
bench_max_latency_horizontal_fp16   21       24
bench_max_latency_horizontal_bf16   21       24
bench_max_latency_horizontal_fp8    25       28
=================================== ======== =========

The bench asserts each latency exactly against the plan, so a change of one
cycle fails the run.
