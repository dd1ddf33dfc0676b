R046: the top's view groups that read kinder than flat, probed
==============================================================

R046 probed the 850 MHz top's port groups that fail the views comparison in
the release run R045 (``scan_in`` 5.71 ps, ``iss_rm`` 2.08 ps and ``iss_tag``
2.20 ps kinder than flat at SS setup), on a copy of R045's build folder, after
that run. The working tree was f1daeab with one experimental setting in
the view step (``flow/common/ocv_views.tcl``), given by an environment
variable and not committed; each try rewrote the 850 MHz hand-off views and
the tile's 850 MHz views and ran ``make views-compare-850``. No layout or
sign-off run changed. Try c below became part of release 1.4 after R045 (see
the end).

Cause, as far as it was split
-----------------------------

On ``scan_in[5]`` into ``u_tile_1``'s scan input, the view's setup check is
54.2 ps. The same check read from the flat path is 60.1 ps: the data from the
port to the flop (417.4 ps, late) less the capture clock from the top's
``clk`` pin to the flop (370.8 ps, early), plus the flop's setup time (13.5
ps). The view step times early data paths on the wires' least capacitance,
but leaves the clock nets on the router's extraction; a setup check's capture
clock is an early path, and at the top it runs through about 180 ps of the
top's tree before the tile's.

Tries
-----

Setup at SS, by group; the FF hold figures did not change in any try.

===== ==================================== ========== ============================================
try   early reading of the clock nets      groups     what changed
                                           failing
===== ==================================== ========== ============================================
R045  the router's extraction (as          3          ``scan_in`` 5.71, ``iss_rm`` 2.08,
      released)                                       ``iss_tag`` 2.20 ps kinder
R044  every net from sign-off's            6          the views written from sign-off's parasitics
      parasitics (the trial of R044)                  throughout: the AHB input groups 2.6 ps kind
a     the tile's and the top's clock nets  0          every tile input group 7 to 9 ps and every
      on the least capacitance, as the                top input group 7 to 27 ps harsher; the
      data nets                                       top's ``rst_n`` reads -5.8 ps by views
                                                      (flat +15.8 ps)
b     the top's clock nets on sign-off's   5          ``iss_rm`` and ``iss_tag`` closed (+1.7 and
      parasitics, the data nets on the                +1.6 ps); ``scan_in`` 4.00 ps kinder, and
      least capacitance                               ``ahb_hsel``, ``htrans``, ``hwdata`` and
                                                      ``hwrite`` 2.5 to 3.0 ps kinder
c     the top's clock nets only on the     0          the tile's groups as released; the top's
      least capacitance, the tile's views             inputs harsher by 24 to 27 ps (the issue
      as released                                     fields), about 8 ps (the AHB and operand
                                                      inputs) and 13 ps (``scan_in``, now 7.4 ps
                                                      harsher than flat, and ``rst_n``); the
                                                      top's ``rst_n`` +1.6 ps by views (flat
                                                      +15.8 ps)
===== ==================================== ========== ============================================

Try b shows that sign-off's extraction of the clock nets is not below the
router's everywhere: with it, the ``hclk`` groups read kinder than before, and
``scan_in`` keeps 4 ps that the clock wires alone do not explain (the input's
transition at the view's pin was not split out). Tries a and c meet the
comparison's bound by pessimism: the least capacitance is about 0.89 of
sign-off's on data nets (R044), and the issue fields' clock branch runs
through the schedule's delay buffers, whose wires weigh most.

Try c changes only the top's hand-off views, so it moves no layout: the 950
MHz top's repair reads the tile's views, which stay as released, byte for
byte. Run at 950 MHz as well, try c took the top's ``scan_in`` from 3.44 ps
kinder than flat to 5.2 ps harsher; the top's inputs there read 2 to 18 ps
harsher than before (the issue fields 16 to 18 ps), and the 950 MHz grade's
comparison failed only on the tile's ``fold_out_act`` (3.65 ps at FF hold),
which lies in a clock-to-output arc that the view step keeps as the writer
wrote it. Try c went into the view step at 27e8b09, and ``make
views-compare`` now compares both grades before its verdict (3fee201); the
release run was made again at 3fee201 (R047).
