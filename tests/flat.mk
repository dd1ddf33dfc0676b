include tools/flat.mk

.PHONY: flat flat-timing flat-ss flat-ff flat-views flat-views-ss flat-views-ff flat-size flat-selftest

FLAT ?= $(B)/flat
FLAT_SIGNOFF_TILE := $(B)/signoff/vfa_tile
FLAT_SIGNOFF_TOP := $(B)/signoff/vfa_top
TOP_PNR ?= $(B)/top/pnr
TILE_LEF ?= $(TILE)/vfa_tile.lef

# the specification's size and threshold targets
FLAT_CELLS_ESTIMATE := 197000
FLAT_SLVT_PERCENT := 28

flat: flat-timing flat-size

# the latest layout of each level
FLAT_TILE_DEF ?= $(firstword $(wildcard $(CHECK_TILE)/final.def) $(CHECK_TILE)/2_place.def)
FLAT_TOP_DEF ?= $(firstword $(wildcard $(B)/top/final.def) $(TOP_PNR)/2_place.def)

# Each level is timed on the netlist and parasitics of its own sign-off run
# where that run has extracted them, and else on a netlist and parasitics
# written from its latest layout. Sign-off's netlist is taken with its SPEF,
# since the level's build folder can already hold a later layout.
# FLAT_SIGNOFF=no times the layouts alone.
FLAT_SIGNOFF ?= yes
signoff_spef = $(if $(filter yes,$(FLAT_SIGNOFF)),$(wildcard $(1)/parasitics/SS.spef))

ifneq ($(call signoff_spef,$(FLAT_SIGNOFF_TILE)),)
FLAT_TILE_NETLIST ?= $(FLAT_SIGNOFF_TILE)/layout/final.v
FLAT_TILE_SPEF_SS ?= $(FLAT_SIGNOFF_TILE)/parasitics/SS.spef
FLAT_TILE_SPEF_FF ?= $(FLAT_SIGNOFF_TILE)/parasitics/FF.spef
endif
ifneq ($(call signoff_spef,$(FLAT_SIGNOFF_TOP)),)
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF_TOP)/layout/final.v
FLAT_TOP_SPEF_SS ?= $(FLAT_SIGNOFF_TOP)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_SIGNOFF_TOP)/parasitics/FF.spef
endif
FLAT_TILE_NETLIST ?= $(FLAT)/tile/vfa_tile.v
FLAT_TILE_SPEF_SS ?= $(FLAT)/tile/estimate.spef
FLAT_TILE_SPEF_FF ?= $(FLAT)/tile/estimate.spef
FLAT_TOP_NETLIST ?= $(FLAT)/top/vfa_top.v
FLAT_TOP_SPEF_SS ?= $(FLAT)/top/estimate.spef
FLAT_TOP_SPEF_FF ?= $(FLAT)/top/estimate.spef

# The constraints are those that the top's sign-off run read at each corner,
# with the port delays counted from its reference registers, also where the
# layouts are timed alone.
FLAT_SDC_SS ?= $(FLAT_SIGNOFF_TOP)/timing/func/SS/effective.sdc
FLAT_SDC_FF ?= $(FLAT_SIGNOFF_TOP)/timing/func/FF/effective.sdc

# the grade's goals on every path across the levels, in ps
FLAT_SETUP_GOAL ?= 0
FLAT_HOLD_GOAL ?= 0

# Before the top has a clock tree every tile would see one unbuffered net, so
# clocks stay ideal and the skew is reported as not measured.
FLAT_CLOCKS ?= $(if $(filter %/2_place.def,$(FLAT_TOP_DEF)),ideal,propagated)

# parasitics estimated from placement, where sign-off has none
$(FLAT)/tile/estimate.sum: FORCE
	$(call stamp,$(FLAT_TILE_DEF) tests/flat/estimate.tcl $(TOOL_FILES) tools/flat.mk,$(FLAT_TILE_DEF))

$(FLAT)/tile/vfa_tile.v $(FLAT)/tile/estimate.spef &: $(FLAT)/tile/estimate.sum
	$(call run_flat_estimate,FLAT_DEF=$(FLAT_TILE_DEF) FLAT_LEFS='$(CHECK_CELL_LEFS)' FLAT_LIBS='$(CHECK_LIBS_SS)' \
	  FLAT_SPEF=$(FLAT)/tile/estimate.spef FLAT_NETLIST=$(FLAT)/tile/vfa_tile.v,$(FLAT)/tile/estimate.log)

$(FLAT)/top/estimate.sum: FORCE
	$(call stamp,$(FLAT_TOP_DEF) $(CHECK_TILE)/vfa_tile.lef tests/flat/estimate.tcl $(TOOL_FILES) tools/flat.mk,$(FLAT_TOP_DEF))

$(FLAT)/top/vfa_top.v $(FLAT)/top/estimate.spef &: $(FLAT)/top/estimate.sum
	$(call run_flat_estimate,FLAT_DEF=$(FLAT_TOP_DEF) FLAT_LEFS='$(CHECK_CELL_LEFS) $(MACRO_LEFS) $(CHECK_TILE)/vfa_tile.lef' \
	  FLAT_LIBS='$(CHECK_LIBS_SS) $(MACRO_LIBS)' FLAT_SPEF=$(FLAT)/top/estimate.spef FLAT_NETLIST=$(FLAT)/top/vfa_top.v,$(FLAT)/top/estimate.log)

FLAT_INPUTS := $(filter $(FLAT)/%,$(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) \
  $(FLAT_TILE_SPEF_SS) $(FLAT_TILE_SPEF_FF) $(FLAT_TOP_SPEF_SS) $(FLAT_TOP_SPEF_FF))

# $(1) corner, $(2) constraints, $(3) folder
flat_env = FLAT_CORNER=$(1) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_SDC=$(2) FLAT_REPORT_DIR=$(3) \
  FLAT_SETUP_GOAL=$(FLAT_SETUP_GOAL) FLAT_HOLD_GOAL=$(FLAT_HOLD_GOAL) \
  FLAT_LIBS='$(if $(filter ss,$(1)),$(CHECK_LIBS_SS),$(CHECK_LIBS_FF)) $(MACRO_LIBS)' \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$(call upper,$(1))) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(call upper,$(1)))
upper = $(subst ff,FF,$(subst ss,SS,$(1)))

# every path across the levels, the fold loop and the tiles' clock arrival,
# flat, one corner a session
flat-timing: flat-ss flat-ff

flat-ss flat-ff: flat-%: $(FLAT_INPUTS) FORCE
	@mkdir -p $(FLAT)
	@$(call run_flat,$(call flat_env,$*,$(FLAT_SDC_$(call upper,$*)),$(FLAT)),$(FLAT)/flat.$*.log)

# The same classes timed by views, as the top's sign-off reads them: the top's
# netlist and parasitics with the tile's Liberty view of the corner. Each run
# also times the worst flat path of every class from the same start through
# the same tile pins, from the table that flat-ss or flat-ff writes, so the
# flat run of that corner must come first.
FLAT_TILE_LIB_SS ?= $(CHECK_TILE)/vfa_tile.ss.lib
FLAT_TILE_LIB_FF ?= $(CHECK_TILE)/vfa_tile.ff.lib

flat-views: flat-views-ss flat-views-ff

flat-views-ss flat-views-ff: flat-views-%: FORCE
	@$(call run_flat,$(call flat_env,$*,$(FLAT_SDC_$(call upper,$*)),$(FLAT)) FLAT_SIDE=views \
	  FLAT_TILE_LIB=$(FLAT_TILE_LIB_$(call upper,$*)) FLAT_PATHS=$(FLAT)/flat.$*.classes.tsv,$(FLAT)/views.$*.log)

# Placed cells of every level against the size target, and the SLVT share.
# The SLVT cells' LEF is read although VT_LIST leaves that flavour out, so
# that a layout which holds them is counted and not refused.
FLAT_SIZE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS) $(CHECK_TILE)/vfa_tile.lef
check_size = python3 tests/flat/check_size.py --tile-def $(1) --top-def $(2) --lef $(FLAT_SIZE_LEFS) \
  --estimate $(FLAT_CELLS_ESTIMATE) --slvt-limit $(FLAT_SLVT_PERCENT)

flat-size: FORCE
	@$(call check_size,$(FLAT_TILE_DEF),$(FLAT_TOP_DEF))

# Each check must fail on a bad input, and for its own reason: the fold loop
# at a 600 ps clock, a fold bus cut by a false path, the clock of lane 1
# slowed threefold, the tiles' flag outputs into the top held to 100 ps, the
# core clock's port delays counted from a tile's register or from an issue
# register, the parasitics of the placed tile read into the routed one, the
# top's clock nets taken out of its parasitics, a tile whose cells are all
# SLVT, and a missing layout.
FLAT_SELFTEST := $(FLAT)/selftest
FLAT_BREAKS := period cut skew goal reference far spef clock

flat-selftest: $(addprefix flat-broken-,$(FLAT_BREAKS)) flat-broken-slvt flat-broken-missing

# the first scan flop of a netlist whose name starts with $(2), and the core
# clock's port delays counted from the clock pin of register $(1)
first_register = $$(sed -n 's/^ *SDFH[^ ]* \\\($(2)[^ ]*\) .*/\1/p' $(1) | head -n 1)
move_reference = sed "/-clock \[get_clocks {clk}\]/s|-reference_pin \[get_pins {[^}]*}\]|-reference_pin [get_pins {$(1)/CLK}]|"

# the constraints are in ns, as sign-off wrote them
flat_break_period = sed 's/^create_clock -name clk -period [0-9.]*/create_clock -name clk -period 0.600000/'
flat_break_cut = sed '$$a set_false_path -through [get_pins u_tile_0/fold_in_*]'
flat_break_skew = sed '$$a set_timing_derate -early 3.0 -cell_delay [get_cells u_tile_1/clkbuf_*]\nset_timing_derate -late 3.0 -cell_delay [get_cells u_tile_1/clkbuf_*]'
flat_break_goal = sed '$$a set_max_delay 0.1 -through [get_pins u_tile_*/fold_out_flags*]'
flat_break_reference = $(call move_reference,u_tile_3/$(call first_register,$(FLAT_TILE_NETLIST),))
flat_break_far = $(call move_reference,$(call first_register,$(FLAT_TOP_NETLIST),u_issue\.))
flat_break_spef = cat
flat_break_clock = cat

FLAT_EXPECT_period := ^FAIL pair 2->0: setup slack
FLAT_EXPECT_cut := ^FAIL pair 4->0: no setup path found
FLAT_EXPECT_skew := ^FAIL skew fold-loop registers
FLAT_EXPECT_goal := ^FAIL class tile_to_top setup
FLAT_EXPECT_reference := ^FAIL reference clk u_tile_3/.*: a register inside u_tile_3
FLAT_EXPECT_far := ^FAIL reference clk u_issue\..* off the mean
FLAT_EXPECT_spef := ^FAIL parasitics that do not fit the netlist
FLAT_EXPECT_clock := ^FAIL clock driver .* has no parasitics

flat-broken-spef: FLAT_TILE_SPEF_SS = $(FLAT_SELFTEST)/spef/placed.spef
flat-broken-spef: $(FLAT_SELFTEST)/spef/placed.spef

$(FLAT_SELFTEST)/spef/placed.spef: FORCE
	@mkdir -p $(@D)
	$(call run_flat_estimate,FLAT_DEF=$(TILE)/2_place.def FLAT_LEFS='$(CELL_LEFS)' FLAT_LIBS='$(LIBS_SS)' \
	  FLAT_SPEF=$@ FLAT_NETLIST=$(@D)/placed.v,$(@D)/estimate.log)

# taken before the break's own value, which its prerequisites inherit
FLAT_TOP_SPEF_GOOD := $(FLAT_TOP_SPEF_SS)

flat-broken-clock: FLAT_TOP_SPEF_SS = $(FLAT_SELFTEST)/clock/vfa_top.spef
flat-broken-clock: $(FLAT_SELFTEST)/clock/vfa_top.spef

$(FLAT_SELFTEST)/clock/vfa_top.spef: $(FLAT_INPUTS) FORCE
	@mkdir -p $(@D)
	awk 'NR == FNR { if ($$1 ~ /^\*[0-9]+$$/ && $$2 ~ /^clknet_/) clock[$$1] = 1; next } \
	  /^\*D_NET/ { skip = ($$2 in clock) } !skip { print } /^\*END/ { skip = 0 }' \
	  $(FLAT_TOP_SPEF_GOOD) $(FLAT_TOP_SPEF_GOOD) > $@
	@if cmp -s $(FLAT_TOP_SPEF_GOOD) $@; then echo "flat-selftest: the top's parasitics name no clock net"; exit 1; fi

$(addprefix flat-broken-,$(FLAT_BREAKS)): flat-broken-%: $(FLAT_INPUTS) FORCE
	@mkdir -p $(FLAT_SELFTEST)/$*
	$(flat_break_$*) $(FLAT_SDC_SS) > $(FLAT_SELFTEST)/$*/vfa_top.sdc
	@if [ $* != spef ] && [ $* != clock ] && cmp -s $(FLAT_SDC_SS) $(FLAT_SELFTEST)/$*/vfa_top.sdc; then \
	  echo "flat-selftest: the $* break left the constraints unchanged"; exit 1; \
	fi
	@if ( $(call run_flat,$(call flat_env,ss,$(FLAT_SELFTEST)/$*/vfa_top.sdc,$(FLAT_SELFTEST)/$*),$(FLAT_SELFTEST)/$*/flat.log) ) \
	    > $(FLAT_SELFTEST)/$*/result.txt; then \
	  cat $(FLAT_SELFTEST)/$*/result.txt; \
	  echo "flat-selftest: the flat check passes with the $* break"; exit 1; \
	fi
	@grep -e '^FAIL' -e '^FLAT' $(FLAT_SELFTEST)/$*/result.txt
	@grep -q -e '$(FLAT_EXPECT_$*)' $(FLAT_SELFTEST)/$*/result.txt \
	  || { echo "flat-selftest: the $* break fails the check, but not on '$(FLAT_EXPECT_$*)'"; exit 1; }
	@echo "flat-selftest: the $* break fails the flat check, as it must"

flat-broken-slvt: FORCE
	@mkdir -p $(FLAT_SELFTEST)/slvt
	sed -E '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(FLAT_TILE_DEF) > $(FLAT_SELFTEST)/slvt/vfa_tile.def
	@if $(call check_size,$(FLAT_SELFTEST)/slvt/vfa_tile.def,$(FLAT_TOP_DEF)) > $(FLAT_SELFTEST)/slvt/result.txt; then \
	  cat $(FLAT_SELFTEST)/slvt/result.txt; \
	  echo "flat-selftest: the size check passes a tile of SLVT cells"; exit 1; \
	fi
	@cat $(FLAT_SELFTEST)/slvt/result.txt
	@grep -q '^FAIL vfa_tile: SLVT share' $(FLAT_SELFTEST)/slvt/result.txt \
	  || { echo "flat-selftest: a tile of SLVT cells fails the size check, but not on its SLVT share"; exit 1; }
	@echo "flat-selftest: a tile of SLVT cells fails the size check, as it must"

flat-broken-missing: FORCE
	@mkdir -p $(FLAT_SELFTEST)/missing
	@if $(call check_size,$(FLAT_TILE_DEF),$(FLAT_SELFTEST)/missing/vfa_top.def) > $(FLAT_SELFTEST)/missing/result.txt; then \
	  cat $(FLAT_SELFTEST)/missing/result.txt; \
	  echo "flat-selftest: the size check passes without the top's layout"; exit 1; \
	fi
	@cat $(FLAT_SELFTEST)/missing/result.txt
	@grep -q '^FAIL.*No such file' $(FLAT_SELFTEST)/missing/result.txt \
	  || { echo "flat-selftest: the size check fails without the top's layout, but not for want of it"; exit 1; }
	@echo "flat-selftest: the size check fails without the top's layout, as it must"

.PHONY: $(addprefix flat-broken-,$(FLAT_BREAKS)) flat-broken-slvt flat-broken-missing
