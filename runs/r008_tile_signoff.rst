R008: the tile signed off
=========================

Commit 88d90ec, signoff run signoff/vfa_tile.toml --record on the routed tile of
R007 (15 minutes). The verdict is SIGNOFF PASS, and the run wrote the tile's
figures to ``runs/signoff.csv``, against which later runs are held.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  grid         7 of 7 items passed, 25 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  equiv        5 of 5 items passed, 93 s
   PASS  crossings    2 of 2 items passed, 102 s
   PASS  lvs          7 of 7 items passed, 188 s
   PASS  parasitics   3 of 3 items passed, 210 s
   PASS  electrical   13 of 13 items passed, 210 s
   PASS  slack        30 of 30 items passed, 211 s
   PASS  corners      11 of 11 items passed, 211 s
   PASS  routing      6 of 6 items passed, 397 s
   PASS  bench        13 of 13 items passed, 663 s
   PASS  coverage     3 of 3 items passed, 678 s
   PASS  gatesim      20 of 20 items passed, 690 s
   PASS  rtl          5 of 5 items passed, 692 s
   PASS  drc          3 of 3 items passed, 794 s
   PASS  power        3 of 3 items passed, 814 s
   PASS  ir           2 of 2 items passed, 868 s
   PASS  mutants      2 of 2 items passed, 879 s
   PASS  exceptions   3 of 3 items passed, 880 s
   PASS  clocks       10 of 10 items passed, 880 s
   PASS  constrained  19 of 19 items passed, 880 s
   PASS  sdc          20 of 20 items passed, 880 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vfa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

================== ===========
figure             value
================== ===========
setup slack (SS)   +37.9 ps
hold slack (FF)    +9.0 ps
die                3723.4 um2 (122.04 x 30.51 um, 4.00)
cell area          2022.2 um2
wire length        107,460 um
power              4.85 mW
IR drop            0.16%
================== ===========

Not judged by this run: flat timing across the hierarchy (the project's own
check), antenna rules (the kit has none), and the inside of the buffer macro,
which the tile does not hold.
