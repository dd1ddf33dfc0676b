R011: the project's own checks on the routed levels
===================================================

Commit 92ef05b, on the routed tile (R007) and the routed top (R010), with the
parasitics that sign-off extracted for each level.

Flat timing of the fold loop (``make flat``): the top linked with the eight
tiles as netlists, one corner a session.

========= ============= ============
pair      setup at SS   hold at FF
========= ============= ============
4 -> 0    +391.8 ps     +230.0 ps
5 -> 1    +427.2 ps     +234.5 ps
6 -> 2    +402.8 ps     +241.1 ps
7 -> 3    +438.6 ps     +234.8 ps
2 -> 0    +191.7 ps     +161.1 ps
3 -> 1    +184.6 ps     +175.1 ps
1 -> 0    +169.5 ps     +196.9 ps
========= ============= ============

Pairs 4 to 0 through 7 to 3 are the first pass, which reads slice A(i+4)
straight into lane i; the others run from the sending tile's S3 through the
fold mux into the receiving tile's OPR. The spread of the tiles' mean clock
arrival is 11.5 ps at SS and 8.4 ps at FF, and across the 984 fold-loop
registers 14.2 ps and 11.9 ps, against the 100 ps limit.

.. code-block:: text

   skew fold-loop registers   14.2 ps over 984, limit 100 ps pass
   FLAT PASS ss: run time 17 s
   skew fold-loop registers   11.9 ps over 984, limit 100 ps pass
   FLAT PASS ff: run time 16 s
   all levels 8 x 15585 + 21537 = 146217 placed cells, target 197000, difference -50783 (-25.8%)
   SIZE PASS

The scan shift simulation (``make scan``) shifted a pattern through every
chain of the tile (4 chains of 398 and 399) and of the top (41 chains: 32
through the tiles, 8 of 394 and 395 on clk, 1 of 39 on hclk); all passed, on
the placed netlists, where the chains are stitched, and again on the routed
netlists with their clock trees and repair buffers (``make scan-routed``). The four-state reset check
(``make xcheck``) passed for each reset alone and both together. Every
check's self-test saw its bad input fail.

Not run here: a scan shift of the merged GDS, since LVS already ties the
routed netlist to it.
