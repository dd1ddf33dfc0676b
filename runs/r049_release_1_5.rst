R049: release 1.5
=================

R049 is the release run of 1.5, at commit f2d53d8, in one clean checkout, as
R047 was for 1.4: an empty build folder, an empty HOME, and the locked limits
beside the checkout. No step was run by hand in this checkout. The run's
script

1. ran ``make signoff``: the 850 MHz tile, release 1.1's top, release 1.2's
   ECO on it and release 1.5's ECO on that, the 950 MHz tile and top and
   release 1.5's ECO on that top, each from the RTL to GDS with its full
   sign-off run; the scan checks, the proofs, the own checks on both grades'
   tops (``make eco-checks``, ``make grade-checks``) with the judged flat run
   of each grade and the fabric reset runs; both grades' hand-offs; the views
   comparison's self-test, the model writer's comparison, and the views
   comparison of both grades;
2. ran ``signoff run --release`` on ``vfa_tile`` and ``vfa_top_eco`` once
   ``make signoff`` had signed off the ECO's top, and on ``vfa_tile_950`` and
   ``vfa_top_950`` once it had signed off the 950 MHz top, each pair one after
   the other beside the rest of ``make signoff``;
3. was to run ``make handoff-start``, the hand-off constraints check and its
   self-test, the clock reports, port slacks and pictures of both tops.

``make signoff`` signed off all five levels and passed the scan checks and
the proofs, and then its formal self-test failed on one fault:

::

   formal crossing_unsynchronized_reset: FAIL on clk_side_in_reset_while_held,
     not on u_flags_handshake.no_answer_after_reset
   formal-selftest: the crossing proof does not fail on unsynchronized_reset as it must

The fault (``fabric_rst_n`` taken from the pin) is caught, but by release
1.5's new proof step, which fails at an earlier step than the handshake's
rule that the self-test expected. The run was stopped there (02:44), before
the self-test's last tasks; the release runs went on. The steps that ``make
signoff`` runs after the self-test, and step 3, were then run by hand in the
same checkout, in groups of three or four make targets at a time:
``eco-checks``, ``grade-checks``, ``handoff``, ``handoff-950``,
``handoff-start``, ``views-compare-selftest``, ``views-writer``,
``views-compare``, ``handoff-sdc-check``, ``handoff-sdc-selftest``, the
clock reports, port slacks and pictures. fbefc3c makes the self-test expect
the new step.

Sign-off
--------

.. code-block:: text

   00:55  SIGNOFF PASS vfa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   01:14  SIGNOFF PASS vfa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   01:41  SIGNOFF PASS vfa_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
          figures: setup_slack_func_SS_ns=0.036193 hold_slack_func_FF_ns=0.01073 power_mw=152.548
                   port_skew_ns=0.049949 cells_added=109 cells_moved=0 cells_removed=37 placed_cells=16212
   02:00  SIGNOFF PASS vfa_tile_950: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   02:24  SIGNOFF PASS vfa_top_950: 31 passed; not applicable: antenna, rebuilt, faults
          figures: setup_slack_func_SS_ns=0.019302 hold_slack_func_FF_ns=0.010808 power_mw=168.455
                   port_skew_ns=0.036383 cells_added=78 cells_moved=0 cells_removed=36 placed_cells=16278

The tiles' and release 1.1's top's figures equal R047's to the last digit.
The record check found every figure of the five levels within its bound of
``runs/signoff.csv``, whose tops' rows come from R048's runs in the working
tree; R049's figures equal them.

Release runs
------------

.. code-block:: text

   01:29  SIGNOFF PASS vfa_tile: 28 passed (release, 862 s)
   02:06  SIGNOFF PASS vfa_top_eco: 31 passed (release, 1,487 s)
   02:36  SIGNOFF PASS vfa_tile_950: 28 passed (release, 682 s)
   03:02  SIGNOFF PASS vfa_top_950: 31 passed (release, 1,572 s)

Own checks
----------

``make eco-checks`` and ``make grade-checks`` passed: the four-state reset
check and its self-test, the scan shift through the routed top's chains
(``SCAN PASS 41 chains`` at each grade; the top's chains 394 to 396 flops on
``clk`` and 48 on ``hclk``), the latencies and rate on the RTL and on the
routed netlists, the flat runs, the floorplan, input and bump checks with
their self-tests, and release 1.5's runs:

::

   fabric-reset-late: reset_fabric passes with every flop at 1
   ERROR [reset_fabric clk stopped, 1 edges, clk back 20 hclk cycles after] ...: directed line 0 tag 03: wb_data ...
   ERROR [reset_fabric late power-up, 2 edges, clk from 12 hclk cycles after, rst_n 4 edges] 41748: directed line 0 tag 00: wb_data ...
   fabric-reset-selftest: both runs fail on a result before the mend, as they must

The flat classes of both grades equal R047's to 0.1 ps (850 MHz: top into
tiles +43.5 ps, tiles into the top +262.4, the fold loop +203.5, inputs into
tiles +15.8, tiles to outputs +11.4 at SS setup, hold inside each tile +9.1
at FF; 950 MHz +34.2, +144.5, +112.4, +26.8, +11.2 and +6.7 ps). The views
comparison gives R047's verdicts: all 56 groups met at 850 MHz, and at
950 MHz the tile's ``fold_out_act`` fails at FF hold by 3.65 ps.

``make eco-port-slacks`` failed: no AHB input starts the worst setup path of
its endpoint in the 850 MHz top's sign-off tables after the ECO, whose new
hold logic starts the worst paths of the slave's handshake registers, so that
group has no setup figure (its hold figure is +10.7 ps).

Hand-off
--------

``make handoff-sdc-check`` read both grades' hand-off constraints as an
integrator reads them, in OpenSTA at SS and FF, against the project's
constraints as the flow reads them: ``HANDOFF SDC PASS: 16 cases, 208 group
checks``. Its self-test, run alone, failed on the copied file as it must
(``850/top.func.ss issue_in setup: old file 623.21 ps in the plain timer, flow
128.66 ps in the layout session``); a first run of it beside the check read a
table that the check was still writing and failed for that reason.

Checksums (SHA-256, first 12 digits) of the released tops' DEF files and of
the three hand-offs:

======================== ============== ============== ==============
file                     handoff        handoff_start  handoff_950
======================== ============== ============== ==============
vfa_top.gds              94b348dfebf9   cf93b7d0d309   7f6eb45626ea
vfa_top.lef              a66ea255f244   a66ea255f244   1f5becc9d230
vfa_top.ocv.ss.lib       013e489d6f14   84c37e27fefe   7a06ced35d70
vfa_top.ocv.tt.lib       d4555074eeb6   44a59edb371c   7a1683d6d175
vfa_top.ocv.ff.lib       4b2df51cd64b   a905794b5019   cdea2e03bed1
vfa_top.spef             04c33254287a   7f9d2eb839ce   01147f2ce90a
vfa_top.v                8504f0adeadb   86be9a89bf07   366045045cd5
vfa_top.func.sdc         77a33c034e23   8d0a129baf92   1e42eb9c2fb1
vfa_top.shift.sdc        69aba0cfb208   f7a4d84185ec   e085120b18cd
vfa_tile.gds             c4f2af6944fe   c4f2af6944fe   88d80b35ec36
vfa_tile.lef             759a49d3e5ef   759a49d3e5ef   f2400d3a83b0
vfa_tile.ocv.ss.lib      a577da98f79f   a577da98f79f   39c6af6dfe24
vfa_tile.ocv.tt.lib      51ec5dc6f15f   51ec5dc6f15f   d05324146430
vfa_tile.ocv.ff.lib      a5eff026d90c   a5eff026d90c   3e8a4f445f9c
vfa_tile.spef            29aebfadc05c   29aebfadc05c   aeb5362bb16c
vfa_tile.v               05c9bbdbc4dc   05c9bbdbc4dc   d58d71ec7525
vfa_tile.func.sdc        a7e783eb7591   a7e783eb7591   c972b501da7b
vfa_tile.shift.sdc       c50c2cb67564   c50c2cb67564   c7e4bba70dde
======================== ============== ============== ==============

DEF files: ``build/top_fabric_reset/final.def`` 4392ef5b7d2e (850 MHz, as
released), ``build/top_950_fabric_reset/final.def`` 5d21852d7c78 (950 MHz,
as released), ``build/top_eco/final.def`` 9bce6b1bc215 (release 1.2's ECO,
the start at 850 MHz) and ``build/top_950/final.def`` 047b8d1ac12e (the
950 MHz start). ``handoff_start`` holds release 1.1's top, whose GDS and
netlist keep 1.4's checksums; its constraints are the new stand-alone ones.

Port slacks by interface (``make grade-port-slacks``, sign-off's tables), at
950 MHz: the fabric reset's crossing into the reset synchronizer +19.3 ps at
SS, the AHB inputs +731.5 / +12.3 ps (setup / hold), the issue fields
+49.7 / +27.9 ps. At 850 MHz the fabric reset reads +44.6 ps and the AHB
inputs have no setup figure (above).

Times
-----

============================================================ ==========================
step                                                         time in R049
============================================================ ==========================
``make signoff`` from the empty build to its formal           2 hours 8 minutes (00:35 to
self-test: both grades to GDS, five sign-off runs, the scan  02:44), beside the release
checks, the proofs                                           runs
the release runs                                             862, 1,487, 682 and 1,572 s
``eco-checks``, ``grade-checks``, ``handoff-950``            7 minutes 26 s (three jobs)
``handoff``, ``handoff-start``, the views' self-test and     2 minutes 24 s (three jobs)
writer, clock reports, pictures
``views-compare``                                            1 minute 30 s
============================================================ ==========================

The build to GDS of all levels took 7 minutes of that time in R048's
working tree; the rest is sign-off.

Not checked
-----------

The survivor proofs (``make survivors``) were not run. The crossing proof
runs both clocks at all times, so a stopped ``clk`` is checked by the bench's
``reset_fabric`` run alone, at its phases and reset lengths. W4 (design
review) was not simulated.
