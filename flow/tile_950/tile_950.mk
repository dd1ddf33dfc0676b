# Release 1.3: the 950 MHz grade's tile, release 1.2's routed tile with
# threshold flavours swapped in place (specification, "Release 1.3: a 950 MHz
# speed grade"). The 850 MHz tile's steps and outputs stay as they are.
TILE_950 := $(B)/tile_950
GRADE_VT := R L SL
GRADE_SDC_TILE := constraints/vfa_tile_950.func.sdc
SLVT_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

grade_libs = $(foreach vt,$(GRADE_VT), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_name,$(vt))_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123.lib)
GRADE_LIBS_SS := $(call grade_libs,SS)
GRADE_LIBS_TT := $(call grade_libs,TT)
GRADE_LIBS_FF := $(call grade_libs,FF)

TILE_950_COMMON := flow/tile/settings.tcl flow/tile_950/settings.tcl flow/common/setup.tcl flow/common/vt_swap.tcl $(TOOL_FILES)
# The start's own flavours are read with the layout and the fast one after its
# cells, so that no library cell is without a layout when the design links.
SLVT_LIBS = $(filter %SLVT_$(1)_nldm_211120.lib.gz %SLVT_$(1)_nldm_220122.lib.gz %SLVT_$(1)_nldm_220123.lib,$(call grade_libs,$(1)))
TILE_950_ENV := DESIGN=vfa_tile TILE_DIR=$(TILE_950) SDC_FUNC=$(GRADE_SDC_TILE) \
  LIBS_SS='$(LIBS_SS)' FAST_LIBS='$(LIBS_FF)' SLVT_LEF=$(SLVT_LEF) \
  SLVT_LIBS_SS='$(call SLVT_LIBS,SS)' SLVT_LIBS_FF='$(call SLVT_LIBS,FF)'

.PHONY: tile-950 tile-950-views tile-950-signoff

# threshold flavours by slack on the routed tile, then recovery by slack
$(TILE_950)/swap.sum: $(TILE)/5_final.odb FORCE
	$(call stamp,$< $(TILE_950_COMMON) $(GRADE_SDC_TILE) flow/tile_950/swap.tcl flow/common/report.tcl,$(GRADE_VT))

$(TILE_950)/1_swap.odb: PNR_ALLOW += $(PNR_ALLOW_TWO_CORNERS) $(PNR_ALLOW_ROUTE)
$(TILE_950)/1_swap.odb: $(TILE_950)/swap.sum
	$(call run_pnr,$(TILE_950_ENV) STAGE_IN=$(TILE)/5_final.odb,flow/tile_950/swap.tcl,$(TILE_950)/logs/1_swap.log,$(PNR_CHECKS_FINAL))



# final layout, netlist and parasitics, as for the 850 MHz tile
TILE_950_BACKEND_ENV := DESIGN=vfa_tile TILE_DIR=$(TILE_950) SDC_FUNC=$(GRADE_SDC_TILE) \
  LIBS_SS='$(GRADE_LIBS_SS)' FAST_LIBS='$(GRADE_LIBS_FF)'

$(TILE_950)/final.sum: $(TILE_950)/1_swap.odb FORCE
	$(call stamp,$< $(TILE_950_COMMON) $(GRADE_SDC_TILE) flow/tile/finish.tcl flow/common/report.tcl,$(GRADE_VT))

$(TILE_950)/5_final.odb $(TILE_950)/final.def $(TILE_950)/final.v &: PNR_ALLOW += $(PNR_ALLOW_TWO_CORNERS) $(PNR_ALLOW_ROUTE)
$(TILE_950)/5_final.odb $(TILE_950)/final.def $(TILE_950)/final.v &: $(TILE_950)/final.sum
	$(call run_pnr,$(TILE_950_BACKEND_ENV) STAGE_IN=$(TILE_950)/1_swap.odb,flow/tile/finish.tcl,$(TILE_950)/logs/5_final.log,$(PNR_CHECKS_FINAL))

# views for the top, each corner in a session of its own
TILE_950_VIEWS := $(TILE_950)/vfa_tile.lef $(TILE_950)/vfa_tile.ss.lib $(TILE_950)/vfa_tile.tt.lib $(TILE_950)/vfa_tile.ff.lib
TILE_950_VIEW_ENV := DESIGN=vfa_tile TILE_DIR=$(TILE_950) SDC_FUNC= STAGE_IN=$(TILE_950)/5_final.odb VIEW_PERIOD=1052

$(TILE_950)/views.sum: $(TILE_950)/5_final.odb FORCE
	$(call stamp,$< flow/tile/views.tcl flow/common/setup.tcl $(TOOL_FILES),$(GRADE_VT))

$(TILE_950)/vfa_tile.lef $(TILE_950)/vfa_tile.ss.lib &: $(TILE_950)/views.sum
	$(call run_pnr,$(TILE_950_VIEW_ENV) LIBS_SS='$(GRADE_LIBS_SS)' VIEW_CORNER=ss VIEW_LEF=$(TILE_950)/vfa_tile.lef VIEW_LIB=$(TILE_950)/vfa_tile.ss.lib,flow/tile/views.tcl,$(TILE_950)/logs/views.ss.log,$(PNR_CHECKS_VIEWS))

$(TILE_950)/vfa_tile.tt.lib: $(TILE_950)/views.sum
	$(call run_pnr,$(TILE_950_VIEW_ENV) LIBS_SS='$(GRADE_LIBS_TT)' VIEW_CORNER=tt VIEW_LIB=$@,flow/tile/views.tcl,$(TILE_950)/logs/views.tt.log,$(PNR_CHECKS_VIEWS))

$(TILE_950)/vfa_tile.ff.lib: $(TILE_950)/views.sum
	$(call run_pnr,$(TILE_950_VIEW_ENV) LIBS_SS='$(GRADE_LIBS_FF)' VIEW_CORNER=ff VIEW_LIB=$@,flow/tile/views.tcl,$(TILE_950)/logs/views.ff.log,$(PNR_CHECKS_VIEWS))

tile-950-views: $(TILE_950_VIEWS)

# views with the on-chip variation of the tile's own paths, which the 950 MHz
# top's repair and sign-off read
TILE_950_OCV_VIEWS := $(TILE_950)/vfa_tile.ocv.ss.lib $(TILE_950)/vfa_tile.ocv.tt.lib $(TILE_950)/vfa_tile.ocv.ff.lib

$(TILE_950)/ocv.sum: $(TILE_950)/5_final.odb FORCE
	$(call stamp,$< flow/tile/views.tcl flow/common/setup.tcl $(OCV_SCRIPTS) $(TOOL_FILES),$(GRADE_VT))

$(TILE_950)/vfa_tile.ocv.%.lib: $(TILE_950)/ocv.sum
	$(call ocv_view,$(TILE_950_VIEW_ENV) LIBS_SS='$(GRADE_LIBS_$(call corner_upper,$*))',$*,$(TILE_950),vfa_tile,$@)

# GDS, as for the 850 MHz tile, with the fast flavour's cells
TILE_950_GDS_CELLS := $(foreach vt,$(GRADE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_950_CELL_LEFS := $(foreach vt,$(GRADE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(TILE_950)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(TILE_950_CELL_LEFS) --reference-dir $(TILE_950)

$(TILE_950)/final.gds: $(TILE_950)/final.def $(TILE_950)/klayout.lyt $(TILE_950_GDS_CELLS) flow/common/gds_strip_dates.py
	klayout -zz -rd design_name=vfa_tile -rd in_def=$(TILE_950)/final.def \
	  -rd in_files='$(TILE_950_GDS_CELLS)' -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TILE_950)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_950)/logs/5_gds.log 2>&1 \
	  || { tail -n 20 $(TILE_950)/logs/5_gds.log; exit 1; }
	@if grep -v 'DEF UNITS does not match reader DBU' $(TILE_950)/logs/5_gds.log | grep -q -i -E 'error|warning'; then \
	  grep -i -E 'error|warning' $(TILE_950)/logs/5_gds.log | head -n 20; exit 1; fi
	python3 flow/common/gds_strip_dates.py $@

tile-950: $(TILE_950)/final.gds $(TILE_950_VIEWS) $(TILE_950_OCV_VIEWS)

tile-950-signoff: $(TILE_950)/final.gds $(TILE_950)/final.def $(GRADE_SRC)/applied
	signoff run signoff/vfa_tile_950.toml --out $(B)/signoff/vfa_tile_950
