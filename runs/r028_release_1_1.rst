R028 to R036: recovery of the top's hold cells and margins for release 1.1
==========================================================================

These runs relaid the top of release 1.0 (R027) with one change or a few at
a time, each in a build folder of its own, and judged each at the end of the
flow with sign-off's ``slack`` check (and ``clocks``, ``power`` and
``placement`` where named). The tile and both outlines are those of 1.0
throughout. Hold cells come from ``make top-clock-report``; "at scan inputs"
counts the hold buffers that reach a scan input. Slack is in ps, sign-off's,
setup at SS and hold at FF and SS.

Causes found in R027's layout
-----------------------------

* **Shift paths.** 939 of the 1,859 hold buffers reached a scan input. Of
  the 3,190 shift paths, 1,326 joined two flops of one leaf of the tree and
  none of those needed a hold buffer; every shift path that needed one joined
  two leaves, whose clock paths part high in the tree and take the early and
  late derates apart. The chains had been stitched by place, before the tree.
* **Predicate macro.** Its clock tap hung on the root of the macro branch, so
  it led the registers that write it by about 190 ps at FF, where 70 ps
  covers its write hold. Its read data then reached the sequencer that far
  early: 294 hold buffers started there, and some sat on shared inputs of the
  sequencer, such as ``u_seq.opr_be[61]``, whose setup they cut to +17 ps.
* **``rst_n`` into the FLAGS clock gate** (+14.8 ps). The port sits at the
  middle of the west edge, and the FLAGS responder beside the AHB slave in
  the north strip. The path crossed about 150 um and a hold cell on the
  ``rst_n`` trunk, and ended at a gate enable: the gate is clocked a leaf
  ahead of its registers (about 100 ps at SS) and needs 61 ps of setup.
* **Lane 0's operand inputs** (+4.3 ps at FF). The macro branch to lanes 0
  and 1 runs 128 um from the root at the clock port, with a repeater every
  40 um; their macros came 46 ps after those of lanes 4 and 5, and their issue
  registers, which stay 70 ps behind their macros, were the latest.
* **Port skew** (50.2 ps). The 1,024 issue registers, 62 ps ahead of the
  mean at SS, draw the mean ahead, so the other registers lag it by about
  32 ps on average; the latest port registers, on a few leaves of the
  sequencer's writeback outputs, came 50 ps after it.

Runs
----

====== ====================================================== ============= ========== ============== ===========
run    change (on the run named)                              hold cells    setup SS   hold FF / SS   port skew
                                                              (at scan in)
====== ====================================================== ============= ========== ============== ===========
R027   release 1.0                                            1,859 (939)   +14.8      +4.3 / +3.5    50.2
R028   on 1.0's netlist: predicate macro led by 70 ps (10     818 (90)      +16.2      +7.2 / +8.1    51.8
       buffers); chains stitched again after the tree, each
       leaf's flops together
R029   R028, and the FLAGS responder without a clock gate     991 (94)      +33.9      +7.7 / +17.8   \-
       (RTL); hold margin 7 ps
R030   R029, and macro branch repeaters every 64 um; tree     766 (90)      +30.8      +7.6 / +19.5   53.8 (a)
       skew bound 20 ps
R031   R030, and hold margin 9 ps                             803 (94)      -13.6      +9.9 / +21.6   \-
R032   R030, and the issue registers 45 ps ahead at FF        883 (97)      \-         \-             46.9
       (was 60)
R033   R031, and the leaves of port registers sized up        816 (92)      \-         \-             60.0 (a)
R034   R031, and the synchronizer's first stage of ``rst_n``  772 (88)      +33.9      +9.1 / +30.4   51.1
       beside the port's buffer
R035   R034, and power recovery at the tree stage             766 (97)      +30.8      +9.6 / \-      \-
R036   R034, and within a leaf the nearest flop next          823 (111)     +36.1      +12.5 / +28.1  (b)
====== ====================================================== ============= ========== ============== ===========

(a) Not sign-off's figure: the latest clock arrival at SS, midway between
early and late, of the registers on port paths (resets, AHB and scan ports
left out) against the mean arrival of all registers, read by a script in
the run's folder. On R028 the same reading gave 52.1 ps where sign-off gave
51.8 ps.
(b) Sign-off's ``clocks`` check on R036 did not finish: the first try was
killed when the machine ran out of memory, and the second was stopped to
free the machine for the release run, which gives the figure.

What each run decided:

* **R028.** The predicate macro and the leaf stitching took the hold cells
  from 1,859 to 818 and those at scan inputs from 939 to 90. The FLAGS gate
  path stayed the worst (+16.2 ps).
* **R029.** Without the gate, ``rst_n``'s worst setup was +33.9 ps (into
  ``u_seq.wb_be[8]``). The new netlist placed differently, and the operand
  inputs of lanes 0 and 1 took more hold cells (368 from ``iss_src``).
* **R030.** The 64 um repeaters brought the macros of lanes 0 and 1 from
  -101 to -108 ps at FF, and the hold cells from ``iss_src`` from 368 to 175.
  Hold on an AHB input stayed at +7.6 ps, short of 8. The tighter tree skew
  bound did not move the latest port registers.
* **R031.** A hold margin of 9 ps gave +9.9 ps, but the repair sized the
  first buffer of ``rst_n`` down, and the bounded path from ``rst_n`` to the
  hclk synchronizer ``u_ahb.u_sync.meta[0]`` (placed by its logic halfway to
  the north strip) missed by 13.6 ps. That path has 1,176 ps less the mean
  arrival and the 530 ps input budget, about 120 ps of wire.
* **R032, R033: port skew.** Moving the issue registers 15 ps later at FF
  lowered port skew to 46.9 ps (sign-off's ``clocks`` check; the script read
  48.5 ps) for 117 more hold cells; reaching
  40 ps this way would take most of the 1,024 operand inputs back to hold
  delay. Sizing up the port registers' leaves made it worse (60.0 ps): the
  larger leaves load the buffers above them, which clock the other registers
  too. Together with R030's tree skew bound these are the three attempts at
  the port-skew target; it stays a listed miss.
* **R034.** The synchronizer's first stage beside the port's buffer took the
  bounded path off the table; setup +33.9 ps, hold +9.1 ps. Cell area fell to
  2,319.8 um2, but the top's own power (sign-off's total less the macros and
  tiles) rose to 8.32 mW, from 1.0's 8.25 mW: the leaf stitching had taken the
  chain wire from 8.3 to 13.5 mm, and the slew repair added 430 buffers.
* **R035.** ``repair_timing -recover_power`` at the tree stage changed no
  cell, since the worst slack there was below its margin. Not kept.
* **R036.** Within a leaf, each next flop is the nearest one left: the chain
  wire came back to 8.8 mm and the slew repair buffers to 1,120, cell area
  2,302.4 um2, the top's own power 8.255 mW, equal to 1.0's within 0.01 mW.
  Setup +36.1 ps, hold +12.5 ps at FF and +28.1 ps at SS. This is release
  1.1's source.

R036 was then signed off in full with ``signoff run --record`` in a checkout
of a8196b9, with the tile's sign-off run of R027 beside it, which judged the
same tile GDS. Every check passed but ``levels``, which found that run older
than the top's RTL change (it names ``rtl/vfa_flags_resp.sv`` and
``rtl/vfa_top.sv``); the release run signs the tile off again at the release
commit. The run wrote its 21 figures to ``runs/signoff.csv``, which the
release run's ``record`` check compares: setup +36.1 ps, hold +12.5 ps, cell
area 2,302.4 um2, power 152.541 mW, 6,594 synthesized cells.

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail vfa_tile: build/signoff/vfa_tile/report.json says PASS, but changed since: rtl/vfa_flags_resp.sv, rtl/vfa_top.sv
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vfa_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
