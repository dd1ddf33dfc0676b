R027: release 1.0
=================

R027 is the release run of 1.0, at commit 046472c, in one clean checkout: an
empty build folder, an empty HOME, and the locked limits beside the checkout,
so that the lock check compares them. No level was relaid or signed off by
hand in that checkout. The steps ran one after the other:

1. ``make signoff``: both levels from the RTL to GDS, the full sign-off of
   the tile and then of the top, and the own checks with their self-tests;
2. ``signoff run signoff/vfa_tile.toml --release`` and ``signoff run
   signoff/vfa_top.toml --release``;
3. ``make handoff`` and ``make top-clock-report``.

The machine ran other layout experiments beside it, so the run times below are
longer than on an idle machine.

``make signoff``
----------------

It ended with exit status 0 after 3,155 s. The verdicts and the figures lines
of the two sign-off runs (figures shortened):

.. code-block:: text

   SIGNOFF PASS vfa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... synth_cells=13776 die_area_um2=3723.4 core_area_um2=3496.3 cell_area_um2=2025.6
            power_mw=4.7798 period_ns=1.176 setup_slack_ns=0.05256 hold_slack_ns=0.009148 ...
   SIGNOFF PASS vfa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... die_area_um2=63258.1 cell_area_um2=2370.3 power_mw=152.54 period_ns=1.176
            setup_slack_ns=0.01481 hold_slack_ns=0.003475 port_skew_ns=0.05023 ...

The own checks, as ``make signoff`` ran them after both sign-off runs (summary
lines):

.. code-block:: text

   both: pass, 224 samples known after reset and equal in 4 more runs        (reset check, 5 tests)
   xcheck-selftest: without the ctrl_gate reset the check fails, as it must  (and copy_gate, flags_gate, wb_valid)
   SCAN PASS 4 chains                                                         (tile, placed and routed)
   SCAN PASS 41 chains                                                        (top, placed and routed)
   scan-selftest: the netlist with cut_si fails the check, as it must         (and tie_se)
   latency: PASS                                                              (RTL, tile netlist, full netlist)
   latency-selftest: with wb_valid a cycle late the check fails on the latencies, as it must
   pair 1->0 setup slack    175.0 ps endpoints  72 ... pass
   skew tile means   12.4 ps over 8, limit 100 ps pass
   skew fold-loop registers   10.6 ps over 984, limit 100 ps pass
   FLAT PASS ss
   pair 2->0 hold slack    175.9 ps endpoints  72 ... pass
   FLAT PASS ff
   all levels 8 x 15637 + 17077 = 142173 placed cells, estimate 197000, difference -54827 (-27.8%), not judged
   SIZE PASS (SLVT share of each level, 8 tiles in the top)
   flat-selftest: ... fails ..., as it must                                   (period, cut, skew, spef, clock, slvt, missing)
   FLOORPLAN CHECK PASSED
   inputs checked: 51944, tied: 12, open or undriven: 0                      (tile)
   inputs checked: 36111, tied: 1413, open or undriven: 0                    (top)
   inputs-selftest: the input check fails on an open and on an undriven tile input, as it must
   PASS  the [power] table in signoff/vfa_top.toml matches the bumps over the straps of build/top/final.def
   bumps-check-selftest: the bump check fails on a moved feed point, as it must
   formal flags_resp_prove: PASS, proved by k-induction at depth 12 steps
   formal flags_resp_cover: PASS, reached clear_in_reset, clear_meets_flag, read_with_new_flag, request_held, ...
   formal crossing_prove: PASS, proved by k-induction at depth 44 steps
   formal crossing_prove_short: PASS, proved by k-induction at depth 60 steps
   formal crossing_cover: PASS, reached answer_after_cut_after_take, answer_after_cut_in_synchronizer, ...
   formal flags_resp_clear_wins: FAIL on flag_raised_stays_set, as expected  (and the 3 other FLAGS faults)
   formal crossing_unsynchronized_reset: FAIL on ..., as expected            (and the 3 other crossing faults)
   formal-selftest: a flags_resp proof cut short is refused, as it must be
   formal-selftest: a crossing proof cut short is refused, as it must be

Release runs and hand-off
-------------------------

.. code-block:: text

   SIGNOFF PASS vfa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (747 s)
   SIGNOFF PASS vfa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                   (1,286 s)

The lock check passed on both (3 of 3 items at the top), as did the levels,
goals and record checks. ``make handoff`` took 28 s; its ``SHA256SUMS`` equals
that of R025's views line for line, so the GDS, LEF, timing models, netlists,
parasitics and constraints are the same files. ``make top-clock-report`` gave
R025's clock schedule again (mean register arrival 446.8 ps at SS and 232.8 ps
at FF; 1,859 hold buffers). The whole run took 5,230 s.

The figures equal those of R025 and R026, the layout that 1.0 names: the
flow repeats at this commit. The README's targets table and the release note
take their figures from this run.
