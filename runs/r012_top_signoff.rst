R012: the top signed off
========================

Commit 636d16e, ``signoff run signoff/vfa_top.toml`` on the routed top of R010,
with the tile of R008 as its hardened block (21 minutes). The verdict is
SIGNOFF PASS, and every figure lies within 2% of ``runs/signoff.csv``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 57 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  rtl          6 of 6 items passed, 138 s
   PASS  bench        15 of 15 items passed, 149 s
   PASS  crossings    8 of 8 items passed, 188 s
   PASS  placement    4 of 4 items passed, 189 s
   PASS  parasitics   3 of 3 items passed, 200 s
   PASS  electrical   13 of 13 items passed, 201 s
   PASS  slack        36 of 36 items passed, 203 s
   PASS  corners      11 of 11 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 208 s
   PASS  grid         7 of 7 items passed, 255 s
   PASS  gatesim      22 of 22 items passed, 265 s
   PASS  macros       11 of 11 items passed, 350 s
   PASS  power        4 of 4 items passed, 503 s
   PASS  routing      6 of 6 items passed, 504 s
   PASS  lvs          7 of 7 items passed, 614 s
   PASS  ir           2 of 2 items passed, 885 s
   PASS  clocks       16 of 16 items passed, 944 s
   PASS  exceptions   3 of 3 items passed, 944 s
   PASS  constrained  19 of 19 items passed, 944 s
   PASS  sdc          23 of 23 items passed, 949 s
   PASS  mutants      2 of 2 items passed, 1018 s
   PASS  drc          3 of 3 items passed, 1252 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS vfa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

============================ ======================
figure                       value
============================ ======================
setup slack, SS / TT / FF    +35.9 / +157.6 / +184.8 ps
hold slack, SS / TT / FF     +31.7 / +16.0 / +9.2 ps
scan shift setup / hold      +848.3 / +9.2 ps
clock skew, port skew        24.4 ps, 12.2 ps
IR drop                      1.66% (11.6 mV)
power                        154.7 mW, with each tile's own 4.85 mW
aspect                       1.704
signal wire by layer         M2 26.0, M3 54.6, M4 53.1, M5 49.8, M6 46.4, M7 30.9 mm
============================ ======================

The top is timed with the tile's Liberty views; the flat timing of the fold
loop across both levels is the project's own check (R011). The DRC deck ran
on 132 of the die's 660 windows, as sign-off draws them.
