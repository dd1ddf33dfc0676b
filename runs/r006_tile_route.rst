R006 and R007: the tile routed and signed off
=============================================

Both runs are whole sign-off runs of ``vfa_tile`` (``make tile-signoff``) on
the routed tile, about 10 to 15 minutes each.

R006 routed the tile at 2220 sites with the same global-route adjustment of
0.25 on every layer. Global routing overflowed on 289 edges of the reduced
capacity, 67 after repair, almost all horizontal: M4 carried 74% of its
capacity and M5 17%. Utilization came to 57.33%. The bench and everything that
needs it failed because the tile's configuration had no model of the buffer
macro, which the tile's bench instantiates through the top; power and ir could
not run.

R007 took the die to 2200 sites (core 118.80 um wide) and set the adjustments
by layer (M2 0.1, M3 0.25, M4 0, M5 0.25), which freed the horizontal M4
tracks. Overflow fell to zero and the bench builds with the macro's model.

====================== ======================================================= ==========
figure                 R006                                                    R007
====================== ======================================================= ==========
utilization            57.33%                                                  58.21%
setup WNS at SS        +35.7 ps                                                +37.9 ps
hold WNS at FF         +9.5 ps                                                 +9.0 ps
global-route overflow  289 edges                                               0
router markers         0                                                       0
IR drop                not run                                                 0.16%
failed checks          bench, coverage, mutants, gatesim, power, ir, record    record
====================== ======================================================= ==========

The only failure left is ``record``, which needs the run's figures in
``runs/signoff.csv``. Clock latency is 265 ps at SS with 13 ps of skew and
26 ps of slew; the tree uses RVT buffers. The utilization moves by about 0.4
points with the repair, so 2194 sites gave 58.29% and 2205 gave 57.63%.

ASAP7's LEF has no antenna rules, so no antenna check runs in the flow and
sign-off marks antenna not applicable.
