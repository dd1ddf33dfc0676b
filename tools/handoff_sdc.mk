HANDOFF_SDC_THREADS := 1

# one reading of the constraints on the routed database in a layout session,
# $(1) environment, $(2) log
run_ports_layout = env $(1) $(LAYPNR) -threads $(HANDOFF_SDC_THREADS) -no_splash -exit tests/handoff_sdc/ports.tcl > $(2) 2>&1 \
  || { grep '^FAIL' $(2) || tail -n 20 $(2); exit 1; }
