R037: release 1.1
=================

R037 is the release run of 1.1, at commit 3548148, in one clean checkout, as
R027 was for 1.0: an empty build folder, an empty HOME, and the locked limits
beside the checkout. No level was relaid or signed off by hand in that
checkout. The steps ran one after the other:

1. ``make signoff``: both levels from the RTL to GDS, the full sign-off of
   the tile and then of the top, and the own checks with their self-tests;
2. ``signoff run signoff/vfa_tile.toml --release`` and ``signoff run
   signoff/vfa_top.toml --release``;
3. ``make handoff``, ``make top-clock-report`` and ``make top-port-slacks``.

``make signoff``
----------------

It ended with exit status 0 after 3,054 s, with other runs on the machine. The verdicts and the figures lines of the two sign-off
runs (figures shortened):

.. code-block:: text

   SIGNOFF PASS vfa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... synth_cells=13776 die_area_um2=3723.4 cell_area_um2=2025.6 power_mw=4.7798
            setup_slack_ns=0.05256 hold_slack_ns=0.009148 ...
   SIGNOFF PASS vfa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... synth_cells=6594 die_area_um2=63258.1 cell_area_um2=2302.4 power_mw=152.54
            setup_slack_ns=0.036059 hold_slack_ns=0.012502 port_skew_ns=0.05001 ...

The top's ``record`` check passed (23 of 23 items) against the figures that
R036 wrote, and the mutant survivors are 1.0's (13, 90 and 102 at the top).
The tile's figures are 1.0's. The own checks (summary lines):

.. code-block:: text

   both: pass, 224 samples known after reset and equal in 4 more runs        (reset check, 5 tests)
   xcheck-selftest: without the flags_reset reset the check fails, as it must  (and ctrl_gate, copy_gate, wb_valid)
   SCAN PASS 4 chains                                                         (tile, placed and routed)
   SCAN PASS 41 chains                                                        (top, placed and routed)
   scan-selftest: the netlist with cut_si fails the check, as it must         (and tie_se)
   latency: PASS                                                              (RTL, tile netlist, full netlist)
   latency-selftest: with wb_valid a cycle late the check fails on the latencies, as it must
   pair 3->1 setup slack    203.4 ps endpoints  72 ... pass                  (the least of 7 pairs)
   worst setup between registers 43.4 ps ..., not judged here
   skew tile means    6.4 ps over 8, limit 100 ps pass
   skew fold-loop registers   15.9 ps over 984, limit 100 ps pass
   FLAT PASS ss
   pair 2->0 hold slack    183.8 ps endpoints  72 ... pass                   (the least of 7 pairs)
   worst hold between registers 9.1 ps ... (inside u_tile_6), not judged here
   skew tile means    6.9 ps over 8, limit 100 ps pass
   FLAT PASS ff
   all levels 8 x 15637 + 16140 = 141236 placed cells, estimate 197000, difference -55764 (-28.3%), not judged
   SIZE PASS (SLVT share of each level, 8 tiles in the top)
   flat-selftest: ... fails ..., as it must                                   (period, cut, skew, spef, clock, slvt, missing)
   FLOORPLAN CHECK PASSED
   inputs checked: 51944, tied: 12, open or undriven: 0                      (tile)
   inputs checked: 35095, tied: 1413, open or undriven: 0                    (top)
   PASS  the [power] table in signoff/vfa_top.toml matches the bumps over the straps of build/top/final.def
   formal flags_resp_prove: PASS, proved by k-induction at depth 12 steps
   formal crossing_prove: PASS, proved by k-induction at depth 44 steps
   formal crossing_prove_short: PASS, proved by k-induction at depth 60 steps
   formal crossing_cover: PASS, reached answer_after_cut_after_take, ...
   formal flags_resp_reset_ignored: FAIL on flags_reset, as expected          (and the 3 other FLAGS faults)
   formal crossing_unsynchronized_reset: FAIL on ..., as expected             (and the 3 other crossing faults)
   formal-selftest: a flags_resp proof cut short is refused, as it must be   (and the crossing proof)

Every self-test (input, bump, floorplan, size) failed on its bad input, as it
must.

Release runs and hand-off
-------------------------

.. code-block:: text

   SIGNOFF PASS vfa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (824 s)
   SIGNOFF PASS vfa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                   (1,160 s)

The lock, levels, goals (the die-area goals among them) and record checks
passed on both. ``make handoff`` took 31 s; the tile's netlist and
parasitics in ``SHA256SUMS`` have 1.0's checksums, and the top's views are
new. ``make top-clock-report`` gave 823 hold buffers, 111 of them reaching a
scan input (110 only scan inputs), and the issue registers 45.1 ps ahead of the
mean at FF and 80.2 ps at SS; ``make top-port-slacks`` gave the table of the
integration notes, the same as on R036. The whole run took 5,089 s, with other
runs on the machine. Every figure of the top equals R036's: setup +36.1 ps,
hold +12.5 ps at FF and +28.1 ps at SS, port skew 50.0 ps, cell area
2,302.4 um2, power 152.541 mW, 16,140 placed cells.

CI (``.ci/run``) passed 15 of 15 steps in a clean checkout of these sources
with the crossing cover's time limit at 1200 s, in 21 minutes; an earlier CI
run of a8196b9 beside a sign-off run had cut the cover task off at 600 s.
