R038: release 1.2's ECO in the working tree
===========================================

R038 covers the runs that built and judged the STATUS.IDLE ECO on release
1.1's routed top before the release run: the ECO stages, a partial sign-off, a
clean ``make signoff`` to shake out the build, the testbench patch and its
failing designs, and the full sign-off of ``vfa_top_eco`` with ``--record``
(commit 1785900 holds its figures).

The start
---------

The working tree's build was a copy of R037's, and make reran nothing of the
tile or of 1.1's top: their stamps hold content sums, and nothing they read
had changed. A clean ``make signoff`` in a second checkout rebuilt 1.1's top
byte for byte (``final.def`` sha256 ``54ed0cd2...`` in both), passed the tile
and the top, and built the ECO to the same ``final.def`` (``9bce6b1b...``) as
the working tree. Its ``vfa_top_eco`` run failed only ``record``, since no
figure of that configuration was on record yet.

The ECO
-------

``flow/eco/cones.py`` found three new registers and four endpoints:

.. code-block:: text

   new registers: 3
     u_ahb.u_sync_idle.meta$_DFF_P_ (DFFHQNx1_ASAP7_75t_R, clock hclk)
     u_ahb.u_sync_idle.q$_DFF_P_ (DFFHQNx1_ASAP7_75t_R, clock hclk)
     u_seq.idle$_SDFF_PP1_ (DFFHQNx1_ASAP7_75t_R, clock clk)
   endpoints: 4
     port ahb_hrdata[2]: 13 cells, 10 inputs
     u_ahb.u_sync_idle.meta$_DFF_P_ D: 1 cells, 1 inputs
     u_ahb.u_sync_idle.q$_DFF_P_ D: 1 cells, 1 inputs
     u_seq.idle$_SDFF_PP1_ D: 13 cells, 20 inputs
   cells to add: 31 (28 combinational)

The first edit tapped ``rst_n`` for the IDLE register's reset from the nearest
buffered copy, the output of a BUFx2 hold cell on the trunk into
``u_tile_0/rst_n``. On global-route estimates that trunk then lost 20 ps (the
top's worst path, -27.8 to -47.8 ps on those estimates; sign-off reads it
+36.1 ps on extracted wires). A tap now needs 100 ps of setup slack at SS on
its driver, and the next edit took ``rst_n`` from a branch with 141 ps
(``net6760``). The edit's own report, on global routes, before and after:

.. code-block:: text

   start, on global routes: setup -27.8 ps at SS, hold 32.9 ps at SS and 7.7 ps at FF
   cells removed: 1 (_08568_)
   clock u_ahb.u_sync_idle.meta$_DFF_P_: leaf clknet_leaf_3_hclk, whose flops lie 64.46 um away on average
   clock u_seq.idle$_SDFF_PP1_: leaf clknet_leaf_45_clk, whose flops lie 5.21 um away on average
   scan: u_ahb.u_sync_idle.meta$_DFF_P_ -> u_ahb.u_sync_idle.q$_DFF_P_ spliced ahead of u_ahb.u_sync.q\[0\]$_DFF_P_ (12.64 um)
   scan: u_seq.idle$_SDFF_PP1_ spliced ahead of u_issue.credits\[2\]$_SDFFE_PP0P_ (6.56 um)
   hold delay cells added: 0
   touched start nets: 42
   after the edits, on global routes: setup -27.8 ps at SS, hold 32.9 ps at SS and 7.7 ps at FF

The worst new endpoint was the shift hold into ``u_ahb.u_sync.q[0]``'s scan
input, +27.4 ps at FF, so no delay cell was added. Detailed routing took 7 s,
the whole ECO about a minute once synthesis had run.

A partial sign-off of the first routed ECO failed ``frozen`` on exactly the
removed gate and the three new clock sinks, which are now listed under
``except`` with their reasons. The ``rst_n`` synchronizer's path, the subject
of E4, kept its slack.

The testbench patch
-------------------

All 12 runs pass on the patched design (``+test=idle`` is 0.2 s), with the
rate and latencies unchanged. On scratch builds of the patched bench:

* release 1.1's RTL fails all 12 runs (2,617 errors in ``idle``, 18 in
  ``workload``), first ``STATUS.IDLE 0, expected 1``, which
  ``make eco-bench-selftest`` repeats for ``idle``;
* without ``dispatch_result`` among IDLE's sources (E1) the ``idle``,
  ``illegal``, ``reset_core``, ``reset_fabric`` and ``flags_access`` runs
  fail; 5 of the 8 single-add phases catch it;
* with the IDLE synchronizer reset to 1 (E2) the ``idle`` run fails in its
  three ``ahb_hresetn``-alone cases mid-reduction;
* with the IDLE register on the S2 clock gate (E3) all 12 runs fail.

The RTL patch's assertion alone, with the unpatched bench, fails the E1 copy
in the ``illegal`` run:

.. code-block:: text

   %Error: vfa_top.sv:431: Assertion failed in vfa_tb.dut: STATUS.IDLE register set while an accepted operation has not left

Of 25 hand-made mutants of the new logic, 19 are caught. The six that survive
leave ``seq_active`` or one accumulate bit out of IDLE's sources, which no port
can see (verification plan, "Not covered").

Sign-off with ``--record``
--------------------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 320 s
   PASS  crossings    9 of 9 items passed, 169 s
   PASS  mutants      2 of 2 items passed, 1460 s
   PASS  goals        18 of 18 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vfa_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Frozen figures: 31 cells added, 1 removed, 0 resized, 0 moved, 90 nets
rerouted. Setup +36.2 ps at SS, hold +12.5 ps at FF and +28.1 ps at SS, port
skew 49.96 ps, power 152.544 mW, cell area 2,305.3 um2. The mutant survivors
are 1.1's (13, 90 and 102); none was drawn in the new logic.
