# Release 1.2: STATUS.IDLE as a functional ECO on release 1.1's routed top
# (specification, "Release 1.2: STATUS.IDLE as a functional ECO").
#
# rtl/ and tb/ stay as at release 1.1; the changes to them are kept as patches,
# which are applied here to copies: release 1.2's in eco/, release 1.5's in
# fabric_reset/. build/eco/src holds them all and serves the checks; the 1.2
# ECO itself is built from build/eco/base/src, with release 1.2's alone.
ECO := $(B)/eco
ECO_SRC := $(ECO)/src
ECO_BASE_SRC := $(ECO)/base/src
ECO_LOCKED_PATCHES := eco/rtl.patch eco/tb.patch
FABRIC_RESET_PATCHES := fabric_reset/rtl.patch fabric_reset/tb.patch
ECO_PATCHES := $(ECO_LOCKED_PATCHES) $(FABRIC_RESET_PATCHES)

# the sources after the patches, which add the fabric reset's synchronizer
ECO_TOP_RTL = $(patsubst rtl/vfa_sync.sv,rtl/vfa_sync.sv rtl/vfa_reset_sync.sv,$(TOP_RTL))
ECO_TOP_SYNTH_RTL = $(patsubst rtl/vfa_sync.sv,rtl/vfa_sync.sv rtl/vfa_reset_sync.sv,$(TOP_SYNTH_RTL))

# copies of rtl/ and tb/ in $(1) with the patches $(2) applied in order
apply_patches = rm -rf $(1)/rtl $(1)/tb && mkdir -p $(1) && cp -r rtl tb $(1)/ && \
  for p in $(2); do patch -s -d $(1) -p1 --fuzz=0 --no-backup-if-mismatch < $$p || exit 1; done && \
  if find $(1) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "$(1): a patch left rejects"; exit 1; fi

$(ECO_SRC)/src.sum: FORCE
	$(call stamp,$(wildcard rtl/*.sv rtl/models/*.sv tb/*) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_SRC)/src.sum
	$(call apply_patches,$(ECO_SRC),$(ECO_PATCHES))
	touch $@

$(ECO_BASE_SRC)/src.sum: FORCE
	$(call stamp,$(wildcard rtl/*.sv rtl/models/*.sv tb/*) $(ECO_LOCKED_PATCHES),)

$(ECO_BASE_SRC)/applied: $(ECO_BASE_SRC)/src.sum
	$(call apply_patches,$(ECO_BASE_SRC),$(ECO_LOCKED_PATCHES))
	touch $@

eco-src: $(ECO_SRC)/applied

.PHONY: eco-src

# release 1.2's RTL synthesised with release 1.1's top settings: the ECO's
# reference netlist, from which the changed cones are taken
ECO_SYNTH := $(ECO)/synth
ECO_SYNTH_RTL = $(addprefix $(ECO_BASE_SRC)/,$(TOP_SYNTH_RTL))

$(ECO_SYNTH)/inputs.sum: $(ECO_BASE_SRC)/applied $(TILE)/vfa_tile.ss.lib FORCE
	$(call stamp,$(ECO_SYNTH_RTL) $(TILE)/vfa_tile.ss.lib constraints/vfa_top.func.sdc flow/common/platform.mk flow/common/vt_mix.py $(TOOL_FILES),$(VT_LIST) $(DONT_USE))

$(ECO_SYNTH)/vfa_top.v: $(ECO_SYNTH)/inputs.sum
	$(call run_synth,vfa_top,$(ECO_SYNTH),constraints/vfa_top.func.sdc,$(ECO_SYNTH_RTL),$(TILE)/vfa_tile.ss.lib,rst_n ahb_hresetn)
	python3 flow/common/vt_mix.py $@ > $(ECO_SYNTH)/vt_mix.txt

eco-synth: $(ECO_SYNTH)/vfa_top.v

.PHONY: eco-synth

# the patch: the changed cones of the ECO's netlist, against the start's
ECO_PNR := $(B)/top_eco/pnr
ECO_FINAL := $(B)/top_eco
ECO_LEFS = $(CELL_LEFS) $(MACRO_LEFS) $(TILE_LEF)

$(ECO_PNR)/patch.tcl: $(ECO_SYNTH)/vfa_top.v $(TOP_FINAL)/final.v flow/eco/cones.py $(TILE_LEF)
	@mkdir -p $(ECO_PNR)/reports
	python3 flow/eco/cones.py --new $(ECO_SYNTH)/vfa_top.v --start $(TOP_FINAL)/final.v --lef $(ECO_LEFS) \
	  --out $@ --report $(ECO_PNR)/reports/cones.txt

# edits on release 1.1's routed top: logic, placement, clocks, scan and global
# routes, each step saved
ECO_ENV := $(TOP_ENV_CORNERS) ECO_DIR=$(ECO_PNR)

$(ECO_PNR)/edit.sum: $(ECO_PNR)/patch.tcl $(TOP_PNR)/5_final.odb $(MACRO_LIB_FF) $(TILE_LIB_FF) FORCE
	$(call stamp,$(ECO_PNR)/patch.tcl $(TOP_PNR)/5_final.odb $(TOP_BLOCKS) $(TILE_LIB_FF) $(MACRO_LIB_FF) $(TOP_SDC) $(TOP_COMMON) flow/top/load.tcl flow/eco/edit.tcl flow/eco/settings.tcl,$(VT_LIST))

$(ECO_PNR)/4_global_route.odb: PNR_THREADS := $(TOP_PNR_THREADS)
$(ECO_PNR)/4_global_route.odb: PNR_ALLOW += $(PNR_ALLOW_TWO_CORNERS)
$(ECO_PNR)/4_global_route.odb: $(ECO_PNR)/edit.sum
	$(call run_pnr,$(ECO_ENV) STAGE_IN=$(TOP_PNR)/5_final.odb ECO_PATCH=$(ECO_PNR)/patch.tcl,flow/eco/edit.tcl,$(ECO_PNR)/logs/4_edit.log,$(PNR_CHECKS_PLACE))

# detailed routes of the new and touched nets
$(ECO_PNR)/route.sum: $(ECO_PNR)/4_global_route.odb FORCE
	$(call stamp,$< $(TOP_BLOCKS) $(TILE_LIB_FF) $(MACRO_LIB_FF) $(TOP_SDC) $(TOP_COMMON) flow/top/load.tcl flow/eco/route.tcl,$(VT_LIST))

$(ECO_PNR)/5_route.odb: PNR_THREADS := $(TOP_PNR_THREADS)
$(ECO_PNR)/5_route.odb: PNR_ALLOW += $(PNR_ALLOW_TWO_CORNERS) $(PNR_ALLOW_ROUTE)
$(ECO_PNR)/5_route.odb: $(ECO_PNR)/route.sum
	$(call run_pnr,$(ECO_ENV) STAGE_IN=$(ECO_PNR)/4_global_route.odb,flow/eco/route.tcl,$(ECO_PNR)/logs/5_route.log,$(PNR_CHECKS_ROUTE))

# fill, and the final layout and netlist where sign-off reads them
$(ECO_PNR)/final.sum: $(ECO_PNR)/5_route.odb FORCE
	$(call stamp,$< $(TOP_BLOCKS) $(TILE_LIB_FF) $(MACRO_LIB_FF) $(TOP_SDC) $(TOP_COMMON) flow/top/load.tcl flow/eco/finish.tcl flow/top/clock_figures.tcl flow/top/report.tcl,$(VT_LIST))

$(ECO_PNR)/6_final.odb $(ECO_FINAL)/final.def $(ECO_FINAL)/final.v &: PNR_THREADS := $(TOP_PNR_THREADS)
$(ECO_PNR)/6_final.odb $(ECO_FINAL)/final.def $(ECO_FINAL)/final.v &: PNR_ALLOW += $(PNR_ALLOW_TWO_CORNERS) $(PNR_ALLOW_ROUTE)
$(ECO_PNR)/6_final.odb $(ECO_FINAL)/final.def $(ECO_FINAL)/final.v &: $(ECO_PNR)/final.sum
	$(call run_pnr,$(ECO_ENV) STAGE_IN=$(ECO_PNR)/5_route.odb FINAL_DEF=$(ECO_FINAL)/final.def FINAL_NETLIST=$(ECO_FINAL)/final.v,flow/eco/finish.tcl,$(ECO_PNR)/logs/6_final.log,$(PNR_CHECKS_FINAL))

$(ECO_PNR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TILE_LEF) --reference-dir $(ECO_FINAL)

$(ECO_FINAL)/final.gds: $(ECO_FINAL)/final.def $(ECO_PNR)/klayout.lyt $(TOP_GDS_CELLS) $(TILE_GDS) flow/top/gds.py
	klayout -zz -rd design_name=vfa_top -rd in_def=$(ECO_FINAL)/final.def \
	  -rd in_files='$(TOP_GDS_CELLS) $(TILE_GDS)' -rd black_boxes=fakeregfile_64x64 \
	  -rd tech_file=$(ECO_PNR)/klayout.lyt -rd out_file=$@ \
	  -r flow/top/gds.py > $(ECO_PNR)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR)/logs/6_gds.log; exit 1; }

eco: $(ECO_FINAL)/final.def $(ECO_FINAL)/final.gds

.PHONY: eco

# Release 1.5's ECO on the 1.2 ECO's routed top gives the 850 MHz top that is
# released (flow/eco/fabric_reset.mk); sign-off, checks, hand-off and pictures
# read it.
FABRIC := $(B)/top_fabric_reset
FABRIC_PNR := $(FABRIC)/pnr
FABRIC_SYNTH := $(ECO)/synth_fabric_reset
FABRIC_SYNTH_RTL = $(addprefix $(ECO_SRC)/,$(ECO_TOP_SYNTH_RTL))

# sign-off of the ECO's top, after the tile's and the start's
eco-signoff: $(FABRIC)/final.def $(FABRIC)/final.gds $(ECO_SRC)/applied $(FABRIC_SYNTH)/vfa_top.v $(TOP_FINAL)/final.def $(TILE_VIEWS) $(TILE_GDS)
	signoff run signoff/vfa_top_eco.toml --out $(B)/signoff/vfa_top_eco

.PHONY: eco-signoff

# the project's own checks on the ECO's top: the patched RTL and bench, the
# routed netlist, layout and sign-off run
ECO_RTL = $(addprefix $(ECO_SRC)/,$(ECO_TOP_RTL))
ECO_CHECKS := $(B)/checks/eco
ECO_CHECK_VARS = CHECKS=$(ECO_CHECKS) CHECK_RTL='$(ECO_RTL)' CHECK_RTL_ROOT=$(ECO_SRC)/ \
  CHECK_SYNTH_RTL='$(FABRIC_SYNTH_RTL)' CHECK_DESIGN=designs/vfa_top_eco.json ROUTED_TOP_NETLIST=$(FABRIC)/final.v \
  FLAT=$(ECO_CHECKS)/flat FLAT_SIGNOFF_TOP=$(B)/signoff/vfa_top_eco FLAT_TOP_DEF=$(FABRIC)/final.def \
  TOP_CHECK_DEF=$(FABRIC)/final.def INPUTS_TOP=$(FABRIC_PNR)/6_final.odb INPUTS_DIR=$(ECO_CHECKS)/inputs \
  BUMPS_DEF=$(FABRIC)/final.def BUMPS_CONFIG=signoff/vfa_top_eco.toml

eco-checks: $(ECO_SRC)/applied $(FABRIC)/final.def
	$(MAKE) eco-bench-selftest fabric-reset-late fabric-reset-selftest
	$(MAKE) xcheck xcheck-selftest scan-routed-top latency latency-selftest flat flat-views flat-selftest \
	  top-check top-check-selftest inputs inputs-selftest bumps-check bumps-check-selftest $(ECO_CHECK_VARS)

.PHONY: eco-checks

# hand-off views of the ECO's top; the tile's are the same files as 1.1's
handoff: $(FABRIC)/final.def $(FABRIC)/final.gds
	$(MAKE) handoff-start HANDOFF=$(B)/handoff TOP_VIEW_SOURCE=$(FABRIC_PNR)/6_final.odb HANDOFF_TOP=$(FABRIC)

.PHONY: handoff

# pictures: the whole top, and the ECO's cells highlighted in the logic column
$(FABRIC_PNR)/eco_top.png: $(FABRIC)/final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen TILE_LEF=$(TILE_LEF) PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=900 \
	  $(OPENROAD) -no_splash -exit flow/top/picture.tcl > $(FABRIC_PNR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(FABRIC_PNR)/logs/picture.log; exit 1; }
	@test -s $@ || { echo "no picture written: $@"; exit 1; }

ECO_PICTURE_AREA := 35 190 85 330

$(FABRIC_PNR)/eco_cells.png: $(FABRIC)/final.def flow/eco/picture.tcl
	QT_QPA_PLATFORM=offscreen TILE_LEF=$(TILE_LEF) PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=500 \
	  PICTURE_AREA='$(ECO_PICTURE_AREA)' PICTURE_CELLS='eco_* fabric_reset_* u_seq.idle* u_ahb.u_sync_idle* u_ahb.u_sync_fabric* u_ahb.fabric_reset_hold* u_ctrl_copy.u_reset_sync_0.hold_meta*' \
	  $(OPENROAD) -no_splash -exit flow/eco/picture.tcl > $(FABRIC_PNR)/logs/picture_cells.log 2>&1 \
	  || { tail -n 20 $(FABRIC_PNR)/logs/picture_cells.log; exit 1; }
	@test -s $@ || { echo "no picture written: $@"; exit 1; }

eco-pictures: $(FABRIC_PNR)/eco_top.png $(FABRIC_PNR)/eco_cells.png

.PHONY: eco-pictures

# the clock schedule and the port slacks of the ECO's top
eco-clock-report: $(FABRIC_PNR)/6_final.odb
	$(MAKE) top-clock-report CLOCK_REPORT_STAGE=$(FABRIC_PNR)/6_final.odb CLOCK_REPORT_DIR=$(FABRIC_PNR)/reports

eco-port-slacks:
	$(MAKE) top-port-slacks PORT_SLACKS_RUN=$(B)/signoff/vfa_top_eco

.PHONY: eco-clock-report eco-port-slacks

# the patched testbench's idle run must fail on release 1.1's RTL, whose
# STATUS has no IDLE bit
ECO_BENCH_SELFTEST := $(ECO_CHECKS)/bench_on_1_1

eco-bench-selftest: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH_SELFTEST)
	@if timeout 600 $(BENCH_SIM) $(TOP_RTL) rtl/models/fakeregfile_64x64.sv $(ICG_MODEL) \
	    $(ECO_SRC)/tb/vfa_tb_pkg.sv $(ECO_SRC)/tb/vfa_tb.sv +test=idle > $(ECO_BENCH_SELFTEST)/idle.log 2>&1; then \
	  echo "eco-bench-selftest: the idle run passes on release 1.1's RTL"; exit 1; \
	fi
	@grep -m 3 'STATUS.IDLE' $(ECO_BENCH_SELFTEST)/idle.log \
	  || { echo "eco-bench-selftest: the idle run fails on release 1.1's RTL, but not on STATUS.IDLE"; tail -n 5 $(ECO_BENCH_SELFTEST)/idle.log; exit 1; }
	@echo "eco-bench-selftest: the idle run fails on release 1.1's RTL, as it must"

.PHONY: eco-bench-selftest
