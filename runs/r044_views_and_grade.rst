R044: views with on-chip variation, and the 950 MHz grade closed flat
=====================================================================

R044 is the working-tree series that built release 1.4's views and closed
the 950 MHz grade flat, from 148293b to 538c45f. The 850 MHz layouts were
not touched: ``make handoff`` then gave R039's checksums on the GDS, LEF,
SPEF and both netlists, with only the timing models new.

The view step
-------------

The first view step (830bc6a) measured, for each input pin, the worst setup
and hold slack from the pin with the derates and without, at zero transition,
and added the difference to every entry of that pin's checks. On R042's
layouts every tile pin group then read within 2 ps of flat at SS setup, but
at FF hold six groups still read 2.5 to 7.5 ps kinder, worst ``op_fmt`` at
850 MHz (views +115.2 ps, flat +107.7 ps). Split on that path:

====================================================== ========
part of the 7.5 ps                                     ps
====================================================== ========
the router's extraction against sign-off's, tile alone 6.99
share at the pins' real transitions, not at zero       0.65
the rest (wires at the pins, clock pin, arrival)       -0.14
====================================================== ========

The router's extraction gives data wires about a tenth more capacitance than
sign-off's (median 1.10, 98% of nets above), which slows the early data paths
that set hold checks. The step of f56dcb3 therefore

1. writes the plain view as the level's own views script does,
2. times the early data paths on the wires' least capacitance, extracted
   without the layers above and below (0.89 of sign-off's, below it on 99.4%
   of nets), with the clock nets as extracted,
3. sets the constraints' derates (0.95 / 1.05, and 0.90 / 1.10 on the buffer
   macro) and writes a second model, whose checks the writer derates at every
   transition (R043), and
4. takes every setup, hold, recovery and removal table from the second model
   and every delay arc from the first, failing where a table at zero
   transition differs from the session's own figure by more than 0.25 ps.

On R042's layouts every tile pin group then read between 1.6 ps kinder and
30 ps harsher than flat (setup pessimism at most 1.5 ps more than before).
A trial that wrote the views from sign-off's parasitics instead removed the
top's ``scan_in`` miss at 950 MHz but left six AHB input groups of the
850 MHz top 2.6 ps kind, and was not kept.

The 950 MHz top with the new views
-----------------------------------

The top was rebuilt from the ECO's routed top with the new tile views. Its
repair ended at +3.8 ps (views), on ``u_seq.lane_fmt[2]`` into
``u_tile_7/op_fmt[2]``: the top's segment is 171 ps of BUFx12f, all SLVT
already, launched 408 ps into the clock from the top's register tree, and the
tile's setup arc on that pin is 561.8 ps. Timed alone against its own
budgets, the tile's input paths had:

============== ============== ==============================================
pin group      tile alone, SS top's arrival against the budget, timed flat
============== ============== ==============================================
``op_fmt``     +96.5 ps       97 ps late (flat -0.1 ps at ``u_tile_7``)
``rst_n``      +22.5 ps       18 ps late (+4.5 ps by the new views)
``res_flags``  +19.4 ps       11 ps early needed (flat +8.6 ps)
``res_data``   +22.1 ps       8 ps early needed
============== ============== ==============================================

The control path behind ``op_fmt`` is about 670 ps of RVT logic with slews
of 120 to 150 ps, so the tile's side was the cause. The tile's swap step
(1d6198f) now ends with one more round against the top's arrivals: the control
inputs at 300 ps, ``rst_n`` at 810 ps, ``res_data`` at 645 ps and
``res_flags`` at 735 ps, after which the constraints are read again and
sign-off keeps the budgets. 448 cells went one flavour faster in the first
round and 108 in the next five; 11 endpoints stayed at -5.5 ps against the
harder delays, every cell on them already SLVT.

================== ================ ================
tile               R042             R044
================== ================ ================
setup, sign-off    +23.9 ps         +24.0 ps
hold at FF         +6.7 ps          +6.7 ps
power              5.446 mW         5.471 mW
SLVT               688 (4.40%)      888 (5.68%)
================== ================ ================

The top rebuilt on that tile read +11.2 ps (views) in the flow, and flat every
class but one passed: a tile's flags out to ``wb_flags[2]`` read -6.7 ps. The
repair had rebuffered that path with four RVT buffers, and its rounds stopped
short of the margin. The repair step (71bb4d6) now ends with a swap round on
the paths under the margin: 78 cells went one flavour faster, the flow read
+14.3 ps, and flat ``wb_flags[1]`` +11.2 ps.

Two timers
----------

The flat check, the class table and the comparison run in the router's timer.
Sign-off's timer, on the same netlist, parasitics and constraints, read the
path into ``wb_flags[2]`` +35.7 ps by the views where the router's read
-0.3 ps. The data arrival is the same (772.0 ps); the difference is the
output delay's reference register: the router's timer takes its early
arrival with the common clock path credited (1384.2 ps, 12.6 ps of credit),
sign-off's its late arrival without credit (1432.7 ps). Output ports
therefore read about 36 ps kinder at SS in sign-off, and the project's flat
check is the stricter reading of them.

Left over
---------

With the crossing bound left out (ahb_hresetn and rst_n into the other clock's
synchronizer), the comparison on the final layouts fails these groups, which
are listed in the README:

======= ========================== ======== ===================================================
grade   group                      check    views kinder than flat by
======= ========================== ======== ===================================================
950 MHz tile ``fold_out_act``      FF hold  3.65 ps, the writer's early clock-to-output arc
950 MHz top ``scan_in``            SS setup 3.44 ps, the router's extraction in the top's view
850 MHz top ``scan_in``            SS setup 5.71 ps, as above
850 MHz top ``iss_rm``             SS setup 2.08 ps, not split
850 MHz top ``iss_tag``            SS setup 2.20 ps, not split
======= ========================== ======== ===================================================

The ``fold_out_act`` gap was traced to the launching tile's clock-to-output
arc alone (180.3 ps in the view, 3.6 ps slower than flat reaches the same top
cell); sign-off's parasitics did not change it, and how the writer builds
that early arc was not found.
