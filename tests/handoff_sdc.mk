include tools/handoff_sdc.mk

.PHONY: handoff-sdc-check handoff-sdc-compare handoff-sdc-selftest

# The hand-off constraints of both grades, read as an integrator reads them,
# against the project's constraints as the flow reads them, port group by
# port group, at SS and FF.
HANDOFF_SDC_CHECK ?= $(B)/handoff_sdc
STA ?= sta

handoff_sdc_folder_850 := $(B)/handoff
handoff_sdc_folder_950 := $(B)/handoff_950
handoff_sdc_database_850_top := $(FABRIC_PNR)/6_final.odb
handoff_sdc_database_850_tile := $(TILE)/5_final.odb
handoff_sdc_database_950_top := $(FABRIC_950_PNR)/6_final.odb
handoff_sdc_database_950_tile := $(TILE_950)/5_final.odb
handoff_sdc_project_850 = constraints/vfa_$(1).$(2).sdc
handoff_sdc_project_950 = constraints/vfa_$(1)_950.$(2).sdc
handoff_sdc_cells_850 = $(LIBS_$(call corner_upper,$(1)))
handoff_sdc_cells_950 = $(GRADE_LIBS_$(call corner_upper,$(1)))

# $(1) grade, $(2) level, $(3) corner, $(4) buffer macro view
handoff_sdc_libs = $(call handoff_sdc_cells_$(1),$(3)) \
  $(if $(filter top,$(2)),$(4) $(handoff_sdc_folder_$(1))/vfa_tile.ocv.$(3).lib)
handoff_sdc_other = $(if $(filter ss,$(1)),ff,ss)
handoff_sdc_macro_ss := $(MACRO_LIBS)
handoff_sdc_macro_ff := $(MACRO_LIB_FF)

# Each case is read five ways: the old copy of the project's constraints and
# the new file, as an integrator reads them, at one corner; the project's
# constraints as the flow reads them, with both corners loaded, on the
# hand-off's netlist; and, in a layout session on the routed database, the
# project's constraints as the flow reads them and the new file.
# $(1) grade, $(2) level, $(3) mode, $(4) corner, $(5) reading
handoff_sdc_sdc = $(if $(filter new layout,$(5)),$(handoff_sdc_folder_$(1))/vfa_$(2).$(3).sdc,$(call handoff_sdc_project_$(1),$(2),$(3)))
handoff_sdc_env = PORTS_READING=$(5) PORTS_LEVEL=$(2) PORTS_CORNER=$(4) \
  PORTS_LIBS='$(call handoff_sdc_libs,$(1),$(2),$(4),$(if $(filter flow tree,$(5)),$(handoff_sdc_macro_$(4)),$(MACRO_LIBS)))' \
  PORTS_OTHER_CORNER=$(call handoff_sdc_other,$(4)) \
  PORTS_OTHER_LIBS='$(call handoff_sdc_libs,$(1),$(2),$(call handoff_sdc_other,$(4)),$(handoff_sdc_macro_$(call handoff_sdc_other,$(4))))' \
  PORTS_NETLIST=$(handoff_sdc_folder_$(1))/vfa_$(2).v PORTS_SPEF=$(handoff_sdc_folder_$(1))/vfa_$(2).spef \
  PORTS_DATABASE=$(handoff_sdc_database_$(1)_$(2)) PORTS_SDC=$(call handoff_sdc_sdc,$(1),$(2),$(3),$(4),$(5)) \
  PORTS_OUT=$(HANDOFF_SDC_CHECK)/$(1)/$(2).$(3).$(4).$(5).tsv

run_ports_plain = env $(1) $(STA) -no_init -no_splash -threads $(HANDOFF_SDC_THREADS) -exit tests/handoff_sdc/ports.tcl > $(2) 2>&1 \
  || { grep '^FAIL' $(2) || tail -n 20 $(2); exit 1; }

HANDOFF_SDC_CASES := $(foreach grade,850 950,$(foreach level,top tile,$(foreach mode,func shift,$(foreach corner,ss ff,$(grade)/$(level).$(mode).$(corner)))))
HANDOFF_SDC_READINGS := old new tree flow layout

handoff_sdc_field = $(word $(2),$(subst ., ,$(subst /, ,$(1))))
handoff_sdc_case_env = $(call handoff_sdc_env,$(call handoff_sdc_field,$(1),1),$(call handoff_sdc_field,$(1),2),$(call handoff_sdc_field,$(1),3),$(call handoff_sdc_field,$(1),4),$(call handoff_sdc_field,$(1),5))

$(HANDOFF_SDC_CHECK)/%.tsv: FORCE
	@mkdir -p $(@D)
	@$(if $(filter flow layout,$(call handoff_sdc_field,$*,5)),$(call run_ports_layout,$(call handoff_sdc_case_env,$*),$(@:.tsv=.log)),$(call run_ports_plain,$(call handoff_sdc_case_env,$*),$(@:.tsv=.log)))

handoff-sdc-check: handoff handoff-950
	$(MAKE) --no-print-directory handoff-sdc-compare

handoff-sdc-compare: $(foreach case,$(HANDOFF_SDC_CASES),$(foreach reading,$(HANDOFF_SDC_READINGS),$(HANDOFF_SDC_CHECK)/$(case).$(reading).tsv))
	python3 tests/handoff_sdc/compare.py --folder $(HANDOFF_SDC_CHECK) --rst $(HANDOFF_SDC_CHECK)/table.rst $(HANDOFF_SDC_CASES)

# The old hand-off copied the project's constraints, which an integrator's
# reading times from the clock root, so the comparison must fail on it.
handoff-sdc-selftest: $(foreach reading,$(HANDOFF_SDC_READINGS),$(HANDOFF_SDC_CHECK)/850/top.func.ss.$(reading).tsv)
	@if python3 tests/handoff_sdc/compare.py --folder $(HANDOFF_SDC_CHECK) --candidate old 850/top.func.ss \
	    > $(HANDOFF_SDC_CHECK)/selftest.txt; then \
	  cat $(HANDOFF_SDC_CHECK)/selftest.txt; \
	  echo "handoff-sdc-selftest: the comparison passes the copied constraints"; exit 1; \
	fi
	@grep -E '^FAIL 850/top.func.ss issue_in setup' $(HANDOFF_SDC_CHECK)/selftest.txt \
	  || { cat $(HANDOFF_SDC_CHECK)/selftest.txt; \
	       echo "handoff-sdc-selftest: the copied constraints fail, but not on the issue inputs"; exit 1; }
	@echo "handoff-sdc-selftest: the copied constraints fail the comparison, as they must"
