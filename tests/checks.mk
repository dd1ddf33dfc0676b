include tools/checks.mk

CHECKS := $(B)/checks
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
ICG_MODEL := $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: checks xcheck xcheck-selftest scan scan-tile scan-top scan-selftest

checks: xcheck xcheck-selftest scan scan-selftest

# four-state reset check of the RTL; every test is run again from two-state
# starts and with a busy history, and must sample alike
XCHECK := $(CHECKS)/xcheck
XCHECK_TESTS := both core_first fabric_first core_alone fabric_alone
XCHECK_MODELS := rtl/models/fakeregfile_64x64.sv $(ICG_MODEL)

# the RTL and bench that the checks read, and the routed top they check;
# the ECO's checks name its own
CHECK_RTL ?= $(TOP_RTL)
CHECK_RTL_ROOT ?=
CHECK_SYNTH_RTL ?= $(TOP_SYNTH_RTL)
CHECK_DESIGN ?= design.json
CHECK_LIMITS ?= signoff/vfa_top.limits.toml
ROUTED_TOP_NETLIST ?= $(B)/top/final.v

# the tile that the checks read, and the cell views of the levels' flavours
CHECK_TILE ?= $(TILE)
CHECK_CELL_LEFS ?= $(CELL_LEFS)
CHECK_LIBS_SS ?= $(LIBS_SS)
CHECK_LIBS_FF ?= $(LIBS_FF)

run_xcheck = python3 tests/xcheck/run_xcheck.py --sim '$(XCHECK_SIM)' \
  --start-options '$(XCHECK_START_OPTIONS)' $(addprefix --start=,$(XCHECK_STARTS)) --variant=+history=busy \
  $(addprefix --test ,$(1)) --out $(2) -- $(3) tests/xcheck/vfa_xcheck_tb.sv

xcheck: FORCE
	$(call run_xcheck,$(XCHECK_TESTS),$(XCHECK),$(CHECK_RTL) $(XCHECK_MODELS))

# copies of the RTL with one reset taken out, each of which must fail the
# check on the output that the copy names
XCHECK_BREAKS := ctrl_gate copy_gate flags_reset wb_valid

xcheck-selftest: $(addprefix xcheck-broken-,$(XCHECK_BREAKS))

$(addprefix xcheck-broken-,$(XCHECK_BREAKS)): xcheck-broken-%: FORCE
	RTL_ROOT=$(CHECK_RTL_ROOT) tests/xcheck/break_reset.sh $* $(XCHECK)/broken_$* $(CHECK_RTL) rtl/models/fakeregfile_64x64.sv
	@if $(call run_xcheck,$(XCHECK_TESTS),$(XCHECK)/broken_$*/run,-f $(XCHECK)/broken_$*/files.f $(ICG_MODEL)) \
	    > $(XCHECK)/broken_$*/result.txt; then \
	  cat $(XCHECK)/broken_$*/result.txt; \
	  echo "xcheck-selftest: the check passes the RTL without the $* reset"; exit 1; \
	fi
	@cat $(XCHECK)/broken_$*/result.txt
	@grep -q "$$(cat $(XCHECK)/broken_$*/expected)" $(XCHECK)/broken_$*/result.txt \
	  || { echo "xcheck-selftest: without the $* reset the check fails, but not on $$(cat $(XCHECK)/broken_$*/expected)"; exit 1; }
	@echo "xcheck-selftest: without the $* reset the check fails, as it must"

# scan shift simulation of the placed netlists
SCAN := $(CHECKS)/scan
SCAN_CHAIN_MAX := 600
TILE ?= $(B)/tile
TILE_LEF ?= $(TILE)/vfa_tile.lef
TOP_PNR ?= $(B)/top/pnr

$(SCAN)/cells.v: tests/scan/cell_models.py $(wildcard $(CELL_MODELS)/*.v)
	python3 tests/scan/cell_models.py $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v --out $@

# $(1) folder, $(2) top, $(3) netlists, $(4) trace options, $(5) macro models;
# the chains are traced in the netlist first, then shifted
scan_check = python3 tests/scan/scan_chains.py --top $(2) $(addprefix --netlist ,$(3)) \
    --library $(SCAN)/cells.v $(addprefix --library ,$(5)) $(4) --max-length $(SCAN_CHAIN_MAX) --out $(1) \
  && { $(call run_scan_sim,$(1),$(SCAN)/cells.v $(5) $(3) tests/scan/vfa_scan_tb.sv,$(1)/shift.log); \
       grep -h -e '^chain ' -e '^SCAN' $(1)/shift.log; grep -q '^SCAN PASS' $(1)/shift.log; }

SCAN_TILE_OPTIONS := --clock clk --hold rst_n=1 --hold scan_en=1
SCAN_TOP_OPTIONS := --clock clk --clock hclk --hold rst_n=1 --hold ahb_hresetn=1 --hold scan_en=1

scan: scan-tile scan-top

scan-tile: $(SCAN)/cells.v $(TILE)/2_place.odb FORCE
	@$(call scan_check,$(SCAN)/tile,vfa_tile,$(TILE)/2_place.v,$(SCAN_TILE_OPTIONS),)

# the top's placed netlist, written from its DEF, with the tile's below it
$(SCAN)/top/vfa_top.v: PNR_THREADS := $(CHECK_SIM_THREADS)
$(SCAN)/top/vfa_top.v: $(TOP_PNR)/2_place.odb tests/scan/write_netlist.tcl
	$(call run_pnr,SCAN_DEF=$(TOP_PNR)/2_place.def SCAN_NETLIST=$@ CELL_LEFS='$(CELL_LEFS) $(MACRO_LEFS) $(TILE_LEF)',tests/scan/write_netlist.tcl,$(SCAN)/top/write_netlist.log,)

scan-top: $(SCAN)/cells.v $(SCAN)/top/vfa_top.v $(TILE)/2_place.odb FORCE
	@$(call scan_check,$(SCAN)/top,vfa_top,$(SCAN)/top/vfa_top.v $(TILE)/2_place.v,$(SCAN_TOP_OPTIONS),rtl/models/fakeregfile_64x64.sv)

# copies of the tile's netlist with the middle flop of chain 1 broken, each
# of which must fail the check for the reason given
SCAN_BREAKS := cut_si tie_se
SCAN_BREAK_cut_si := SI is not connected
SCAN_BREAK_tie_se := ^chain 1: .*FAIL$$

scan-selftest: $(addprefix scan-broken-,$(SCAN_BREAKS))

$(addprefix scan-broken-,$(SCAN_BREAKS)): scan-broken-%: scan-tile FORCE
	python3 tests/scan/break_netlist.py --break $* --order $(SCAN)/tile/order.txt --chain 'scan_out[1]' \
	  $(TILE)/2_place.v $(SCAN)/broken_$*/vfa_tile.v
	@if { $(call scan_check,$(SCAN)/broken_$*,vfa_tile,$(SCAN)/broken_$*/vfa_tile.v,$(SCAN_TILE_OPTIONS),); } \
	    > $(SCAN)/broken_$*/result.txt; then \
	  cat $(SCAN)/broken_$*/result.txt; \
	  echo "scan-selftest: the check passes the netlist with $*"; exit 1; \
	fi
	@grep -v -e '^scan_out' -e '^chain .*pass$$' $(SCAN)/broken_$*/result.txt
	@grep -q -e '$(SCAN_BREAK_$*)' $(SCAN)/broken_$*/result.txt \
	  || { echo "scan-selftest: the netlist with $* fails the check, but not on '$(SCAN_BREAK_$*)'"; exit 1; }
	@echo "scan-selftest: the netlist with $* fails the check, as it must"

# the same shift through the routed netlists, clock tree and repair included
scan-routed: scan-routed-tile scan-routed-top

scan-routed-tile: $(SCAN)/cells.v FORCE
	@$(call scan_check,$(SCAN)/tile_routed,vfa_tile,$(CHECK_TILE)/final.v,$(SCAN_TILE_OPTIONS),)

scan-routed-top: $(SCAN)/cells.v FORCE
	@$(call scan_check,$(SCAN)/top_routed,vfa_top,$(ROUTED_TOP_NETLIST) $(CHECK_TILE)/final.v,$(SCAN_TOP_OPTIONS),rtl/models/fakeregfile_64x64.sv)

.PHONY: scan-routed scan-routed-tile scan-routed-top

# the testbench's latency and workload runs on the RTL, on the top's RTL
# around the routed tile netlist, and on the routed top netlist with the
# tile's inside, the netlists on the scan check's cell models
LATENCY := $(CHECKS)/latency
LATENCY_TESTS := latency workload
LATENCY_WALL := 900
LATENCY_MODEL := rtl/models/fakeregfile_64x64.sv
LATENCY_BENCH = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(CHECK_DESIGN))
LATENCY_TILE_NETLIST ?= $(CHECK_TILE)/final.v
LATENCY_TOP_NETLIST ?= $(ROUTED_TOP_NETLIST)
LATENCY_PLUSARGS ?=

LATENCY_RTL = $(CHECK_RTL) $(LATENCY_MODEL) $(ICG_MODEL)
LATENCY_TILE = $(SCAN)/cells.v $(LATENCY_TILE_NETLIST) $(CHECK_SYNTH_RTL) $(LATENCY_MODEL)
LATENCY_FULL = $(SCAN)/cells.v $(LATENCY_TOP_NETLIST) $(LATENCY_TILE_NETLIST) $(LATENCY_MODEL)

# $(1) folder, $(2) tests, $(3) levels, each as --level NAME SOURCES
run_latency = python3 tests/latency/run_latency.py --sim '$(strip $(BENCH_SIM) $(LATENCY_PLUSARGS))' --bench $(LATENCY_BENCH) \
  --limits $(CHECK_LIMITS) --timeout $(LATENCY_WALL) $(addprefix --test ,$(2)) $(3) --out $(1)

latency: $(SCAN)/cells.v FORCE
	@$(call run_latency,$(LATENCY),$(LATENCY_TESTS),--level rtl $(LATENCY_RTL) --level tile $(LATENCY_TILE) --level full $(LATENCY_FULL))

# a copy of the routed top whose wb_valid leaves a cycle late, which must fail
# with every latency one over the plan, the element-wise one checked here
LATENCY_LATE := $(LATENCY)/late

latency-selftest: $(SCAN)/cells.v FORCE
	python3 tests/latency/delay_output.py --module vfa_top --port wb_valid --clock clk --reset rst_n \
	  $(LATENCY_TOP_NETLIST) $(LATENCY_LATE)/vfa_top.v
	@if $(call run_latency,$(LATENCY_LATE),latency,--level full $(patsubst $(LATENCY_TOP_NETLIST),$(LATENCY_LATE)/vfa_top.v,$(LATENCY_FULL))) \
	    > $(LATENCY_LATE)/result.txt; then \
	  cat $(LATENCY_LATE)/result.txt; \
	  echo "latency-selftest: the check passes a top whose wb_valid leaves a cycle late"; exit 1; \
	fi
	@cat $(LATENCY_LATE)/result.txt
	@grep -q 'latency_elementwise is 6 where the plan gives 5' $(LATENCY_LATE)/result.txt \
	  || { echo "latency-selftest: with wb_valid a cycle late the check fails, but not on the element-wise latency"; exit 1; }
	@echo "latency-selftest: with wb_valid a cycle late the check fails on the latencies, as it must"

.PHONY: latency latency-selftest


# Surviving mutants of the sign-off mutant check, each proved to change no
# output. Mutants 90 and 100 are one change of the tile's decode, drawn in two
# tile instances, so one proof at the tile covers both. Mutant 13 is proved in
# two parts, the tile's response to the changed format and the top around the
# tiles, as tests/survivors/README.rst derives.
SURVIVORS := $(realpath $(B))/checks/survivors
SURVIVOR_PROOFS_13 := legal_fmt_tile legal_fmt_top
SURVIVOR_PROOFS_90 := convert_size
SURVIVOR_PROOFS_100 := convert_size

# proofs that a change known to alter an output must fail
SURVIVOR_BREAKS := convert_size_narrow legal_fmt_tile_any legal_fmt_top_bit0

# Each proof compares a golden and a changed design: the top module of each,
# the sources, the change applied to a copy of one of them (- for none), the
# black boxes, and what else the proof needs.
TILE_PROOF_RTL = $(TILE_RTL)
TOP_PROOF_RTL = $(TOP_RTL) rtl/models/fakeregfile_64x64.sv
TOP_PROOF_BOXES := vfa_tile fakeregfile_64x64

PROOF_GOLDEN_convert_size := vfa_tile
PROOF_CHANGED_convert_size := vfa_tile
PROOF_RTL_convert_size = $(TILE_PROOF_RTL)
PROOF_CHANGE_convert_size := tests/survivors/convert_size_stuck.diff

PROOF_GOLDEN_legal_fmt_tile := vfa_tile_fmt_kept
PROOF_CHANGED_legal_fmt_tile := vfa_tile_fmt_chosen
PROOF_RTL_legal_fmt_tile = $(TILE_PROOF_RTL) tests/survivors/legal_fmt_tile.sv
PROOF_CHANGE_legal_fmt_tile := -

PROOF_GOLDEN_legal_fmt_top := vfa_top
PROOF_CHANGED_legal_fmt_top := vfa_top
PROOF_RTL_legal_fmt_top = $(TOP_PROOF_RTL)
PROOF_CHANGE_legal_fmt_top := tests/survivors/legal_fmt_bit3.diff
PROOF_BOXES_legal_fmt_top := $(TOP_PROOF_BOXES)

PROOF_GOLDEN_convert_size_narrow := vfa_tile
PROOF_CHANGED_convert_size_narrow := vfa_tile
PROOF_RTL_convert_size_narrow = $(TILE_PROOF_RTL)
PROOF_CHANGE_convert_size_narrow := tests/survivors/convert_size_narrow.diff

PROOF_GOLDEN_legal_fmt_tile_any := vfa_tile_fmt_kept
PROOF_CHANGED_legal_fmt_tile_any := vfa_tile_fmt_any
PROOF_RTL_legal_fmt_tile_any = $(TILE_PROOF_RTL) tests/survivors/legal_fmt_tile.sv
PROOF_CHANGE_legal_fmt_tile_any := -

PROOF_GOLDEN_legal_fmt_top_bit0 := vfa_top
PROOF_CHANGED_legal_fmt_top_bit0 := vfa_top
PROOF_RTL_legal_fmt_top_bit0 = $(TOP_PROOF_RTL)
PROOF_CHANGE_legal_fmt_top_bit0 := tests/survivors/legal_fmt_bit0.diff
PROOF_BOXES_legal_fmt_top_bit0 := $(TOP_PROOF_BOXES)

# Every proof runs by induction over a miter of the two designs: every
# output, and every register but those that a pattern lets differ or a
# relation in a .relations file ties to the operation in flight, must agree
# in both designs. The top proof with the tiles cut out lets a tile's format
# input read INT64 in place of FP64 exactly where the tile proof allows it.
TILE_PROOF_OPTIONS := --clock=clk --reset=rst_n:0 --reset-frames 1 --base 4 --depth 8
TOP_PROOF_OPTIONS = --clock=clk --clock=hclk --reset=rst_n:0 --reset=ahb_hresetn:0 --reset-frames 1 \
  --base 4 --depth 8 --boxes $(SURVIVORS)/$(1)/in/golden.v.boxes
SIZE_REGISTERS := --differ='^\\(opr_act_[ab]|opr_size|s[123]_size)_reg\['
EMPTY_ADD_FORMAT := --relax="u_tile_\d+\.op_fmt=C(op_fmt) == (G(op_fmt) | 4'd8) && G(op_fmt) == 4'd0 && G(op_code) == 4'd0 \
  && G(op_pred) == 8'd0 && G(op_src) == 2'd0"

PROOF_OPTIONS_convert_size = $(TILE_PROOF_OPTIONS) $(SIZE_REGISTERS)
PROOF_OPTIONS_convert_size_narrow = $(TILE_PROOF_OPTIONS) $(SIZE_REGISTERS) --base 6
PROOF_OPTIONS_legal_fmt_tile = $(TILE_PROOF_OPTIONS) --relations tests/survivors/legal_fmt_tile.relations
PROOF_OPTIONS_legal_fmt_tile_any = $(TILE_PROOF_OPTIONS) --relations tests/survivors/legal_fmt_tile.relations
PROOF_OPTIONS_legal_fmt_top = $(call TOP_PROOF_OPTIONS,legal_fmt_top) $(EMPTY_ADD_FORMAT) \
  --relations tests/survivors/legal_fmt_top.relations
PROOF_OPTIONS_legal_fmt_top_bit0 = $(call TOP_PROOF_OPTIONS,legal_fmt_top_bit0) $(EMPTY_ADD_FORMAT) \
  --relations tests/survivors/legal_fmt_top.relations

# RTL scan_en reaches only the test enables of the clock gates. The chains
# are stitched after synthesis, and scan_out is 0 in the RTL and compared
# all the same. With scan_en high every gate is open, which no functional
# operation does, so every proof holds it at 0. No change touches scan.
SURVIVOR_HOLDS := scan_en:0
SURVIVOR_CLOCK_GATE := ICGx1_ASAP7_75t_R

.PHONY: survivors survivors-selftest survivors-checker survivors-checker-break

survivors: $(addprefix survivor-,13 90 100)

survivors-selftest: $(addprefix survivors-break-,$(SURVIVOR_BREAKS))

survivor-13: $(addprefix survivors-proof-,$(SURVIVOR_PROOFS_13))
survivor-90: $(addprefix survivors-proof-,$(SURVIVOR_PROOFS_90))
survivor-100: $(addprefix survivors-proof-,$(SURVIVOR_PROOFS_100))

survivor-%: FORCE
	@echo "survivor $*: proved to change no output ($(SURVIVOR_PROOFS_$*))"

# Yosys's fine cells of a reference, not optimised, with an x bit of an
# out-of-range part-select read as 0
lower_reference = yosys -q -p 'read_liberty -lib $(LIBS_SS) $(4); read_verilog -lib $(1).boxes; read_verilog -icells $(1); \
    hierarchy -top $(2); techmap; opt_clean; setundef -zero; write_verilog -noattr -noexpr $(3)' > $(3).log 2>&1 \
  || { tail -n 20 $(3).log; exit 1; }

# $(1) proof, $(2) equal or different, the answer that passes
prove_survivor = rm -rf $(SURVIVORS)/$(1) \
  && tests/survivors/sources.sh $(SURVIVORS)/$(1) $(PROOF_CHANGE_$(1)) $(PROOF_RTL_$(1)) \
  && $(call write_reference,$(SURVIVORS)/$(1)/in/golden.v,$(PROOF_GOLDEN_$(1)),$(SURVIVORS)/$(1)/golden.f,,$(PROOF_BOXES_$(1))) \
  && $(call write_reference,$(SURVIVORS)/$(1)/in/changed.v,$(PROOF_CHANGED_$(1)),$(SURVIVORS)/$(1)/changed.f,,$(PROOF_BOXES_$(1))) \
  && $(call lower_reference,$(SURVIVORS)/$(1)/in/golden.v,$(PROOF_GOLDEN_$(1)),$(SURVIVORS)/$(1)/in/golden.gates.v,) \
  && $(call lower_reference,$(SURVIVORS)/$(1)/in/changed.v,$(PROOF_CHANGED_$(1)),$(SURVIVORS)/$(1)/in/changed.gates.v,) \
  && python3 tests/survivors/prove.py $(SURVIVORS)/$(1) --clock-gate $(SURVIVOR_CLOCK_GATE) $(addprefix --hold=,$(SURVIVOR_HOLDS)) \
    $(PROOF_OPTIONS_$(1)) --limit $(SURVIVOR_WALL) --expect $(2)

survivors-proof-%: FORCE
	$(call prove_survivor,$*,equal)

survivors-break-%: FORCE
	$(call prove_survivor,$*,different)

# The equivalence checker's own attempt at each change, at the unit where it
# holds. It gives no answer within its budget for either, so this target
# fails, and the proofs above stand in for it. Its self-test, which must
# find the difference, runs after the other self-tests so that the thread
# counts do not add up.
CHECKER_CHANGES := convert_size legal_fmt_top
CHECKER_BREAKS := legal_fmt_top_bit0
CHECKER_KIND_convert_size := tile
CHECKER_KIND_legal_fmt_top := top
CHECKER_KIND_legal_fmt_top_bit0 := top
CHECKER_UNIT_tile := vfa_tile
CHECKER_UNIT_top := vfa_top
CHECKER_RTL_tile = $(TILE_RTL)
CHECKER_RTL_top = $(TOP_RTL)
CHECKER_LIBS_tile :=
CHECKER_LIBS_top := $(MACRO_LIBS)
CHECKER_CLOCKS_tile := clk
CHECKER_CLOCKS_top := clk hclk
CHECKER_RESETS_tile := rst_n
CHECKER_RESETS_top := rst_n ahb_hresetn

# $(1) change, $(2) kind of unit, $(3) equal or different, the answer that passes
checker_proof = rm -rf $(SURVIVORS)/checker_$(1) \
  && tests/survivors/sources.sh $(SURVIVORS)/checker_$(1) $(PROOF_CHANGE_$(1)) $(CHECKER_RTL_$(2)) \
  && $(call write_reference,$(SURVIVORS)/checker_$(1)/in/golden.v,$(CHECKER_UNIT_$(2)),$(SURVIVORS)/checker_$(1)/golden.f,$(CHECKER_LIBS_$(2)),) \
  && $(call write_reference,$(SURVIVORS)/checker_$(1)/in/changed.v,$(CHECKER_UNIT_$(2)),$(SURVIVORS)/checker_$(1)/changed.f,$(CHECKER_LIBS_$(2)),) \
  && $(call lower_reference,$(SURVIVORS)/checker_$(1)/in/changed.v,$(CHECKER_UNIT_$(2)),$(SURVIVORS)/checker_$(1)/in/changed.gates.v,$(CHECKER_LIBS_$(2))) \
  && $(call run_rtl_equiv,$(SURVIVORS)/checker_$(1),$(CHECKER_UNIT_$(2)),$(CHECKER_CLOCKS_$(2)),$(CHECKER_RESETS_$(2)),$(SURVIVOR_HOLDS),$(CHECKER_LIBS_$(2)),$(3))

survivors-checker: $(addprefix survivors-checker-,$(CHECKER_CHANGES))

survivors-selftest: survivors-checker-break

survivors-checker-%: FORCE
	$(call checker_proof,$*,$(CHECKER_KIND_$*),equal)

survivors-checker-break: $(addprefix survivors-break-,$(SURVIVOR_BREAKS)) FORCE
	$(foreach change,$(CHECKER_BREAKS),$(call checker_proof,$(change),$(CHECKER_KIND_$(change)),different) &&) true

# formal proofs: the FLAGS rules at the clk-side responder, and the AHB slave's
# handshakes and CTRL copy across both clocks and both resets
FORMAL := $(CHECKS)/formal
FLAGS_FAULTS := clear_wins answer_before_edge clear_in_reset reset_ignored
CROSSING_FAULTS := unsynchronized_reset send_without_wait field_lags field_alone unsynchronized_idle

# Every RTL file is read from release 1.2's patched copies, those that the
# patch leaves alone included.
FORMAL_RTL = $(ECO_SRC)/rtl

# Each task gets its own sby call, because tasks started together by one call
# were seen to stall. A run cut off by its time limit has no PASS and fails.
# $(1) proof, $(2) task, $(3) time limit in seconds, $(4) verdict options;
# the RTL is read from FORMAL_RTL_DIR, and the fault tasks' copies from FORMAL_FAULT_DIR
run_formal = { rm -rf $(FORMAL)/$(1)_$(2); \
  FORMAL_RTL_DIR=$(abspath $(FORMAL_RTL)) FORMAL_FAULT_DIR=$(abspath $(FORMAL))/faults timeout $(3) sby -f -j 2 --prefix $(FORMAL)/$(1) tests/formal/$(1).sby $(2) \
    > $(FORMAL)/$(1)_$(2).log 2>&1; \
  python3 tests/formal/sby_verdict.py $(FORMAL)/$(1)_$(2) $(4); }

# The crossing proof's cover task searches to its full depth of 100 steps.
# From release 1.5 an access cut by a fabric reset is answered only after the
# held reset ends, which the cover reaches at step 98 after 19 minutes on a
# loaded machine (at 90 steps, 214 s at release 1.0 and over 600 s in a CI run
# beside a sign-off run), so it has 2400 s. The proofs and the fault tasks
# have 1200 s: prove_short took 67 s on a quiet machine at release 1.5 and was
# cut off at 600 s in a CI run beside a release run, and field_alone ended,
# failing as it must, after 387 s in a CI run beside a release run and was cut
# off after 600 s in one beside another (release 1.4).
formal: eco-src FORCE
	@mkdir -p $(FORMAL)
	@status=0; \
	for task in prove cover; do $(call run_formal,flags_resp,$$task,60,) || status=1; done; \
	for task in prove prove_short; do $(call run_formal,crossing,$$task,1200,) || status=1; done; \
	$(call run_formal,crossing,cover,2400,) || status=1; \
	exit $$status

# Copies with one fault each must fail the proof on the property that the copy
# names, and a proof cut short of its induction length must end UNKNOWN.
formal-selftest: eco-src FORCE
	@mkdir -p $(FORMAL)
	@status=0; \
	for fault in $(FLAGS_FAULTS); do \
	  tests/formal/break_flags.sh $$fault $(FORMAL)/faults/$$fault $(FORMAL_RTL) || status=1; \
	  $(call run_formal,flags_resp,$$fault,60,--fails $$(cat $(FORMAL)/faults/$$fault/expected)) \
	    || { echo "formal-selftest: the FLAGS proof does not fail on $$fault as it must"; status=1; }; \
	done; \
	for fault in $(CROSSING_FAULTS); do \
	  tests/formal/break_crossing.sh $$fault $(FORMAL)/faults/$$fault $(FORMAL_RTL) || status=1; \
	  $(call run_formal,crossing,$$fault,1200,--fails $$(cat $(FORMAL)/faults/$$fault/expected)) \
	    || { echo "formal-selftest: the crossing proof does not fail on $$fault as it must"; status=1; }; \
	done; \
	for proof in flags_resp crossing; do \
	  if $(call run_formal,$${proof},shallow,600,) > $(FORMAL)/$${proof}_shallow.verdict; then \
	    cat $(FORMAL)/$${proof}_shallow.verdict; echo "formal-selftest: a $$proof proof cut short is taken as a pass"; status=1; \
	  elif grep -q UNKNOWN $(FORMAL)/$${proof}_shallow.verdict; then \
	    cat $(FORMAL)/$${proof}_shallow.verdict; echo "formal-selftest: a $$proof proof cut short is refused, as it must be"; \
	  else \
	    cat $(FORMAL)/$${proof}_shallow.verdict; echo "formal-selftest: a $$proof proof cut short ends other than UNKNOWN"; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: formal formal-selftest
