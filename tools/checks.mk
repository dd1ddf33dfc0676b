CHECK_SIM_THREADS := 4

# four-state simulation, up to its sources and plusargs; cell models run with
# their specify blocks off
CHECK_SIM := poppy sim -nospecify --threads $(CHECK_SIM_THREADS) --seed 1 --timescale 1ns/1ps

# the reset check's bench, and the starts of vfa_top in two states (all ones
# and two random states) that must sample as the four-state run does
XCHECK_SIM := $(CHECK_SIM) --top vfa_xcheck_tb
XCHECK_START_OPTIONS := --two-state-module vfa_top

# the testbench with every flop of vfa_top starting at 1
ONES_START_OPTIONS := $(XCHECK_START_OPTIONS) --two-state=1
XCHECK_STARTS := --two-state=1 --two-state=random:1 --two-state=random:2

# netlist shift simulation, $(1) folder of the generated chain table and
# bench instance, $(2) sources, $(3) log
run_scan_sim = $(CHECK_SIM) --top vfa_scan_tb -I $(1) $(2) > $(3) 2>&1

# word-level reference of the RTL for a proof, $(1) output file, $(2) top,
# $(3) file that lists the sources, $(4) libraries beside the cells, $(5)
# modules kept as black boxes, whose ports go to $(1).boxes
write_reference = mkdir -p $(dir $(1)) && \
  gatesyn ref --top $(2) $(addprefix --lib ,$(LIBS_SS) $(4)) $(addprefix --blackbox ,$(5)) --findings $(1).findings \
    -o $(1) $$(cat $(3)) > $(1).log 2>&1 \
  || { tail -n 20 $(1).log; exit 1; }

# The checker reads word-level cells in the golden design only, so the
# changed design comes as Yosys's fine cells. Its proof of the two references
# of one RTL change, $(1) folder (no link on its path) with in/golden.v and
# in/changed.gates.v, $(2) top, $(3) clocks, $(4) resets held low at the
# start, $(5) inputs held as name:value, $(6) libraries beside the cells,
# $(7) equal or different, the answer that passes. Only exit 0 (equivalent)
# and exit 1 (not equivalent) are answers; 2 (no answer within the budget)
# and any other exit fail either way. Both survivor jobs, at the tile and at
# the top with scan_en held at 0, end without an answer, the tile's so:
#   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
#   used up its share at 1090 s; no-proof no relation between the registers
#   was found
SURVIVOR_THREADS := 4
SURVIVOR_WALL := 1200
run_rtl_equiv = ( cd $(1) && rm -f report.json difference.vcd && \
  { echo "input_paths:"; \
    echo "  - ['in/golden.v', 'in/golden.v.boxes']"; \
    echo "  - ['in/changed.gates.v', 'in/golden.v.boxes']"; \
    echo "verilog_design1_top: '$(2)'"; \
    echo "verilog_design2_top: '$(2)'"; \
    echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(LIBS_SS) $(6),'$(lib)'))]"; \
    echo "mode: reset"; \
    echo "reset: {$(subst :,: ,$(subst $() ,$(comma) ,$(addsuffix :0,$(4))))}"; \
    echo "reset_cycles: 4"; \
    echo "golden_x: free"; \
    echo "coarse_cells: true"; \
    echo "fine_cells: both"; \
    echo "clock: [$(subst $() ,$(comma) ,$(foreach clock,$(3),'$(clock)'))]"; \
    $(if $(word 2,$(3)),echo "control_rule: off";) \
    echo "constants: {$(subst :,: ,$(subst $() ,$(comma) ,$(5)))}"; \
    echo "threads: $(SURVIVOR_THREADS)"; \
    echo "budget_wall_s: $(SURVIVOR_WALL)"; \
    echo "report_json: 'report.json'"; \
    echo "trace_vcd: 'difference.vcd'"; } > job.yaml && \
  { timeout $$(($(SURVIVOR_WALL) + 300)) eqcheck --config job.yaml > equiv.log 2>&1; echo $$? > status; } && \
  grep -h 'Verdict' equiv.log | cut -c 1-400; \
  case "$$(cat status):$(7)" in \
    0:equal|1:different) echo "$(notdir $(1)): $(7), as expected";; \
    *) tail -n 12 equiv.log; echo "$(notdir $(1)): exit $$(cat status) where $(7) was expected"; exit 1;; \
  esac )

# the top-level testbench on the RTL or on netlists, up to its sources and
# plusargs
BENCH_SIM := $(CHECK_SIM) --top vfa_tb
