FLAT_THREADS := 4

# one level's parasitics estimated from its layout, and its netlist written
# from the same layout, $(1) environment, $(2) log
run_flat_estimate = env $(1) $(LAYPNR) -threads $(FLAT_THREADS) -no_splash --no-guess \
    -exit tests/flat/estimate.tcl > $(2) 2>&1 \
  || { tail -n 20 $(2); exit 1; }

# Flat timing at one corner, $(1) environment, $(2) log. A SPEF that does not
# fit its netlist only warns (STA-1647, STA-1650, STA-1654, STA-9785), so the
# run fails on any message that names a SPEF file but these two: loads not
# joined to their driver by resistors, which are the top's tie cells on the
# unused fold inputs of lanes 4 to 7, and a coupling capacitor counted at both
# of its nodes. The check itself fails a fold-loop path or a clock net that
# has no parasitics.
FLAT_SPEF_ALLOW := STA-3192 STA-3493

run_flat = env $(1) $(LAYPNR) -threads $(FLAT_THREADS) -no_splash -exit tests/flat/flat_timing.tcl > $(2) 2>&1; \
  status=$$?; \
  grep -E '^(pair|worst|clock|skew|FAIL) ' $(2); \
  if grep -E '^\[(WARNING|ERROR) ' $(2) | grep -F '.spef' | grep -v $(addprefix -e ,$(FLAT_SPEF_ALLOW)) | head -n 5 | grep .; then \
    echo "FAIL parasitics that do not fit the netlist"; status=1; \
  fi; \
  if ! grep -q '^FLAT ' $(2); then tail -n 20 $(2); fi; \
  if [ $$status -eq 0 ]; then grep '^FLAT PASS' $(2); else grep '^FLAT FAIL' $(2) || echo "FLAT FAIL, log $(2)"; fi; \
  exit $$status
