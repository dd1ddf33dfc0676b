# sources of the 950 MHz grade: the patched RTL and testbench of releases 1.2
# and 1.5, with the testbench's hclk offset as a plusarg
GRADE := $(B)/grade_950
GRADE_SRC := $(GRADE)/src
GRADE_PATCHES := $(ECO_LOCKED_PATCHES) grade_950/tb_hclk_offset.patch $(FABRIC_RESET_PATCHES)

$(GRADE_SRC)/src.sum: FORCE
	$(call stamp,$(wildcard rtl/*.sv rtl/models/*.sv tb/*) $(GRADE_PATCHES),)

$(GRADE_SRC)/applied: $(GRADE_SRC)/src.sum
	$(call apply_patches,$(GRADE_SRC),$(GRADE_PATCHES))
	touch $@

grade-src: $(GRADE_SRC)/applied

# the bench must start hclk +hclk_offset_ps late, to the picosecond. A test
# name that the bench does not know fails 100 ps after the third clk rise that
# follows the sixth hclk rise and 50 ps. At a 1052 ps clk, offsets of 94675 and
# 94677 ps put that point 1 ps before and 1 ps after the clk rise at 105.726 ns,
# so the failure moves by one clk period.
GRADE_BENCH_SELFTEST := $(GRADE)/bench_selftest
GRADE_SELFTEST_TB ?= $(GRADE_SRC)/tb
GRADE_SELFTEST_CASES := 94675:107930 94677:108982

grade-bench-selftest: $(GRADE_SRC)/applied
	@mkdir -p $(GRADE_BENCH_SELFTEST)
	@for c in $(GRADE_SELFTEST_CASES); do \
	  offset=$${c%:*}; log=$(GRADE_BENCH_SELFTEST)/offset_$$offset.log; \
	  timeout 300 $(BENCH_SIM) $(addprefix $(GRADE_SRC)/,$(ECO_TOP_RTL)) rtl/models/fakeregfile_64x64.sv $(ICG_MODEL) \
	    $(GRADE_SELFTEST_TB)/vfa_tb_pkg.sv $(GRADE_SELFTEST_TB)/vfa_tb.sv \
	    +test=offset_probe +period_ns=1.052 +hclk_offset_ps=$$offset > $$log 2>&1; \
	  grep -q 'unknown test offset_probe' $$log \
	    || { echo "grade-bench-selftest: no unknown-test failure at offset $$offset ps"; tail -n 5 $$log; exit 1; }; \
	  grep -q "ERROR \[start\] $${c#*:}: unknown test offset_probe" $$log \
	    || { echo "grade-bench-selftest: at offset $$offset ps the unknown test fails at"; grep 'unknown test' $$log; exit 1; }; \
	done
	@echo "grade-bench-selftest: the bench starts hclk at +hclk_offset_ps to the picosecond, as it must"

.PHONY: grade-src grade-bench-selftest
