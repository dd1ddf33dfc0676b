# top layout
TOP_PNR := $(B)/top/pnr
TOP_NETLIST ?= $(SYNTH_TOP)/vfa_top.v
TOP_SDC ?= constraints/vfa_top.func.sdc
TILE_LEF ?= $(TILE)/vfa_tile.lef
TILE_LIB ?= $(TILE)/vfa_tile.ss.lib
TILE_LIB_FF ?= $(TILE)/vfa_tile.ff.lib
TOP_PNR_THREADS := 6
OPENROAD ?= openroad

TOP_COMMON := flow/top/settings.tcl flow/common/setup.tcl $(TOOL_FILES)
TOP_BLOCKS := $(TILE_LEF) $(TILE_LIB)

TOP_ENV := DESIGN=vfa_top TOP_DIR=$(TOP_PNR) SDC_FUNC=$(TOP_SDC) \
  LIBS_SS='$(LIBS_SS) $(MACRO_LIBS) $(TILE_LIB)' \
  CELL_LEFS='$(CELL_LEFS) $(MACRO_LEFS) $(TILE_LEF)'

.PHONY: top-floorplan top-place top-cts top-route top-finish top-signoff top-picture top-clean

$(TOP_PNR)/floorplan.sum: $(TOP_NETLIST) $(TOP_BLOCKS) FORCE
	$(call stamp,$(TOP_NETLIST) $(TOP_BLOCKS) $(TOP_SDC) $(TOP_COMMON) flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl flow/common/scan_swap.tcl,$(VT_LIST))

$(TOP_PNR)/1_floorplan.odb: PNR_THREADS := $(TOP_PNR_THREADS)
$(TOP_PNR)/1_floorplan.odb: $(TOP_PNR)/floorplan.sum
	@rm -f $(TOP_PNR)/reports/pdn_failed_vias.rpt
	$(call run_pnr,$(TOP_ENV) NETLIST=$(TOP_NETLIST),flow/top/floorplan.tcl,$(TOP_PNR)/logs/1_floorplan.log,$(PNR_CHECKS_FLOORPLAN))

top-floorplan: $(TOP_PNR)/1_floorplan.odb

$(TOP_PNR)/place.sum: $(TOP_PNR)/1_floorplan.odb FORCE
	$(call stamp,$< $(TOP_BLOCKS) $(TOP_SDC) $(TOP_COMMON) flow/top/place.tcl flow/top/scan_stitch.tcl flow/common/report.tcl,$(VT_LIST))

$(TOP_PNR)/2_place.odb: PNR_THREADS := $(TOP_PNR_THREADS)
$(TOP_PNR)/2_place.odb: $(TOP_PNR)/place.sum
	$(call run_pnr,$(TOP_ENV) STAGE_IN=$(TOP_PNR)/1_floorplan.odb,flow/top/place.tcl,$(TOP_PNR)/logs/2_place.log,$(PNR_CHECKS_PLACE))

top-place: $(TOP_PNR)/2_place.odb

# clock trees and repair, from here on at the slow and the fast corner. The
# operand buffer macro has one typical view, which each corner reads under a
# library name of its own.
MACRO_LIB_FF := $(TOP_PNR)/fakeregfile_64x64.ff.lib
TOP_ENV_CORNERS := $(TOP_ENV) LIBS_FF='$(LIBS_FF) $(MACRO_LIB_FF) $(TILE_LIB_FF)'

$(MACRO_LIB_FF): $(MACRO_LIBS)
	@mkdir -p $(@D)
	sed '1s/^library(fakeregfile_64x64)/library(fakeregfile_64x64_ff)/' $< > $@
	@grep -q '^library(fakeregfile_64x64_ff)' $@ || { echo "no library line in $<"; exit 1; }

$(TOP_PNR)/cts.sum: $(TOP_PNR)/2_place.odb $(MACRO_LIB_FF) $(TILE_LIB_FF) FORCE
	$(call stamp,$< $(TOP_BLOCKS) $(TILE_LIB_FF) $(MACRO_LIB_FF) $(TOP_SDC) $(TOP_COMMON) flow/top/load.tcl flow/top/cts.tcl flow/top/clock_figures.tcl flow/top/report.tcl,$(VT_LIST))

$(TOP_PNR)/3_cts.odb: PNR_THREADS := $(TOP_PNR_THREADS)
$(TOP_PNR)/3_cts.odb: PNR_ALLOW += $(PNR_ALLOW_TWO_CORNERS)
$(TOP_PNR)/3_cts.odb: $(TOP_PNR)/cts.sum
	$(call run_pnr,$(TOP_ENV_CORNERS) STAGE_IN=$(TOP_PNR)/2_place.odb,flow/top/cts.tcl,$(TOP_PNR)/logs/3_cts.log,$(PNR_CHECKS_CTS))

top-cts: $(TOP_PNR)/3_cts.odb

# global route, repair and detailed route
$(TOP_PNR)/route.sum: $(TOP_PNR)/3_cts.odb $(MACRO_LIB_FF) $(TILE_LIB_FF) FORCE
	$(call stamp,$< $(TOP_BLOCKS) $(TILE_LIB_FF) $(MACRO_LIB_FF) $(TOP_SDC) $(TOP_COMMON) flow/top/load.tcl flow/top/route.tcl flow/top/clock_figures.tcl flow/top/report.tcl,$(VT_LIST))

$(TOP_PNR)/4_route.odb: PNR_THREADS := $(TOP_PNR_THREADS)
$(TOP_PNR)/4_route.odb: PNR_ALLOW += $(PNR_ALLOW_TWO_CORNERS) $(PNR_ALLOW_ROUTE) $(PNR_ALLOW_ANTENNA)
$(TOP_PNR)/4_route.odb: $(TOP_PNR)/route.sum
	$(call run_pnr,$(TOP_ENV_CORNERS) STAGE_IN=$(TOP_PNR)/3_cts.odb,flow/top/route.tcl,$(TOP_PNR)/logs/4_route.log,$(PNR_CHECKS_ROUTE))

top-route: $(TOP_PNR)/4_route.odb

# fill, and the final layout and netlist where sign-off reads them
TOP_FINAL := $(B)/top

$(TOP_PNR)/final.sum: $(TOP_PNR)/4_route.odb $(MACRO_LIB_FF) $(TILE_LIB_FF) FORCE
	$(call stamp,$< $(TOP_BLOCKS) $(TILE_LIB_FF) $(MACRO_LIB_FF) $(TOP_SDC) $(TOP_COMMON) flow/top/load.tcl flow/top/finish.tcl flow/top/clock_figures.tcl flow/top/report.tcl,$(VT_LIST))

$(TOP_PNR)/5_final.odb $(TOP_FINAL)/final.def $(TOP_FINAL)/final.v &: PNR_THREADS := $(TOP_PNR_THREADS)
$(TOP_PNR)/5_final.odb $(TOP_FINAL)/final.def $(TOP_FINAL)/final.v &: PNR_ALLOW += $(PNR_ALLOW_TWO_CORNERS) $(PNR_ALLOW_ROUTE)
$(TOP_PNR)/5_final.odb $(TOP_FINAL)/final.def $(TOP_FINAL)/final.v &: $(TOP_PNR)/final.sum
	$(call run_pnr,$(TOP_ENV_CORNERS) STAGE_IN=$(TOP_PNR)/4_route.odb FINAL_DEF=$(TOP_FINAL)/final.def FINAL_NETLIST=$(TOP_FINAL)/final.v,flow/top/finish.tcl,$(TOP_PNR)/logs/5_final.log,$(PNR_CHECKS_FINAL))

# GDS, streamed by KLayout with the platform's layer map, the cells and the
# tile merged from their own GDS, and the operand buffer macros left as black
# boxes, since the kit has no layout for them. The technology file's LEF
# paths count from the DEF's folder.
TOP_GDS_CELLS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_GDS ?= $(TILE)/final.gds

$(TOP_PNR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TILE_LEF) --reference-dir $(TOP_FINAL)

$(TOP_FINAL)/final.gds: $(TOP_FINAL)/final.def $(TOP_PNR)/klayout.lyt $(TOP_GDS_CELLS) $(TILE_GDS) flow/top/gds.py
	klayout -zz -rd design_name=vfa_top -rd in_def=$(TOP_FINAL)/final.def \
	  -rd in_files='$(TOP_GDS_CELLS) $(TILE_GDS)' -rd black_boxes=fakeregfile_64x64 \
	  -rd tech_file=$(TOP_PNR)/klayout.lyt -rd out_file=$@ \
	  -r flow/top/gds.py > $(TOP_PNR)/logs/5_gds.log 2>&1 \
	  || { tail -n 20 $(TOP_PNR)/logs/5_gds.log; exit 1; }

top-finish: $(TOP_FINAL)/final.def $(TOP_FINAL)/final.gds

TOP_TARGETS := $(TOP_FINAL)/final.def $(TOP_FINAL)/final.gds

# the whole sign-off run of the routed top, after the tile's own
top-signoff: $(TOP_FINAL)/final.def $(TOP_FINAL)/final.gds $(TILE_VIEWS) $(TILE_GDS)
	signoff run signoff/vfa_top.toml --out $(B)/signoff/vfa_top

# hand-off views of the routed top, each corner in a session of its own so
# that no corner's delays leak into another, with the layout, the netlists,
# the parasitics and the constraints beside them
HANDOFF ?= $(B)/handoff_start
TOP_VIEW_SOURCE ?= $(TOP_PNR)/5_final.odb
HANDOFF_TOP ?= $(TOP_FINAL)
TOP_VIEW_INPUTS := $(TOP_VIEW_SOURCE) $(TILE_LEF) $(TILE_OCV_VIEWS) flow/top/views.tcl flow/common/setup.tcl $(OCV_SCRIPTS) $(TOOL_FILES)
TOP_VIEW_ENV := DESIGN=vfa_top SDC_FUNC= STAGE_IN=$(TOP_VIEW_SOURCE) CELL_LEFS='$(CELL_LEFS) $(MACRO_LEFS) $(TILE_LEF)'
HANDOFF_FILES := vfa_top.gds vfa_top.lef vfa_top.ocv.ss.lib vfa_top.ocv.tt.lib vfa_top.ocv.ff.lib vfa_top.spef vfa_top.v \
  vfa_top.func.sdc vfa_top.shift.sdc vfa_tile.gds vfa_tile.lef vfa_tile.ocv.ss.lib vfa_tile.ocv.tt.lib vfa_tile.ocv.ff.lib \
  vfa_tile.spef vfa_tile.v vfa_tile.func.sdc vfa_tile.shift.sdc

$(HANDOFF)/views.sum: $(TOP_VIEW_INPUTS) FORCE
	$(call stamp,$(TOP_VIEW_INPUTS),$(VT_LIST))

$(HANDOFF)/vfa_top.lef $(HANDOFF)/vfa_top.ocv.ss.lib $(HANDOFF)/vfa_top.spef &: $(HANDOFF)/views.sum
	$(call ocv_view,$(TOP_VIEW_ENV) LIBS_SS='$(LIBS_SS) $(MACRO_LIBS) $(TILE)/vfa_tile.ocv.ss.lib' \
	  VIEW_LEF=$(HANDOFF)/vfa_top.lef VIEW_SPEF=$(HANDOFF)/vfa_top.spef,ss,$(HANDOFF),vfa_top,$(HANDOFF)/vfa_top.ocv.ss.lib)

$(HANDOFF)/vfa_top.ocv.%.lib: $(HANDOFF)/views.sum
	$(call ocv_view,$(TOP_VIEW_ENV) LIBS_SS='$(LIBS_$(call corner_upper,$*)) $(MACRO_LIBS) $(TILE)/vfa_tile.ocv.$*.lib',$*,$(HANDOFF),vfa_top,$@)

$(HANDOFF)/vfa_top.gds: $(HANDOFF_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/vfa_top.v: $(HANDOFF_TOP)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/vfa_tile.gds: $(TILE_GDS)
$(HANDOFF)/vfa_tile.lef: $(TILE_LEF)
$(HANDOFF)/vfa_tile.v: $(TILE)/final.v
$(HANDOFF)/vfa_tile.spef: $(TILE)/final.spef

$(addprefix $(HANDOFF)/,vfa_tile.gds vfa_tile.lef vfa_tile.v vfa_tile.spef):
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/vfa_tile.ocv.%.lib: $(TILE)/vfa_tile.ocv.%.lib
	@mkdir -p $(@D)
	cp $< $@

# Constraints that stand alone, without the sign-off procedures: the
# project's, read after the tree on the routed layout and its hand-off
# parasitics, written with each port delay counted from its reference
# register, which in shift mode no clock gate may feed. $(1) environment,
# $(2) constraints, $(3) parasitics, $(4) output
handoff_sdc = $(call run_pnr,$(1) HANDOFF_SDC_IN=$(2) HANDOFF_SPEF=$(3) HANDOFF_SDC_OUT=$(4) \
  HANDOFF_REFERENCE=$(if $(filter %.shift.sdc,$(4)),ungated,flow),flow/common/handoff_sdc.tcl,$(dir $(4))logs/$(notdir $(4)).log,$(PNR_CHECKS_VIEWS))

HANDOFF_TOP_SDC_ENV = STAGE_IN=$(TOP_VIEW_SOURCE) \
  LIBS_SS='$(LIBS_SS) $(MACRO_LIBS) $(TILE)/vfa_tile.ocv.ss.lib' LIBS_FF='$(LIBS_FF) $(MACRO_LIB_FF) $(TILE)/vfa_tile.ocv.ff.lib'
HANDOFF_TILE_SDC_ENV := STAGE_IN=$(TILE)/5_final.odb LIBS_SS='$(LIBS_SS)' LIBS_FF='$(LIBS_FF)'

$(HANDOFF)/vfa_top.%.sdc $(HANDOFF)/vfa_tile.%.sdc: PNR_ALLOW += $(PNR_ALLOW_TWO_CORNERS)

$(HANDOFF)/vfa_top.%.sdc: constraints/vfa_top.%.sdc $(HANDOFF)/vfa_top.spef $(TOP_VIEW_SOURCE) \
    $(TILE)/vfa_tile.ocv.ss.lib $(TILE)/vfa_tile.ocv.ff.lib $(MACRO_LIB_FF) flow/common/handoff_sdc.tcl
	$(call handoff_sdc,$(HANDOFF_TOP_SDC_ENV),$<,$(HANDOFF)/vfa_top.spef,$@)

$(HANDOFF)/vfa_tile.%.sdc: constraints/vfa_tile.%.sdc $(TILE)/final.spef $(TILE)/5_final.odb flow/common/handoff_sdc.tcl
	$(call handoff_sdc,$(HANDOFF_TILE_SDC_ENV),$<,$(TILE)/final.spef,$@)

# the views and a list of their checksums
$(HANDOFF)/SHA256SUMS: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) > SHA256SUMS

# release 1.1's views, from the ECO's start; make handoff writes the ECO's
handoff-start: $(HANDOFF)/SHA256SUMS

.PHONY: handoff-start

# layout pictures
$(TOP_PNR)/%.png: $(TOP_PNR)/%.odb flow/top/picture.tcl
	@rm -f $@
	QT_QPA_PLATFORM=offscreen TILE_LEF=$(TILE_LEF) PICTURE_DEF=$(TOP_PNR)/$*.def \
	  PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=900 \
	  $(OPENROAD) -no_splash -exit flow/top/picture.tcl > $(TOP_PNR)/logs/$*.picture.log 2>&1 \
	  || { tail -n 20 $(TOP_PNR)/logs/$*.picture.log; exit 1; }
	@test -s $@ || { echo "no picture written: $@"; exit 1; }

top-picture: $(TOP_PNR)/1_floorplan.png $(TOP_PNR)/2_place.png

top-clean:
	rm -rf $(TOP_PNR)/*.sum $(TOP_PNR)/[1-5]_*.* $(TOP_PNR)/logs $(TOP_PNR)/reports $(TOP_PNR)/klayout.lyt
	rm -f $(TOP_FINAL)/final.def $(TOP_FINAL)/final.v $(TOP_FINAL)/final.gds

# clock schedule of the routed top at each corner alone: register groups
# against the mean arrival, tile and macro clock pins, repair buffers and the
# hold paths of the operand inputs
CLOCK_REPORT_STAGE ?= $(TOP_PNR)/5_final.odb
CLOCK_REPORT_DIR ?= $(TOP_PNR)/reports
CLOCK_REPORT_INPUT ?= iss_src_a[100]

top-clock-report: $(CLOCK_REPORT_DIR)/clock_schedule.ss.txt $(CLOCK_REPORT_DIR)/clock_schedule.ff.txt
	cat $^

$(CLOCK_REPORT_DIR)/clock_schedule.%.txt: $(CLOCK_REPORT_STAGE) flow/top/clock_report.tcl FORCE
	$(call run_pnr,$(TOP_ENV) CORNER_LIBS='$(call corner_libs,$(if $(filter ss,$*),SS,FF)) $(MACRO_LIBS) $(TILE)/vfa_tile.$*.lib' \
	  LIBS_SS='$(TILE)/vfa_tile.$*.lib' STAGE_IN=$(CLOCK_REPORT_STAGE) REPORT_CORNER=$* REPORT_FILE=$@ \
	  REPORT_INPUT='$(CLOCK_REPORT_INPUT)',flow/top/clock_report.tcl,$(CLOCK_REPORT_DIR)/clock_report.$*.log,$(PNR_CHECKS_VIEWS))

.PHONY: top-clock-report

# worst setup at SS and hold at FF of each interface, from the top's full
# sign-off run, for the port budget table of the integration notes
PORT_SLACKS_RUN ?= $(B)/signoff/vfa_top

top-port-slacks: FORCE
	python3 flow/top/port_slacks.py $(PORT_SLACKS_RUN)

.PHONY: top-port-slacks
