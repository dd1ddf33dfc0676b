R039: release 1.2
=================

R039 is the release run of 1.2, at commit b2455c4, in one clean checkout, as
R027 and R037 were for 1.0 and 1.1: an empty build folder, an empty HOME, and
the locked limits beside the checkout. No step was run by hand in that
checkout. The steps ran one after the other:

1. ``make signoff``: the tile, release 1.1's top and the ECO on it from the
   RTL to GDS, the full sign-off of ``vfa_tile``, ``vfa_top`` and
   ``vfa_top_eco``, the scan checks of the placed netlists, the proofs, and
   the own checks on the ECO's top (``make eco-checks``);
2. ``signoff run signoff/vfa_tile.toml --release`` and ``signoff run
   signoff/vfa_top_eco.toml --release``;
3. ``make handoff`` (the ECO's views), ``make handoff-start`` (1.1's),
   ``make eco-clock-report``, ``make eco-port-slacks`` and ``make
   eco-pictures``.

``make signoff``
----------------

It ended with exit status 0 after 4,807 s, with a CI run on the machine for
its first 22 minutes. The verdicts (figures of the ECO's run shortened):

.. code-block:: text

   SIGNOFF PASS vfa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vfa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vfa_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   figures: ... synth_cells=6596 die_area_um2=63258 cell_area_um2=2305.3 power_mw=152.54
            setup_slack_ns=0.036193 hold_slack_ns=0.012502 timed_endpoints=20080 ...

``vfa_top``'s figures are R037's to the last digit, and ``vfa_top_eco``'s are
R038's; both ``record`` checks passed. The ECO's frozen check passed 7 of 7
items, with 31 cells added, 1 removed, 0 resized, 0 moved and 90 nets
rerouted; its crossings check found 43 crossings, the new synchronizer's
among them, and its goals passed 18 of 18. The mutant survivors are 1.1's
(13, 90 and 102), and none was drawn in the new logic.

The ECO's stages, by the files' times: the patched sources at 00:44:41,
synthesis 8 s, cones and edits 16 s, detailed route 10 s, fill and final
outputs 7 s, GDS 28 s, 69 s in all. 1.1's top took 172 s from its
synthesized netlist (6 s) to GDS in the same run.

The own checks, on the ECO's top and the patched RTL and bench (summary
lines):

.. code-block:: text

   eco-bench-selftest: the idle run fails on release 1.1's RTL, as it must
   both: pass, 224 samples known after reset and equal in 4 more runs        (reset check, 5 tests)
   xcheck-selftest: without the wb_valid reset the check fails, as it must   (and ctrl_gate, copy_gate, flags_reset)
   SCAN PASS 41 chains                                                       (the ECO's routed top)
   rtl latency: pass / tile latency: pass / full latency: pass               (and workload at each level)
   latency-selftest: with wb_valid a cycle late the check fails on the latencies, as it must
   pair 3->1 setup slack    203.5 ps ... pass                                (the least of 7 pairs, SS)
   pair 2->0 hold slack    183.8 ps ... pass                                 (the least of 7 pairs, FF)
   skew tile means    6.4 ps over 8 (SS), 6.9 ps (FF)
   all levels 8 x 15637 + 16170 = 141266 placed cells, estimate 197000, difference -55734 (-28.3%), not judged
   SIZE PASS (SLVT share of each level, 8 tiles in the top)
   FLOORPLAN CHECK PASSED                                                    (scan chains 394 to 396 and 45)
   inputs checked: 35167, tied: 1413, open or undriven: 0                   (the ECO's top)
   PASS  the [power] table in signoff/vfa_top_eco.toml matches the bumps over the straps of build/top_eco/final.def

and before them the placed scan checks (tile 4 chains, top 41, and their
self-tests), the routed tile's scan check, and the proofs: ``flags_resp``
and ``crossing`` proved by k-induction, their cover tasks reached, and each
of their eight faults failing as expected.

Release runs
------------

.. code-block:: text

   signoff run signoff/vfa_tile.toml --release       SIGNOFF PASS vfa_tile: 28 passed ...      630 s
   signoff run signoff/vfa_top_eco.toml --release    SIGNOFF PASS vfa_top_eco: 31 passed ...   1030 s

Both passed with lock, levels, goals and record passing (the ECO's record 23
of 23 items, against R038's figures).

Views and reports
-----------------

``make handoff-start`` wrote release 1.1's views from the rebuilt start, and
their ``SHA256SUMS`` equals R037's line for line, so the ECO started from 1.1's
routed top bit for bit. ``make handoff`` wrote the ECO's: the top's GDS, its
three timing models, its parasitics and its netlist changed; its LEF, the
tile's netlist and parasitics, and both constraint files did not.

.. code-block:: text

   cf93b7d0...  vfa_top.gds  (1.1)      a75b40cc...  vfa_top.gds  (1.2)
   86be9a89...  vfa_top.v    (1.1)      b15b5b15...  vfa_top.v    (1.2)

``make eco-clock-report`` gave 1.1's schedule within 0.1 ps (the issue
registers 80.2 ps ahead of the mean at SS, 823 hold cells, 111 of them at scan
inputs), and ``make eco-port-slacks`` the table of the integration notes.
``make eco-pictures`` drew ``doc/images/vfa_top.png`` and
``doc/images/vfa_top_eco_cells.png``.

Unchecked
---------

Nothing of the above was skipped. Not run in R039: the survivor proofs
(``make survivors``, outside CI and sign-off as before), the FLAGS and crossing
proofs on the patched AHB slave (they read 1.1's), and the hand-made mutants
of R038, which ran on scratch builds only.
