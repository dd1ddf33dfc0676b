R048: the held fabric reset, its ECO on both grades, and the review
===================================================================

R048 covers the development of release 1.5 in a working tree built from a
clean checkout of 80d8913 (``make all``, 7 minutes), with each change then
rebuilt from the stage it touched. It decided the mend's structure, found
three faults of its first version, and put the ECO on both grades' routed
tops. The release run that follows is R049.

The fault
---------

The ``clk`` side (CTRL copy, its acknowledge and the FLAGS responder) took
``ahb_hresetn`` only through its synchronizer on ``clk``. With ``clk`` stopped
after a drain, or not yet running at power-up, the reset never reached it.
Release 1.2's RTL, with CTRL = 0x0D written before ``clk`` was stopped, gave
for FP16 0x3C5A to E4M3 with ``iss_rm`` = 7:

::

   ERROR [reset_fabric clk stopped, 1 edges, clk back 20 hclk cycles after] ...:
     directed line 0 tag 03: wb_data lane 0 exp 00b8003800b90039 got 00b8003800b8...

and, from a start with every flop at 1 and ``clk`` starting after the reset:

::

   ERROR [reset_fabric late power-up, 2 edges, clk from 12 hclk cycles after,
     rst_n 4 edges] 41748: directed line 0 tag 00: wb_data lane 0 exp 00b8003800b90039 got ...

Structure of the mend
---------------------

The ``hclk`` side now holds the reset (``fabric_reset_hold``) until, after the
holdoff, it reads the ``clk`` side's first reset stage as in reset. The first
version joined the hold to the pin with an AND ahead of the first stage.
That gate sits on the crossing path from ``ahb_hresetn``, which is bounded
against the AHB input budget (900 ps after the ``hclk`` mean arrival, within
one ``clk`` period):

================ ======================= ========================
grade            AND ahead of the first  the hold's own stage,
                 stage                   the pin straight in
================ ======================= ========================
850 MHz          +16.8 ps                +45.6 ps
950 MHz          +2.2 ps (SLVT AND)      +20.2 ps
================ ======================= ========================

(router's timer, SS). The ECO's goal at 850 MHz is +30 ps and the grade's at
950 MHz +10 ps, so the hold got a first stage of its own that clears the
pin's second stage, and the pin's path kept no gate.

Review and the faults it found
------------------------------

The review of the plan's first version (design review rows W1 to W4) showed
three faults in simulation:

* W1: with ``clk`` stopped after it had seen a CTRL request (0x05) and before
  it acknowledged it, a reset and a write of 0x1A after the holdoff ended with
  CTRL 0x1A, CTRL_PENDING 0 and the copy 00. Handshakes now wait for the hold.
  The testbench's handshake rounds fail on the first version in 12 of 99
  rounds at 1176 ps (14 at 1052 ps) and pass on the mend.
* W2: a one-edge reset whose release reached the ``clk`` side before the hold
  let ``fabric_rst_n`` rise for a cycle (128 of 300 simulated resets with the
  hold 0.4 ns late); the second synchronizer's second stage is now cleared
  by the first's output (0 of 300).
* W3: a reset shorter than a ``clk`` period reaches the copy at the fourth
  edge (19 of 300 at 1176 ps), which the interface now says.

W4, a race since release 1.0 between the held data and the request at a
reset, was worked by hand only and is listed, not mended.

The ECO
-------

The ECO flow needed: register matching by the name before synthesis's kind
suffix (``u_ctrl_copy.u_reset_sync_0.q$_DFF_P_`` became ``$_SDFF_PP0_``),
start registers whose D pin moves to the copy (18), a named register whose
cone changes among existing ones (``u_reset_sync_1.q``), its own prefix for
new nets (``eco__05023_`` of the 1.2 ECO collided with the new synthesis's
``_05023_``), the old cones swept once every pin had moved (a net swept
under one pin was another's), and, at 950 MHz, fresh guides first (433 nets
had left their stored guides in the grade's repair, GRT-1345) and the SLVT
flavour for the new gates. Release 1.2's ECO, rebuilt with the changed
scripts from its own patches, gave the same DEF and netlist as before.

Router's timer on the final layouts:

================= ============================ ============================
figure            850 MHz, 1.2 top -> 1.5      950 MHz, 1.4 top -> 1.5
================= ============================ ============================
cells             23,432 -> 23,474             23,498 -> 23,540
setup at SS       +7.1 -> +7.2 ps              +14.3 -> +14.3 ps
hold at FF / SS   +13.0 / +25.6 -> +11.2 /     +11.5 / +27.3 -> +11.5 /
                  +25.6 ps                     +27.3 ps
ECO cells         78 added, 36 removed, no     the same
                  hold cell
================= ============================ ============================

Sign-off in the working tree
----------------------------

Both tops passed every check in full runs but those that run the bench,
which then had fifteen runs where sign-off allows twelve (``design``), and
whose new runs stopped in the RTL simulator behind sign-off's bench:

::

   %Error: .../verilated_timing.cpp:76: %Error: Encountered process that should've
     been resumed at an earlier simulation time. Missed a time slot?

The restart's delay was computed from the current time and came out at
-28 ps there. The three cases were folded into ``reset_fabric`` and the
restart moved onto a grid clock; at gate level the release then brought
``clk`` back half a period out of phase (the cut sweep's writebacks 588 ps
early, 770 errors), since the simulator left the generator's own value high
under the force, and the restart now sets it low first. The bench runs,
coverage, mutants and gate-level runs passed on both tops after that (the
figures are R049's).

================================= ================ ================
sign-off figure (working tree)    vfa_top_eco      vfa_top_950
================================= ================ ================
setup at SS                       +36.2 ps         +19.3 ps
hold at FF / SS                   +10.7 / +28.1 ps +10.8 / +23.5 ps
cells moved / added / removed     0 / 109 / 37     0 / 78 / 36
                                  (from 1.1's top) (from 1.4's)
port skew                         49.95 ps         36.4 ps
power                             152.548 mW       168.455 mW
placed cells, top                 16,212           16,278
================================= ================ ================

Proofs
------

The crossing proof read the new crossings with a late first stage and took a
handshake's reset from the pin's first stage. Its induction then failed on
states that the held reset made possible (an answer after a long reset, the
copy against CTRL when CTRL_PENDING falls); three steps, each proved, let it
close at the old depths (44 and 60). The cover task reached the cut-access
covers only at steps 93 and 98 (19 minutes), so it now searches 100 steps
with 2400 s.

Not checked here
----------------

The survivor proofs (``make survivors``) and the equivalence checker's
survivor jobs were not run. W4 was not simulated.
