SYNTH_THREADS := 8
PNR_THREADS := 8

GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
EQUIV_THREADS := 8

# synthesis, $(1) top, $(2) output folder, $(3) constraints, $(4) rtl,
# $(5) slow-corner views of hardened blocks, $(6) reset inputs
run_synth = mkdir -p $(2) && \
  SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_RTL='$(4)' SYNTH_RESETS='$(6)' \
  SYNTH_LIBS='$(LIBS_SS) $(MACRO_LIBS) $(5)' SYNTH_DONT_USE='$(DONT_USE)' \
  SYNTH_THREADS=$(SYNTH_THREADS) \
  $(GATESYN) --run-record $(2)/record.json --no-guess tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -n 30 $(2)/synth.log; exit 1; }

# synthesis for the size report by unit, as run_synth but with the modules
# $(7) kept whole; $(5) are black boxes, $(6) reset inputs. A black box has
# no timing view, so its pin times are guessed (GUESS-236 allowed) and the
# report needs no layout. Four threads give the same netlist as eight.
run_synth_units = mkdir -p $(2) && \
  SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_RTL='$(4)' SYNTH_RESETS='$(6)' \
  SYNTH_LIBS='$(LIBS_SS) $(MACRO_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_THREADS=4 \
  $(GATESYN) --run-record $(2)/record.json --no-guess $(if $(5),--allow GUESS-236) \
    -e $(if $(5),'read_rtl $(addprefix -blackbox ,$(5))') 'set_keep_hierarchy $(7)' 'source tools/synth.tcl' \
    > $(2)/synth.log 2>&1 \
  || { tail -n 30 $(2)/synth.log; exit 1; }

# layout step, $(1) environment, $(2) script, $(3) log, $(4) checks that
# decide the run; it also stops at any constraint, cell or setting that the
# tool would drop or guess
run_pnr = mkdir -p $(dir $(3)) && \
  env $(1) PNR_CHECKS='$(4)' PNR_ALLOW='$(PNR_ALLOW)' \
  $(LAYPNR) -threads $(PNR_THREADS) -no_splash --run-record $(basename $(3)).record.json --no-guess \
    -exit $(2) > $(3) 2>&1 \
  || { tail -n 30 $(3); exit 1; }

# layout session whose status is the script's own, for self-tests that
# expect a failure, $(1) environment, $(2) script, $(3) log
run_pnr_status = env $(1) $(LAYPNR) -threads 1 -no_splash -exit $(2) > $(3) 2>&1

# equivalence of a netlist with the RTL, $(1) working folder (no link on its
# path), $(2) top, $(3) rtl, $(4) netlist, $(5) synthesis stages, $(6) clocks,
# $(7) inputs held as name:value, $(8) outputs left out of the comparison
comma := ,
run_equiv = rm -rf $(1) && mkdir -p $(1)/in && \
  $(GATESYN) ref --top $(2) $(addprefix --lib ,$(LIBS_SS)) $(addprefix --remove-port ,$(8)) \
    --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 \
  && python3 tools/drop_ports.py $(4) $(1)/in/net.v $(8) \
  && cp -r $(5) $(1)/in/stages \
  && { echo "input_paths:"; \
       echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
       echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
       echo "verilog_design1_top: '$(2)'"; \
       echo "verilog_design2_top: '$(2)'"; \
       echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(LIBS_SS),'$(lib)'))]"; \
       echo "mode: replace"; \
       echo "golden_x: free"; \
       echo "coarse_cells: true"; \
       echo "clock: [$(subst $() ,$(comma) ,$(foreach clock,$(6),'$(clock)'))]"; \
       echo "constants: {$(subst :,: ,$(subst $() ,$(comma) ,$(7)))}"; \
       echo "hints: ['in/stages']"; \
       echo "threads: $(EQUIV_THREADS)"; \
       echo "budget_wall_s: 1500"; \
       echo "report_json: 'report.json'"; } > $(1)/job.yaml \
  && cd $(1) && $(EQCHECK) --config job.yaml > equiv.log 2>&1 \
  || { tail -n 20 $(1)/ref.log $(1)/equiv.log; exit 1; }

# true when the equivalence run in folder $(1) found a difference, rather
# than giving no answer or failing to run
equiv_found_difference = grep -q '"verdict":"NOT-EQUIVALENT"' $(1)/report.json

# The tile's timing model warns wherever the top ties one of its inputs or
# holds it by case analysis (the fold inputs of lanes 4 to 7, scan_en in
# functional mode). Those inputs are constant by design, so these warnings
# do not stop a step.
PNR_ALLOW := STA-3792 STA-3793

PNR_CHECKS_FLOORPLAN := power_grid
PNR_CHECKS_PLACE := placement power_grid clocked timed
PNR_CHECKS_VIEWS := power_grid

export PNR_SETUP_HOOK := tools/hooks/pnr_setup.tcl

TOOL_FILES := tools/tools.mk tools/synth.tcl tools/drop_ports.py $(wildcard tools/hooks/*.tcl)

# checks that decide the tile's clock tree, routing and final steps; ASAP7's
# LEF has no antenna rules, so the antenna check would stop on that alone
PNR_CHECKS_CTS := placement power_grid clocked timed
PNR_CHECKS_ROUTE := placement power_grid routed route_violations clocked timed
PNR_CHECKS_FINAL := placement power_grid routed route_violations clocked timed

# With the slow and fast corners in one session, the fast Liberty's extra
# unconditional XOR2 and XNOR2 arcs have no match in the slow cells to which
# the design is linked (STA-1122). Their conditional arcs are in both. The
# end-of-step checks, which name no corner, take the slow one (STA-1556);
# they check structure, not slack. Neither stops the tile's steps from the
# clock tree on.
PNR_ALLOW_TWO_CORNERS := STA-1122 STA-1556

# the tree builder's own limits: 25 ps of skew, since sign-off wants every
# register on a port path within 30 ps of the mean arrival, and 60 ps of slew
# at the register clock pins
PNR_CTS_ARGS := -max_skew 25 -max_sink_slew 60

# The technology LEF gives M5 and Pad density limits that no routing step
# holds (DRT-9890). Metal density is left to the DRC deck, so the message
# does not stop the tile's routing and final steps.
PNR_ALLOW_ROUTE := DRT-9890

# Repair on routed wires counts antenna violations before and after each
# round, and the platform's LEF has no antenna rules to count by (ANT-9700).
PNR_ALLOW_ANTENNA := ANT-9700
