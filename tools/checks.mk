CHECK_SIM_THREADS := 4

# four-state simulation, up to its sources and plusargs; cell models run with
# their specify blocks off
CHECK_SIM := poppy sim -nospecify --threads $(CHECK_SIM_THREADS) --seed 1 --timescale 1ns/1ps

# the reset check's bench, and the starts of vfa_top in two states (all ones
# and two random states) that must sample as the four-state run does
XCHECK_SIM := $(CHECK_SIM) --top vfa_xcheck_tb
XCHECK_START_OPTIONS := --two-state-module vfa_top
XCHECK_STARTS := --two-state=1 --two-state=random:1 --two-state=random:2

# netlist shift simulation, $(1) folder of the generated chain table and
# bench instance, $(2) sources, $(3) log
run_scan_sim = $(CHECK_SIM) --top vfa_scan_tb -I $(1) $(2) > $(3) 2>&1
