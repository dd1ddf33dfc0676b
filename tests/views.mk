include tools/views.mk

.PHONY: views-compare views-compare-950 views-compare-850 views-compare-selftest

# Views against flat timing for every tile pin group and top port group, on
# the netlists, parasitics and constraints of each grade's sign-off runs.
VIEWS_COMPARE ?= $(B)/compare

VIEWS_COMPARE_TILE_950 ?= $(B)/signoff/vfa_tile_950
VIEWS_COMPARE_TOP_950 ?= $(B)/signoff/vfa_top_950
VIEWS_COMPARE_TILE_VIEW_950 ?= $(TILE_950)/vfa_tile.ocv.$(1).lib
VIEWS_COMPARE_TOP_VIEW_950 ?= $(B)/handoff_950/vfa_top.ocv.$(1).lib
views_compare_libs_950 = $(GRADE_LIBS_$(call views_compare_upper,$(1))) $(MACRO_LIBS)

VIEWS_COMPARE_TILE_850 ?= $(B)/signoff/vfa_tile
VIEWS_COMPARE_TOP_850 ?= $(B)/signoff/vfa_top_eco
VIEWS_COMPARE_TILE_VIEW_850 ?= $(TILE)/vfa_tile.ocv.$(1).lib
VIEWS_COMPARE_TOP_VIEW_850 ?= $(B)/handoff/vfa_top.ocv.$(1).lib
views_compare_libs_850 = $(LIBS_$(call views_compare_upper,$(1))) $(MACRO_LIBS)

views_compare_upper = $(subst ff,FF,$(subst ss,SS,$(1)))

# one timing session, $(1) grade, $(2) side (views, flat or block), $(3)
# corner, $(4) folder, $(5) tile view
views_compare_session = mkdir -p $(4) && \
  $(call run_views_compare,COMPARE_SIDE=$(2) COMPARE_CORNER=$(3) COMPARE_LIBS='$(call views_compare_libs_$(1),$(3))' \
    COMPARE_SDC=$(VIEWS_COMPARE_TOP_$(1))/timing/func/$(call views_compare_upper,$(3))/effective.sdc \
    COMPARE_TOP_NETLIST=$(VIEWS_COMPARE_TOP_$(1))/layout/final.v \
    COMPARE_TOP_SPEF=$(VIEWS_COMPARE_TOP_$(1))/parasitics/$(call views_compare_upper,$(3)).spef \
    COMPARE_TILE_NETLIST=$(VIEWS_COMPARE_TILE_$(1))/layout/final.v \
    COMPARE_TILE_SPEF=$(VIEWS_COMPARE_TILE_$(1))/parasitics/$(call views_compare_upper,$(3)).spef \
    COMPARE_TILE_VIEW=$(5) COMPARE_TOP_VIEW=$(call VIEWS_COMPARE_TOP_VIEW_$(1),$(3)) \
    COMPARE_REFERENCES=$(4)/views.$(3).tsv COMPARE_OUT=$(4)/$(2).$(3).tsv,$(4)/$(2).$(3).log)

# The block session moves the port delays to the view's clock pin by the
# reference registers' arrivals, which the views session reads. The 850 MHz
# hand-off is written by a make of its own, ahead of the session.
define views_compare_inputs
$(VIEWS_COMPARE)/$(1)/views.$(2).tsv: $(call VIEWS_COMPARE_TILE_VIEW_$(1),$(2))
$(VIEWS_COMPARE)/$(1)/block.$(2).tsv: $(if $(filter 850,$(1)),handoff) $(VIEWS_COMPARE)/$(1)/views.$(2).tsv $(call VIEWS_COMPARE_TOP_VIEW_$(1),$(2))
endef
$(foreach grade,950 850,$(foreach corner,ss ff,$(eval $(call views_compare_inputs,$(grade),$(corner)))))

views_compare_grade = $(word 1,$(subst /, ,$(1)))
views_compare_side = $(word 1,$(subst ., ,$(notdir $(1))))
views_compare_corner = $(word 2,$(subst ., ,$(notdir $(1))))

$(VIEWS_COMPARE)/%.tsv: FORCE
	@$(call views_compare_session,$(call views_compare_grade,$*),$(call views_compare_side,$*),$(call views_compare_corner,$*),$(@D),$(call VIEWS_COMPARE_TILE_VIEW_$(call views_compare_grade,$*),$(call views_compare_corner,$*)))

views_compare_files = $(foreach corner,ss ff,--corner $(corner) $(addprefix $(VIEWS_COMPARE)/$(1)/,views.$(corner).tsv flat.$(corner).tsv block.$(corner).tsv))

views-compare-950 views-compare-850: views-compare-%: $(foreach side,views flat block,$(foreach corner,ss ff,$(VIEWS_COMPARE)/%/$(side).$(corner).tsv))
	python3 tests/views/compare.py --grade '$* MHz' $(call views_compare_files,$*) --rst $(VIEWS_COMPARE)/$*/table.rst

# both grades are compared before the verdict, so that one grade's failure
# does not leave the other's table unwritten
views-compare:
	@rc=0; $(MAKE) --no-print-directory views-compare-950 || rc=1; \
	  $(MAKE) --no-print-directory views-compare-850 || rc=1; \
	  if [ $$rc -ne 0 ]; then echo "views-compare: a grade's comparison failed (above)"; fi; exit $$rc

# Release 1.3's tile views hold the clocks alone, so the tiles' inputs read
# kinder by them than flat, and the comparison must fail there.
VIEWS_COMPARE_CLOCK_ONLY := $(TILE_950)/vfa_tile.ss.lib
VIEWS_COMPARE_SELFTEST := $(VIEWS_COMPARE)/selftest

views-compare-selftest: $(VIEWS_COMPARE_CLOCK_ONLY) $(VIEWS_COMPARE)/950/flat.ss.tsv $(VIEWS_COMPARE)/950/block.ss.tsv
	@$(call views_compare_session,950,views,ss,$(VIEWS_COMPARE_SELFTEST),$(VIEWS_COMPARE_CLOCK_ONLY))
	@if python3 tests/views/compare.py --grade '950 MHz, clock-only tile views' \
	    --corner ss $(VIEWS_COMPARE_SELFTEST)/views.ss.tsv $(VIEWS_COMPARE)/950/flat.ss.tsv $(VIEWS_COMPARE)/950/block.ss.tsv \
	    > $(VIEWS_COMPARE_SELFTEST)/result.txt; then \
	  cat $(VIEWS_COMPARE_SELFTEST)/result.txt; \
	  echo "views-compare-selftest: the comparison passes the clock-only tile views"; exit 1; \
	fi
	@grep -E '^FAIL .* tile [a-z_]+ \(in\) at ss: views .* better than flat' $(VIEWS_COMPARE_SELFTEST)/result.txt \
	  || { cat $(VIEWS_COMPARE_SELFTEST)/result.txt; \
	       echo "views-compare-selftest: the clock-only tile views fail, but on no tile input group"; exit 1; }
	@echo "views-compare-selftest: the clock-only tile views fail the comparison, as they must"

# The model writer's view of the 950 MHz tile at SS, written once without and
# once with the constraints' derates, and the two compared by timing group.
VIEWS_WRITER := $(VIEWS_COMPARE)/writer

views-writer: $(TILE_950)/5_final.odb
	$(call run_pnr,$(TILE_950_VIEW_ENV) LIBS_SS='$(GRADE_LIBS_SS)' VIEW_CORNER=ss \
	  VIEW_LIB=$(VIEWS_WRITER)/vfa_tile.plain.ss.lib WRITER_LIB=$(VIEWS_WRITER)/vfa_tile.derated.ss.lib \
	  WRITER_REPORT=$(VIEWS_WRITER)/writer.txt,tests/views/writer_derates.tcl,$(VIEWS_WRITER)/writer.log,$(PNR_CHECKS_VIEWS))
	head -n 4 $(VIEWS_WRITER)/writer.txt
	python3 tests/views/writer_diff.py $(VIEWS_WRITER)/vfa_tile.plain.ss.lib $(VIEWS_WRITER)/vfa_tile.derated.ss.lib \
	  > $(VIEWS_WRITER)/groups.txt
	cat $(VIEWS_WRITER)/groups.txt

.PHONY: views-writer
