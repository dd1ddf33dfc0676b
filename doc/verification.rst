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

The testbench is locked from release 1.0 on: sign-off's lock check compares
``tb/`` with the locked copy, whose pending list has the single row ``*``, so
the project's own pending rows stand. A fault found in the testbench from then
on is listed as a pending item with its reason, and the bench is left as it is.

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
                predicate pattern, float-to-integer converts at the ends of
                the integer range in each element alone, and adds that
                normalize by every leading-zero count
reduce          the testbench's own reductions, then ``reduce.hex``: sparse
                and empty reductions, flags raised in one pass only, trap
                vectors for pairings outside a pass, horizontal results
                under five predicates, lone partials with FZ set and clear
random          a random mix with random issue gaps and FLAGS and CTRL reads
                while operations flow
illegal         every illegal encoding, back to back and one at a time
credit          an issue without a credit (dropped, FLAGS.OVERRUN), and an
                issue and a credit return at one edge
reset_core      ``rst_n`` alone in mid-traffic: FLAGS and operations cleared,
                CTRL kept and used, an issue in the first cycle after
reset_fabric    ``ahb_hresetn`` alone in mid-traffic: CTRL back to its
                default on both sides, FLAGS kept, operations carried on;
                then FLAGS accesses cut by ``ahb_hresetn`` (below)
flags_access    FLAGS reads and clears before, during and after ``rst_n``,
                a clear followed at once by a read, a read against a new flag
ctrl_write      CTRL writes in quick succession, changing RM, FZ, DN and SAT
                alone and together, each value checked by add and FP8 convert
                probes issued every cycle
=============== ==========================================================

In every cycle outside ``rst_n`` without a result, every run checks that the
bytes of ``wb_data`` without an enable are zero.

The ``reset_fabric`` run cuts a FLAGS read and a FLAGS clear with
``ahb_hresetn`` first sampled low 0 to 9 ``hclk`` edges after the access's
address phase. That range takes the reset through every step of the
handshake: the address phase, the request in the ``hclk`` register and in the
responder's synchronizer, the responder's edge, the acknowledge in the
``hclk`` synchronizer, the answer, the completion and the return of both
sides to idle. Each offset runs with resets of one, two and five edges,
arriving 50 ps or 900 ps (the AHB input delay) after their ``hclk`` edge, at
six phases of ``hclk`` against ``clk``, while flag-free adds are issued in
every other cycle. An inexact add writes back at the third ``clk`` edge after
the assertion, and a FLAGS access is issued in the first ``hclk`` cycle after
the reset (a read, or a clear of another flag followed by a read). The read
must return exactly the flags that the interface leaves, so an answer of the
cut access taken by the new one, a clear that the new access loses, or the
cut clear carried out again after the inexact add fails the run.

Own checks
----------

Each check is seen to fail on a bad input by its self-test.

=================== ================================== =============================== =========
command             checks                             self-test input                 runs in
=================== ================================== =============================== =========
``make xcheck``     four-state reset: each reset       RTL copies with one reset       CI,
                    alone and both, from two-state     taken out: two gates' reset     sign-off
                    starts as well                     enables, the FLAGS register's
                                                       reset, ``wb_valid``'s reset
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
                    after the edge, "in reset", one    in reset, the flags without
                    answer a request                   their reset (1.0: the gate
                                                       without its reset enable)
``make formal``     the slave, the CTRL copy and the   copies with the fabric reset    CI,
(crossings)         responder with both clocks and     unsynchronized, a FLAGS         sign-off
                    resets, by k-induction: no access  request raised before the
                    takes another's answer, a FLAGS    acknowledge falls, a CTRL
                    clear acts once and never after    field one edge late, a CTRL
                    the reset reached the ``clk``      field taken only with RM
                    side, the CTRL copy takes each
                    value whole and equals CTRL when
                    CTRL_PENDING falls
=================== ================================== =============================== =========

The crossing proof steps from one clock edge to the next in units of 4 ps,
with half periods of 588 and 1000 ps, each within one unit, and free start
phases. A synchronizer's first flop may take the old value when its input
changed in the 20 ps before the edge. Inputs change at edges of their own
clock, and ``ahb_hresetn`` reaches the ``clk`` side up to 900 ps after its
``hclk`` edge. Scan is off, and the clock gates are modelled with their
latch (from release 1.1 the FLAGS register has no gate). A fabric reset may
come at any phase. Every rule, including those of
the two handshakes (a responder takes each request once, and never once the
reset has reached the ``clk`` side), is proved for resets of two edges or
more (``prove``). The rules seen at the ports are also run for resets of one
edge (``prove_short``), which fail (below). A cover task reaches a FLAGS
request cut in the synchronizer and one cut after its take, each followed by
an answered access, a CTRL field written alone, and a CTRL write in the
first cycle after a reset.

Failures found and fixed
------------------------

* A one-edge ``ahb_hresetn`` that arrived late in its ``hclk`` cycle let a
  FLAGS access take the answer of the access that the reset cut. The
  responder took the cut request just before the reset reached the ``clk``
  side, and its acknowledge, cut short by the fabric reset, reached the
  ``hclk`` side only after the access in the first cycle after the reset had
  raised its request. The ``reset_fabric`` run failed on it for a read cut two
  edges after its address phase by a reset arriving 900 ps after its edge, at
  three of the six clock phases, and ``prove_short`` failed on
  ``answer_of_this_request``. The slave now starts neither handshake for eight
  ``hclk`` edges after the reset (interface specification, "Resets"), and both
  pass. The cover task runs the slave with a hold of two edges, so that its
  cases lie within its depth; the proofs run the design's eight.
* With CTRL.FZ set, a lone subnormal partial of a reduction passed unchanged.
  It is now read as a zero of its sign (interface specification, "Horizontal
  operations"), and the reduce run's last group (333 vectors) covers it in
  every format and pass. The RTL before the change failed 178 of them.

Not covered
-----------

* The same-edge rules of FLAGS (a clear that meets a new flag) cannot be
  seen at the ports, so the testbench checks them within bounds only. The
  formal proof covers them at the responder, in functional mode, with the
  synchronizer taken as two ideal flip-flops.
* A simulation without delays never resolves a synchronizer late, so the
  testbench cannot show what depends on it. The crossing proof covers it.
* The testbench sees a CTRL field that lags the others, and catches up before
  STATUS.CTRL_PENDING falls, only through a probe read while it lags. The
  crossing proof covers it.
* The trap vectors assume that a lane which leaves the reduction keeps its
  last partial. Other leftover data could expose pairings they do not target.
* Under flush-to-zero a lone subnormal is flushed at the first pass where it
  stands alone, and every later pass sees a zero, so a fault that drops the
  flush in a later pass only is not seen at the ports.
* The interface specification does not say what ``wb_flags`` and ``wb_be``
  show in a cycle without a result, so the testbench checks only
  ``wb_data`` there, and not at all while ``rst_n`` is asserted.
* Vectors that pack many values into one operation hide a fault that only
  adds a flag in one element behind the OR of ``wb_flags``. The groups that
  put a value in each element alone cover the ends of the integer range and
  the leading-zero counts, not every such case.
* The routed netlists are proved equal to the RTL only by sign-off's own
  equivalence check. ``tile-equiv`` proves the placed tile.
