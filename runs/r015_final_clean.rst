R015: make signoff and make handoff from a clean checkout, final state
======================================================================

Commit dbf45d8, cloned into an empty folder with an empty build folder and an
empty HOME, then ``make signoff && make handoff``. It took 34 minutes (06:55
to 07:29), and make ended with status 0. Since R014 the commits added the
testbench's new vectors and CTRL checks, the input, bump-table and FLAGS
checks, the hand-off views and the GDS written without dates. The RTL and the
layout scripts did not change.

.. code-block:: text

   SIGNOFF PASS vfa_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vfa_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FLAT PASS ss: run time 9 s
   FLAT PASS ff: run time 9 s
   SIZE PASS
   inputs checked: 51658, tied: 12, open or undriven: 0
   inputs checked: 40647, tied: 1413, open or undriven: 0
   PASS  the [power] table in signoff/vfa_top.toml matches the bumps over the straps of build/top/final.def
   formal flags_resp_prove: PASS, proved by k-induction at depth 12 steps (6 clk cycles)

========================= ========== ========== ============
figure                    R014       R015       level
========================= ========== ========== ============
setup at SS               +37.9 ps   +37.9 ps   tile
hold at FF                +9.0 ps    +9.0 ps    tile
setup at SS               +35.9 ps   +35.9 ps   top
hold at FF                +9.2 ps    +9.2 ps    top
IR drop                   1.66%      1.66%      top
mutants caught            96.7%      96.7%      top, all
control mutants caught    90.0%      90.0%      top
========================= ========== ========== ============

Every self-test failed on its bad input, as it must. The hand-off views
(``build/handoff/SHA256SUMS``) are byte for byte those of the session's own
build, the top's GDS included.

The same three mutants survive (13, 90 and 100), with the new vectors in the
bench. Not run in this checkout: ``make ci``, which passed 14 of 14 steps in
another clean checkout at 02a1466, before the hand-off views and the CTRL
and FLAGS checks were added.
