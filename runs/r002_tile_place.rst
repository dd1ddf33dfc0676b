R002: tile through global placement
===================================

Commit 82ba5ce, ``make tile-place`` from a clean clone. Die 122.04 x 30.51 um
(4.00), core 119.88 x 29.43 um, sized so that cells and taps reach 58% once
the clock tree and repair are added.

==================== ========
figure               value
==================== ========
placed cells         15,328
cell area            1950.1 um2
utilization          55.27%
scan flops           1,595 of 1,595, four chains of 398 and 399
setup WNS / TNS (SS) +83.6 / 0 ps
hold WNS             +19.8 ps (ideal clock)
RVT / LVT / SLVT     10,905 / 4,423 / 0
==================== ========

The worst setup path ends at ``res_flags``. The placed netlist, scan included,
is proved equal to the RTL (``make tile-equiv``), and early sign-off passes its
constraint checks in both modes at all three corners.

Unchecked at this stage: clock tree, routing, hold at FF, IR drop.
