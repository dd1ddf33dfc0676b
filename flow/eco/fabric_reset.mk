# Release 1.5: the fabric reset held for the clk side until it is seen there,
# as an ECO on the routed tops of both grades (specification, "Release 1.5:
# the clk side takes every fabric reset"). The RTL and testbench changes are
# the patches in fabric_reset/, applied after release 1.2's in build/eco/src.

# the patched RTL synthesised with release 1.1's top settings: the ECO's
# reference netlist, and the netlist that sign-off proves both tops equal to
$(FABRIC_SYNTH)/inputs.sum: $(ECO_SRC)/applied $(TILE)/vfa_tile.ss.lib FORCE
	$(call stamp,$(FABRIC_SYNTH_RTL) $(TILE)/vfa_tile.ss.lib constraints/vfa_top.func.sdc flow/common/platform.mk flow/common/vt_mix.py $(TOOL_FILES),$(VT_LIST) $(DONT_USE))

$(FABRIC_SYNTH)/vfa_top.v: $(FABRIC_SYNTH)/inputs.sum
	$(call run_synth,vfa_top,$(FABRIC_SYNTH),constraints/vfa_top.func.sdc,$(FABRIC_SYNTH_RTL),$(TILE)/vfa_tile.ss.lib,rst_n ahb_hresetn)
	python3 flow/common/vt_mix.py $@ > $(FABRIC_SYNTH)/vt_mix.txt

# The second stage of the fabric reset's second synchronizer is now cleared
# by the first's output, which both netlists hold, so no new register shows
# that its cone changes.
FABRIC_RESET_TAKE := u_ctrl_copy.u_reset_sync_1.q

# The ECO's stages on a routed top, as release 1.2's: the changed cones, the
# edits with clocks, scan and hold, detailed routes of the touched nets, fill
# and the final layout. $(1) output folder, $(2) start database, $(3) start
# netlist, $(4) environment, $(5) further inputs that the stages read.
define fabric_reset_eco
$(1)/pnr/patch.tcl: $(FABRIC_SYNTH)/vfa_top.v $(3) flow/eco/cones.py $(TILE_LEF)
	@mkdir -p $(1)/pnr/reports
	python3 flow/eco/cones.py --new $(FABRIC_SYNTH)/vfa_top.v --start $(3) --lef $(ECO_LEFS) \
	  --prefix fabric_reset_ --take $(FABRIC_RESET_TAKE) --out $$@ --report $(1)/pnr/reports/cones.txt

$(1)/pnr/edit.sum: $(1)/pnr/patch.tcl $(2) FORCE
	$$(call stamp,$(1)/pnr/patch.tcl $(2) $(5) $(TOP_COMMON) flow/top/load.tcl flow/eco/edit.tcl flow/eco/settings.tcl,$(VT_LIST))

$(1)/pnr/4_global_route.odb: PNR_THREADS := $(TOP_PNR_THREADS)
$(1)/pnr/4_global_route.odb: PNR_ALLOW += $(PNR_ALLOW_TWO_CORNERS)
$(1)/pnr/4_global_route.odb: $(1)/pnr/edit.sum
	$$(call run_pnr,$(4) ECO_DIR=$(1)/pnr STAGE_IN=$(2) ECO_PATCH=$(1)/pnr/patch.tcl,flow/eco/edit.tcl,$(1)/pnr/logs/4_edit.log,$(PNR_CHECKS_PLACE))

$(1)/pnr/route.sum: $(1)/pnr/4_global_route.odb FORCE
	$$(call stamp,$$< $(5) $(TOP_COMMON) flow/top/load.tcl flow/eco/route.tcl,$(VT_LIST))

$(1)/pnr/5_route.odb: PNR_THREADS := $(TOP_PNR_THREADS)
$(1)/pnr/5_route.odb: PNR_ALLOW += $(PNR_ALLOW_TWO_CORNERS) $(PNR_ALLOW_ROUTE)
$(1)/pnr/5_route.odb: $(1)/pnr/route.sum
	$$(call run_pnr,$(4) ECO_DIR=$(1)/pnr STAGE_IN=$(1)/pnr/4_global_route.odb,flow/eco/route.tcl,$(1)/pnr/logs/5_route.log,$(PNR_CHECKS_ROUTE))

$(1)/pnr/final.sum: $(1)/pnr/5_route.odb FORCE
	$$(call stamp,$$< $(5) $(TOP_COMMON) flow/top/load.tcl flow/eco/finish.tcl flow/top/clock_figures.tcl flow/top/report.tcl,$(VT_LIST))

$(1)/pnr/6_final.odb $(1)/final.def $(1)/final.v &: PNR_THREADS := $(TOP_PNR_THREADS)
$(1)/pnr/6_final.odb $(1)/final.def $(1)/final.v &: PNR_ALLOW += $(PNR_ALLOW_TWO_CORNERS) $(PNR_ALLOW_ROUTE)
$(1)/pnr/6_final.odb $(1)/final.def $(1)/final.v &: $(1)/pnr/final.sum
	$$(call run_pnr,$(4) ECO_DIR=$(1)/pnr STAGE_IN=$(1)/pnr/5_route.odb FINAL_DEF=$(1)/final.def FINAL_NETLIST=$(1)/final.v,flow/eco/finish.tcl,$(1)/pnr/logs/6_final.log,$(PNR_CHECKS_FINAL))
endef

# 850 MHz: on the 1.2 ECO's routed top
$(eval $(call fabric_reset_eco,$(FABRIC),$(ECO_PNR)/6_final.odb,$(ECO_FINAL)/final.v,$(TOP_ENV_CORNERS),$(TOP_BLOCKS) $(TILE_LIB_FF) $(MACRO_LIB_FF) $(TOP_SDC)))

# 950 MHz: on the grade's routed top, whose repair left stale guides, with the
# new gates in the fast flavour as the grade's critical paths are
$(eval $(call fabric_reset_eco,$(FABRIC_950),$(TOP_950_PNR)/6_final.odb,$(TOP_950)/final.v,$(TOP_950_ENV) ECO_FLAVOUR=SL ECO_FRESH_GUIDES=1 GRADE_SETTINGS=flow/top_950/settings.tcl,$(TOP_950_BLOCKS) $(GRADE_SDC_TOP) flow/top_950/settings.tcl))

# GDS of both, with the tile and the cells of the grade
$(FABRIC_PNR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TILE_LEF) --reference-dir $(FABRIC)

$(FABRIC)/final.gds: $(FABRIC)/final.def $(FABRIC_PNR)/klayout.lyt $(TOP_GDS_CELLS) $(TILE_GDS) flow/top/gds.py
	klayout -zz -rd design_name=vfa_top -rd in_def=$(FABRIC)/final.def \
	  -rd in_files='$(TOP_GDS_CELLS) $(TILE_GDS)' -rd black_boxes=fakeregfile_64x64 \
	  -rd tech_file=$(FABRIC_PNR)/klayout.lyt -rd out_file=$@ \
	  -r flow/top/gds.py > $(FABRIC_PNR)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(FABRIC_PNR)/logs/6_gds.log; exit 1; }

$(FABRIC_950_PNR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(TILE_950_CELL_LEFS) $(MACRO_LEFS) $(TILE_950_LEF) --reference-dir $(FABRIC_950)

$(FABRIC_950)/final.gds: $(FABRIC_950)/final.def $(FABRIC_950_PNR)/klayout.lyt $(TOP_950_GDS_CELLS) $(TILE_950)/final.gds flow/top/gds.py
	klayout -zz -rd design_name=vfa_top -rd in_def=$(FABRIC_950)/final.def \
	  -rd in_files='$(TOP_950_GDS_CELLS) $(TILE_950)/final.gds' -rd black_boxes=fakeregfile_64x64 \
	  -rd tech_file=$(FABRIC_950_PNR)/klayout.lyt -rd out_file=$@ \
	  -r flow/top/gds.py > $(FABRIC_950_PNR)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(FABRIC_950_PNR)/logs/6_gds.log; exit 1; }

fabric-reset-eco: $(FABRIC)/final.def $(FABRIC)/final.gds $(FABRIC_950)/final.def $(FABRIC_950)/final.gds

.PHONY: fabric-reset-eco

# The testbench's reset_fabric run begins with a late power-up (clk starts
# after ahb_hresetn, no CTRL write). With every flop of vfa_top starting at 1
# the clk-side copy of CTRL keeps its power-up value 1F there unless the reset
# reaches it, which a four-state start hides. The self-test runs reset_fabric
# on release 1.2's RTL from both starts: the four-state run must fail first in
# its stopped-clock rounds and the run from ones in its late power-up, each on
# a result.
FABRIC_RESET_CHECKS = $(CHECKS)/fabric_reset
FABRIC_RESET_MODELS := rtl/models/fakeregfile_64x64.sv $(ICG_MODEL)

# $(1) RTL sources, $(2) log, $(3) simulator options
run_fabric_reset = mkdir -p $(dir $(2)) && timeout 600 $(BENCH_SIM) $(3) \
  $(1) $(FABRIC_RESET_MODELS) $(ECO_SRC)/tb/vfa_tb_pkg.sv $(ECO_SRC)/tb/vfa_tb.sv +test=reset_fabric > $(2) 2>&1

fabric-reset-late: $(ECO_SRC)/applied
	@$(call run_fabric_reset,$(ECO_RTL),$(FABRIC_RESET_CHECKS)/ones.log,$(ONES_START_OPTIONS)) \
	  || { grep -m 5 '^ERROR' $(FABRIC_RESET_CHECKS)/ones.log; tail -n 3 $(FABRIC_RESET_CHECKS)/ones.log; \
	       echo "fabric-reset-late: reset_fabric fails with every flop at 1"; exit 1; }
	@grep -h '^test reset_fabric' $(FABRIC_RESET_CHECKS)/ones.log
	@echo "fabric-reset-late: reset_fabric passes with every flop at 1"

FABRIC_RESET_BEFORE = $(addprefix $(ECO_BASE_SRC)/,$(TOP_RTL))

fabric-reset-selftest: $(ECO_SRC)/applied $(ECO_BASE_SRC)/applied
	@for run in 'four:clk stopped' 'ones:late power-up'; do \
	  start=$${run%%:*}; part=$${run#*:}; log=$(FABRIC_RESET_CHECKS)/before_mend_$$start.log; \
	  if [ $$start = ones ]; then options='$(ONES_START_OPTIONS)'; else options=; fi; \
	  if $(call run_fabric_reset,$(FABRIC_RESET_BEFORE),$$log,$$options); then \
	    echo "fabric-reset-selftest: reset_fabric from $$start passes on the RTL before the mend"; exit 1; \
	  fi; \
	  grep -m 1 '^ERROR' $$log | grep -q "^ERROR \[reset_fabric $$part.*: wb_data" \
	    || { echo "fabric-reset-selftest: reset_fabric from $$start fails before the mend, but not first on a result of its $$part part"; \
	         grep -m 3 -e '^ERROR' -e 'BENCH FAIL' $$log; exit 1; }; \
	  grep -q '^BENCH FAIL' $$log \
	    || { echo "fabric-reset-selftest: reset_fabric from $$start before the mend did not reach the end of the run"; exit 1; }; \
	  grep -m 1 '^ERROR' $$log | cut -c 1-160; \
	done
	@echo "fabric-reset-selftest: both runs fail on a result before the mend, as they must"

.PHONY: fabric-reset-late fabric-reset-selftest
