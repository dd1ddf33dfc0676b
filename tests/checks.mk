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

run_xcheck = python3 tests/xcheck/run_xcheck.py --sim '$(XCHECK_SIM)' \
  --start-options '$(XCHECK_START_OPTIONS)' $(addprefix --start=,$(XCHECK_STARTS)) --variant=+history=busy \
  $(addprefix --test ,$(1)) --out $(2) -- $(3) tests/xcheck/vfa_xcheck_tb.sv

xcheck: FORCE
	$(call run_xcheck,$(XCHECK_TESTS),$(XCHECK),$(TOP_RTL) $(XCHECK_MODELS))

# copies of the RTL with one reset taken out, each of which must fail the
# check on the output that the copy names
XCHECK_BREAKS := ctrl_gate copy_gate flags_gate wb_valid

xcheck-selftest: $(addprefix xcheck-broken-,$(XCHECK_BREAKS))

$(addprefix xcheck-broken-,$(XCHECK_BREAKS)): xcheck-broken-%: FORCE
	tests/xcheck/break_reset.sh $* $(XCHECK)/broken_$* $(TOP_RTL) rtl/models/fakeregfile_64x64.sv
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
	@$(call scan_check,$(SCAN)/tile_routed,vfa_tile,$(TILE)/final.v,$(SCAN_TILE_OPTIONS),)

scan-routed-top: $(SCAN)/cells.v FORCE
	@$(call scan_check,$(SCAN)/top_routed,vfa_top,$(B)/top/final.v $(TILE)/final.v,$(SCAN_TOP_OPTIONS),rtl/models/fakeregfile_64x64.sv)

.PHONY: scan-routed scan-routed-tile scan-routed-top

# formal proof of the FLAGS rules at the clk-side responder
FORMAL := $(CHECKS)/formal
FORMAL_FAULTS := clear_wins answer_before_edge clear_in_reset gate_without_reset

# each task gets its own sby call, because tasks started together by one call
# were seen to stall; a run cut off by the time limit has no PASS and fails
run_formal = { rm -rf $(FORMAL)/flags_resp_$(1); \
  timeout 60 sby -f -j 2 --prefix $(FORMAL)/flags_resp tests/formal/flags_resp.sby $(1) > $(FORMAL)/$(1).log 2>&1; \
  python3 tests/formal/sby_verdict.py $(FORMAL)/flags_resp_$(1) $(2); }

formal: FORCE
	@mkdir -p $(FORMAL)
	@status=0; \
	$(call run_formal,prove,) || status=1; \
	$(call run_formal,cover,) || status=1; \
	exit $$status

# copies of the responder with one fault each, which must fail the proof on the
# property that the copy names; the fault tasks in the .sby file read them from
# build/checks/formal/faults
formal-selftest: FORCE
	@mkdir -p $(FORMAL)
	@status=0; \
	for fault in $(FORMAL_FAULTS); do \
	  tests/formal/break_flags.sh $$fault $(FORMAL)/faults/$$fault || status=1; \
	  $(call run_formal,$$fault,--fails $$(cat $(FORMAL)/faults/$$fault/expected)) \
	    || { echo "formal-selftest: the proof does not fail on $$fault as it must"; status=1; }; \
	done; \
	if $(call run_formal,shallow,) > $(FORMAL)/shallow.verdict; then \
	  cat $(FORMAL)/shallow.verdict; echo "formal-selftest: a proof cut short at 4 steps is taken as a pass"; status=1; \
	elif grep -q UNKNOWN $(FORMAL)/shallow.verdict; then \
	  cat $(FORMAL)/shallow.verdict; echo "formal-selftest: a proof cut short at 4 steps is refused, as it must be"; \
	else \
	  cat $(FORMAL)/shallow.verdict; echo "formal-selftest: a proof cut short at 4 steps ends other than UNKNOWN"; status=1; \
	fi; \
	exit $$status

.PHONY: formal formal-selftest
