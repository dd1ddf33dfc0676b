R014: make signoff from a clean checkout
========================================

Commit f39ff40, cloned into an empty folder with an empty build folder and an
empty HOME, then ``make signoff`` alone: both levels synthesized, laid out and
signed off, then the project's own checks. It took 37 minutes (04:32 to
05:09), and make ended with status 0.

.. code-block:: text

   SIGNOFF PASS vfa_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vfa_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FLAT PASS ss: run time 14 s
   FLAT PASS ff: run time 11 s
   SIZE PASS
   inputs checked: 51658, tied: 12, open or undriven: 0
   inputs checked: 40647, tied: 1413, open or undriven: 0

Every self-test in the run failed on its bad input, as it must (reset check,
scan, flat timing, floorplan, input check).

The figures equal those of the level-by-level runs R008 and R012 to the last
digit: setup +37.9 ps and hold +9.0 ps (FF) on the tile, setup +35.9 ps and
hold +9.2 ps (FF) on the top, IR drop 0.16% and 1.66%, and 146,217 placed
cells. The final DEF and netlist of both levels and the tile's GDS are the
same files, byte for byte, as those of the session's own build. The top's
GDS had the same content but carried the time of writing. It is now streamed
without it (43e33d0), and the two builds then gave the same bytes.

Two missing prerequisites stopped the first two attempts, and each was fixed
before this run: the top's clock-tree stage read the tile's fast-corner view
(a51d04c), and the top's sign-off read its typical-corner view (f39ff40),
neither of which any earlier step had built.

Not run in this checkout: ``make ci``, which CI runs on every submission, and
the scan shift of the merged GDS, as in R011.
