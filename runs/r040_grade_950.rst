R040: the 950 MHz grade in the working tree
===========================================

R040 built the 950 MHz grade of release 1.3 in the working tree, from commit
e3a3989 back to 5ad9209, and ended with the full sign-off of both new levels
with ``--record`` (commit b357083 holds their figures) and ``make
grade-checks``. It starts from release 1.2's routed tile and routed top (the
ECO's), as the plan asks, with the same RTL, testbench, outlines, port budgets
and macros. The release run of 1.3 is R042 (``runs/r042_release_1_3.rst``);
R041, the first try at e3a3989, stopped when the 950 MHz tile's sign-off found
no patched sources in the clean checkout.

Where 1.2 stood at 1052 ps
--------------------------

The plan's estimates come from taking 124 ps off each path of 1.2. Timed by
the router's own timing session (extracted wires, slow corner with OCV, the
tile by its views), 1.2's layouts read as follows at 1176 ps and at 1052 ps,
and 1.3's as built:

======================================== ============ ============ ============
path (slack at SS, ps)                   1.2, 1176 ps 1.2, 1052 ps 1.3, 1052 ps
======================================== ============ ============ ============
tile, worst (``res_data`` out)           +52.6 [#s]_  -89.0        +23.9 [#s]_
tile, worst between registers                         -76.1        +15.7
``rst_n`` into ``u_tile_0``              +7.1         -116.9       +20.4
``wb_flags``                             +24.8        -99.2        +15.4
``wb_data``                              +69.6        -54.4        +23.2
``scan_in`` into a tile, ``func``        +45.0        -79.0        +24.4
``iss_valid`` into the credit counter    +98.3        -25.7        +31.2
``ahb_hresetn`` to its synchronizer      +45.9        -78.1        +20.4
``rst_n`` to the ``hclk`` synchronizer   +62.3        -61.7        +60.5
top registers into the tiles             +67.3        -56.7        +21.0
fold loop, flat, worst pair              +203.5 [#s]_              +107.9
between registers across the levels,                               -0.1
flat (not judged, see below)
======================================== ============ ============ ============

.. [#s] sign-off's figure (tile, R039 and R040) or the flat check's (fold
   loop, R039 and R040).

The tile's paths are mostly logic, and the top's port paths mostly the top's
own buffers and wires. Two paths were not what the review read (finding S1):
the reset crossings carry 19 and 21 ps of buffer, and miss by their input
delay's reference, the receiving clock's mean register arrival (174 ps for
``hclk`` and 456 ps for ``clk`` at SS), which the crossing bound counts in
full. ``rst_n`` into the ``hclk``-side synchronizer was not in the plan's
list.

The tile
--------

``make tile-950`` reads 1.2's ``5_final.odb`` and swaps threshold flavours in
place (``flow/tile_950/swap.tcl``); the kit's R, L and SL cells share
footprint and pins, so no wire changes. In order:

1. the clock tree: buffers and gates to SLVT, those buffers that drive
   registers to LVT. The tile's mean clock arrival fell from 262 to 170 ps at
   SS, which takes about 90 ps off every output path;
2. data paths by slack: each round takes every endpoint under +20 ps and makes
   each cell on its worst path one flavour faster, unless the cell has under
   10 ps of hold; six rounds, from -73.7 to +15.7 ps;
3. recovery by slack: 2,645 of 4,038 faster cells went one flavour slower
   without a path falling under the margin;
4. hold recovery: two endpoints under 10 ps of hold, whose launching
   registers could not go slower without a setup path under the margin.

The result: 688 SLVT cells (4.4% of the placed cells), 1,828 LVT, 13,109 RVT,
no cell added, moved or resized, utilization 58.30%.

Three trials went before it:

* The resizer's own flavour swap (``repair_timing -sequence vt_swap``) also
  changed a footprint (BUFx4f to BUFx5) and left 9 nets open on the routed
  tile; extraction refused them. The swap is the project's own proc
  (``flow/common/vt_swap.tcl``) with ``swapMaster`` between same-footprint
  masters.
* Swaps on the data paths alone reached -1.3 ps (``res_flags[1]``, launched
  by a register 43 ps after the tile's mean clock arrival); the clock tree in
  SLVT closed the tile at +16 ps.
* With every clock cell in SLVT, sign-off read 5.509 mW against the goal of
  5.497 mW: the tree drew 0.776 mW, 0.14 mW over 1.2's scaled to the new
  clock. LVT on the 91 buffers that drive registers cost 3 ps of latency and
  brought it to 5.446 mW. LVT on the 13 clock gates too cost hold (5.0 ps at
  FF), so the gates stay SLVT (6.6 ps).

The tile's own budgets changed where the top needed them (finding S3):
``fold_in`` 717 ps (1017 - 300), ``rst_n`` 780 ps and the scan inputs 830 ps
in functional mode. ``res_flags`` stays at 715 ps: a tighter 740 ps needed
cell sizing in the tile (-8.9 ps by swaps alone), and the top closed
``wb_flags`` without it.

The top
-------

``make top-950`` reads the ECO's ``6_final.odb`` with the 950 MHz tile's
views:

1. ``1_swap``: the clock trees to SLVT, the same rule as the tile, except
   the schedule's delay buffers (``register_clock_delay``,
   ``register_branch_delay``, ``issue_clock_delay``), which keep RVT so that
   each branch keeps its share. The predicate macro's delay buffers are
   swapped: kept at RVT they left that macro 46.4 ps ahead of its writers,
   under the finish step's bound of 60 ps; swapped, the least lead is 64.1 ps.
   Then data paths and recovery by slack as in the tile: -96.3 to -19.5 ps;
2. ``2_repair``: the ``hclk`` tree's root (``clkbuf_0_hclk``) stood at
   (44, 258) um, midway to the ``rst_n`` synchronizer's first stage on the
   west edge, 70 um from its port and from the AHB registers under it. It
   moves beside the port; the ``hclk`` registers' mean arrival falls from 129
   to 87 ps at SS, and ``ahb_hresetn`` to its synchronizer from -16.5 to
   +20.4 ps. Then repair on extracted wires with routes
   (the router's routed repair, +20 ps setup and +10 ps hold aimed): five
   rounds, of which two were kept, +15.4 ps;
3. detailed route, fill (with SLVT fillers beside SLVT cells) and GDS, as for
   the ECO.

The top gained 11 cells (16,181 placed), holds 824 hold cells (823 in 1.2),
389 SLVT cells (2.4%), and its mean ``clk`` arrival fell from 455.2 to 349.3
ps at SS.

Sign-off
--------

Both full runs with ``--record`` passed:

.. code-block:: text

   SIGNOFF PASS vfa_tile_950: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=5.4463 period_ns=1.052 setup_slack_ns=0.023938 hold_slack_ns=0.00666 ...
   SIGNOFF PASS vfa_top_950: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=2306.8 power_mw=168.21 period_ns=1.052 setup_slack_ns=0.019481
            hold_slack_ns=0.010788 ... max_delays_ns=1.052 top_aspect=1.704

The top's goals passed 16 of 16, among them port skew 36.4 ps (at most
47.6) and power 168.21 mW (at most 175.43); its levels check read the 950 MHz
tile's run. The IR drop is 0.19% in the tile and 1.87% at the top.

``make grade-checks`` passed every check and self-test: the reset check on
the patched RTL (5 tests), routed scan through the tile's 4 chains and the
top's 41, latencies 5 / 13 / 17 / 21 / 21 / 25 and the rate at 1052 ps with
``hclk`` 371 ps late on the RTL and both routed netlists, the flat fold loop
(least setup +107.9 ps at SS, pair 1 to 0; least hold +184.1 ps at FF; the
tiles' mean arrivals 4.8 and 7.2 ps apart), the size and SLVT check (tile
4.4%, top 2.4%, 141,277 placed cells in all), the floorplan, inputs and bump
checks.

The flat run also prints the worst path between registers across the levels,
which it does not judge: -0.1 ps at SS, from ``u_seq.lane_fmt[3]`` into
``u_tile_7``'s ``opr_b[13]``. By the tile's views, sign-off reads the top's
part of that path at +21.0 ps and the tile's own at +23.9 ps or more; timed
flat, the on-chip variation falls on every cell and wire of the tile's clock
and data path, which the views' arcs do not carry. The control reaches
``u_tile_7`` about 220 ps after the tile's mean arrival, against the tile's
control-input budget of 200 ps, kept from 850 MHz.

One attempt to close it is not kept: with that budget at 300 ps the tile
took LVT on those paths (1,862 LVT cells against 1,828, the same SLVT count,
+15.8 ps), but the top's repair, from the same steps, then stopped at +4.7 ps
on ``rst_n`` into ``u_tile_0`` (+20.4 ps in R040), short of the +10 ps goal,
since the tile's reset arc moved with the other swaps (-14.6 ps of setup
arc). The run was stopped before sign-off, and 1.3 keeps 200 ps.

The bench patch
---------------

``grade_950/tb_hclk_offset.patch``, applied after ``eco/tb.patch``, in full:

.. code-block:: diff

   diff -u a/tb/vfa_tb.sv b/tb/vfa_tb.sv
   --- a/tb/vfa_tb.sv
   +++ b/tb/vfa_tb.sv
   @@ -13,8 +13,9 @@
      localparam int STALL_LIMIT_CYCLES = 20000;
      localparam int AHB_WAIT_LIMIT = 200;

   -  // hclk starts 370 ps late so that its edges never meet those of a 1176 ps clk
   -  localparam real HCLK_PHASE_NS = 0.37;
   +  // hclk starts late so that its edges never meet those of clk, which 370 ps does
   +  // at a 1176 ps clk and any odd offset at a clk whose edges fall on even ps
   +  localparam int HCLK_OFFSET_PS = 370;

      logic clk;
      logic hclk;
   @@ -96,6 +97,7 @@
      // clocks
      real clk_period_ns;
      int clk_half_ps;
   +  int hclk_offset_ps;

      initial begin
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.176;
   @@ -105,8 +107,9 @@
      end

      initial begin
   +    if (!$value$plusargs("hclk_offset_ps=%d", hclk_offset_ps)) hclk_offset_ps = HCLK_OFFSET_PS;
        hclk = 1'b0;
   -    #(HCLK_PHASE_NS);
   +    #(hclk_offset_ps / 1000.0);
        forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
      end

It changes no check. With the default offset and ``+period_ns=1.176`` the
patched bench printed the same log as 1.2's in every run. At 1052 ps with
371 ps, no ``hclk`` edge met a ``clk`` edge (closest 1 ps); with 370 ps, 1,444
did in ``reset_fabric`` alone, and every run still passed. ``make
grade-bench-selftest`` shows the offset is taken to the picosecond.

Not done or not checked
-----------------------

* The flat path between registers across the levels above (-0.1 ps), which
  no check judges; sign-off of both levels passes it by the tile's views.
* The tile's hold at FF is +6.7 ps by sign-off, inside the +5 ps goal, and
  flat timing of a block reads hold a few ps worse than the block alone; the
  flat check reads +6.7 ps on the worst such path, in ``u_tile_6``, and does
  not judge it.
* 1.3's flows, by design, do not size or add cells in the tile.
