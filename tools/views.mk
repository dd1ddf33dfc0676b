VIEWS_COMPARE_THREADS := 4

# one timing session of the comparison of views with flat timing, $(1)
# environment, $(2) log
run_views_compare = env $(1) $(LAYPNR) -threads $(VIEWS_COMPARE_THREADS) -no_splash -exit tests/views/compare.tcl > $(2) 2>&1 \
  || { grep '^FAIL' $(2) || tail -n 20 $(2); exit 1; }
