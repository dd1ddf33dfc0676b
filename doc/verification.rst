Verification
============

Function is checked at the top's ports against the reference model, by a
self-checking testbench that reads vectors which the model writes. Structure,
timing across levels and the scan chains are checked by the project's own
checks, beside sign-off, which runs the testbench, the mutants, gate-level
simulation and the physical checks. Each case of the design review names the
test that covers it (design review, rows R1 to R19).

Reference model
---------------

``model/vfa_model.py`` computes every operation with exact rational arithmetic
and rounds once, so its results do not rest on host floating point.
``tests/test_model.py`` pins the readings of the specification that the
vectors rely on (rounding, flags, predication, reductions, converts).
``tests/gen_cases.py`` writes the vector files in ``tests/cases/`` from the
model, with fixed seeds, and CI regenerates them and compares byte for byte.

Testbench runs
--------------

The testbench (``tb/``) drives the ports only, obeys the credits, compares
``wb_data``, ``wb_be`` and ``wb_flags`` of every result bit-exactly in issue
order, keeps its own model of the sticky FLAGS and reads them over AHB.

=============== ==========================================================
run             contents
=============== ==========================================================
workload        back-to-back adds, the rate over a steady window (the power
                workload)
latency         every latency class, asserted equal to the plan's figures
special         every operation and format over special values, rounding in
                every mode, flush-to-zero and default NaN, converts with
                every leading-zero count, narrowing converts under each
                predicate pattern
reduce          the testbench's own reductions, then ``reduce.hex``: sparse
                and empty reductions, flags raised in one pass only, trap
                vectors for pairings outside a pass, horizontal results
                under five predicates
random          a random mix with random issue gaps and FLAGS and CTRL reads
                while operations flow
illegal         every illegal encoding, back to back and one at a time
credit          an issue without a credit (dropped, FLAGS.OVERRUN), and an
                issue and a credit return at one edge
reset_core      ``rst_n`` alone in mid-traffic: FLAGS and operations cleared,
                CTRL kept and used, an issue in the first cycle after
reset_fabric    ``ahb_hresetn`` alone in mid-traffic: CTRL back to its
                default on both sides, FLAGS kept, operations carried on
flags_access    FLAGS reads and clears before, during and after ``rst_n``,
                a clear followed at once by a read, a read against a new flag
ctrl_write      CTRL writes in quick succession, changing RM, FZ, DN and SAT
                alone and together, each value checked by add and FP8 convert
                probes issued every cycle
=============== ==========================================================

Own checks
----------

Each check is seen to fail on a bad input by its self-test.

=================== ================================== =============================== =========
command             checks                             self-test input                 runs in
=================== ================================== =============================== =========
``make xcheck``     four-state reset: each reset       RTL copies with one reset       CI,
                    alone and both, from two-state     enable taken out                sign-off
                    starts as well
``make scan``,      a pattern shifted through every    broken chains                   sign-off
``scan-routed``     chain of the placed and routed
                    netlists
``make latency``    the testbench's latencies and      a routed top whose ``wb_valid`` sign-off
                    rate on the RTL, on the top's      leaves a cycle late
                    RTL around the routed tile         (``latency-selftest``)
                    netlist and on the routed top
                    netlist, against the plan and
                    the bounds
``make flat``       fold loop timed flat, both         placed parasitics, a moved      sign-off
                    corners; skew; size and SLVT       clock, SLVT over the limit,
                    share                              a missing file
``tile-check``,     floorplan against the limits and   a tile routed to M6; 5 um       CI,
``top-check``       settings: aspect, pins, slots,     channels; a macro in R0         sign-off
                    channels, macro orientation
``tile-equiv``      placed tile netlist against the    one AND gate turned into an     CI
                    RTL                                OR gate
``make inputs``     every cell, macro and tile input   an open and an undriven tile    CI,
                    driven                             input                           sign-off
``bumps-check``     the bump table in the sign-off     a feed point moved              CI,
                    configuration against the straps                                   sign-off
``make formal``     the FLAGS rules at the ``clk``-    copies of the responder with    CI,
                    side responder, by k-induction:    the clear winning, the answer   sign-off
                    same-edge raise and clear, reads   from before the edge, a clear
                    after the edge, "in reset", one    in reset, the gate without
                    answer a request                   its reset enable
=================== ================================== =============================== =========

Not covered
-----------

* The same-edge rules of FLAGS (a clear that meets a new flag) cannot be
  seen at the ports, so the testbench checks them within bounds only. The
  formal proof covers them at the responder, in functional mode, with the
  synchronizer taken as two ideal flip-flops.
* If the fabric reset ends while the responder's synchronizer still holds an
  old request, the responder answers that request again. Whether the request
  can still be there depends on the fabric reset's synchronizer in front of
  the responder, which no proof or test covers.
* A CTRL field that lags the others only when it changes alone, and catches
  up before STATUS.CTRL_PENDING falls, cannot be seen at the ports.
* The trap vectors assume that a lane which leaves the reduction keeps its
  last partial. Other leftover data could expose pairings they do not target.
* A lone active subnormal in a reduction under flush-to-zero passes unchanged
  by the specification, and no vector holds one.
* The routed netlists are proved equal to the RTL only by sign-off's own
  equivalence check. ``tile-equiv`` proves the placed tile.
