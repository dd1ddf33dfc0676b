# Release 1.3: the 950 MHz grade's top, release 1.2's routed top with the
# 950 MHz tile's views (specification, "Release 1.3: a 950 MHz speed grade").
TOP_950 := $(B)/top_950
TOP_950_PNR := $(TOP_950)/pnr

# release 1.5's ECO on this top gives the 950 MHz top that is released
# (flow/eco/fabric_reset.mk); sign-off, checks, hand-off and pictures read it
FABRIC_950 := $(B)/top_950_fabric_reset
FABRIC_950_PNR := $(FABRIC_950)/pnr
GRADE_SDC_TOP := constraints/vfa_top_950.func.sdc
TILE_950_LEF := $(TILE_950)/vfa_tile.lef

TOP_950_COMMON := flow/top/settings.tcl flow/top_950/settings.tcl flow/common/setup.tcl flow/common/vt_swap.tcl \
  flow/top/load.tcl flow/top/clock_figures.tcl flow/top/report.tcl $(TOOL_FILES)
TOP_950_BLOCKS := $(TILE_950)/vfa_tile.ocv.ss.lib $(TILE_950)/vfa_tile.ocv.ff.lib $(MACRO_LIB_FF)

# the start's flavours with the layout, the fast one after its cells
TOP_950_SWAP_ENV := DESIGN=vfa_top TOP_DIR=$(TOP_950_PNR) SDC_FUNC=$(GRADE_SDC_TOP) \
  LIBS_SS='$(LIBS_SS) $(MACRO_LIBS) $(TILE_950)/vfa_tile.ocv.ss.lib' \
  LIBS_FF='$(LIBS_FF) $(MACRO_LIB_FF) $(TILE_950)/vfa_tile.ocv.ff.lib' \
  SLVT_LEF=$(SLVT_LEF) SLVT_LIBS_SS='$(call SLVT_LIBS,SS)' SLVT_LIBS_FF='$(call SLVT_LIBS,FF)'

.PHONY: top-950 top-950-signoff

# threshold flavours on the ECO's routed top: the clock trees, then the
# paths by slack, then recovery by slack
$(TOP_950_PNR)/swap.sum: $(ECO_PNR)/6_final.odb $(TOP_950_BLOCKS) FORCE
	$(call stamp,$(ECO_PNR)/6_final.odb $(TOP_950_BLOCKS) $(TOP_950_COMMON) $(GRADE_SDC_TOP) flow/top_950/swap.tcl,$(GRADE_VT))

$(TOP_950_PNR)/1_swap.odb: PNR_THREADS := $(TOP_PNR_THREADS)
$(TOP_950_PNR)/1_swap.odb: PNR_ALLOW += $(PNR_ALLOW_TWO_CORNERS) $(PNR_ALLOW_ROUTE)
$(TOP_950_PNR)/1_swap.odb: $(TOP_950_PNR)/swap.sum
	$(call run_pnr,$(TOP_950_SWAP_ENV) STAGE_IN=$(ECO_PNR)/6_final.odb,flow/top_950/swap.tcl,$(TOP_950_PNR)/logs/1_swap.log,$(PNR_CHECKS_FINAL))

# the hclk root beside its port, then repair, hold included, on extracted
# wires with the routes of what changes
TOP_950_ENV := DESIGN=vfa_top TOP_DIR=$(TOP_950_PNR) SDC_FUNC=$(GRADE_SDC_TOP) \
  LIBS_SS='$(GRADE_LIBS_SS) $(MACRO_LIBS) $(TILE_950)/vfa_tile.ocv.ss.lib' \
  LIBS_FF='$(GRADE_LIBS_FF) $(MACRO_LIB_FF) $(TILE_950)/vfa_tile.ocv.ff.lib'

$(TOP_950_PNR)/repair.sum: $(TOP_950_PNR)/1_swap.odb FORCE
	$(call stamp,$< $(TOP_950_BLOCKS) $(TOP_950_COMMON) $(GRADE_SDC_TOP) flow/top_950/repair.tcl,$(GRADE_VT))

$(TOP_950_PNR)/2_repair.odb: PNR_THREADS := $(TOP_PNR_THREADS)
$(TOP_950_PNR)/2_repair.odb: PNR_ALLOW += $(PNR_ALLOW_TWO_CORNERS) $(PNR_ALLOW_ROUTE) $(PNR_ALLOW_ANTENNA)
$(TOP_950_PNR)/2_repair.odb: $(TOP_950_PNR)/repair.sum
	$(call run_pnr,$(TOP_950_ENV) STAGE_IN=$(TOP_950_PNR)/1_swap.odb,flow/top_950/repair.tcl,$(TOP_950_PNR)/logs/2_repair.log,$(PNR_CHECKS_ROUTE))

# detailed routes of the nets without wires, then fill and the final layout
# and netlist where sign-off reads them, as for the ECO
$(TOP_950_PNR)/route.sum: $(TOP_950_PNR)/2_repair.odb FORCE
	$(call stamp,$< $(TOP_950_BLOCKS) $(TOP_950_COMMON) $(GRADE_SDC_TOP) flow/eco/route.tcl,$(GRADE_VT))

$(TOP_950_PNR)/5_route.odb: PNR_THREADS := $(TOP_PNR_THREADS)
$(TOP_950_PNR)/5_route.odb: PNR_ALLOW += $(PNR_ALLOW_TWO_CORNERS) $(PNR_ALLOW_ROUTE)
$(TOP_950_PNR)/5_route.odb: $(TOP_950_PNR)/route.sum
	$(call run_pnr,$(TOP_950_ENV) ECO_DIR=$(TOP_950_PNR) STAGE_IN=$(TOP_950_PNR)/2_repair.odb,flow/eco/route.tcl,$(TOP_950_PNR)/logs/5_route.log,$(PNR_CHECKS_ROUTE))

$(TOP_950_PNR)/final.sum: $(TOP_950_PNR)/5_route.odb FORCE
	$(call stamp,$< $(TOP_950_BLOCKS) $(TOP_950_COMMON) $(GRADE_SDC_TOP) flow/eco/finish.tcl,$(GRADE_VT))

$(TOP_950_PNR)/6_final.odb $(TOP_950)/final.def $(TOP_950)/final.v &: PNR_THREADS := $(TOP_PNR_THREADS)
$(TOP_950_PNR)/6_final.odb $(TOP_950)/final.def $(TOP_950)/final.v &: PNR_ALLOW += $(PNR_ALLOW_TWO_CORNERS) $(PNR_ALLOW_ROUTE)
$(TOP_950_PNR)/6_final.odb $(TOP_950)/final.def $(TOP_950)/final.v &: $(TOP_950_PNR)/final.sum
	$(call run_pnr,$(TOP_950_ENV) ECO_DIR=$(TOP_950_PNR) GRADE_SETTINGS=flow/top_950/settings.tcl STAGE_IN=$(TOP_950_PNR)/5_route.odb FINAL_DEF=$(TOP_950)/final.def FINAL_NETLIST=$(TOP_950)/final.v,flow/eco/finish.tcl,$(TOP_950_PNR)/logs/6_final.log,$(PNR_CHECKS_FINAL))

# GDS with the 950 MHz tile and the fast flavour's cells
TOP_950_GDS_CELLS := $(TILE_950_GDS_CELLS)

$(TOP_950_PNR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(TILE_950_CELL_LEFS) $(MACRO_LEFS) $(TILE_950_LEF) --reference-dir $(TOP_950)

$(TOP_950)/final.gds: $(TOP_950)/final.def $(TOP_950_PNR)/klayout.lyt $(TOP_950_GDS_CELLS) $(TILE_950)/final.gds flow/top/gds.py
	klayout -zz -rd design_name=vfa_top -rd in_def=$(TOP_950)/final.def \
	  -rd in_files='$(TOP_950_GDS_CELLS) $(TILE_950)/final.gds' -rd black_boxes=fakeregfile_64x64 \
	  -rd tech_file=$(TOP_950_PNR)/klayout.lyt -rd out_file=$@ \
	  -r flow/top/gds.py > $(TOP_950_PNR)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(TOP_950_PNR)/logs/6_gds.log; exit 1; }

top-950: $(TOP_950)/final.def $(TOP_950)/final.gds

# sign-off of the 950 MHz top, after the 950 MHz tile's
top-950-signoff: $(FABRIC_950)/final.def $(FABRIC_950)/final.gds $(GRADE_SRC)/applied $(FABRIC_SYNTH)/vfa_top.v $(TILE_950_OCV_VIEWS) $(TILE_950_LEF) $(TILE_950)/final.gds
	signoff run signoff/vfa_top_950.toml --out $(B)/signoff/vfa_top_950

# hand-off views of the 950 MHz grade, both levels, each corner in a session
# of its own, with the layouts, netlists, parasitics and constraints
HANDOFF_950 := $(B)/handoff_950
TOP_950_VIEW_INPUTS := $(FABRIC_950_PNR)/6_final.odb $(TILE_950_OCV_VIEWS) flow/top/views.tcl flow/common/setup.tcl $(OCV_SCRIPTS) $(TOOL_FILES)
TOP_950_VIEW_ENV := DESIGN=vfa_top SDC_FUNC= STAGE_IN=$(FABRIC_950_PNR)/6_final.odb VIEW_PERIOD=1052 \
  CELL_LEFS='$(TILE_950_CELL_LEFS) $(MACRO_LEFS) $(TILE_950_LEF)'
HANDOFF_950_FILES := vfa_top.gds vfa_top.lef vfa_top.ocv.ss.lib vfa_top.ocv.tt.lib vfa_top.ocv.ff.lib vfa_top.spef vfa_top.v \
  vfa_top.func.sdc vfa_top.shift.sdc vfa_tile.gds vfa_tile.lef vfa_tile.ocv.ss.lib vfa_tile.ocv.tt.lib vfa_tile.ocv.ff.lib \
  vfa_tile.spef vfa_tile.v vfa_tile.func.sdc vfa_tile.shift.sdc

$(HANDOFF_950)/views.sum: $(TOP_950_VIEW_INPUTS) FORCE
	$(call stamp,$(TOP_950_VIEW_INPUTS),$(GRADE_VT))

$(HANDOFF_950)/vfa_top.lef $(HANDOFF_950)/vfa_top.ocv.ss.lib $(HANDOFF_950)/vfa_top.spef &: $(HANDOFF_950)/views.sum
	$(call ocv_view,$(TOP_950_VIEW_ENV) LIBS_SS='$(GRADE_LIBS_SS) $(MACRO_LIBS) $(TILE_950)/vfa_tile.ocv.ss.lib' \
	  VIEW_LEF=$(HANDOFF_950)/vfa_top.lef VIEW_SPEF=$(HANDOFF_950)/vfa_top.spef,ss,$(HANDOFF_950),vfa_top,$(HANDOFF_950)/vfa_top.ocv.ss.lib)

$(HANDOFF_950)/vfa_top.ocv.%.lib: $(HANDOFF_950)/views.sum
	$(call ocv_view,$(TOP_950_VIEW_ENV) LIBS_SS='$(GRADE_LIBS_$(call corner_upper,$*)) $(MACRO_LIBS) $(TILE_950)/vfa_tile.ocv.$*.lib',$*,$(HANDOFF_950),vfa_top,$@)

$(HANDOFF_950)/vfa_top.gds: $(FABRIC_950)/final.gds
$(HANDOFF_950)/vfa_top.v: $(FABRIC_950)/final.v
$(HANDOFF_950)/vfa_tile.gds: $(TILE_950)/final.gds
$(HANDOFF_950)/vfa_tile.lef: $(TILE_950)/vfa_tile.lef
$(HANDOFF_950)/vfa_tile.ocv.ss.lib: $(TILE_950)/vfa_tile.ocv.ss.lib
$(HANDOFF_950)/vfa_tile.ocv.tt.lib: $(TILE_950)/vfa_tile.ocv.tt.lib
$(HANDOFF_950)/vfa_tile.ocv.ff.lib: $(TILE_950)/vfa_tile.ocv.ff.lib
$(HANDOFF_950)/vfa_tile.spef: $(TILE_950)/final.spef
$(HANDOFF_950)/vfa_tile.v: $(TILE_950)/final.v

$(addprefix $(HANDOFF_950)/,vfa_top.gds vfa_top.v vfa_tile.gds vfa_tile.lef \
  vfa_tile.ocv.ss.lib vfa_tile.ocv.tt.lib vfa_tile.ocv.ff.lib vfa_tile.spef vfa_tile.v):
	@mkdir -p $(@D)
	cp $< $@

# constraints that stand alone, as for the 850 MHz grade
HANDOFF_950_TOP_SDC_ENV := STAGE_IN=$(FABRIC_950_PNR)/6_final.odb \
  LIBS_SS='$(GRADE_LIBS_SS) $(MACRO_LIBS) $(TILE_950)/vfa_tile.ocv.ss.lib' \
  LIBS_FF='$(GRADE_LIBS_FF) $(MACRO_LIB_FF) $(TILE_950)/vfa_tile.ocv.ff.lib'
HANDOFF_950_TILE_SDC_ENV := STAGE_IN=$(TILE_950)/5_final.odb LIBS_SS='$(GRADE_LIBS_SS)' LIBS_FF='$(GRADE_LIBS_FF)'

$(HANDOFF_950)/vfa_top.%.sdc $(HANDOFF_950)/vfa_tile.%.sdc: PNR_ALLOW += $(PNR_ALLOW_TWO_CORNERS)

$(HANDOFF_950)/vfa_top.%.sdc: constraints/vfa_top_950.%.sdc $(HANDOFF_950)/vfa_top.spef $(FABRIC_950_PNR)/6_final.odb \
    $(TILE_950)/vfa_tile.ocv.ss.lib $(TILE_950)/vfa_tile.ocv.ff.lib $(MACRO_LIB_FF) flow/common/handoff_sdc.tcl
	$(call handoff_sdc,$(HANDOFF_950_TOP_SDC_ENV),$<,$(HANDOFF_950)/vfa_top.spef,$@)

$(HANDOFF_950)/vfa_tile.%.sdc: constraints/vfa_tile_950.%.sdc $(TILE_950)/final.spef $(TILE_950)/5_final.odb flow/common/handoff_sdc.tcl
	$(call handoff_sdc,$(HANDOFF_950_TILE_SDC_ENV),$<,$(TILE_950)/final.spef,$@)

$(HANDOFF_950)/SHA256SUMS: $(addprefix $(HANDOFF_950)/,$(HANDOFF_950_FILES))
	cd $(HANDOFF_950) && sha256sum $(HANDOFF_950_FILES) > SHA256SUMS

handoff-950: $(HANDOFF_950)/SHA256SUMS

# the clock schedule of the 950 MHz top at each corner alone, and its port
# slacks from its sign-off run
GRADE_CLOCK_REPORTS := $(FABRIC_950_PNR)/reports/clock_schedule.ss.txt $(FABRIC_950_PNR)/reports/clock_schedule.ff.txt

$(GRADE_CLOCK_REPORTS): $(FABRIC_950_PNR)/reports/clock_schedule.%.txt: $(FABRIC_950_PNR)/6_final.odb flow/top/clock_report.tcl FORCE
	$(call run_pnr,$(TOP_950_ENV) CORNER_LIBS='$(call grade_libs,$(if $(filter ss,$*),SS,FF)) $(MACRO_LIBS) $(TILE_950)/vfa_tile.ocv.$*.lib' \
	  LIBS_SS='$(TILE_950)/vfa_tile.ocv.$*.lib' STAGE_IN=$(FABRIC_950_PNR)/6_final.odb REPORT_CORNER=$* REPORT_FILE=$@ \
	  REPORT_INPUT='$(CLOCK_REPORT_INPUT)',flow/top/clock_report.tcl,$(FABRIC_950_PNR)/reports/clock_report.$*.log,$(PNR_CHECKS_VIEWS))

grade-clock-report: $(GRADE_CLOCK_REPORTS)
	cat $^

grade-port-slacks:
	$(MAKE) top-port-slacks PORT_SLACKS_RUN=$(B)/signoff/vfa_top_950

.PHONY: handoff-950 grade-clock-report grade-port-slacks

# pictures of the 950 MHz top and tile
$(FABRIC_950_PNR)/top_950.png: $(FABRIC_950)/final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen CELL_LEFS='$(TILE_950_CELL_LEFS)' TILE_LEF=$(TILE_950_LEF) PICTURE_DEF=$< \
	  PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=900 \
	  $(OPENROAD) -no_splash -exit flow/top/picture.tcl > $(FABRIC_950_PNR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(FABRIC_950_PNR)/logs/picture.log; exit 1; }
	@test -s $@ || { echo "no picture written: $@"; exit 1; }

$(TOP_950_PNR)/tile_950.png: $(TILE_950)/final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen CELL_LEFS='$(TILE_950_CELL_LEFS)' MACRO_LEFS= TILE_LEF= PICTURE_DEF=$< \
	  PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=900 \
	  $(OPENROAD) -no_splash -exit flow/top/picture.tcl > $(TOP_950_PNR)/logs/picture_tile.log 2>&1 \
	  || { tail -n 20 $(TOP_950_PNR)/logs/picture_tile.log; exit 1; }
	@test -s $@ || { echo "no picture written: $@"; exit 1; }

grade-pictures: $(FABRIC_950_PNR)/top_950.png $(TOP_950_PNR)/tile_950.png

.PHONY: grade-pictures

# the project's own checks on the 950 MHz grade's top, as for the ECO's: the
# grade's RTL and bench, the routed netlists of both levels, the top's layout
# and the sign-off runs of both levels, at 1052 ps with the SLVT cells
GRADE_CHECKS := $(B)/checks/top_950
GRADE_BENCH_PLUSARGS := +period_ns=1.052 +hclk_offset_ps=371
GRADE_CHECK_VARS = CHECKS=$(GRADE_CHECKS) CHECK_RTL='$(addprefix $(GRADE_SRC)/,$(ECO_TOP_RTL))' CHECK_RTL_ROOT=$(GRADE_SRC)/ \
  CHECK_SYNTH_RTL='$(addprefix $(GRADE_SRC)/,$(ECO_TOP_SYNTH_RTL))' CHECK_DESIGN=designs/vfa_top_950.json \
  CHECK_LIMITS=signoff/vfa_top_950.limits.toml CHECK_TILE=$(TILE_950) CHECK_CELL_LEFS='$(TILE_950_CELL_LEFS)' \
  CHECK_LIBS_SS='$(GRADE_LIBS_SS)' CHECK_LIBS_FF='$(GRADE_LIBS_FF)' \
  ROUTED_TOP_NETLIST=$(FABRIC_950)/final.v LATENCY_PLUSARGS='$(GRADE_BENCH_PLUSARGS)' \
  FLAT=$(GRADE_CHECKS)/flat FLAT_SETUP_GOAL=10 FLAT_HOLD_GOAL=5 FLAT_TOP_DEF=$(FABRIC_950)/final.def \
  FLAT_TILE_LIB_SS=$(TILE_950)/vfa_tile.ocv.ss.lib FLAT_TILE_LIB_FF=$(TILE_950)/vfa_tile.ocv.ff.lib \
  FLAT_SIGNOFF_TILE=$(B)/signoff/vfa_tile_950 FLAT_SIGNOFF_TOP=$(B)/signoff/vfa_top_950 \
  TOP_CHECK_DEF=$(FABRIC_950)/final.def INPUTS_TOP=$(FABRIC_950_PNR)/6_final.odb INPUTS_DIR=$(GRADE_CHECKS)/inputs \
  BUMPS_DEF=$(FABRIC_950)/final.def BUMPS_CONFIG=signoff/vfa_top_950.toml SELFTEST_DIR=$(GRADE_CHECKS)/selftest

grade-checks: grade-src $(FABRIC_950)/final.def
	$(MAKE) grade-bench-selftest
	$(MAKE) xcheck xcheck-selftest scan-routed-tile scan-routed-top latency latency-selftest flat flat-views flat-selftest \
	  top-check top-check-selftest inputs inputs-selftest bumps-check bumps-check-selftest $(GRADE_CHECK_VARS)

.PHONY: grade-checks
