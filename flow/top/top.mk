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

.PHONY: top-floorplan top-place top-cts top-route top-finish top-picture top-clean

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

# clock trees and repair, from here on at the slow and the fast corner
TOP_ENV_CORNERS := $(TOP_ENV) LIBS_FF='$(LIBS_FF) $(MACRO_LIBS) $(TILE_LIB_FF)'

$(TOP_PNR)/cts.sum: $(TOP_PNR)/2_place.odb FORCE
	$(call stamp,$< $(TOP_BLOCKS) $(TILE_LIB_FF) $(TOP_SDC) $(TOP_COMMON) flow/top/load.tcl flow/top/cts.tcl flow/common/report.tcl,$(VT_LIST))

$(TOP_PNR)/3_cts.odb: PNR_THREADS := $(TOP_PNR_THREADS)
$(TOP_PNR)/3_cts.odb: $(TOP_PNR)/cts.sum
	$(call run_pnr,$(TOP_ENV_CORNERS) STAGE_IN=$(TOP_PNR)/2_place.odb,flow/top/cts.tcl,$(TOP_PNR)/logs/3_cts.log,$(PNR_CHECKS_CTS))

top-cts: $(TOP_PNR)/3_cts.odb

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
	rm -rf $(TOP_PNR)/*.sum $(TOP_PNR)/1_floorplan.* $(TOP_PNR)/2_place.* $(TOP_PNR)/logs $(TOP_PNR)/reports
