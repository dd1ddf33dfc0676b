Upington-VFA specification
==========================

Upington-VFA is the vector floating-point add and convert unit of one CPU core.
It takes one operation a cycle from the scheduler, with two 512-bit sources and
a 64-bit predicate, and returns a 512-bit result with byte enables and exception
flags to the vector register file. It is an ASAP7 hard macro at 850 MHz
(``clk``, 1176 ps) with a 500 MHz AHB-Lite register slave (``hclk``, 2000 ps),
built in two levels: eight copies of the hardened 64-bit lane tile ``vfa_tile``
and the top ``vfa_top``. The ports, registers, encodings and numerical rules are
given in the interface specification (doc/interface.rst). This document covers
the pipeline, the floorplan, the clocks, the power grid and the budgets, and
derives the main sizes and margins.

Block structure
---------------

======================= =============================================================
unit                    contents
======================= =============================================================
``vfa_tile`` (x8)       operand registers (OPR A and B with separate active sets),
                        the partitioned dual-path adder ``vfa_add``, compare and
                        min-max ``vfa_cmp``, the convert unit ``vfa_cvt`` at
                        ``CVT_WIDTH``, rounding and result select, writeback gating
issue                   the issue register and the credit counter
operand buffer          64 entries of 1088 bits in 17 ``vfa_regfile`` slices
                        (A(i), B(i) for lane i, and P), the operation-field queue
                        in flip-flops with its 64-to-1 read mux
sequencer               read control, decode and legality, the reduction pass
                        schedule and the shadow pipeline (valid, tag, byte
                        enables, the pass-flag register)
fold muxes              lanes 0 to 3: read data of A(i+4) for pass 1, the fold
                        output of lane i+2 or i+1 for passes 2 and 3
AHB slave               CTRL, FLAGS and STATUS, the CTRL handshake, the FLAGS
                        request channel and its ``clk``-side responder
======================= =============================================================

Every SRAM, clock gate and synchronizer is reached through its wrapper
(``vfa_regfile``, ``vfa_clock_gate``, ``vfa_sync``). The macro is the ASAP7
two-port ``fakeregfile_64x64`` (8.36 x 28 um, one write and one read port, pins
on its left edge on M4), with a simulation model of the project's own, because
the kit's model has other ports.

Pipeline
--------

=========== ================================================== ===============
edge        stage                                              where
=========== ================================================== ===============
-1          issue register captures ``iss_*``                  top, west
0           buffer write at the tail; read at the head         top, macros
1           operand registers OPR A, OPR B, active bits        tile
2, 3, 4     stages S1, S2, S3 of the unit in use               tile
cycle 4     rounding select, result select and zeroing drive   tile, top
            ``res_*``, the east ports and the fold bus
5           the register file samples ``wb_*``; a fold result
            enters the receiving lane's OPR
=========== ================================================== ===============

Element-wise operations take 5 cycles from the read edge. A reduction pass is
OPR, S1, S2, S3 and back to OPR, four cycles, so a horizontal operation of p
passes takes 4p + 1 cycles. Pass 1 pairs lane i with lane i+4 using the buffer's
read data of slice A(i+4), which the top's fold mux of lane i selects. Passes 2
and 3 fold lane i+2 and lane 1 through the fold muxes. Later passes stay within
lane 0, whose OPR takes both operands from its own S3 result.

======================== ======= ======== =======
operation                passes  latency  bound
======================== ======= ======== =======
element-wise             1       5        8
horizontal FP64          3       13       16
horizontal FP32          4       17       20
horizontal FP16, BF16    5       21       24
HMIN, HMAX in FP8        6       25       28
======================== ======= ======== =======

The three spare cycles of each bound are kept unspent, and no stage can be added
to the loop because the scheduler wakes dependent operations on these
latencies. A horizontal operation holds the next read until its last pass has
entered OPR, so results leave in read order and never meet on the east port.
The top sends each lane a writeback bit with each pass, and a tile drives
``res_*`` to zero unless its last stage holds a writeback pass. The pass-flag
register in the shadow pipeline ORs in the ``fold_out_flags`` of lanes 0 to 3
in every pass of a horizontal operation, and ``wb_flags`` includes it. These
outputs are not zeroed by the writeback bit, which is why earlier passes' flags
reach the register. A pass is sent only to the lanes that reduce in it (lanes 0
to 3 in pass 1, lanes 0 and 1 in pass 2 and lane 0 from pass 3 on), so every
other lane holds no pass and its flags are 0. Within lane 0 an element without a
partner in the pass has an inactive B operand, so it passes alone, as the
interface specification gives for a lone partial ("Horizontal operations"), and
raises no flag.

Clocking
--------

``clk`` enters at mid-height on the west edge of the top. A balanced tree runs
down the logic column to each tile's clock pin at the middle of its west edge,
so that the eight tiles see equal insertion, within 100 ps of each other when
timed flat and aimed at 30 ps. The tiles' own trees are inside their views.
The port budgets count from the mean clock arrival at the top's own registers,
and the top's registers are clocked in three groups around it on purpose:

=========================== ================================= ==================================
group                       clocked                           because
=========================== ================================= ==================================
buffer macros (17)          a branch of their own from the    the macro needs 50 ps of hold at
                            clock port, one branch for each   its write pins; a lead of at
                            pair of lanes with a repeater     least 60 ps over every register
                            every 64 um and a tap buffer for  that writes it, at FF, covers it
                            each macro; the predicate macro's without delay chains; a larger
                            tap waits behind delay buffers    lead only sends the read data
                            until it leads the registers that early to the registers that take
                            write it by 70 ps at FF           it, which then need hold delay
issue registers (the 1,024  their 16 clock gates hang on the  the ``iss_src_*`` inputs have a
operand slice registers)    tap of the macro that their       hold budget of 0 ps at the mean;
                            slice writes, behind delay        clocked at the mean, the early
                            buffers, so that they come ahead  and late derates over the tree
                            of the other registers (see       asked for about 50 ps of delay
                            below), and every macro clock     on each input
                            comes at least 44 ps before
                            them at FF
other registers             the register tree, whose          the tiles launch the east ports,
                            branches wait until the mean      and ``wb_flags`` crosses half the
                            arrival of all the top's          column to the flag OR; balanced
                            registers is 60 ps after the      to the tiles it missed by 49 ps
                            tiles' internal registers at SS
=========================== ================================= ==================================

In run R037, release 1.1 (``make top-clock-report``, arrivals midway between
early and late), the issue registers come ahead of the mean arrival of all
``clk`` registers by 45.1 ps on average at FF (27.7 to 60.3 ps) and 80.2 ps at
SS (51.9 to 107.6 ps); the other registers come after that mean by 22.6 ps at
FF and 40.4 ps at SS on average, so the issue registers lead them by 67.7 ps
at FF and 120.6 ps at SS. The latest operand macro clock (-104.6 ps at FF)
still leads the earliest issue register (-60.3 ps) by 44.3 ps, and the
predicate macro (-67.5 ps) leads the predicate and field registers by about
70 ps. Release 1.0 (run R027) had 39.1 and 62.3 ps, and 19.7 and 31.8 ps.

Moving the issue registers ahead moves the mean ahead by a third of their
advance, so the other registers wait longer for the same mean. Their setup into
the tiles and the east ports' setup then share what is left, and the lag is
set where both keep margin (runs R016 to R022). The issue registers lie outside sign-off's
port-skew window of 5% of the period, which is listed with its reason. Hold is
repaired with the kit's delay cells (HB1 to HB4), each worth two or three of the
smallest buffers. ``hclk`` has its own small tree in the north strip. ``clk`` and
``hclk`` are asynchronous, and every crossing goes through ``vfa_sync`` in a
request and acknowledge handshake with held data. STATUS.IDLE (release 1.2) is
a level and crosses alone, through a one-bit ``vfa_sync`` of its own.

Clock gating is by pipeline stage valid in the tiles, by entry write in the
operation-field queue and by write in the registers, each through
``vfa_clock_gate`` (the kit's ICG cell, whose test enable is ``scan_en``).
Every gate in front of registers that have a reset value is enabled while that
reset is asserted, so that a synchronous reset reaches them. The six sticky
FLAGS bits are not gated (from release 1.1): a gate sits a leaf of the tree
ahead of its registers, and its enable would carry ``rst_n``, which arrives
late in the cycle from the middle of the west edge and crosses half the die to
the FLAGS responder (the top's worst setup path in 1.0, +14.8 ps). The first
stage of ``rst_n``'s ``hclk`` synchronizer sits beside the port's buffer, for
the same reason: its bound of one ``clk`` period leaves about 120 ps of wire
after the input budget.

Both resets are synchronous, because no ASAP7 scan flip-flop has an asynchronous
reset, and only control state is reset.

Floorplan
---------

Tile
~~~~

The tile's die is four times as wide as it is tall, and its core is taken from
the die. Data flow west to east: the operand registers sit at the west edge,
where the operand buses and the fold bus arrive, and S3 with the rounding and
result select sits at the east edge next to the result pins. The fold output
crosses back to the west edge inside the tile. The west edge holds ``op_*``,
``fold_in_*``, ``fold_out_*``, ``clk``, ``rst_n`` and ``scan_*`` on M2 and M4,
and the east edge holds ``res_*``. The tile routes M1 to M5, with M1 and M2
rails and M5 straps, which are its power pins.

The west edge carries 318 pins:

============================================ =====
group                                        pins
============================================ =====
``op_a``, ``op_b``                           128
``op_pred``                                  8
``fold_in_data``, ``fold_in_act``            72
``fold_out_data``, ``fold_out_act``,         76
``fold_out_flags``
operation control (``op_valid`` to           23
``op_sat``)
``clk``, ``rst_n``, ``scan_en``,             11
``scan_in``, ``scan_out``
============================================ =====

On the 30.51 um edge, M2 (seven tracks a 270 nm row) and M4 (pitch 48 nm)
give 606 slots at every second track, so the 318 pins fit with room for the
tracks that reach the register columns behind them. The floorplan check counts
the slots on the placed tile.

Top
~~~

The top stacks the eight tiles in one column on the east side, lane 0 at the
north, all in orientation R0, with channels of at most 10 um between them, so
lane i+4 lies four tile pitches from lane i. West of the column runs the logic
column, and west of that the macro column. A(i) and B(i) sit side by side beside
tile i, both mirrored (MY) so that their pins face east, with a channel of about
10 um between them for the western macro's pins and its issue registers. P sits
at mid-height west of the pairs, beside the queue control and the
operation-field queue. Read data goes east straight into tile i and, for lanes
4 to 7, north to the fold mux of lane i-4. The fold muxes of lanes 0 to 3 sit in
the logic column beside their tiles, and the fold bus runs north in that column
on M7, crossing the operand buses on M6. Lane 0's ``fold_out_*`` is left open,
but the ``fold_in_*`` inputs of lanes 4 to 7 (288 pins) are each tied low by a
tie cell, because an open gate input would float in silicon while two-state
simulation and LVS both pass it. The input check (``make inputs``) fails on any
cell, macro or tile input that no output, tie cell or port drives. The AHB slave and its crossings sit in
a strip above lane 0 at the north edge. Result pins lie on the east edge at each
tile's height, with a narrow strip of port buffers, and ``wb_flags`` at
mid-height. Issue pins lie on the west edge at the height of their lane's
slices, ``clk`` at mid-height on the west edge, ``ahb_*`` on the north edge and
``scan_*`` on the south edge. The top routes signals up to M7, and M8 and M9
carry power.

Power
-----

The supply rails are VDD and VSS. The static IR-drop limit of 3% a rail is
shared, 1% for a tile and 2% for the top, since the drops add. The top has
rails in its own rows, M5 straps over the macros crossing their M4 power pins,
and an M8 and M9 mesh over the whole die, joined down to the tiles' M5 straps
through stacked vias on M6 and M7. Each two-port macro counts 1.5 mW, about
6.4 W/mm2 over its 234 um2, so the straps over the macro column are denser than
elsewhere. Sign-off feeds the mesh under the bumps, each bump as a group of
points over its pad, on a bump pitch of about 40 um with a bump row over the
macro column.

Scan and test
-------------

Full scan, with chains of at most 600 flip-flops. Each tile is stitched alone
with four chains. The top's ``clk`` flip-flops and its ``hclk`` flip-flops have
chains of their own (eight and one), so no chain changes clock, and none ends on
a synchronizer's first stage. Every chain runs straight to its own ``scan_in``
and ``scan_out`` pins, and ``scan_en`` gets a buffer tree at both levels. The
top's chains are stitched again once its clock tree is built (from release
1.1): the flops of each leaf of the tree stay together, each next the nearest
one left, since a shift between two leaves takes the early and late derates
over the clock paths that they do not share and needs hold delay, and one
within a leaf does not. Release 1.2's ECO splices its three new flops into the
chains of their own clocks, each ahead of the nearest flop on its own leaf, so
the ``hclk`` chain holds 45 flops and one ``clk`` chain 396. Scan
shift runs both clocks at 10 ns with ``scan_en`` at 1.

Budgets
-------

All paths are timed at SS (0.63 V, 100 C) with 5% derates, 10% on the macros
(typical view only), 35 ps of setup uncertainty on ``clk`` and 60 ps on
``hclk``.

========================================= ==========================================
path                                      budget
========================================= ==========================================
fold loop: S3, rounding select, back      1176 ps, with 5% slack aimed at placement
across the tile, top fold mux, up to two
pitches, OPR mux
buffer read: macro clock to data (218 ps  1176 ps plus the macro's early clock
typical, derated 10%), up to four
pitches, fold mux, OPR
east port: S3, rounding and result        1176 - 590 ps
select, port buffer
issue: port to issue register             1176 - 530 ps
flags: eight elements and eight lanes     1176 - 590 ps, the longest east path in
ORed in the east strip to ``wb_flags``    wire
========================================= ==========================================

The Upington-VFA requirements let the fold return cross up to four tile pitches.
Here it crosses at most two, because pass 1 takes A(i+4) from the operand
buffer's read data and not from lane i+4's fold output: the fold bus carries
only the pairs two apart (lanes 2 and 3 into 0 and 1) and one apart (lane 1
into 0). The tile's fold budgets in its constraints (``fold_out`` 390 ps,
``fold_in`` 841 ps) therefore count two pitches of wire, and the four-pitch
path of pass 1 is the buffer read in the row above.

Fold loop and latency, as built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat`` times every lane pair of the fold loop flat across the hierarchy,
the top's netlist with each tile's own netlist and both levels' extracted
parasitics from sign-off, at SS for setup and at FF for hold, one corner a
session (run R037, release 1.1; 1.0's run R025 gave +175.0 ps of setup and
+175.9 ps of hold at the worst):

========== ============= ============= ==========================================
pair       setup at SS   hold at FF    worst setup path
========== ============= ============= ==========================================
4 to 0     +382.7 ps         +240.7 ps         macro read data into ``opr_b[12]``
5 to 1     +346.4 ps         +256.2 ps         macro read data into ``opr_b[17]``
6 to 2     +319.4 ps         +214.2 ps         macro read data into ``opr_b[49]``
7 to 3     +438.4 ps         +239.5 ps         macro read data into ``opr_b[2]``
2 to 0     +226.7 ps         +183.8 ps         S3 unit select to ``opr_b[42]``
3 to 1     +203.4 ps         +189.6 ps         S3 convert data to ``opr_b[30]``
1 to 0     +208.6 ps         +206.2 ps         S3 unit select to ``opr_b[24]``
========== ============= ============= ==========================================

The first four pairs are pass 1, whose A(i+4) comes from the buffer read; the
last three leave a tile's S3 and return through the fold mux. The means of the
eight tiles' register clocks lie within 6.4 ps of each other at SS (6.9 at
FF), and the fold-loop registers within 15.9 ps (12.4 at FF), against the
100 ps limit. The same run finds no path between registers short of
setup or hold across the hierarchy (+43.4 ps and +9.1 ps at the worst, the
latter inside a tile), which it reports without judging.

``make latency`` runs the testbench's latency and workload runs on the RTL, on
the top's RTL around the routed tile netlist, and on the routed top netlist
with the tile's inside (run R037; the same in 1.0's R025):

===================== ====== ====== ====== ============= =============
class                 bound  plan   RTL    tile netlist  full netlist
===================== ====== ====== ====== ============= =============
element-wise          8      5      5      5             5
horizontal FP64       16     13     13     13            13
horizontal FP32       20     17     17     17            17
horizontal FP16       24     21     21     21            21
horizontal BF16       24     21     21     21            21
horizontal FP8        28     25     25     25            25
adds a cycle          1.0    1.0    1.0    1.0           1.0
===================== ====== ====== ====== ============= =============

Sign-off reads the RTL's figures as ``bench_max_latency_*`` and
``bench_adds_per_cycle``, with the same values.

Size
----

The Upington-VFA requirements estimate 23,000 cells a tile and 13,000 of the
top's own, about 197,000 placed cells in all. The design as built places
141,266 cells (8 x 15,637 + 16,170, run R039, release 1.2; 1.1 had 141,236,
run R037, and 1.0 142,173, run R025), 28% under the estimate, with
every unit of the block structure built. The planned size is therefore the
measured one: about 15,600 placed cells a tile, and about 15,300 cells of the
top's own logic before hold repair and 16,100 after it (1.0: 15,200 and
17,100).

========= ========= ============ ============== ==============
level     estimate  synthesized  routed (R037)  routed (R039)
========= ========= ============ ============== ==============
tile      23,000    13,776       15,637         15,637
top       13,000    6,594        16,140         16,170
all       197,000   116,802      141,236        141,266
========= ========= ============ ============== ==============

The top's synthesized count is 1.1's; the ECO's netlist has 6,596 cells.

Counts are of standard cells, and placed cells are counted on the routed
layout. The 17 buffer macros, the eight tiles inside the top, taps and fill are
not counted. Until the top's clock schedule was changed (runs R016 to R022),
its routed netlist held 6,208 hold buffers and 21,557 cells in all, and the
design 146,653.

``CVT_WIDTH`` was to be set after the first synthesis to bring the total
nearest 197,000 placed cells. Its largest accepted value, 64, already gives the
largest tile, so it stays at 64. No logic is added to reach the estimate, and
none is cut. The convert unit is built only at 64. The half-rate mode that
smaller widths need (a 64-bit convert holding the read for one more cycle) is
not implemented, and the RTL stops elaboration for any other value.

Size by unit
~~~~~~~~~~~~

The share of each unit comes from a synthesis of each level with its units
kept whole (``make size-units``), with the libraries, constraints and settings
of the flow. The flow's own netlists are flat. Since no logic is shared across
the borders of kept units, the tile comes out 3% larger than flat (14,189
against 13,776 cells). The top is built with the tile as a black box and comes
out 1% larger than flat (6,675 against 6,612 cells).

=============================================== ======== ===========
tile unit                                       cells    area (um2)
=============================================== ======== ===========
adder slot 0 (64 bits)                          2,707    329.6
adder slot 2 (32 bits)                          1,317    160.8
adder slots 1 and 3 (16 bits each)              1,547    182.5
adder control and stage registers               282      42.0
compare and min-max (``vfa_cmp``)               1,675    218.6
convert unit at ``CVT_WIDTH`` 64 (``vfa_cvt``)  5,643    689.1
operation decode (``vfa_tile_decode``)          38       3.4
operand registers, result select and writeback  980      131.8
gating
all, units kept whole                           14,189   1,757.7
all, flat                                       13,776   1,741.6
=============================================== ======== ===========

=============================================== ======== ===========
top unit                                        cells    area (um2)
=============================================== ======== ===========
issue registers and credits (``vfa_issue``)     2,297    384.2
operation-field queue and pointers              2,665    616.6
(``vfa_queue``)
legality decode (``vfa_decode``)                57       5.0
sequencer and shadow pipeline (``vfa_seq``)     1,032    160.8
fold muxes, four (``vfa_fold_mux``)             288      33.2
AHB slave (``vfa_ahb``)                         159      21.2
CTRL copy (``vfa_ctrl_copy``)                   22       3.0
FLAGS responder (``vfa_flags_resp``)            60       8.2
synchronizers, five (``vfa_sync``)              28       4.7
buffer wrappers, 17 (``vfa_regfile``)           0        0
top level                                       67       4.6
all, units kept whole                           6,675    1,241.6
all, flat                                       6,612    1,239.4
=============================================== ======== ===========

The convert unit and the 64-bit adder slot make up more than half of the tile.
In the top, the issue registers and the operation-field queue hold most of the
3,199 flip-flops. The 17 macros add 3,898.5 um2 (229.3 um2 each).

Growth in layout
~~~~~~~~~~~~~~~~

Layout adds cells at each stage (run R025, release 1.0; in 1.1 the top's
hold repair adds 823 cells and the top ends at 16,140):

========================================= ========= =========
stage                                     tile      top
========================================= ========= =========
synthesis                                 13,776    6,612
port buffers                              +376      +1,789
tie cells                                 +11       +1,411
placement repair and scan-in buffers      +799      +3,836
after placement                           14,962    13,648
clock tree                                +133      +240
hold repair                               +652      +1,859
repair after the clock tree and routing   -110      +1,330
routed                                    15,637    17,077
========================================= ========= =========

Scan replaces each flip-flop by its scan twin in place, which adds area but no
cells (0.3645 um2 against 0.2916 um2 a flop). The tie cells of the top drive the
1,088 write-mask pins of the macros high and the fold inputs of lanes 4 to 7
low. The top's clock tree counts its own buffers, the macros' branch and the
delay buffers of the register branches and of the issue clock gates. Taps are
placed but not counted. Hold repair in the top uses the kit's delay cells
(Clocking), and about half of them sit on shift paths between registers
clocked apart.

Outlines
~~~~~~~~

The tile's outline follows from its synthesized area. Synthesis gives 1,741 um2
of cells. Scan flops, taps, port buffers and placement repair bring it to
1,950 um2, and the clock tree and repair after it add about 4% more. A die of
122.04 x 30.51 um (4:1, 2200 sites of 54 nm by 109 rows of 270 nm, side
margins of 1.62 um and 0.54 um at top and bottom) holds it at 58% of the core
once routed. The top's die follows from the tile. Eight tile pitches of
38.88 um (30.51 um and an 8.37 um channel) plus the north and south strips give
a height of 328.3 um, and at 1.70 to 1 the width is 192.7 um, for the macro
column, the logic column and the tile column.

RTL freeze
----------

The RTL is frozen at commit ac7489a, the last commit that changes ``rtl/``. By
then the testbench passed all its runs with coverage over 90% of lines and
branches, the mutant bars were met, both levels were routed, and no sign-off
report asked for an RTL change. After the freeze an RTL change needs a reason
from a sign-off report, a review finding or a failing test, named in its
commit message. Two such changes were made: the adder slots and the compare
unit flush a lone subnormal partial of a reduction under CTRL.FZ (the reduce
run's lone-partial vectors), and the AHB slave holds its FLAGS and CTRL
handshakes for eight ``hclk`` edges after ``ahb_hresetn`` (the
``reset_fabric`` run's cut sweep and the crossing proof's one-edge task).
From release 1.1 on ``rtl/`` is locked as it stands, and release 1.2's change
is a patch beside it (below).

Release 1.2: STATUS.IDLE as an ECO
----------------------------------

Release 1.2 adds STATUS.IDLE (interface specification, "STATUS"), so that
software can see the ``clk`` side drain before it asserts ``rst_n`` or stops
``clk``. The change is made as a functional ECO on release 1.1's routed top,
so that the rest of the layout, its timing and its hand-off views stay as
signed off. The tile is not touched. ``rtl/`` and ``tb/`` stay as at release
1.1 and are locked. The change is kept as patches, ``eco/rtl.patch`` and
``eco/tb.patch``, which make applies to copies under ``build/eco/src``.

The RTL change
~~~~~~~~~~~~~~

The IDLE register sits in the sequencer, takes ``clk`` with no clock gate above
it, and is reset to 1 by ``rst_n``. At each edge it takes the inverse of the OR
of every register that can hold an operation. The list was checked against the
RTL, register by register, along the path an operation takes:

======================================== ==========================================
register (RTL)                           holds an operation
======================================== ==========================================
``u_issue.issue_valid``                  from the accepting edge to the next one
``u_queue.count`` (not zero)             from the edge after it until the read edge
``u_seq.seq_active``                     from a reduction's read edge until its
                                         last pass is dispatched
``u_seq.dispatch_result``,               in the dispatch stage, the cycle after a
``u_seq.dispatch_accumulate``            read or a pass
``u_seq.opr_*``, ``u_seq.s1_*``,         the result and accumulate bits beside the
``u_seq.s2_*``, ``u_seq.s3_accumulate``  lanes' OPR, S1, S2 and S3
``u_seq.wb_valid``                       the cycle in which the result leaves
======================================== ==========================================

``dispatch_new`` and the operand-slice and field registers are left out, since
each is set only together with a register of the list. ``convert_hold`` is 0
at ``CVT_WIDTH`` = 64. The IDLE register reaches ``hclk`` through its own
one-bit ``vfa_sync`` (``u_ahb.u_sync_idle``), so no flop of the existing
three-bit synchronizer changes name or source, and STATUS's read mux takes it
as bit 2. Like the existing synchronizer it has no reset. The new crossing is
listed in ``vfa_top_eco``'s configuration as a synchroniser.

The ECO flow
~~~~~~~~~~~~

``make eco`` runs these steps on release 1.1's routed top
(``build/top/pnr/5_final.odb``, which make rebuilds from the unchanged 1.1
scripts). Each step that changes the database saves it.

========================= ============================================================
step                      what it does
========================= ============================================================
synthesis                 the patched RTL with 1.1's top settings, the ECO's
                          reference netlist (``build/eco/synth/vfa_top.v``)
cones                     ``flow/eco/cones.py``: registers matched by name; the new
                          ones, and every register and output whose cone reaches a
                          new one (``ahb_hrdata[2]``), are the endpoints; their cones
                          back to registers and ports are written as a patch
logic (``1_logic.odb``)   fill taken out; the copy's cells created and joined to the
                          start's register outputs; ``ahb_hrdata[2]``'s port buffer
                          moved to the copy's net and the old gate swept; new flops
                          rebuilt as scan flops
placement, clocks         each new flop on the nearest leaf of its clock with no
(``2_place.odb``)         gate above it (the synchronizer on a leaf of the existing
                          one); each cell at the mean of its pins, every start cell
                          locked, and detailed placement finds free sites
scan (``3_scan.odb``)     the synchronizer's two flops ahead of the nearest flop on
                          their ``hclk`` leaf, the IDLE register ahead of the nearest
                          on its ``clk`` leaf, so that no chain changes its ends
repair, global route      the new and rewired endpoints timed at both corners, in
(``4_global_route.odb``)  functional and shift mode, with a delay cell where hold
                          misses; wires of the touched nets removed and routed again
detailed route            only the nets without wires (``5_route.odb``)
finish (``6_final.odb``)  fill, supply connections, DEF, netlist and GDS
========================= ============================================================

A start net that the copy reads is taken from the nearest of its copies behind
buffers whose driver has at least 100 ps of setup slack at SS. The first try
took ``rst_n`` from a weak buffer on the trunk into ``u_tile_0`` and slowed the
top's worst path by 20 ps on global-route estimates. No hold delay cell was
needed. In the release run R039 the ECO took 69 s from the patched sources
to its GDS (synthesis 8 s, the database steps 33 s, the GDS 28 s), where 1.1's
top took 178 s from its RTL to GDS; each top's sign-off run takes about 20
minutes.

================================ ============== ==================
figure (sign-off)                1.1 (R037)     1.2, the ECO (R039)
================================ ============== ==================
cells moved / added / removed                   0 / 31 / 1
nets rerouted                                   90
setup WNS at SS                  +36.1 ps       +36.2 ps
hold WNS at FF / SS              +12.5 / +28.1  +12.5 / +28.1 ps
port skew                        50.01 ps       49.96 ps
power                            152.541 mW     152.544 mW
placed cells, top                16,140         16,170
registers, crossings             3,199, 42      3,202, 43
================================ ============== ==================


Release 1.3: a 950 MHz speed grade
----------------------------------

Release 1.3 adds a second speed grade for a faster core: the function, RTL,
testbench, outlines, port budgets and macros of release 1.2, closed with
``clk`` at 1052 ps (950.6 MHz) as two more levels, ``vfa_tile_950`` and
``vfa_top_950`` (modules ``vfa_tile`` and ``vfa_top``). The 850 MHz grade
stays as released and rebuilds bit for bit from the same commit. ``rtl/``,
``tb/`` and ``eco/`` are not changed; the grade builds release 1.2's patched
RTL and bench, with one more bench patch (``grade_950/tb_hclk_offset.patch``)
that makes ``hclk``'s start offset a plusarg, 370 ps by default. The 950 MHz
runs start ``hclk`` 371 ps late: every ``clk`` edge then falls on an even
picosecond and every ``hclk`` edge on an odd one, so no two meet.

========================= ==================================== ====================================
item                      850 MHz grade                        950 MHz grade
========================= ==================================== ====================================
levels                    ``vfa_tile``, ``vfa_top``,            ``vfa_tile_950``, ``vfa_top_950``
                          ``vfa_top_eco``
``clk``                   1176 ps                              1052 ps, the same uncertainty
crossing bound            1176 ps                              1052 ps
port budgets              the requirements'                    the same
tile budgets, where they  ``fold_in`` 841, ``rst_n`` and       ``fold_in`` 717, ``rst_n`` 780, scan
differ (ps)               scan inputs 200                      inputs 830 in functional mode
start                     the RTL                              1.2's routed tile and routed top
threshold flavours        RVT and LVT                          RVT, LVT and SLVT, by slack
========================= ==================================== ====================================

The tile
~~~~~~~~

The tile is 1.2's routed tile with threshold flavours swapped in place
(``make tile-950``, ``flow/tile_950/``). The kit's RVT, LVT and SLVT cells share
footprint and pins, so a swap changes no wire and no place, and the tile keeps
1.2's cells, routes and utilization. Four steps in one database step:

1. The clock tree's buffers and gates take SLVT, and the buffers that drive
   registers LVT. The insertion delay falls by about a third, and every
   output path gains it. LVT at the leaves costs 3 ps of latency against SLVT
   and saves the leaves' share of the tree's power, which the power goal needs.
2. Data paths by slack: each round takes every endpoint under +20 ps at SS and
   makes each cell on its worst path one flavour faster, unless the cell's
   outputs have under 10 ps of hold at any corner.
3. Recovery by slack: every cell faster than RVT whose outputs have 35 ps or
   more goes one flavour slower, and back if a path falls under +20 ps.
4. Hold recovery: cells on paths under 10 ps of hold go one flavour slower
   where setup allows.

Sizing and resynthesis were not needed. The tile's port budgets move where the
top's paths at 1052 ps need the tile's share (table above): ``fold_in`` keeps
the fold loop's split (1017 - 300 ps), and ``rst_n`` and the scan inputs come
530 ps after the mean at the top's west edge and take 250 to 300 ps to the
farthest tile, so their budgets leave the tile the rest. The control inputs
keep 200 ps, although at 1052 ps they reach the farthest tile about 220 ps
after its mean arrival: the path from ``u_seq`` into ``u_tile_7``'s operand
registers meets sign-off at both levels, by the tile's views, and reads
-0.1 ps when timed flat (release notes, "Release 1.3").

The top
~~~~~~~

The top is release 1.2's routed top, the ECO's, with the 950 MHz tile's views
(``make top-950``, ``flow/top_950/``):

1. ``1_swap``: the clock trees as in the tile, except the schedule's delay
   buffers (``register_clock_delay``, ``register_branch_delay``,
   ``issue_clock_delay``), which keep RVT, so that each branch keeps its share
   of the insertion delay: the tiles' lead, the macros' lead over the
   registers that write them, and the issue registers' lead. Then data paths,
   recovery and hold recovery as in the tile.
2. ``2_repair``: the ``hclk`` tree's root moves beside its port (it stood
   70 um away, midway to the first stage of ``rst_n``'s synchronizer on the
   west edge), then repair on extracted wires, with routes and extraction by
   rounds, aiming at +20 ps of setup and +10 ps of hold.
3. Detailed route of what changed, fill with the SLVT fillers beside SLVT
   cells, the final outputs and the GDS, as for the ECO.

Both reset crossings were closed by the clock trees, not by wire: their
first stages already sit beside their pins, and each input delay counts from
the receiving clock's mean register arrival, which the crossing bound (timed
with clock latency left out) takes in full. SLVT in the ``clk`` tree and the
``hclk`` root beside its port bring those means from 455 and 175 ps to 349 and
87 ps at SS. ``scan_in`` in functional mode is closed, not cut.

Release 1.4: flat timing judged across the levels, and views that carry the block's on-chip variation
--------------------------------------------------------------------------------------------------------

Both grades are signed off level by level, and the top is timed through the
tile's Liberty views. In 1.3 those views held the clocks alone, so every path
into a tile read kinder by views than flat, by the derate's share of the
tile's own data and clock paths (R043: 10 to 27 ps at 950 MHz). Release 1.4
makes the flat run the judge of every path that the views time, at both
grades, makes the views no kinder than flat, and closes the 950 MHz grade
flat. The RTL, the testbench, the limits and the 850 MHz layouts do not
change.

Flat timing
~~~~~~~~~~~

The flat run reads both levels' netlists and parasitics from their sign-off
runs and the constraints as the top's sign-off read them at each corner, so
that port delays count from the same reference registers. It checks that
each reference is a ``clk`` or ``hclk`` register of the top, no further from
the mean arrival of the top's own registers than the nearest one is, plus
4 ps (the spread between the two timers' clock arrivals). It judges five
classes of path:

================== ===============================================================
class              paths
================== ===============================================================
``top_to_tile``    a top register or buffer macro into a tile register
``tile_to_top``    a tile register into a top register
``tile_to_tile``   a tile into a tile through the top (the fold loop)
``input_to_tile``  a top input port into a tile register
``tile_to_output`` a tile register to a top output port
================== ===============================================================

Setup is judged at SS and hold at SS and FF, and hold inside each tile at FF.
The goals are +10 ps setup and +5 ps hold at 950 MHz, and met at 850 MHz,
where the figures against +10 / +5 are reported. A class with no timed
endpoint fails. The same classes are timed by the tile's views beside flat,
and not judged.

Views
~~~~~

The new views are ``vfa_tile.ocv.{ss,tt,ff}.lib`` and
``vfa_top.ocv.{ss,tt,ff}.lib``. The model writer applies the derates to the
checks it tables, at every transition, and not to delay arcs (R043). The view
step writes the plain view as before, times the early data paths on the
wires' least capacitance (the router's extraction reads data wires about 10%
above sign-off's, which made hold checks kinder), writes a second model with
the constraints' derates in effect, and takes every setup, hold, recovery and
removal table from the second and every delay arc from the first. The
integrating level keeps its derate on the delay arcs. The 950 MHz top's
repair and sign-off and both grades' hand-offs read the new views. The
850 MHz flows and sign-off runs keep 1.3's, so that no released layout moves.

A comparison times every tile pin group and top port group by views and flat
at SS setup and FF hold, on the same endpoints. The worst slack by views may
be at most 2 ps better than flat. Paths held by a crossing bound, which
ignores clock latency and which no view can carry, are left out and listed.

The 950 MHz grade
~~~~~~~~~~~~~~~~~

The top starts again from the ECO's routed top with the new tile views. Timed
flat, the control into ``u_tile_7`` reached the tile 97 ps after its 200 ps
budget, and ``rst_n`` 18 ps after its 780 ps, while the tile's own slack on
those paths was spent on RVT logic. The tile's swap step therefore ends with
one more round against the top's arrivals (control inputs 300 ps, ``rst_n``
810 ps, ``res_data`` 645 ps and ``res_flags`` 735 ps), and its budgets stay
as they are for sign-off. The top's repair ends with a swap round on the paths
it leaves under its margin, since its new buffers come in RVT. Every 1.3 goal
still holds.

Release 1.5: the clk side takes every fabric reset
--------------------------------------------------

Up to release 1.4 the ``clk`` side (the CTRL copy, its acknowledge and the
FLAGS responder) took ``ahb_hresetn`` only through its synchronizer on
``clk``. A reset given while ``clk`` was stopped, after software had drained
the unit, or before ``clk`` first ran at power-up, never reached it, while the
``hclk`` side returned CTRL to 0 and CTRL_PENDING read 0. The copy then kept
its old value, and every operation with ``iss_rm`` = 7 used it. Release 1.5
holds the reset on the ``hclk`` side until the ``clk`` side has been seen in
reset, as an ECO on the routed tops of both grades. The tiles do not change.
The RTL and testbench changes are the patches ``fabric_reset/rtl.patch`` and
``fabric_reset/tb.patch``, applied after release 1.2's (and, for the 950 MHz
grade, after the testbench's ``hclk`` offset).

The RTL change
~~~~~~~~~~~~~~

================================= ================================================
register (RTL)                    does
================================= ================================================
``u_ahb.fabric_reset_hold``       set at each ``hclk`` edge that samples
                                  ``ahb_hresetn`` low; cleared at the first edge
                                  after the eight-edge holdoff at which the
                                  ``clk`` side reads as in reset
``u_ahb.u_sync_fabric``           two-flop ``vfa_sync`` on ``hclk`` of the ``clk``
                                  side's ``reset_first``, the echo
``u_ahb`` handshake starts        CTRL and FLAGS handshakes wait for the hold to
                                  clear as well as for the holdoff
``u_ctrl_copy.u_reset_sync_0``    now ``vfa_reset_sync``: ``meta`` takes the pin as
                                  before, ``hold_meta`` takes the hold, and ``q``
                                  (``reset_first``) takes ``meta`` and not
                                  ``hold_meta``
``u_ctrl_copy.u_reset_sync_1``    ``vfa_reset_sync`` without a hold stage: ``q``
                                  (``reset_second``) is cleared while
                                  ``reset_first`` is 0
================================= ================================================

The hold gets one stage of its own, which clears the second stage of the pin's
synchronizer, so that both resolve in ``q``. The pin's path into ``meta`` keeps
no gate: it is bounded by the crossing bound from the AHB input budget
(900 ps after the ``hclk`` mean arrival, within 1176 ps or 1052 ps), and an AND
ahead of ``meta`` left it +16.8 ps at 850 MHz and +2.2 ps at 950 MHz in the
router's timer, short of the ECO's +30 ps and the grade's +10 ps goals. From
``q`` on, the chain, ``fabric_rst_n`` and every register behind it are as
before.

A handshake waits for the hold, since a ``clk`` side stopped in the middle of
a handshake can still answer from before the reset: with ``clk`` stopped after
it had seen a CTRL request but not acknowledged it, a write after the holdoff
was taken at the first restart edge and then reset at the third, leaving
CTRL and the copy apart with CTRL_PENDING at 0 (design review W1). The second
stage of the second synchronizer is cleared by ``reset_first``, since a reset
that the first stages see for one edge before the hold arrives would otherwise
let ``fabric_rst_n`` rise for a cycle while the hold is set (W2).

After a reset with ``clk`` stopped, the first ``clk`` edge takes the hold into
``hold_meta``, the second clears ``reset_first``, and the copy takes 0 at the
third, as it does from the pin when ``clk`` runs. The echo cannot end the hold
on a reading from before the reset: it samples ``reset_first`` at most three
``hclk`` edges late, and the hold ends no earlier than the ninth edge after
the reset. A reading of 0 from after the reset means the ``clk`` side was in
reset then, and since ``reset_first`` changes only at ``clk`` edges, the copy
takes 0 at the next ``clk`` edge, whenever ``clk`` gives it. After the hold
ends, ``fabric_rst_n`` rises four ``clk`` edges later, as it did after the pin.
At power-up the hold is set by the first reset whatever the flops' start
state, so the copy is reset once ``clk`` runs.

The ECO
~~~~~~~

``flow/eco/fabric_reset.mk`` runs the steps of release 1.2's ECO flow on the
routed top of each grade: the 1.2 ECO's top at 850 MHz
(``build/top_eco/pnr/6_final.odb``) and the 950 MHz grade's
(``build/top_950/pnr/6_final.odb``). The reference netlist is the RTL with
both patches (``build/eco/synth_fabric_reset/vfa_top.v``), and both tops are
proved equal to it. Release 1.2's ECO is built from the sources with its
patches alone, so its top is the same file as before. The flow gained the
following for this ECO, and none of it changes release 1.2's result:

* ``cones.py`` matches a register of the start by its name before the suffix
  that synthesis gives for its kind (``q$_DFF_P_`` became ``q$_SDFF_PP0_``
  with the new clear), and a start register whose cone changes keeps its place
  while its D pin moves to the copied cone. Eighteen do: the slave's CTRL and
  FLAGS handshake registers, whose start now reads the hold, and both second
  stages of the reset synchronizers. The second synchronizer's cone changes
  among registers that the start holds, so it is named (``--take``). The old
  gates left without a load are removed once every pin has moved, and the
  copy's nets and cells take a prefix of their own (``fabric_reset_``), since
  the 1.2 ECO's names came from another synthesis.
* At 950 MHz the repaired top's stored guides no longer match its cells, so
  the edit takes fresh global guides first (the wires stay), and the new gates
  take the grade's SLVT flavour.

The new flops join the chain of their own clock ahead of the nearest flop on
their leaf, the ``hclk`` ones on the leaf of the existing synchronizer. The
tops keep every start cell in place. The figures are in the release notes.
