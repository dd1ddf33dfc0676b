Integration notes
=================

``vfa_top`` is delivered as a hard macro of 192.672 x 328.320 um for the core
level of the CPU. It holds the eight hardened lane tiles and the 17 operand
buffer macros, and it is closed at 850 MHz on ``clk`` and 500 MHz on ``hclk``.
``make handoff`` writes the views below into ``build/handoff/`` from the routed
top, with a list of their checksums (``SHA256SUMS``). Every figure in these
notes names the run that it comes from. Run R039 is the build of release
1.2, from a clean checkout: release 1.1's top with the STATUS.IDLE ECO (31
cells added, one removed, none moved), and the tile bit for bit 1.0's. Of the
views, the top's GDS, netlist, parasitics and timing models change with the
ECO (release notes, "Release 1.2"); ``make handoff-start`` writes release
1.1's, and run R037 built them. Release 1.0's run
R027 rebuilt both levels from a clean checkout of 046472c, and its views have
the same checksums as R025's; the release notes give what 1.1 changed.

From release 1.3 the unit also comes as a 950 MHz grade, for a core whose
clock runs at 1052 ps: the same outline, pins, power grid, bumps and ports,
closed with ``clk`` at 1052 ps. A chip takes one grade or the other, by its
core clock, and the section "The 950 MHz grade" below gives what differs.
Everything before that section is the 850 MHz grade's.

Views
-----

========================= ==============================================================
file                      contents
========================= ==============================================================
``vfa_top.gds``           the layout, with the tiles merged in and the buffer macros
                          placed as the kit's abstract cells
``vfa_top.lef``           the abstract, with pins on M6 and M7 at the die edge, VDD
                          and VSS on M9, and every layer from M1 to M9 blocked over
                          the die
``vfa_top.ocv.ss.lib``,   timing models at the slow, typical and fast corners, each
``.ocv.tt.lib``,          written with that corner alone loaded (from release 1.4;
``.ocv.ff.lib``           earlier releases shipped ``vfa_top.ss.lib`` and so on)
``vfa_top.v``             the routed netlist, with ``vfa_tile`` and
                          ``fakeregfile_64x64`` as instances
``vfa_top.spef``          extracted parasitics of the top's own nets
``vfa_top.func.sdc``      the constraints the top was closed to, functional mode
``vfa_top.shift.sdc``     the same, scan shift mode
``vfa_tile.gds``          the tile's layout
``vfa_tile.lef``          the tile's abstract
``vfa_tile.ocv.ss.lib``,  the tile's timing models, as for the top
``.ocv.tt.lib``,
``.ocv.ff.lib``
``vfa_tile.v``            the routed tile netlist, for gate-level simulation and flat
                          timing
``vfa_tile.spef``         extracted parasitics of one tile, which serves all eight
                          copies (read with ``read_spef -path``)
``vfa_tile.func.sdc``,    the constraints the tile was closed to, functional and scan
``vfa_tile.shift.sdc``    shift mode
========================= ==============================================================

The constraint files are plain SDC in ps and fF. They source no script and
call no procedure, so any SDC reader takes them. Each is written by ``make
handoff`` from the routed level, with the project's constraints read once the
clock tree is built, as the flow reads them. Every port delay names its
reference register with ``-reference_pin``. That register's clock arrival is
the mean arrival of the level's registers (specification, "Clocking"), so the
budgets count from the mean at every corner and the insertion delay under
"Clocks" is already in them. To time a level, read its netlist, then its
parasitics, then the constraints, and propagate the clocks (the files also
set ``set_propagated_clock``). Derates, case analysis, the bounds and false
paths between ``clk`` and ``hclk``, driving cells, loads and uncertainty are
as in the project's constraints.

In functional mode the reference is the register that the flow chose for
both corners at once. At the top's ``clk`` it lies 6.9 ps from the mean
arrival at the worse corner, because the issue registers lead the others
(see "Clocks"), and the ``hclk`` and tile references lie within 0.3 ps. In
shift mode ``scan_en`` holds every clock gate open through its test enable,
and OpenSTA then stops the clock at the gate. A reference behind a gate is
therefore replaced in the shift files by the register nearest the mean that
no gate feeds: 1.1 ps from the mean in the 850 MHz tile and 1.4 ps in the
950 MHz tile. OpenSTA also leaves the registers behind those gates untimed,
so the tile's ``fold_in_*`` and ``scan_out`` read no path there in shift mode.

``make handoff-sdc-check`` reads both grades' files as above, in OpenSTA at
SS and at FF, and compares the worst setup and hold slack of each port group
with the project's constraints read as the flow reads them. In functional
mode the two agree to 0.01 ps, in OpenSTA and in the layout tool alike. The
two timers agree within 3.1 ps on the input groups, but OpenSTA reads the
output groups up to 48 ps kinder than the layout tool. It takes an output's
reference register as a capture clock on the data path's side (late for
setup, early for hold), and credits no clock path that the launching register
shares with it.

The timing models hold the block's own timing. The clocks are propagated
when they are written, on the top's extracted wires, so every setup, hold and
clock-to-output arc counts from the clock pin and includes the insertion delay
given under "Clocks". From release 1.4 the setup and hold checks also carry
the on-chip variation of the block's own paths behind each input: they are
written with the constraints' derates in effect (5% on cells and wires, 10%
on the buffer macro), at every transition of their tables, and with the early
data paths on the wires' least capacitance (at the top, the early clock paths
too). The clock-to-output arcs are
written without derates. The integrating level applies its own derate to them,
as flat timing does, and its port delays, drivers, loads and uncertainty. Two
kinds of path are not in the models: the crossing bounds of ``ahb_hresetn``
into the ``clk`` side and of ``rst_n`` into the ``hclk`` side, which ignore
clock latency (``set_max_delay -ignore_clock_latency`` of the constraint
files, to be kept at the integrating level), and the 10% of the buffer macro
on a clock-to-output arc, since no port arc passes through a macro.

The models of releases 1.1 to 1.3 were written without the top's wires, whose
parasitics the views script extracted but did not read back, and their checks
held no on-chip variation. They are replaced by 1.4's. Compared with flat
timing on the same endpoints, by pin group at SS setup and FF hold, the 1.4
models read at most 2 ps kinder except on the group listed in the README
(``make views-compare``, run R047), and the top's input groups 2 to 27 ps
harsher.

At the output ports the top's models are pessimistic. Timed by them with the
port budgets, the output groups read 12 to 42 ps harsher than flat timing at
SS setup (R047), and three read below zero: ``wb_flags`` -10.3 ps at 950 MHz
and -11.0 ps at 850 MHz, ``wb_be`` -13.2 ps at 950 MHz, where flat timing of
the same endpoints reads +11.2, +11.4 and +22.7 ps. A clock-to-output arc
carries the top's whole insertion delay, to which the integrating level's late
derate applies, and a model cannot credit the clock path that the launching
register shares with the register the port delays count from. That cause is
reasoned and was not split path by path. An integrating level that reads
these outputs below zero by the models should time them flat, with the
netlists and parasitics of the hand-off, before it acts on them.

Pins
----

Signal pins lie on all four edges at two-track spacing. The west and east
edges use M6 only and the north and south edges M7 only. Heights are measured
from the south edge and distances along the north and south edges from the
west edge. The counts are those of the final DEF of run R039, whose pins
sign-off's frozen check finds unchanged from 1.1's.

====== ===== ================= ===== ============================================
edge   layer group             pins  placement
====== ===== ================= ===== ============================================
west   M6    issue (``iss_*``) 1113  each lane's 128 operand pins within its
                                     tile's height, lane 0 at the north (278.7 to
                                     298.6 um) and lane 7 at the south (6.5 to
                                     26.5 um), with the predicate and operation
                                     fields from 148.5 to 167.3 um
west   M6    credit            1     ``crd_return`` at 173.7 um
west   M6    clock and reset   2     ``clk`` at 157.8 um, ``rst_n`` at 154.5 um
east   M6    writeback         589   each lane's ``wb_data`` and ``wb_be`` within
             (``wb_*``)              its tile's height, ``wb_flags`` at 154.3 to
                                     154.6 um, ``wb_valid`` and ``wb_tag`` at
                                     170.4 to 171.4 um
north  M7    AHB (``ahb_h*``)  86    1.2 to 123.9 um
north  M7    clock and reset   2     ``ahb_hresetn`` at 59.3 um, ``hclk`` at
                                     59.4 um
south  M7    scan (``scan_*``) 83    1.2 to 68.6 um
====== ===== ================= ===== ============================================

That gives 1116 pins on the west edge, 589 on the east edge, 88 on the north
edge and 83 on the south edge, 1876 in all, with no pin on M7 at the west or
east edge and none on M6 at the north or south edge.

Nothing may be routed over the macro. Its signal wires use M1 to M7, and M8
and M9 carry its power mesh. The issue ports are driven straight from the
scheduler's registers, and the writeback ports go straight to the register
file's, so the macro is best placed with its west edge towards the scheduler
and its east edge towards the register file.

Clocks
------

``clk`` (1176 ps) and ``hclk`` (2000 ps) are asynchronous to each other, and
every crossing between them is synchronized inside. ``hclk`` may be stopped
(held low) between transfers, and while ``ahb_hresetn`` is asserted once an
edge has sampled it low. Each clock enters on one pin and has its own tree
inside the macro. The insertion delay below runs from the clock pin to the
mean arrival at the top's own registers, midway between early and late, and
leaves out the buffer macros' clock pins and the tiles' internal registers.

======== ========================= ================= =================
clock    pin                       insertion at SS   insertion at FF
======== ========================= ================= =================
``clk``  west edge, M6, 157.8 um   455.2 ps          234.5 ps
``hclk`` north edge, M7, 59.4 um   175.0 ps          92.2 ps
======== ========================= ================= =================

These are sign-off's figures of run R039 (``clock_arrival_clk_func_SS_ns``,
``clock_arrival_clk_func_FF_ns`` and their ``hclk`` twins). ``hclk``'s
insertion is about 80 ps (SS) longer than in 1.0, since its tree now also
reaches the first stage of ``rst_n``'s synchronizer beside the ``rst_n`` pin
on the west edge. The port budgets
below count from this mean arrival, which the constraints take from sign-off's
``at_mean_arrival`` procedure (the reference is the register whose arrival lies
nearest the mean at every corner). The chip's clock must therefore reach each
clock pin earlier, by the insertion delay of the corner, than it reaches the
registers that drive and take the ports. The timing models carry the
insertion delay in their arcs, so chip-level timing with them needs no
further setting.

The 1,024 operand slice registers of the issue stage, which take
``iss_src_a`` and ``iss_src_b``, are clocked ahead of the mean on purpose
(specification, "Clocking"). Their clock gates hang on the buffer macros' clock
taps, so that the inputs' 0 ps hold budget costs little delay. In run R039
(``make eco-clock-report``, the same figures as 1.1's in R037; arrivals midway between early and late) they
lead the mean arrival of all ``clk`` registers by 80.2 ps on average at SS
(51.9 to 107.6 ps) and by 45.1 ps at FF (27.7 to 60.3 ps), and the other
``clk`` registers lag that mean by 40.4 ps at SS and 22.6 ps at FF, so the
issue registers lead the other registers by 120.6 ps at SS and 67.7 ps at
FF. The timing models already contain this, as
the setup and hold arcs of the ``iss_src_*`` pins.

Port budgets
------------

The ports were closed to these budgets against the mean arrival of their
clock, with the worst setup slack at SS and the worst hold slack at FF of
run R039, the ECO's top (``make eco-port-slacks``):

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - delay
     - setup at SS
     - hold at FF
   * - issue operands (``iss_src_a``, ``iss_src_b``)
     - ``clk``
     - input 530 ps
     - +341.7 ps, ``iss_src_a[248]`` to ``u_issue.gen_lane[3].slice_a[56]``
     - +13.0 ps, ``iss_src_a[25]`` to ``u_issue.gen_lane[0].slice_a[25]``
   * - issue predicate (``iss_pred``)
     - ``clk``
     - input 530 ps
     - +287.8 ps, ``iss_pred[23]`` to ``u_issue.issue_pred[23]``
     - +30.9 ps, ``iss_pred[54]`` to ``u_issue.issue_pred[54]``
   * - issue fields (``iss_valid`` to ``iss_tag``)
     - ``clk``
     - input 530 ps
     - +129.6 ps, ``iss_valid`` to ``u_issue.credits[1]``
     - +30.7 ps, ``iss_valid`` to the enable of the clock gate
       ``u_issue.u_gate_pred``
   * - credit (``crd_return``)
     - ``clk``
     - output 470 ps
     - +377.4 ps, from ``u_issue.crd_return``
     - +105.5 ps, from ``u_issue.crd_return``
   * - writeback (``wb_valid``, ``wb_tag``, ``wb_data``, ``wb_be``)
     - ``clk``
     - output 590 ps
     - +99.0 ps, ``u_tile_2/res_data[35]`` to ``wb_data[163]``
     - +90.9 ps, ``u_seq.wb_be[46]`` to ``wb_be[46]``
   * - writeback flags (``wb_flags``)
     - ``clk``
     - output 590 ps
     - +52.8 ps, ``u_tile_3/res_flags[0]`` to ``wb_flags[0]``
     - +109.0 ps, ``u_seq.wb_valid`` to ``wb_flags[2]``
   * - core reset (``rst_n``)
     - ``clk``
     - input 530 ps
     - +36.2 ps, to ``u_tile_0/rst_n``
     - +37.3 ps, to ``u_seq.s1_result``
   * - AHB inputs (``ahb_hsel`` to ``ahb_hwdata``)
     - ``hclk``
     - input 900 ps
     - +719.5 ps, ``ahb_haddr[8]`` to ``u_ahb.data_reg[0]``
     - +13.4 ps, ``ahb_hwdata[2]`` to ``u_ahb.ctrl[2]``
   * - AHB outputs (``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``)
     - ``hclk``
     - output 900 ps
     - +594.2 ps, ``u_ahb.data_valid`` to ``ahb_hrdata[1]``
     - +57.3 ps, ``u_ahb.ctrl[3]`` to ``ahb_hrdata[3]``
   * - fabric reset (``ahb_hresetn``)
     - ``hclk``
     - input 900 ps
     - +45.0 ps, to the reset synchronizer ``u_ctrl_copy.u_reset_sync_0``
     - +17.2 ps, to ``u_ahb.hold_count[3]``
   * - scan inputs (``scan_in[39:0]``)
     - ``clk``
     - input 530 ps
     - +67.6 ps, ``scan_in[5]`` to ``u_tile_1/scan_in[1]``
     - +13.2 ps, ``scan_in[33]`` to ``u_issue.gen_lane[7].slice_a[18]``
   * - scan outputs (``scan_out[39:0]``)
     - ``clk``
     - output 470 ps
     - +165.2 ps, ``u_tile_1/scan_out[1]`` to ``scan_out[5]``
     - +96.5 ps, ``u_tile_6/scan_out[3]`` to ``scan_out[27]``
   * - ``hclk`` chain (``scan_in[40]``, ``scan_out[40]``)
     - ``hclk``
     - input 530 ps, output 470 ps
     - +637.1 ps, ``u_ahb.flags_read[5]`` to ``scan_out[40]``
     - +65.9 ps, ``scan_in[40]`` to ``u_ahb.u_sync.meta[0]``

The slacks are read from sign-off's timing of the functional mode, which
lists the worst path of each endpoint. A port's own path is hidden where the
same endpoint has a worse path from elsewhere, so an interface's figure is the
worst of the paths listed for it. The credit counter's worst setup path starts
at ``iss_valid``, for one.
``scan_en`` has no timed path, because each mode holds it constant.

Each reset also reaches the other clock's domain through a synchronizer. That
path is bounded at 1176 ps from the clock edge with clock latency left out,
and it gives ``ahb_hresetn`` its worst setup slack. The first stage of
``rst_n``'s synchronizer sits beside the ``rst_n`` pin, so that its bound
leaves that path far from the worst; ``rst_n``'s worst setup path now runs to
``u_tile_0/rst_n`` (+36.2 ps). Release 1.0's worst, into the enable of the
FLAGS register's clock gate (+14.8 ps), is gone with that gate.

The minimum delays are 0 ps on every port. An input must therefore hold until
the mean clock arrival at the top's registers, and an output can change from
that arrival on. The hold slacks above are counted against that 0 ps budget.

Resets
------

Both resets are synchronous and active low, so the clock of each must run
while it is asserted. They can be asserted independently, and the interface
specification ("Resets") gives what each does alone and both together, edge
by edge.

``rst_n`` with ``clk`` clears the operand queue, the credit count (back to
64), every operation in flight and FLAGS, and keeps CTRL. While it is
asserted the issue port accepts nothing and a FLAGS access ends in an ERROR
response, while CTRL and STATUS accesses complete as usual. An operation
sampled at the first edge after the reset is accepted.

``ahb_hresetn`` with ``hclk`` returns CTRL to 0 and clears the slave's state
and any FLAGS access in flight. FLAGS and the operations in flight are kept.
``clk`` need not run during it. The ``clk``-side copy of CTRL takes 0 within
three ``clk`` edges of the first edge that ``clk`` gives once ``ahb_hresetn``
has fallen (four for a reset shorter than a ``clk`` period), so where ``clk``
is stopped or not yet started it keeps its old value until ``clk`` runs.
Meanwhile CTRL and STATUS.CTRL_PENDING read 0. Neither the FLAGS nor the CTRL
handshake starts until the ``hclk`` side, eight ``hclk`` edges after the reset
ends or later, has seen the ``clk`` side in reset, which needs ``clk`` to run.
The ``clk`` side then stays in reset for four or five more ``clk`` edges. A
FLAGS access in that time waits and a CTRL write completes but stays pending.

After power-up the ``clk``-side copy of CTRL is undefined until the ``clk``
side has taken the first ``ahb_hresetn``. So ``ahb_hresetn`` must be asserted
before the first operation is issued, and that operation issued no earlier
than the third ``clk`` edge that ``clk`` gives once ``ahb_hresetn`` has fallen.

STATUS.IDLE (from release 1.2) reads 1 when the ``clk`` side holds no
operation. Before asserting ``rst_n`` or stopping ``clk`` without losing
results, software stops issue, waits for its last result and reads STATUS
until IDLE is 1. The bit passes from the IDLE register to ``hclk`` through a
two-flop synchronizer of its own without reset (``u_ahb.u_sync_idle``), on a
leaf of the existing ``hclk`` synchronizer, so a read shows the ``clk`` side
as it stood two to three ``hclk`` edges and one ``clk`` edge earlier, and an
operation that enters and leaves between two reads can be missed. The crossing
is bounded like the others (1176 ps from the clock edge, clock latency left
out; +904 ps of setup slack at SS in sign-off of run R038). The interface specification
gives the bounds and the value after each reset.

While ``clk`` is stopped, a FLAGS access waits until ``clk`` runs again and
holds the bus, so software makes none. A CTRL write completes but stays
pending until then.

Test
----

``scan_en`` at 1 shifts 41 chains between ``scan_in`` and ``scan_out``. They
are stitched as follows, in the tiles by run R039 (as in 1.0) and in the top
by run R039, whose chains were stitched again after 1.1's clock tree with each
leaf's flip-flops together, and into which 1.2's ECO spliced its three new
flops, each ahead of the nearest flop on its own leaf:

=============== ============ ======== ======================================
chains          bits         clock    flip-flops
=============== ============ ======== ======================================
tile i, 4 each  4i to 4i+3   ``clk``  398, 399, 399 and 399 in every tile
top             32 to 39     ``clk``  394 and 395 in turn, and 396 in chain
                                      37 (3,157 in all)
top             40           ``hclk`` 45
=============== ============ ======== ======================================

Shift runs both clocks at 10 ns (100 MHz), with ``rst_n`` and
``ahb_hresetn`` held high. The shift constraints give every port 3000 ps of
input or output delay against the mean arrival of its clock, with chain 40 and
the AHB ports on ``hclk``. In functional mode ``scan_en`` must be held at 0,
since it is also the test enable of every clock gate. Neither mode times a
path from ``scan_en``, so it should change only while both clocks are
stopped.

Power
-----

The supplies are VDD and VSS, with no other domain. The power pins are the
M9 straps, 24 of each net, 1.6 um wide and running the height of the die,
with VDD and VSS alternating every 4 um. They must be fed from above at
least at the points that sign-off assumed, as ``flow/top/bumps.py`` places
them:

========== ===== ================================================================
net        bumps placement
========== ===== ================================================================
VDD        40    a 40 um grid of 5 columns (x of 22 to 182 um) and 8 rows (y of
                 24.2 to 304.2 um), the first column over the macro column
VSS        45    the VDD grid moved by half a pitch both ways (28 bumps), one
                 column at x of 8 um over the predicate slice (7), and one row
                 along each of the south and north edges (10)
========== ===== ================================================================

Each pad is 16 um square and feeds the straps of its net under it at three
points each. With ideal supplies at those points, the static drop inside the
top is 1.68% on VDD and 1.33% on VSS against its 2% share (run R039), and
inside a tile 0.16% on VDD and 0.17% on VSS against its 1% share (run R039).
The drops add, so at most 1.84% on VDD and 1.50% on VSS of the 3% limit is
spent inside the macro. Any drop between the supply and the feed points comes
on top of that.

Estimates
---------

The buffer macro has a typical-only timing view, derated by 10% both ways at
every corner, so every arc through it is an estimate. That covers the issue
registers and queue control into its input pins, its read data into the
tiles' operand inputs and the sequencer, and the early clock at its pins. No
port budget and no port arc of the timing models passes through it. The worst
of its paths in run R037, which the ECO leaves as they were (none of the
nets that it touched reaches a macro or a tile pin), are +179.4 ps of setup at SS (read data of the
predicate slice ``u_buf_p`` into ``u_tile_0/fold_in_act[3]``), +58.2 ps of
hold at SS (read data of ``u_buf_b_2`` into ``u_tile_2/op_b[48]``), and
+39.4 ps of hold at FF at its write data pins (``u_issue.issue_pred[52]``
into ``u_buf_p``). The predicate slice's clock now leads its writers by
70 ps rather than about 190 ps, so its read path became the worst setup
through the macros (1.0: +211.7 ps, the queue's read enable into
``u_buf_a_7``) and its write pins the worst hold (1.0: +58.0 ps).

The 950 MHz grade
-----------------

A core clocked at 1052 ps (950.6 MHz) takes the views of ``make
handoff-950``, in ``build/handoff_950/``, with their checksums. They hold both
levels, since the 950 MHz tile differs from the 850 MHz one:

=============================== ===============================================
core clock                      views
=============================== ===============================================
1176 ps (850 MHz) or slower     ``make handoff`` (release 1.2's top, the tile
                                of release 1.0)
1052 ps (950.6 MHz) or slower   ``make handoff-950``: ``vfa_top`` and
                                ``vfa_tile`` each with GDS, LEF, Liberty at
                                SS, TT and FF (``*.ocv.*.lib`` from 1.4), netlist,
                                SPEF and both constraint files
=============================== ===============================================

The 950 MHz top's abstract equals the 850 MHz one but for the SLVT implant
layers, which it blocks over the die like the other layers. The hand-off and
the sign-off of the 950 MHz levels use the fast flavour's cells, so a chip
that takes them needs the kit's SLVT libraries and GDS. Its timing models
carry the clock at 1052 ps and were written one corner a session, like the
850 MHz ones.

Both clock trees run in SLVT except the delay buffers of the schedule and the
buffers that drive registers, and the ``hclk`` tree's root stands beside its
port, so the insertion delay is shorter (sign-off's figures of the release runs R045 and R047; R040 and R042 read
the same but for 201.2 ps at FF):

======== ================= ================= ================= =================
clock    850 MHz, SS       850 MHz, FF       950 MHz, SS       950 MHz, FF
======== ================= ================= ================= =================
``clk``  455.2 ps          234.5 ps          349.3 ps          201.3 ps
``hclk`` 175.0 ps          92.2 ps           86.7 ps           52.8 ps
======== ================= ================= ================= =================

The issue registers lead the mean arrival of all ``clk`` registers by 57.9
ps on average at SS (41.7 to 79.1 ps) and by 37.4 ps at FF (24.1 to 50.6 ps),
and the other registers by 87.3 and 56.2 ps (``make grade-clock-report``,
R040, R045 and R047 alike). The port budgets are the requirements', as at 850 MHz.
The worst slack of each interface at 1052 ps, from the sign-off run of the
release run R047 (``make grade-port-slacks``):

==================== ======== ============ ==========
interface            clock    setup at SS  hold at FF
==================== ======== ============ ==========
issue operands       ``clk``  +258.7 ps    +12.7 ps
issue predicate      ``clk``  +170.8 ps    +39.5 ps
issue fields         ``clk``  +49.7 ps     +27.9 ps
credit               ``clk``  +272.3 ps    +101.2 ps
writeback flags      ``clk``  +41.8 ps     +106.3 ps
writeback            ``clk``  +41.1 ps     +82.4 ps
core reset           ``clk``  +33.6 ps     +40.5 ps
fabric reset         ``hclk`` +19.5 ps     +22.9 ps
AHB inputs           ``hclk`` +729.7 ps    +18.6 ps
AHB outputs          ``hclk`` +596.0 ps    +56.8 ps
scan inputs          ``clk``  +25.9 ps     +12.3 ps
scan outputs         ``clk``  +52.1 ps     +90.2 ps
==================== ======== ============ ==========

The top draws 168.45 mW at the typical corner on the workload at 1052 ps
(the tile 5.471 mW), and its IR drop is 1.87% (R047; 1.3: 168.21 and 5.446
mW). Scan, resets, test
modes and the bump table are the 850 MHz grade's.

