R013: the second review's cases on the design as it stood
=========================================================

Commits fd5366d (input check) and fb2d9b2 (vectors). The four cases of the
second plan review (design review R16 to R19) were each given a test and run
on the design at the RTL freeze, with no design change.

``signoff run signoff/vfa_top.toml --only bench`` passed 15 of 15 items, with
the same figures as before (adds_per_cycle 1, latencies 5, 13, 17, 21, 21 and
25):

.. code-block:: text

   loaded 1027 operations from tests/cases/reduce.hex
   test reduce: 1101 operations issued, 1101 results checked, 0 errors
   loaded 2926 operations from tests/cases/special.hex
   test special: 2926 operations issued, 2926 results checked, 0 errors
   PASS  bench        15 of 15 items passed, 136 s

The new groups hold 181 vectors with a flag raised in one pass only, 173 trap
vectors whose true reduction is exact but where a pairing outside a pass
would overflow or go invalid, 160 horizontal results under five predicates
and 35 narrowing converts. The reduce run also passed in the four-state
simulator. Copies of the RTL with one deliberate fault each failed the new
vectors:

=============================================================== ==============
fault in the copy                                               new vectors
                                                                failing
=============================================================== ==============
lanes 2 and 3 also run pass 2 on leftover read data             40
lanes 4 to 7 run pass 1 on their own operands, flags ORed in    60
pass-flag register removed                                      145
lane 0's upper elements kept active in within-lane passes       5
horizontal byte enables follow the predicate                    64
only the low half of a narrowing result enabled                 14
=============================================================== ==============

Two faults were invisible on their own and are not counted as checks: lanes 2
and 3 marked valid in pass 2 with no partner data (their B operand is
inactive, so nothing is computed), and lane 0 writing back every byte (its
upper elements are already inactive and zero in the last pass).

The input check (``make inputs``) found every signal input driven:

.. code-block:: text

   tile, routed   inputs checked: 51658, tied: 12, open or undriven: 0
   top, routed    inputs checked: 40647, tied: 1413, open or undriven: 0
   tile, placed   inputs checked: 51001, tied: 12, open or undriven: 0
   top, placed    inputs checked: 32782, tied: 1413, open or undriven: 0

Its self-test opened ``u_tile_4/fold_in_data[0]`` and took the tie cell off
``u_tile_7/fold_in_act[0]``. The check failed on each, naming the pin.

Not covered: the vectors assume that a lane which drops out of the reduction
keeps its last partial. A design that left other data behind could expose
pairings that these traps do not target. FP8 minimum and maximum cannot raise
a flag, since every FP8 NaN is quiet, so FP8 has value traps only.
