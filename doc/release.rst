Release notes
=============

Release 1.0
-----------

Release 1.0 is built from commit 046472c. Run R027 rebuilt it from that
commit in a clean checkout (an empty build folder and an empty HOME, with the
locked limits beside the checkout) and signed off both levels there, with no
step run by hand in between. The run's record is ``runs/r027_release_1_0.rst``.

Contents
~~~~~~~~

* **Levels.** The hardened lane tile ``vfa_tile`` (122.04 x 30.51 um), used
  eight times, and the top ``vfa_top`` (192.67 x 328.32 um), which holds the
  eight tiles, the 17 operand buffer macros, the fold muxes, the credit logic
  and the AHB-Lite register slave.
* **Macros.** 17 two-port 64 x 64 register files of the kit
  (``fakeregfile_64x64``): 16 operand slices and one predicate slice of the
  64-entry operand buffer. The kit has a typical timing view and an abstract
  only, so paths through them are estimates and the GDS holds them as black
  boxes.
* **Operations.** Element-wise add and subtract in FP64, FP32, FP16 and BF16;
  compare, minimum and maximum, also in OCP FP8 E4M3 and E5M2; converts
  between adjacent formats and to and from the signed integers; horizontal
  add, minimum and maximum over the eight lanes; under predication with
  merging or zeroing, the rounding modes, flush-to-zero, default NaN and
  saturation of CTRL (interface specification).
* **Modes.** Functional (``func``) and scan shift (``shift``), each with its
  own constraints: 8 scan chains of 394 or 395 flops on ``clk`` and one of 43
  on ``hclk`` at the top, and 4 chains of 398 or 399 flops in each tile.
* **Hand-off views.** ``make handoff`` writes them into ``build/handoff/``
  with their checksums in ``SHA256SUMS``: the GDS, the LEF abstract, timing
  models at SS, TT and FF, the routed netlists of the top and the tile, their
  parasitics and the constraints of both modes. The integration notes
  describe each view, the pins, the clocks and the port budgets.

Sign-off
~~~~~~~~

Both levels end in SIGNOFF PASS under ``signoff run --release`` in the
checkout of run R027:

.. code-block:: text

   SIGNOFF PASS vfa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vfa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================== ======================== ========================
figure (run R027)               ``vfa_tile``             ``vfa_top``
=============================== ======================== ========================
setup WNS at SS                 +52.6 ps                 +14.8 ps
hold WNS at FF / SS             +9.1 / +28.3 ps          +4.3 / +3.5 ps
placed cells                    15,637 (x 8)             17,077 (1,859 hold cells)
cell area                       2,025.6 um2              2,370.3 um2
power (sign-off's activity)     4.78 mW                  152.54 mW, the tiles and macros
                                                         included
static IR drop                  0.17%                    1.66% (VDD), 1.33% (VSS)
port skew                       8.6 ps                   50.2 ps (window 58.8 ps)
die area                        3,723.4 um2              63,258.1 um2
=============================== ======================== ========================

Every port budget is met at SS and FF, the fold loop timed flat passes for
every lane pair, and the measured latencies are 5, 13, 17, 21, 21 and 25
cycles at 1.0 add a cycle, on the RTL and on the routed netlists (the
project's own checks, run in R027 as part of ``make signoff``).

Open items
~~~~~~~~~~

The same as in the README's "Open items":

* The placed design is 28% under the 197,000 cells of the estimate (142,173,
  R027). ``CVT_WIDTH`` is at 64, its largest value, and no logic is added to
  reach a size. Widths below 64 are not built: the half-rate convert mode they
  need is not implemented, and the RTL stops elaboration for them.
* Mutants survive sign-off's draw at both levels. At the top: 13 (a constant
  of the illegal operation's format) and 90 and 102 (the container size of
  narrowing converts in tiles 2 and 7), which ``make survivors`` proves change
  no output, by induction with open tools, since the equivalence checker gave
  no answer on them (``make survivors-checker``, a listed miss). Mutant 13's two
  proofs are joined by a written argument, and the survivor proofs do not run
  in CI. At the tile only 102 survives (the container size again); three
  more that survived before (7, 11 and 15) are now caught by new tests.
* The buffer macro has a typical-only timing view; its paths are derated 10%
  and remain estimates.
* The top still holds 1,859 hold cells (R027). About half sit on shift
  paths between registers clocked apart, and the rest on the predicate and
  field inputs and on paths out of the predicate macro, which is clocked
  about 190 ps ahead of the sequencer that reads it (run record R016 to R022).
* The top's registers are clocked on purpose around the mean arrival: the
  operand slices of the issue stage ahead of it (listed under
  ``[[timing.offset]]``), the others after the tiles (plan, "Clocking").
* The top's margins are thin: setup +14.8 ps at SS (``rst_n`` into the FLAGS
  responder's clock gate), hold +3.5 ps at SS and +4.3 ps at FF (operand
  inputs of lane 0, whose macros are the latest of the column), and port skew
  50.2 ps against sign-off's 58.8 ps window for the registers not listed.
* The routed netlists are proved equal to the RTL only by sign-off's own
  equivalence check; ``make tile-equiv`` proves the placed tile.
* What the testbench does not cover is listed in the verification plan
  ("Not covered").
* ``vfa_top.sv`` repeats its tile and macro instance blocks where generate
  loops would do. The RTL freeze keeps them.

Rebuilding it
~~~~~~~~~~~~~

In a clean checkout of 046472c, with the tools of ``tools/README.rst``, the
ASAP7 platform under ``$FLOW_HOME`` and the ``signoff`` command installed,
and the locked limits beside the checkout:

======================================================= ==========================
step                                                    time in R027
======================================================= ==========================
``make ci`` (the README's test command)                 not part of R027; about 16
                                                        to 22 minutes in CI
``make signoff``                                        53 minutes (3,155 s), with
                                                        other layout runs beside it
``signoff run signoff/vfa_tile.toml --release``         12.5 minutes (747 s)
``signoff run signoff/vfa_top.toml --release``          21.4 minutes (1,286 s)
``make handoff``                                        28 s
======================================================= ==========================

``make handoff`` wrote views whose checksums equal those of R025's views
(``SHA256SUMS``), so the release repeats R025's layout bit for bit.

The testbench (``tb/``) is locked from this release on: sign-off's lock check
compares it with the locked copy, whose pending list has the single row ``*``,
so the project's own pending rows stand. A fault found in the testbench from
now on is listed as a pending item with its reason, and the bench is left
unchanged.

Release 1.1
-----------

Release 1.1 is built from commit 3548148. Run R037 rebuilt it in one
clean checkout of that commit, as 1.0 was, and both levels passed sign-off
there; its record is ``runs/r037_release_1_1.rst``, and the runs that led to
it (R028 to R036) are recorded in ``runs/r028_release_1_1.rst``. Release 1.0
stays buildable from 046472c.

1.1 recovers the top's hold cells and widens its margins at 1.0's outline.
The tile is not touched: its layout, its views and its sign-off figures are
those of 1.0.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

* **FLAGS responder without a clock gate** (RTL, ``vfa_flags_resp``). 1.0's
  worst setup path (+14.8 ps) ran from ``rst_n``, 530 ps into the cycle at
  the middle of the west edge, across half the die to the enable of the
  FLAGS register's clock gate, which is clocked a leaf ahead of its registers
  and needs 61 ps of setup. The six flags now take ``clk`` itself; with the
  gate closed they held their value, as ``flags_next`` does, so the function
  is unchanged. The FLAGS proof passes and fails on a copy without the
  flags' reset; the four-state reset check passes and fails on the same
  copy.
* **Predicate macro led by 70 ps.** Its clock tap hung on the root of the
  macro branch, about 190 ps ahead of its writers at FF, which sent its read
  data that early to the sequencer: 294 hold cells started there. It now
  waits behind delay buffers until it leads its writers by 70 ps.
* **Scan chains stitched by clock leaf.** After the clock tree the top's
  chains are stitched again with each leaf's flops together, nearest flop
  next. In 1.0, 939 hold cells sat on shift paths, all of them between two
  leaves, whose clock paths take the early and late derates apart.
* **Macro branches every 64 um.** Lanes 0 and 1, the farthest from the root,
  had the latest macros and so the latest issue registers, with the least
  hold margin on their operand inputs.
* **``rst_n``'s ``hclk`` synchronizer beside its port.** The bound of one
  ``clk`` period on that crossing leaves about 120 ps of wire after the input
  budget; placed by its logic, halfway to the north strip, it used all of
  it.
* **Repair settings.** Hold margin 9 ps (was 5), tree skew bound 20 ps (was
  30).

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

The project's own targets for 1.1, measured by its scripts and by sign-off
on the release runs of each version:

=================================== ================ ================ ============== ==========
figure                              1.0 (R027)       1.1 (R037)       1.1 target     verdict
=================================== ================ ================ ============== ==========
hold cells at the top               1,859            823              at most 900    met
those ending at a scan input        939              111              at most 150    met
top setup WNS at SS                 +14.8 ps         +36.1 ps         at least 30 ps met
top hold WNS at FF / at SS          +4.3 / +3.5 ps   +12.5 / +28.1 ps at least 8 ps  met
port skew (registers not offset)    50.2 ps          50.0 ps          at most 40 ps  missed
top cell area (sign-off)            2,370.3 um2      2,302.4 um2      lower          met
top power (sign-off)                152.541 mW       152.541 mW       lower          missed
=================================== ================ ================ ============== ==========

Sign-off's power counts the tiles and the buffer macros with the top's own
cells; the top's own cells draw 8.25 mW in both releases. Other figures that
moved: 141,236 placed cells in all (142,173), the top's 16,140 (17,077);
flat fold-loop setup +203.4 ps at SS (+175.0) and hold +183.8 ps at FF
(+175.9); skew across the tiles 6.4 ps at SS (12.4); IR drop at the top
1.68% on VDD (1.66%); ``hclk`` insertion 174.3 ps at SS (94.0), since its tree
now reaches the ``rst_n`` synchronizer's first stage beside the west edge's
``rst_n`` pin.

Unchanged, as the release asked: the tile, both outlines (the locked die-area
goals pass), the port budgets at SS and FF, the fold loop timed flat for every
lane pair, the measured latencies and the rate, the IR drop within its share,
the SLVT share at 0%, and chains of at most 600 flops with each tile
stitched alone.

Still open
~~~~~~~~~~

* **Port skew** (50.0 ps against 40): the 1,024 issue registers, ahead of
  the mean on purpose so that the operand inputs need little hold delay,
  draw the mean ahead, and the other registers lag it by about 40 ps at SS.
  Three attempts (a tighter tree skew bound, the issue registers 15 ps less
  ahead, larger leaves for the port registers) gave 53.8, 46.9 and 60.0 ps;
  the second cost 117 hold cells, and reaching 40 ps that way would take most
  of the operand inputs back to hold delay (runs R030, R032, R033).
* **Power** (equal to 1.0's): the removed hold cells carried little of the
  workload's activity; stitching the chains by leaf first lengthened the
  chain wire and its slew repair (+0.07 mW, run R034), which ordering each
  leaf by nearest flop took back (run R036). Power recovery at the tree stage
  changed no cell (run R035).
* The open items of 1.0 that 1.1 does not touch: the size gap to the
  estimate, the buffer macro's typical-only view, the mutant survivors, the
  equivalence of the routed netlists by sign-off alone, the testbench gaps of
  the verification plan, and the repeated instance blocks of ``vfa_top.sv``
  (README, "Open items").

Rebuilding 1.1
~~~~~~~~~~~~~~

The same commands as for 1.0, in a clean checkout of 3548148. In run R037:
``make signoff`` 51 minutes (3,054 s), ``signoff run --release`` 13.7 minutes
for the tile (824 s) and 19.3 minutes for the top (1,160 s), ``make handoff``
31 s, all with other runs on the machine. The tile's hand-off views have 1.0's
checksums.

Release 1.2
-----------

Release 1.2 is built from commit b2455c4. Run R039 rebuilt it in one clean
checkout of that commit, as 1.0 and 1.1 were: the tile, release 1.1's top and
the ECO on it, with the full sign-off of ``vfa_tile``, ``vfa_top`` (the start)
and ``vfa_top_eco``, and the own checks on the ECO's top. ``vfa_tile`` and
``vfa_top_eco`` then passed ``signoff run --release`` in the same checkout. The
record is ``runs/r039_release_1_2.rst``, and the runs that built the ECO
(R038) are in ``runs/r038_eco.rst``. Release 1.1 stays buildable from 3548148,
and make still rebuilds it as the ECO's start.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

A ``rst_n`` reset discards every operation in flight, and the fabric side had
no way to see when the unit had drained, so software that stops issue and then
resets or stops ``clk`` could lose results. 1.2 adds one read-only bit,
STATUS.IDLE (bit 2): 1 when the ``clk`` side holds no operation (interface
specification, "STATUS", with its bounds, its value around each reset and two
rows of "Where requests meet").

* **RTL, as a patch** (``eco/rtl.patch``; ``rtl/`` stays as at 1.1 and is
  locked). One ``clk`` register in the sequencer, reset to 1 by ``rst_n`` and
  clocked with no gate above it, takes the inverse of the OR of every register
  that can hold an operation (the issue register's valid, the queue count, the
  reduction sequencer, the dispatch stage, the shadow pipeline's result and
  accumulate bits, ``wb_valid``). It reaches ``hclk`` through a one-bit
  ``vfa_sync`` of its own, without reset, so no flop of the existing
  synchronizer changes name or source, and the STATUS read mux takes it as
  bit 2. An assertion in the patch checks the register at every ``clk`` edge
  against operations counted from the issue and writeback registers alone.
* **Tests, as a patch** (``eco/tb.patch``; ``tb/`` stays as at 1.0). Every run
  checks each STATUS read against a model of the register kept at the ports,
  reads STATUS in every free ``hclk`` cycle and must end with IDLE = 1. The new
  ``idle`` run covers single adds at eight clock phases, back-to-back issues,
  an FP8 horizontal minimum, a full queue, and each reset alone and both, with
  the rise and fall bounds asserted. The patched bench fails on 1.1's RTL
  (``make eco-bench-selftest``) and on the faults of review findings E1, E2
  and E3 (R038).
* **The ECO** (``make eco``, specification "Release 1.2: STATUS.IDLE as an
  ECO"). The patched RTL is synthesised with 1.1's settings. The cones of the
  three new registers and of ``ahb_hrdata[2]`` (31 cells) are copied into 1.1's
  routed database and joined to the start's registers by name; the gate that
  drove ``ahb_hrdata[2]`` is removed. The new cells are placed in free sites
  beside their fan-in with every start cell locked, the new flops hang on
  ungated leaves (the synchronizer on a leaf of the existing one) and are
  spliced into chains of their own clock, and the 42 touched start nets and the
  new ones are routed again. No endpoint needed a hold cell.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's targets, in ``vfa_top_eco``'s goals, against 1.1's top:

=================================== ================ ================ ============== ==========
figure                              1.1 (R037)       1.2 (R039)       1.2 target     verdict
=================================== ================ ================ ============== ==========
cells moved                                          0                0              met
cells added (hold, scan included)                    31               at most 150    met
top setup WNS at SS                 +36.1 ps         +36.2 ps         at least 30 ps met
top hold WNS at FF / at SS          +12.5 / +28.1 ps +12.5 / +28.1 ps at least 8 ps  met
port skew (registers not offset)    50.01 ps         49.96 ps         at most 50.5   met
top power (sign-off)                152.541 mW       152.544 mW       at most 153.0  met
=================================== ================ ================ ============== ==========

Sign-off also reports 1 cell removed, 0 resized and 90 nets rerouted. The top
has 16,170 placed cells (16,140), 2,305.3 um2 of cells (2,302.4), 3,202
registers (3,199) and 43 crossings (42). The ``hclk`` chain holds 45 flops and
one ``clk`` chain 396. The ECO took 69 s in R039 from the patched sources to its GDS,
where 1.1's top took 178 s from its RTL to GDS; each top's sign-off run takes
about 20 minutes.

Unchanged, as the release asked: the tile (its views keep 1.0's checksums),
both outlines, the port budgets at SS and FF, the flat fold loop for every
lane pair (setup +203.5 ps at SS, hold +183.8 ps at FF; 1.1: +203.4 and
+183.8), the latencies and the rate, the IR drop (1.68% at the top), the
SLVT share at 0%, and chains of at most 600 flops with each tile stitched
alone. ``make handoff-start`` rebuilt release 1.1's views with R037's
checksums, so the ECO started from 1.1's top bit for bit.

Still open
~~~~~~~~~~

* STATUS.IDLE is seen by the bench only at ``hclk`` edges with a STATUS read,
  and six hand-made mutants that drop one redundant source of IDLE cannot be
  seen at the ports (verification plan, "Not covered"). The FLAGS and crossing
  proofs read 1.1's AHB slave, without the IDLE synchronizer.
* The open items of 1.1: the port-skew target of 40 ps (49.96 ps now), the
  power equal to 1.0's, the size gap, the buffer macro's typical-only view,
  the mutant survivors, the equivalence of the routed netlists by sign-off
  alone, the testbench gaps and the repeated instance blocks (README, "Open
  items").

Rebuilding 1.2
~~~~~~~~~~~~~~

The same commands as for 1.1, in a clean checkout of b2455c4, with
``vfa_top_eco`` in place of ``vfa_top`` for the release run. In run R039:

========================================================= ==========================
step                                                      time in R039
========================================================= ==========================
``make ci`` (the README's test command)                   22 minutes, in a clean
                                                          checkout beside R039
``make signoff`` (three levels and the own checks)        80 minutes (4,807 s)
``signoff run signoff/vfa_tile.toml --release``           10.5 minutes (630 s)
``signoff run signoff/vfa_top_eco.toml --release``        17.2 minutes (1,030 s)
``make handoff``, ``make handoff-start``                  30 s and 21 s
========================================================= ==========================

``make handoff`` wrote the ECO's views. Of them the top's GDS, timing models,
parasitics and netlist differ from 1.1's; the LEF abstract, the tile's netlist
and parasitics and both constraint files keep 1.1's checksums.

Release 1.3
-----------

Release 1.3 is built from commit 64955b8. Run R042 rebuilt both grades in one
clean checkout of that commit: the 850 MHz tile, release 1.1's top and the ECO
on it, then the 950 MHz tile and top, with the full sign-off of all five
levels and the own checks on both grades' tops. ``vfa_tile``,
``vfa_top_eco``, ``vfa_tile_950`` and ``vfa_top_950`` then passed ``signoff
run --release`` in the same checkout. The record is
``runs/r042_release_1_3.rst``; the runs that built the 950 MHz grade (R040)
are in ``runs/r040_grade_950.rst``. Releases 1.2 and 1.1 stay buildable from
their commits, and the 850 MHz grade rebuilds bit for bit at 64955b8.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

A faster core needs the unit at 950 MHz. 1.3 adds that speed grade with the
function, RTL, testbench, outlines, port budgets and macros of 1.2, closed
with ``clk`` at 1052 ps (specification, "Release 1.3: a 950 MHz speed
grade"). The 850 MHz grade is unchanged.

* **Two levels** with locked limits of their own: ``vfa_tile_950`` and
  ``vfa_top_950``, the requirements' limits with ``clk`` and the crossing
  bound at 1052 ps. Their constraints (``constraints/*_950.*.sdc``) keep
  every port budget of the requirements; the tile's own budgets change where
  the top's paths need it (``fold_in`` 717, ``rst_n`` 780 and the scan inputs
  830 ps in functional mode).
* **Testbench.** One more patch, applied after 1.2's, makes ``hclk``'s start
  offset a plusarg with 370 ps as default and changes nothing else. The 950
  MHz runs use 371 ps, which no ``clk`` edge at 1052 ps meets (the patch's diff
  is in ``runs/r040_grade_950.rst``).
* **The tile** is 1.2's routed tile with threshold flavours swapped in place:
  the clock tree to SLVT, its buffers that drive registers to LVT, then the
  data paths by slack, recovery by slack and hold recovery. No cell is added,
  moved or resized, and no wire changes.
* **The top** is 1.2's routed top with the 950 MHz tile's views: the clock
  trees as in the tile but for the schedule's delay buffers, data paths by
  slack, the ``hclk`` root moved beside its port, and repair on extracted
  wires with routes.
* **Flow and checks.** ``make signoff`` builds and signs off all five levels
  and runs the own checks on both tops (``make grade-checks`` for the 950 MHz
  one). The FLAGS and crossing proofs now read 1.2's patched slave, with a
  property and a fault task for STATUS.IDLE. CI adds the grade's sources, its
  bench self-test and the lock and design checks of both new levels.
* **Views.** ``make handoff-950`` writes both 950 MHz levels' views; the
  integration notes say which views go with which core clock.

Targets
~~~~~~~

================================= ======================== ======================== ==========
target                            850 MHz grade (R039)     950 MHz grade (R042)     bound at
                                                                                    950 MHz
================================= ======================== ======================== ==========
setup at SS with OCV              tile +52.6, top +36.2 ps tile +23.9, top +19.5 ps +10 ps
hold at FF / SS                   tile +9.1 / +28.3,       tile +6.7 / +20.6,       +5 ps
                                  top +12.5 / +28.1 ps     top +10.8 / +23.4 ps
port budgets, crossing bound      met                      met (1052 ps)            met
port skew                         49.96 ps                 36.4 ps                  47.6 ps
fold loop flat, every pair        +203.5 / +183.8 ps       +107.9 / +184.1 ps       met
tiles' skew                       6.4 ps                   4.8 ps (SS), 7.2 (FF)    100 ps
latency and rate                  5 / 13 / 17 / 21 / 21 /  the same                 the same
                                  25, 1.0 a cycle
SLVT share (own size check)       0%, 0%                   tile 4.4%, top 2.4%      28%
tile utilization, routed          58.30%                   58.30%                   58.5%
power (sign-off, typical)         tile 4.780, top 152.544  tile 5.446, top 168.21   5.497,
                                  mW                       mW                       175.43 mW
IR drop                           tile 0.17%, top 1.68%    tile 0.19%, top 1.87%    1%, 2%
top hold cells                    823                      824                      1,000
scan chains, each tile alone      399 flops at most, the   the same                 600 flops
                                  routed shift run on all
================================= ======================== ======================== ==========

Power by kind, in sign-off's figures (mW; the top's include its tiles' and
macros' share as sign-off counts them):

========================= ========= ========= ========= =========
figure                    tile 850  tile 950  top 850   top 950
========================= ========= ========= ========= =========
internal                  2.363     2.735     82.014    91.786
switching                 2.412     2.698     4.594     5.141
leakage                   0.004     0.013     2.197     2.209
total                     4.780     5.446     152.544   168.207
========================= ========= ========= ========= =========

The clock rate alone adds 11.8% to the switching and internal power. The
tile's clock tree in SLVT cost about 0.14 mW more than that, until its
buffers that drive registers took LVT.

The paths, and how each closed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slack at SS by the project's own timing of the layouts (extracted wires,
the tile by its views; ``runs/r040_grade_950.rst``):

======================================== ============ ============ ===========================================
path                                     1.2 at       1.3 at       closed by
                                         1052 ps      1052 ps
======================================== ============ ============ ===========================================
tile, worst (``res_data`` out)           -89.0        +23.9 [#r]_  the tile's clock tree in SLVT, flavours
                                                                   by slack
tile, worst between registers            -76.1        +15.7        flavours by slack
``rst_n`` into ``u_tile_0``              -116.9       +20.4        the top's clock tree (the mean earlier),
                                                                   the tile's reset budget, flavours and
                                                                   repair on the top's reset tree
``wb_flags``                             -99.2        +15.4        the tile's clock tree, flavours and repair
                                                                   on the top's flag OR
``wb_data``                              -54.4        +23.2        the tile's clock tree
``scan_in`` into a tile, ``func``        -79.0        +24.4        closed: the tile's scan-in budget and the
                                                                   top's repair
``iss_valid`` into the credit counter    -25.7        +31.2        flavours by slack
``ahb_hresetn`` to its synchronizer      -78.1        +20.4        the ``hclk`` root beside its port and the
                                                                   tree in SLVT (the mean from 174 to 87 ps)
``rst_n`` to the ``hclk`` synchronizer   -61.7        +60.5        the ``clk`` tree in SLVT (the mean from
                                                                   456 to 349 ps)
top registers into the tiles             -56.7        +21.0        flavours and repair at the top
fold loop, flat                          about +80    +107.9 [#r]_ both levels' flavours
between registers across the levels,                  -0.1         not closed (below)
flat
======================================== ============ ============ ===========================================

.. [#r] sign-off's figure for the tile, the flat check's for the fold loop
   (R042).

Sign-off, which times the tile by the same views, reads the top's ports
better still: ``rst_n`` into the tiles +34.2 ps, ``wb_flags`` +34.6 ps,
``ahb_hresetn`` +19.5 ps (integration notes, "The 950 MHz grade").

Threshold flavours
~~~~~~~~~~~~~~~~~~

SLVT goes where a path needs it and recovery takes back what it does not.
The tile holds 688 SLVT and 1,828 LVT cells of 15,625 (the rest RVT), the top
389 SLVT and 410 LVT of 14,768 (the flow's counts; the size check counts
placed cells, taps included: 4.4% and 2.4%). By unit, counted on R040's final
databases (a cell counts with the unit of the first register it drives):

========================== ======== ======== ========
unit                       cells    SLVT     share
========================== ======== ======== ========
tile, ``u_add``            6,166    357      5.79%
tile, ``u_cmp``            1,843    31       1.68%
tile, ``u_cvt``            5,911    110      1.86%
tile, its own              1,705    190      11.14%
top, ``u_issue``           2,996    26       0.87%
top, ``u_queue``           2,400    89       3.71%
top, ``u_seq``             2,424    51       2.10%
top, to the tiles          3,482    107      3.07%
top, ``u_flags_resp``      223      63       28.25%
top, the others            3,243    53       1.63%
========================== ======== ======== ========

The flags responder's cells drive ``wb_flags``, the top's tightest output.

Still open
~~~~~~~~~~

* Between registers across the levels, the path from ``u_seq.lane_fmt[3]``
  into ``u_tile_7``'s ``opr_b[13]`` reads -0.1 ps at SS when timed flat. Both
  levels' sign-off, by the tile's views, pass it, and no check judges the flat
  figure. The control reaches that tile about 220 ps after its mean arrival,
  against the tile's budget of 200 ps; one attempt with 300 ps cost the top's
  ``rst_n`` path more than it gained and was not kept.
* The tile's hold at FF is +6.7 ps, within its goal of +5 ps.
* The open items of 1.2: the 850 MHz grade's port skew against 1.1's own
  target, the size gap, the buffer macro's typical-only view, the mutant
  survivors, the routed netlists' equivalence by sign-off alone, the
  testbench gaps and the repeated instance blocks (README, "Open items").

Rebuilding 1.3
~~~~~~~~~~~~~~

The same commands as for 1.2, in a clean checkout of 64955b8, and the 950 MHz
levels' release runs. In run R042:

========================================================= ==========================
step                                                      time in R042
========================================================= ==========================
``make ci`` (the README's test command)                   30 minutes, at e3a3989
                                                          beside R041
``make signoff`` (five levels and the own checks)         132 minutes (7,923 s)
``signoff run ... --release`` on the four levels          784, 1,963, 702 and 1,186
                                                          s, beside ``make signoff``
``make handoff``, ``handoff-start``, ``handoff-950``      30, 26 and 28 s
========================================================= ==========================

``make handoff`` and ``make handoff-start`` wrote 1.2's and 1.1's views with
R039's checksums, so the 850 MHz grade rebuilt bit for bit; ``make
handoff-950`` wrote the 950 MHz grade's views with R040's.

Release 1.4
-----------

Release 1.4 is built from commit 3fee201. Run R047 rebuilt both grades in one
clean checkout of that commit, as 1.3 was, with the full sign-off of all five
levels and the own checks on both grades' tops, the flat check judged at
both grades among them. ``vfa_tile``, ``vfa_top_eco``, ``vfa_tile_950`` and
``vfa_top_950`` then passed ``signoff run --release`` in the same checkout.
The record is ``runs/r047_release_1_4.rst``; the measurement before any
change (R043) and the runs that built the views and closed the 950 MHz grade
flat (R044) are in ``runs/r043_flat_measure.rst`` and
``runs/r044_views_and_grade.rst``. The first release run, R045 at 6085cf2
(``runs/r045_release_1_4.rst``), passed the same and failed the views
comparison on five groups; R046 (``runs/r046_views_probe.rst``) traced four
of them to the view step, which 27e8b09 changes, and 3fee201 makes the
comparison run both grades before its verdict.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

Both grades are signed off level by level, and the top is timed through the
tile's Liberty views. In 1.3 those views held the clocks alone, and the flat
check judged only the fold loop, so a path between registers across the
levels could pass by views and fail flat: at 950 MHz ``u_seq.lane_fmt[3]``
into ``u_tile_7`` read +21.0 ps by views and -0.1 ps flat (R040). 1.4 makes
the flat run the judge of every path across the levels at both grades, gives
the views the block's own on-chip variation, and closes the 950 MHz grade
flat (plan, "Release 1.4: flat timing judged across the levels, and views
that carry the block's on-chip variation"). The RTL, the testbench, the
limits and the 850 MHz layouts do not change.

* **Flat timing, judged.** ``make flat`` and both grades' own checks time five
  classes flat on sign-off's netlists and parasitics, with the constraints that
  the top's sign-off read at each corner: top registers into tile registers,
  tile registers into top registers, the fold loop (every lane pair), input
  ports into tile registers and tile registers to output ports, the port
  budgets as delays from the top's sign-off reference registers. Setup is
  judged at SS and hold at SS and FF, hold inside each tile at FF. The goals
  are +10 ps setup and +5 ps hold at 950 MHz; at 850 MHz a class must be met,
  and its figure against +10 / +5 is reported. A class with no timed endpoint,
  an unread report or a missing parasitics file fails, and the self-test fails
  on a class under its goal and on a moved reference.
* **Views with the block's on-chip variation.** The model writer, which the
  plan took to set every derate aside, applies the derates to the checks it
  tables and not to delay arcs (R043, ``make views-writer``). The view step
  writes the plain view, times the early data paths on the wires' least
  capacitance, writes a second model with the constraints' derates in effect
  (5% on cells and wires, 10% on the buffer macro) and takes every check from
  the second and every delay arc from the first. At the top the clock nets
  take the least capacitance in that early reading too, since a setup check's
  capture clock runs early through the top's own tree. The new views are
  ``vfa_tile.ocv.{ss,tt,ff}.lib`` and ``vfa_top.ocv.{ss,tt,ff}.lib``; the
  950 MHz top's repair and sign-off and the hand-offs of both grades read
  them, and the 850 MHz flows and sign-off runs keep 1.3's.
* **The top's views carry its wires.** From 1.1 to 1.3 the top's views script
  extracted the parasitics and never read them back, so every hand-off view of
  the top was timed without wires (a clock-to-output arc of 432 ps read 844 ps
  with them). 1.4's are timed on the extracted wires.
* **Views against flat.** ``make views-compare`` times each tile pin group and
  top port group by views and flat, at SS setup and FF hold, in both grades;
  a group whose views read more than 2 ps better than flat, or with no timed
  endpoint, fails. Its self-test fails on 1.3's clock-only tile view.
* **The 950 MHz grade closed flat.** The tile's swap step ends with a round
  against the top's arrivals on the paths behind its control, reset and result
  pins (control inputs 300 ps, ``rst_n`` 810 ps, ``res_data`` 645 ps,
  ``res_flags`` 735 ps), while sign-off keeps the tile's budgets. The top
  starts again from the ECO's routed top with the new tile views, and its
  repair ends with a swap round on the paths under its margin.

Targets
~~~~~~~

The 950 MHz grade against 1.3, and the 850 MHz grade as released (sign-off's
figures; the flat rows by the flat check, SS setup / SS hold / FF hold; R047's
figures equal R045's):

================================= ======================== ======================== ======================== ==========
target                            850 MHz grade (R047)     950 MHz, 1.3 (R042)      950 MHz, 1.4 (R047)      bound at
                                                                                                             950 MHz
================================= ======================== ======================== ======================== ==========
setup at SS with OCV              tile +52.6, top +36.2 ps tile +23.9, top +19.5 ps tile +24.0, top +19.5 ps +10 ps
hold at FF / SS                   tile +9.1 / +28.3,       tile +6.7 / +20.6,       tile +6.7 / +20.7,       +5 ps
                                  top +12.5 / +28.1 ps     top +10.8 / +23.4 ps     top +10.8 / +23.5 ps
flat, top registers into tiles    +43.5 / +37.5 / +92.2    -0.1 / +109.9 / +97.2    +34.2 / +95.3 / +90.7    +10 / +5
flat, tiles into top registers    +262.5 / +144.3 / +72.4  +141.5 / +152.8 / +75.4  +144.5 / +147.2 / +65.8  +10 / +5
flat, fold loop                   +203.5 / +400.2 / +183.8 +107.9 / +393.9 / +184.1 +112.4 / +386.4 / +178.8 +10 / +5
flat, input ports into tiles      +15.8 / +122.1 / +38.2   +19.6 / +126.1 / +43.4   +26.8 / +127.0 / +45.9   +10 / +5
flat, tiles to output ports       +11.4 / +112.3 / +67.5   +8.6 / +94.3 / +61.4     +11.2 / +88.2 / +61.3    +10 / +5
flat, hold inside each tile, FF   +9.1 ps                  +6.7 ps                  +6.7 ps                  +5 ps
port skew                         49.96 ps                 36.4 ps                  36.4 ps                  47.6 ps
power (sign-off, typical)         tile 4.780, top 152.544  tile 5.446, top 168.21   tile 5.471, top 168.45   5.497,
                                  mW                       mW                       mW                       175.43 mW
SLVT share (own size check)       0%, 0%                   tile 4.4%, top 2.4%      tile 5.7%, top 2.5%      28%
tile utilization, routed          58.30%                   58.30%                   58.30%                   58.5%
IR drop                           tile 0.17%, top 1.68%    tile 0.19%, top 1.87%    tile 0.20%, top 1.87%    1%, 2%
top hold cells                    823                      824                      825                      1,000
latency and rate                  5 / 13 / 17 / 21 / 21 /  the same                 the same                 the same
                                  25, 1.0 a cycle
================================= ======================== ======================== ======================== ==========

The 950 MHz flat figures of 1.3 are R043's, timed on R042's layouts before
anything changed; 1.3 judged only the fold loop. The worst path of each class
and its figure by views are in the run's record.

Views against flat
~~~~~~~~~~~~~~~~~~

By pin group, at SS setup and FF hold (``make views-compare``, R047), every
tile pin group and top port group of both grades reads at most 2 ps kinder
by the 1.4 views than flat, except the 950 MHz tile's ``fold_out_act`` at FF
hold (3.65 ps). In R045, before the top's clock nets took the least
capacitance in the early reading, four more failed:

======= ============================ ======== ================== ==================
grade   group                        check    R045               R047
======= ============================ ======== ================== ==================
950 MHz tile ``fold_out_act``        FF hold  3.65 ps kinder     3.65 ps kinder
950 MHz top ``scan_in``              SS setup 3.44 ps kinder     5.2 ps harsher
850 MHz top ``scan_in``              SS setup 5.71 ps kinder     7.4 ps harsher
850 MHz top ``iss_rm``               SS setup 2.08 ps kinder     24.8 ps harsher
850 MHz top ``iss_tag``              SS setup 2.20 ps kinder     24.7 ps harsher
======= ============================ ======== ================== ==================

With 1.3's clock-only views, the tile's input groups read 6 to 29 ps kinder
than flat at SS setup (the comparison's self-test). The top's input groups
read 2 to 27 ps harsher by the 1.4 views than flat, the issue fields most, and
its output groups 12 to 42 ps harsher, three of them below zero (``wb_flags``
-10.3 and -11.0 ps, ``wb_be`` -13.2 ps): the hand-off views are pessimistic
there, and flat timing is the judge (integration notes).

Still open
~~~~~~~~~~

* The tile's ``fold_out_act`` fails the comparison, and ``make signoff``
  ends with that failure. Its gap is the writer's early clock-to-output arc,
  which the view step keeps as written; sign-off's parasitics did not change
  it (R044), and changing the tile's view would also move the 950 MHz top's
  repair.
* The flat check and the comparison read the router's timer; sign-off's timer
  reads output ports about 36 ps kinder at SS (R044).
* The 950 MHz grade's thinnest figures are a tile's flags to ``wb_flags[1]``
  flat (+11.2 ps against +10), hold inside each tile (+6.7 ps against +5) and
  the tile's power (5.471 of 5.497 mW).
* The open items of 1.3: the 850 MHz grade's port skew against 1.1's own
  target, the size gap, the buffer macro's typical-only view, the mutant
  survivors, the routed netlists' equivalence by sign-off alone, the
  testbench gaps and the repeated instance blocks (README, "Open items").

Rebuilding 1.4
~~~~~~~~~~~~~~

The same commands as for 1.3, in a clean checkout of 3fee201. In run R047:

========================================================= ==========================
step                                                      time in R047
========================================================= ==========================
``make ci`` (the README's test command)                   about 50 minutes at 6d64533,
                                                          beside R047
``make signoff`` (five levels, the own checks, the views) 154 minutes (9,270 s), to
                                                          its failing last step
``signoff run ... --release`` on the four levels          1,037, 1,987, 645 and 1,169
                                                          s, beside ``make signoff``
``make handoff``, ``handoff-start``, ``handoff-950``      9, 47 and 7 s
========================================================= ==========================

``make handoff`` and ``make handoff-start`` wrote 1.2's and 1.1's GDS and top
netlists with the checksums of R039's record, which holds their first eight
digits, and new timing models; sign-off's ``record`` check found every figure
of the 850 MHz levels equal to R039's. ``make handoff-950`` wrote the 950 MHz
grade's 18 views. The full checksums, the DEF files' among them, are in the
run's record.

Release 1.5
-----------

Release 1.5 is built from commit f2d53d8. Run R049 rebuilt both grades in one
clean checkout of that commit with ``make signoff``, which signed off all five
levels (SIGNOFF PASS), and ``vfa_tile``, ``vfa_top_eco``, ``vfa_tile_950`` and
``vfa_top_950`` then passed ``signoff run --release`` in the same checkout.
``make signoff`` stopped at its formal self-test, which expected one fault to
fail on a property that the proof's new step now overtakes; the own checks on
both grades' tops, the hand-offs and the views comparison that follow it were
run by hand in the same checkout and passed, but for the comparison's one
group that failed in 1.4 too. fbefc3c corrects the self-test, which passed in
CI at that commit, and 48fbe91 gives the crossing proofs 1200 s. The record is
``runs/r049_release_1_5.rst``; the development of the mend and its ECO, and
the review that found three faults in its first version, are in
``runs/r048_fabric_reset.rst``.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

A fabric reset given while ``clk`` was stopped, after software had drained
the unit, or before ``clk`` first ran at power-up, never reached the ``clk``
side. CTRL and CTRL_PENDING then read 0 while the ``clk``-side copy kept its
old value, and every operation with ``iss_rm`` = 7 used it without a trace at
the ports. 1.5 mends that, and makes the hand-off complete and readable
without this flow (plan, "Release 1.5: the clk side takes every fabric
reset").

* **The held fabric reset (RTL).** The slave holds the reset for the ``clk``
  side from every ``hclk`` edge that samples ``ahb_hresetn`` low until, after
  the eight-edge holdoff, it has seen that side in reset through a new
  synchronizer. On ``clk`` the hold has a first stage of its own that clears
  the second stage of the pin's synchronizer, so the copy holds 0 from the
  third ``clk`` edge that ``clk`` gives once ``ahb_hresetn`` has fallen, also
  when ``clk`` was stopped or had not started. No handshake starts while the
  reset is held, and the second synchronizer's second stage is cleared by the
  first's output (design review W1 and W2). The change is
  ``fabric_reset/rtl.patch``, applied after release 1.2's.
* **Tests.** ``fabric_reset/tb.patch`` adds to the ``reset_fabric`` run a late
  power-up, five rounds with ``clk`` stopped after a drain, and 99 rounds with
  ``clk`` stopped in the middle of a CTRL handshake. It fails on release
  1.2's RTL and on the mend's first version, and passes on the mend.
  ``make fabric-reset-late`` runs it with every flop of the top starting at 1.
* **ECO on both grades.** The same ECO steps as release 1.2's, on the 1.2
  ECO's routed top at 850 MHz and on the 950 MHz grade's routed top, each
  proved equal to the RTL with both patches. Each adds 78 cells and removes
  36, and moves none. The tiles and release 1.2's ECO do not change.
* **Hand-off constraints that stand alone.** The constraint files in both
  hand-offs are written from the routed levels after the tree, with every
  port delay counted from its reference register by ``-reference_pin``, in
  place of copies that sourced sign-off's procedures and, read without this
  flow, counted the budgets from the clock root. ``make handoff-sdc-check``
  reads them as an integrator does and compares them with the project's
  constraints as the flow reads them.
* **The tile's views in the 850 MHz hand-off.** It now holds the tile's GDS,
  LEF, Liberty at SS, TT and FF and constraints, as the 950 MHz hand-off does.
* **Documents.** The interface specification and the integration notes close
  sixteen points that a reader of the ports had to guess (the first edge of
  each reset, the bits that read as zero, CTRL writes in quick succession,
  quieting an FP8 NaN, bounds on a FLAGS access and on CTRL_PENDING, stopping
  either clock), and say when the copy takes the reset.

Targets
~~~~~~~

Sign-off's figures, R049 against 1.4's R047:

================================= ========================= =========================
target                            850 MHz top (vfa_top_eco) 950 MHz top (vfa_top_950)
================================= ========================= =========================
setup at SS                       +36.2 ps (+36.2)          +19.3 ps (+19.5)
hold at FF / SS                   +10.7 / +28.1 ps          +10.8 / +23.5 ps
                                  (+12.5 / +28.1)           (+10.8 / +23.5)
cells moved / added / removed     0 / 109 / 37 from 1.1's   0 / 78 / 36 from 1.4's
                                  top (0 / 31 / 1)          top
port skew                         49.95 ps (49.96)          36.4 ps (36.4)
power                             152.548 mW (152.544)      168.455 mW (168.451)
IR drop                           1.68% (1.68%)             1.87% (1.87%)
placed cells, top                 16,212 (16,170)           16,278 (16,236)
================================= ========================= =========================

The ECO's own goals at 850 MHz (no cell moved, at most 150 added, setup at
least +30 ps, hold at least +8 ps, port skew at most 50.5 ps, power at most
153.0 mW) and the 950 MHz grade's goals (setup +10 ps, hold +5 ps, port skew
47.6 ps, power 175.43 mW) hold. The tiles are 1.4's.

Still open
~~~~~~~~~~

* The views comparison still fails on the 950 MHz tile's ``fold_out_act``
  (3.65 ps at FF hold), as in 1.4.
* ``make eco-port-slacks`` has no setup figure for the 850 MHz top's AHB
  inputs after the ECO (R049), since none starts the worst path of its
  endpoint in sign-off's tables; the endpoints pass.
* W4, since release 1.0: a fabric reset one ``hclk`` edge after a handshake
  starts resets the held data with the request, while the ``clk`` side may
  still take the request; a data bit much later than the request could be
  caught changing. Worked by hand, not simulated, and not mended in 1.5.
* The open items of 1.4 (README, "Open items").

Rebuilding 1.5
~~~~~~~~~~~~~~

The same commands as for 1.4, in a clean checkout of f2d53d8 (or of fbefc3c,
whose formal self-test passes). In R049 ``make signoff`` reached its formal
self-test after 2 hours 8 minutes, and the release runs took 862, 1,487, 682
and 1,572 s beside it. ``make ci`` passed 17 of 17 steps at fbefc3c. The
checksums of the hand-offs and the DEF files are in the run's record.
