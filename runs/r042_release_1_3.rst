R042: release 1.3
=================

R042 is the release run of 1.3, at commit 64955b8, in one clean checkout, as
R027, R037 and R039 were for 1.0 to 1.2: an empty build folder, an empty HOME,
and the locked limits beside the checkout. No step was run by hand in that
checkout:

1. ``make signoff``: the 850 MHz tile, release 1.1's top and the ECO on it,
   the 950 MHz tile and top, from the RTL to GDS; the full sign-off of
   ``vfa_tile``, ``vfa_top``, ``vfa_top_eco``, ``vfa_tile_950`` and
   ``vfa_top_950``; the scan checks of the placed netlists, the proofs, and
   the own checks on both grades' tops (``make eco-checks``, ``make
   grade-checks``);
2. ``signoff run --release`` on ``vfa_tile`` and ``vfa_top_eco``, started by
   the run's script once ``make signoff`` had signed off the ECO's top, and on
   ``vfa_tile_950`` and ``vfa_top_950`` once it had signed off the 950 MHz top;
   each pair one after the other, beside the rest of ``make signoff``;
3. ``make handoff``, ``handoff-start`` and ``handoff-950``, the clock reports,
   port slacks and pictures of both tops.

R041, the first try at e3a3989, got as far as ``vfa_tile_950``: its sign-off
run found none of the grade's patched sources, which the design description
reads and which its make target did not build (``design``: "12 named files do
not exist: build/grade_950/src/rtl/vfa_pkg.sv, ..."), and failed the design,
bench and simulation checks. The target was given them in 64955b8 and the
release run started again from a new clean checkout.

``make signoff``
----------------

It started at 05:50 and signed off the five levels by 07:32:

.. code-block:: text

   06:02  SIGNOFF PASS vfa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   06:22  SIGNOFF PASS vfa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   06:40  SIGNOFF PASS vfa_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   06:59  SIGNOFF PASS vfa_tile_950: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
          figures: ... power_mw=5.4463 period_ns=1.052 setup_slack_ns=0.023938 hold_slack_ns=0.00666 ...
   07:32  SIGNOFF PASS vfa_top_950: 30 passed; not applicable: frozen, antenna, rebuilt, faults
          figures: ... cell_area_um2=2306.8 power_mw=168.21 period_ns=1.052 setup_slack_ns=0.019481
                   hold_slack_ns=0.010788 timed_endpoints=20080 exceptions=11 excepted_endpoints=120
                   max_delays_ns=1.052 top_aspect=1.704

Every level's ``record`` check passed: the 850 MHz levels' figures are
R039's, and the 950 MHz levels' R040's, to the last digit. The 950 MHz top's
goals passed 16 of 16 (setup +19.5 ps, hold +10.8 and +23.4 ps, port skew
36.4 ps against 47.6, power 168.21 mW against 175.43), and its levels check
read the 950 MHz tile's run of the same checkout. The 950 MHz tile's goals
include its utilization (58.30%, at most 58.5) and power (5.446 mW, at most
5.497). The mutant survivors at the 950 MHz top are the 850 MHz grade's (90
and 102).

The 850 MHz tile took 2 minutes to GDS, 1.1's top 3 and the ECO 1; the 950
MHz tile took 3 minutes from 1.2's routed tile to GDS (06:41 to 06:44) and
the 950 MHz top 3 (06:59 to 07:03). The sign-off runs took 10 to 30 minutes
each, slower than before since the release runs shared the machine.

The proofs and the own checks (summary lines):

.. code-block:: text

   formal flags_resp_prove: PASS, proved by k-induction at depth 12 steps
   formal crossing_prove: PASS, proved by k-induction at depth 44 steps
   formal crossing_prove_short: PASS, proved by k-induction at depth 60 steps
   formal crossing_cover: PASS, reached answer_after_cut_after_take, answer_after_cut_in_synchronizer, ...
   formal crossing_unsynchronized_idle: FAIL on idle_read_synchronized, as expected
   eco-bench-selftest: the idle run fails on release 1.1's RTL, as it must
   SCAN PASS 41 chains                                       (each top)
   latency: PASS                                             (each top)
   FLAT PASS ss / FLAT PASS ff                               (each top)
   SIZE PASS (SLVT share of each level, 8 tiles in the top)  (each top)

On the 950 MHz top (``make grade-checks``), the flat check's lines:

.. code-block:: text

   pair 1->0 setup slack    107.9 ps endpoints  72 from u_tile_1/u_cvt.s3_data[24]$_DFF_P_/QN to u_tile_0/opr_b[24]$_DFF_P_/D pass
   worst setup between registers -0.1 ps from u_seq.lane_fmt[3]$_DFF_P_/QN to u_tile_7/opr_b[13]$_DFF_P_/D, not judged here
   skew tile means    4.8 ps over 8, limit 100 ps pass
   pair 2->0 hold slack    184.1 ps endpoints  72 from u_tile_2/s3_unit[0]$_SDFF_PP0_/QN to u_tile_0/opr_act_b[1]$_DFF_P_/D pass
   worst hold between registers 6.7 ps from u_tile_6/s3_unit[1]$_SDFF_PP0_/QN to u_tile_6/s3_size[0]$_DFF_P_/SI, not judged here
   skew tile means    7.2 ps over 8, limit 100 ps pass
   vfa_tile  placed cells   15637  SLVT    688  share   4.4%  limit 28%  pass
   vfa_top   placed cells   16181  SLVT    389  share   2.4%  limit 28%  pass
   all levels 8 x 15637 + 16181 = 141277 placed cells, estimate 197000, difference -55723 (-28.3%), not judged

The ECO's top reads as in R039 (141,266 placed cells, SLVT 0%). ``make
signoff`` ended with exit status 0 after 7,923 s.

Release runs
------------

.. code-block:: text

   06:53  signoff run signoff/vfa_tile.toml --release       784 s   SIGNOFF PASS vfa_tile: 28 passed
   07:26  signoff run signoff/vfa_top_eco.toml --release    1963 s  SIGNOFF PASS vfa_top_eco: 31 passed
   07:44  signoff run signoff/vfa_tile_950.toml --release   702 s   SIGNOFF PASS vfa_tile_950: 28 passed
   08:03  signoff run signoff/vfa_top_950.toml --release    1186 s  SIGNOFF PASS vfa_top_950: 30 passed

(end times; each ran beside ``make signoff`` or another release run.)

Views, clock reports, port slacks and pictures
----------------------------------------------

``make handoff`` and ``make handoff-start`` (30 and 26 s) wrote release 1.2's
and 1.1's views with R039's checksums, file for file: the 850 MHz grade
rebuilt bit for bit. ``make handoff-950`` (28 s) wrote the 950 MHz grade's 18
views with the checksums of R040's, among them:

.. code-block:: text

   7f944cfbf237dc799ab18314166faa10e8a3c61e8238408be4410e5d229c893c  vfa_top.gds
   f8c3f3db90fc0113b8f72b0b9dc2c5e0c362e196fd10956b7d55ecefb677fae4  vfa_top.ss.lib
   028c1fb9e17939bafd8db6b5be9e7ab6edf3f4d62e245ff54c62be50efa08133  vfa_tile.gds
   ff56e58f8b174d778fbc3536d4f872d61bd85e3efb90e23868d743ac91f8c674  vfa_tile.ss.lib

``make grade-clock-report`` gives the 950 MHz top's mean ``clk`` register
arrival as 349.4 ps at SS and 200.4 ps at FF, the issue registers 57.9 ps
(SS) and 37.4 ps (FF) ahead of it, and 824 hold cells. ``make
grade-port-slacks`` gives R040's table (integration notes, "The 950 MHz
grade"); the least setup slack of an interface is +19.5 ps (``ahb_hresetn``
to its synchronizer), the least hold slack +12.2 ps (a scan input). ``make
grade-pictures`` drew ``doc/images/vfa_top_950.png`` and
``vfa_tile_950.png``; ``make eco-pictures`` R039's pictures again.

Times
-----

========================================================= ==========================
step                                                      time in R042
========================================================= ==========================
``make signoff`` (five levels and the own checks)         132 minutes (7,923 s)
``signoff run ... --release``, four levels                784, 1,963, 702 and 1,186
                                                          s, beside ``make signoff``
``make handoff``, ``handoff-start``, ``handoff-950``      30, 26 and 28 s
the whole run                                             137 minutes, 05:50 to 08:07
========================================================= ==========================

Not checked
-----------

Nothing was run by hand in the checkout. CI passed 17 of 17 steps on
e3a3989 in a clean checkout beside R041 (30 minutes on a loaded machine); on
64955b8 and the documents after it, CI is the stop's own run.
The open items are the README's and the release notes'.
