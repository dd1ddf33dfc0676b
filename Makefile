SHELL := /bin/bash
.DELETE_ON_ERROR:

B := build

include flow/common/platform.mk
include tools/tools.mk
include flow/common/ocv.mk

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,designs/vfa_tile.json)
TOP_RTL = $(call design_files,design.json)

# A stage reruns when the content of its inputs changes, not their dates: each
# stamp holds a sum of its inputs and is rewritten only when that sum moves.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all tile tile-synth tile-floorplan tile-place tile-views tile-early tile-check tile-equiv top-synth top-early top-check clean FORCE
.DEFAULT_GOAL := all

SYNTH_TILE := $(B)/synth/vfa_tile
SYNTH_TOP := $(B)/synth/vfa_top
TILE := $(B)/tile

# synthesis, the top with the tile as a hardened block: its timing view
# stands for the tile's own sources
TOP_SYNTH_RTL = $(filter-out $(filter-out rtl/vfa_pkg.sv rtl/vfa_clock_gate.sv,$(TILE_RTL)),$(TOP_RTL))

$(SYNTH_TILE)/inputs.sum: FORCE
	$(call stamp,$(TILE_RTL) constraints/vfa_tile.func.sdc flow/common/platform.mk flow/common/vt_mix.py $(TOOL_FILES),$(VT_LIST) $(DONT_USE))

$(SYNTH_TILE)/vfa_tile.v: $(SYNTH_TILE)/inputs.sum
	$(call run_synth,vfa_tile,$(SYNTH_TILE),constraints/vfa_tile.func.sdc,$(TILE_RTL),,rst_n)
	python3 flow/common/vt_mix.py $@ > $(SYNTH_TILE)/vt_mix.txt

tile-synth: $(SYNTH_TILE)/vfa_tile.v

$(SYNTH_TOP)/inputs.sum: $(TILE)/vfa_tile.ss.lib FORCE
	$(call stamp,$(TOP_SYNTH_RTL) $(TILE)/vfa_tile.ss.lib constraints/vfa_top.func.sdc flow/common/platform.mk flow/common/vt_mix.py $(TOOL_FILES),$(VT_LIST) $(DONT_USE))

$(SYNTH_TOP)/vfa_top.v: $(SYNTH_TOP)/inputs.sum
	$(call run_synth,vfa_top,$(SYNTH_TOP),constraints/vfa_top.func.sdc,$(TOP_SYNTH_RTL),$(TILE)/vfa_tile.ss.lib,rst_n ahb_hresetn)
	python3 flow/common/vt_mix.py $@ > $(SYNTH_TOP)/vt_mix.txt

top-synth: $(SYNTH_TOP)/vfa_top.v

# tile layout
TILE_COMMON := flow/tile/settings.tcl flow/common/setup.tcl $(TOOL_FILES)

TILE_ENV := DESIGN=vfa_tile TILE_DIR=$(TILE) SDC_FUNC=constraints/vfa_tile.func.sdc LIBS_SS='$(LIBS_SS)'

$(TILE)/floorplan.sum: $(SYNTH_TILE)/vfa_tile.v FORCE
	$(call stamp,$< $(TILE_COMMON) constraints/vfa_tile.func.sdc flow/tile/floorplan.tcl flow/tile/pdn.tcl flow/common/scan_swap.tcl,$(VT_LIST))

$(TILE)/1_floorplan.odb: $(TILE)/floorplan.sum
	$(call run_pnr,$(TILE_ENV) NETLIST=$(SYNTH_TILE)/vfa_tile.v,flow/tile/floorplan.tcl,$(TILE)/logs/1_floorplan.log,$(PNR_CHECKS_FLOORPLAN))

tile-floorplan: $(TILE)/1_floorplan.odb

$(TILE)/place.sum: $(TILE)/1_floorplan.odb FORCE
	$(call stamp,$< $(TILE_COMMON) constraints/vfa_tile.func.sdc flow/tile/place.tcl flow/common/scan_stitch.tcl flow/common/report.tcl,$(VT_LIST))

$(TILE)/2_place.odb: $(TILE)/place.sum
	$(call run_pnr,$(TILE_ENV) STAGE_IN=$(TILE)/1_floorplan.odb,flow/tile/place.tcl,$(TILE)/logs/2_place.log,$(PNR_CHECKS_PLACE))

tile-place: $(TILE)/2_place.odb

# abstract and timing views for the top, from the latest tile stage, each
# corner in a session of its own so that no corner's delays leak into another
TILE_VIEW_SOURCE ?= $(TILE)/5_final.odb
TILE_VIEWS := $(TILE)/vfa_tile.lef $(TILE)/vfa_tile.ss.lib $(TILE)/vfa_tile.tt.lib $(TILE)/vfa_tile.ff.lib

$(TILE)/views.sum: $(TILE_VIEW_SOURCE) FORCE
	$(call stamp,$< flow/tile/views.tcl flow/common/setup.tcl $(TOOL_FILES),$(VT_LIST))

$(TILE)/vfa_tile.lef $(TILE)/vfa_tile.ss.lib &: $(TILE)/views.sum
	$(call run_pnr,$(TILE_ENV) SDC_FUNC= STAGE_IN=$(TILE_VIEW_SOURCE) VIEW_CORNER=ss VIEW_LEF=$(TILE)/vfa_tile.lef VIEW_LIB=$(TILE)/vfa_tile.ss.lib,flow/tile/views.tcl,$(TILE)/logs/views.ss.log,$(PNR_CHECKS_VIEWS))

$(TILE)/vfa_tile.tt.lib: $(TILE)/views.sum
	$(call run_pnr,$(TILE_ENV) SDC_FUNC= CORNER_LIBS='$(LIBS_TT)' STAGE_IN=$(TILE_VIEW_SOURCE) VIEW_CORNER=tt VIEW_LIB=$@,flow/tile/views.tcl,$(TILE)/logs/views.tt.log,$(PNR_CHECKS_VIEWS))

$(TILE)/vfa_tile.ff.lib: $(TILE)/views.sum
	$(call run_pnr,$(TILE_ENV) SDC_FUNC= CORNER_LIBS='$(LIBS_FF)' STAGE_IN=$(TILE_VIEW_SOURCE) VIEW_CORNER=ff VIEW_LIB=$@,flow/tile/views.tcl,$(TILE)/logs/views.ff.log,$(PNR_CHECKS_VIEWS))

tile-views: $(TILE_VIEWS)

# views with the on-chip variation of the tile's own paths, for the hand-off
# and the comparison with flat timing; the 850 MHz top keeps reading the above
TILE_OCV_VIEWS := $(TILE)/vfa_tile.ocv.ss.lib $(TILE)/vfa_tile.ocv.tt.lib $(TILE)/vfa_tile.ocv.ff.lib

$(TILE)/ocv.sum: $(TILE_VIEW_SOURCE) FORCE
	$(call stamp,$< flow/tile/views.tcl flow/common/setup.tcl $(OCV_SCRIPTS) $(TOOL_FILES),$(VT_LIST))

$(TILE)/vfa_tile.ocv.%.lib: $(TILE)/ocv.sum
	$(call ocv_view,$(TILE_ENV) SDC_FUNC= STAGE_IN=$(TILE_VIEW_SOURCE) $(if $(filter-out ss,$*),CORNER_LIBS='$(LIBS_$(call corner_upper,$*))'),$*,$(TILE),vfa_tile,$@)

tile-ocv-views: $(TILE_OCV_VIEWS)

.PHONY: tile-ocv-views

# early sign-off and floorplan check of the placed tile
TILE_EARLY_INPUTS := signoff/vfa_tile.toml signoff/vfa_tile.limits.toml designs/vfa_tile.json constraints/vfa_tile.func.sdc constraints/vfa_tile.shift.sdc

$(B)/signoff/tile.early.sum: $(TILE)/2_place.odb FORCE
	$(call stamp,$(TILE)/2_place.def $(TILE_EARLY_INPUTS),)

$(B)/signoff/tile.early/report.json: $(B)/signoff/tile.early.sum
	signoff run signoff/vfa_tile.toml --early $(TILE)/2_place.def --out $(B)/signoff/tile.early

tile-early: $(B)/signoff/tile.early/report.json

# the placed netlist, scan included, against the RTL
TILE_EQUIV := $(realpath $(B))/tile/equiv

$(TILE)/equiv.sum: $(TILE)/2_place.odb $(SYNTH_TILE)/vfa_tile.v FORCE
	$(call stamp,$(TILE)/2_place.v $(TILE_RTL) $(TOOL_FILES),$(LIBS_SS))

$(TILE)/equiv.pass: $(TILE)/equiv.sum
	$(call run_equiv,$(TILE_EQUIV),vfa_tile,$(abspath $(TILE_RTL)),$(TILE)/2_place.v,$(SYNTH_TILE)/stages,clk,scan_en:0,scan_out)
	cp $(TILE_EQUIV)/report.json $@

tile-equiv: $(TILE)/equiv.pass

# the equivalence check must find a placed netlist with one AND gate turned
# into an OR gate different from the RTL
TILE_EQUIV_BAD := $(realpath $(B))/ci/equiv_bad

tile-equiv-selftest: $(TILE)/2_place.odb
	@mkdir -p $(B)/ci
	sed '0,/^ *AND2x2_ASAP7_75t_R /s//  OR2x2_ASAP7_75t_R /' $(TILE)/2_place.v > $(B)/ci/equiv_bad.v
	@if cmp -s $(TILE)/2_place.v $(B)/ci/equiv_bad.v; then echo "tile-equiv-selftest: no AND gate to turn"; exit 1; fi
	@if ( $(call run_equiv,$(TILE_EQUIV_BAD),vfa_tile,$(abspath $(TILE_RTL)),$(abspath $(B))/ci/equiv_bad.v,$(SYNTH_TILE)/stages,clk,scan_en:0,scan_out) ) > $(B)/ci/equiv_bad.log 2>&1; then \
	  echo "tile-equiv-selftest: the equivalence check passes a netlist with an OR gate for an AND gate"; exit 1; \
	fi
	@$(call equiv_found_difference,$(TILE_EQUIV_BAD)) \
	  || { echo "tile-equiv-selftest: the check failed, but not with a difference"; tail -n 5 $(B)/ci/equiv_bad.log; exit 1; }
	@echo "tile-equiv-selftest: the equivalence check finds the OR gate, as it must"

.PHONY: tile-equiv-selftest

tile: tile-check tile-early tile-views tile-equiv

tile-check: $(TILE)/2_place.odb
	python3 flow/check_floorplan.py --def $(TILE)/2_place.def --settings flow/tile/settings.tcl \
	  --limits signoff/vfa_tile.limits.toml --prefix tile --lef $(TECH_LEF) $(CELL_LEFS)

# the top's layout stages, which name their own targets in TOP_TARGETS, the
# project's own checks, and release 1.2's ECO on the routed top
-include flow/tile/backend.mk
-include flow/top/top.mk
include tests/checks.mk
include tests/flat.mk
include flow/units.mk
include flow/eco/eco.mk
include grade_950/grade.mk
include flow/tile_950/tile_950.mk
include flow/top_950/top_950.mk
include flow/eco/fabric_reset.mk
include tests/views.mk
include tests/handoff_sdc.mk

all: tile top-synth top-early $(TOP_TARGETS) eco tile-950 top-950 fabric-reset-eco

# the top's placed layout against its floorplan and scan settings
TOP_CHECK = python3 flow/check_floorplan.py --limits $(CHECK_LIMITS) --prefix top \
  --lef $(TECH_LEF) $(CHECK_CELL_LEFS) $(MACRO_LEFS) $(CHECK_TILE)/vfa_tile.lef

TOP_CHECK_DEF ?= $(TOP_PNR)/2_place.def

top-check: $(TOP_PNR)/2_place.odb
	$(TOP_CHECK) --def $(TOP_CHECK_DEF) --settings flow/top/settings.tcl

# early sign-off of the top, on its synthesized netlist until its layout stage
# names a placed DEF here
TOP_EARLY_INPUT ?= $(SYNTH_TOP)/vfa_top.v

TOP_EARLY_INPUTS := signoff/vfa_top.toml signoff/vfa_top.limits.toml design.json constraints/vfa_top.func.sdc constraints/vfa_top.shift.sdc

$(B)/signoff/top.early.sum: $(TOP_EARLY_INPUT) $(TILE_VIEWS) FORCE
	$(call stamp,$(TOP_EARLY_INPUT) $(TILE_VIEWS) $(TOP_EARLY_INPUTS),)

$(B)/signoff/top.early/report.json: $(B)/signoff/top.early.sum
	signoff run signoff/vfa_top.toml --early $(TOP_EARLY_INPUT) --out $(B)/signoff/top.early

top-early: $(B)/signoff/top.early/report.json

# the floorplan check must fail on a settings file that routes the tile above M5
check-selftest: $(TILE)/2_place.odb
	@mkdir -p $(B)/ci
	sed 's/^set tile_route_top M5$$/set tile_route_top M6/' flow/tile/settings.tcl > $(B)/ci/settings_bad.tcl
	@if python3 flow/check_floorplan.py --def $(TILE)/2_place.def --settings $(B)/ci/settings_bad.tcl \
	  --limits signoff/vfa_tile.limits.toml --prefix tile --lef $(TECH_LEF) $(CELL_LEFS) > $(B)/ci/check_bad.log 2>&1; then \
	  echo "check-selftest: the floorplan check passes a tile routed to M6"; exit 1; \
	fi
	@echo "check-selftest: the floorplan check fails on a tile routed to M6, as it must"

# broken copies for the top's self-tests
SELFTEST_DIR ?= $(B)/ci

# the top's floorplan check must fail on a channel limit of 5 um between the
# tiles and on an operand buffer macro turned R0
top-check-selftest: $(TOP_PNR)/2_place.odb
	@mkdir -p $(SELFTEST_DIR)
	sed 's/^set top_tile_channel_max .*/set top_tile_channel_max 5.0/' flow/top/settings.tcl > $(SELFTEST_DIR)/top_settings_channel.tcl
	@if $(TOP_CHECK) --def $(TOP_CHECK_DEF) --settings $(SELFTEST_DIR)/top_settings_channel.tcl > $(SELFTEST_DIR)/top_check_channel.log 2>&1; then \
	  echo "top-check-selftest: the floorplan check passes tile channels of 5 um at most"; exit 1; \
	fi
	@grep -q '^FAIL  tile channels' $(SELFTEST_DIR)/top_check_channel.log \
	  || { echo "top-check-selftest: with a 5 um channel limit the check fails, but not on the tile channels"; exit 1; }
	sed '0,/fakeregfile_64x64 + FIXED \(.*\) FN ;/s//fakeregfile_64x64 + FIXED \1 N ;/' $(TOP_CHECK_DEF) > $(SELFTEST_DIR)/top_macro_r0.def
	@if cmp -s $(TOP_CHECK_DEF) $(SELFTEST_DIR)/top_macro_r0.def; then echo "top-check-selftest: no mirrored macro to turn"; exit 1; fi
	@if $(TOP_CHECK) --def $(SELFTEST_DIR)/top_macro_r0.def --settings flow/top/settings.tcl > $(SELFTEST_DIR)/top_check_r0.log 2>&1; then \
	  echo "top-check-selftest: the floorplan check passes an operand buffer macro in R0"; exit 1; \
	fi
	@grep -q '^FAIL  macro orientation' $(SELFTEST_DIR)/top_check_r0.log \
	  || { echo "top-check-selftest: with a macro in R0 the check fails, but not on the macro orientation"; exit 1; }
	@echo "top-check-selftest: the floorplan check fails on 5 um tile channels and on a macro in R0, as it must"

# every signal input of a cell, macro or tile is driven, the fold inputs of
# lanes 4 to 7 by tie cells; CI reads the placed levels, sign-off the routed
INPUTS_STAGE ?= 5_final
INPUTS_OPEN := u_tile_4/fold_in_data[0]
INPUTS_UNDRIVEN := u_tile_7/fold_in_act[0]

INPUTS_TOP ?= $(TOP_PNR)/$(INPUTS_STAGE).odb
INPUTS_DIR ?= $(B)/checks/inputs

inputs: $(CHECK_TILE)/$(INPUTS_STAGE).odb $(INPUTS_TOP)
	$(call run_pnr,STAGE_IN=$(CHECK_TILE)/$(INPUTS_STAGE).odb,flow/check_inputs.tcl,$(INPUTS_DIR)/tile.log,)
	$(call run_pnr,STAGE_IN=$(INPUTS_TOP),flow/check_inputs.tcl,$(INPUTS_DIR)/top.log,)
	@grep -h '^inputs checked' $(INPUTS_DIR)/tile.log $(INPUTS_DIR)/top.log

# the input check must fail on an open tile input and on a tie cell taken off
inputs-selftest: $(INPUTS_TOP)
	@mkdir -p $(INPUTS_DIR)
	@if $(call run_pnr_status,STAGE_IN=$(INPUTS_TOP) OPEN_PIN='$(INPUTS_OPEN)',flow/check_inputs.tcl,$(INPUTS_DIR)/open.log); then \
	  echo "inputs-selftest: the input check passes an open $(INPUTS_OPEN)"; exit 1; \
	fi
	@grep -qF 'FAIL  open input $(INPUTS_OPEN)' $(INPUTS_DIR)/open.log \
	  || { echo "inputs-selftest: the input check fails, but not on $(INPUTS_OPEN)"; exit 1; }
	@if $(call run_pnr_status,STAGE_IN=$(INPUTS_TOP) UNDRIVE_PIN='$(INPUTS_UNDRIVEN)',flow/check_inputs.tcl,$(INPUTS_DIR)/undriven.log); then \
	  echo "inputs-selftest: the input check passes an undriven $(INPUTS_UNDRIVEN)"; exit 1; \
	fi
	@grep -qF 'FAIL  undriven input $(INPUTS_UNDRIVEN)' $(INPUTS_DIR)/undriven.log \
	  || { echo "inputs-selftest: the input check fails, but not on $(INPUTS_UNDRIVEN)"; exit 1; }
	@echo "inputs-selftest: the input check fails on an open and on an undriven tile input, as it must"

.PHONY: inputs inputs-selftest

# the bump table pasted into the top's sign-off configuration against the
# bumps over the layout's straps; CI reads the placed top, sign-off the routed
BUMPS_DEF ?= $(TOP_FINAL)/final.def
BUMPS_CONFIG ?= signoff/vfa_top.toml

bumps-check: $(BUMPS_DEF)
	python3 flow/top/bumps.py $(BUMPS_DEF) --check $(BUMPS_CONFIG)

# the check must fail on a table with one feed point moved
bumps-check-selftest: $(BUMPS_DEF)
	@mkdir -p $(SELFTEST_DIR)
	sed '0,/\["M9", \([0-9.]*\), \([0-9]*\.[0-9][0-9]\)[0-9]\]/s//["M9", \1, \29]/' $(BUMPS_CONFIG) > $(SELFTEST_DIR)/vfa_top_moved.toml
	@if cmp -s $(BUMPS_CONFIG) $(SELFTEST_DIR)/vfa_top_moved.toml; then echo "bumps-check-selftest: no feed point to move"; exit 1; fi
	@if python3 flow/top/bumps.py $(BUMPS_DEF) --check $(SELFTEST_DIR)/vfa_top_moved.toml; then \
	  echo "bumps-check-selftest: the bump check passes a moved feed point"; exit 1; \
	fi
	@echo "bumps-check-selftest: the bump check fails on a moved feed point, as it must"

.PHONY: bumps-check bumps-check-selftest

# every level to GDS and its whole sign-off run, each tile ahead of its top
# since the top's levels check reads the tile's verdict: the 850 MHz tile,
# release 1.1's top, which is the ECO's start, the ECO's top, then the 950 MHz
# tile and top; the project's own checks judge both grades' tops, flat timing
# included, and the hand-off views of both grades against flat timing
signoff:
	$(MAKE) tile-signoff
	$(MAKE) top-signoff
	$(MAKE) eco-signoff
	$(MAKE) tile-950-signoff
	$(MAKE) top-950-signoff
	$(MAKE) scan scan-selftest scan-routed-tile formal formal-selftest
	$(MAKE) eco-checks
	$(MAKE) grade-checks
	$(MAKE) handoff handoff-950
	$(MAKE) views-compare-selftest views-writer
	$(MAKE) views-compare

.PHONY: signoff

# continuous integration, as .ci/run calls it
ci:
	bash tests/run_ci.sh

.PHONY: check-selftest top-check-selftest ci

clean:
	rm -rf $(SYNTH_TILE) $(SYNTH_TOP) $(B)/signoff/tile.early* $(B)/signoff/top.early*
	rm -rf $(TILE)/logs $(TILE)/reports $(TILE)/equiv $(TILE)/*.sum $(TILE)/equiv.pass $(TILE)/[0-9]_*.* $(TILE)/vfa_tile.lef $(TILE)/vfa_tile.*.lib

FORCE:
