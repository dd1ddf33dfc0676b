R001: first synthesis of both levels
====================================

Commit 82ba5ce, synthesis at SS with RVT and LVT, registers kept one to one with
the RTL, flops mapped to scan-capable types, ``CVT_WIDTH`` = 64.

====== ======== ========= ========== ============== ================
level  cells    registers area (um2) RVT / LVT      estimate (plan)
====== ======== ========= ========== ============== ================
tile   13,755   1,595     1,741      82.9% / 17.1%  23,000
top    6,672    3,195     5,139      98.5% / 1.5%   13,000
====== ======== ========= ========== ============== ================

Eight tiles and the top come to about 117,000 synthesized cells against the
planned 197,000 placed. ``CVT_WIDTH`` is the only sizing parameter, and 64, its
largest accepted value, already gives the largest tile, so 64 is kept as the
value nearest the target. The convert unit elaborates only at 64 (the half-rate
mode for smaller widths is not built), which is listed as a miss. No logic is
added to reach the size.

The tile's worst slack before repair was -13 ps (ideal clock, fan-out wires),
from the adder's first stage, whose format decode drives 112 loads. The top's
worst was on the 64-to-1 read mux of the operation-field queue into the
sequencer; moving legality decode to the write side of the queue took it to
+28 ps by the synthesis estimate.
