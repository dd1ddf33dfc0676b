Verification
============

Function is checked at the top's ports against the reference model, by a
self-checking testbench that reads vectors which the model writes. Structure,
timing across levels and the scan chains are checked by the project's own
checks, beside sign-off, which runs the testbench, the mutants, gate-level
simulation and the physical checks. Each case of the design review names the
test that covers it (design review, rows R1 to R19, E1 to E5 for release 1.2,
and S1 to S6 for release 1.3).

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

====================== ==========================================================
run                    contents
====================== ==========================================================
workload               back-to-back adds, the rate over a steady window (the power
                       workload)
latency                every latency class, asserted equal to the plan's figures
special                every operation and format over special values, rounding in
                       every mode, flush-to-zero and default NaN, converts with
                       every leading-zero count, narrowing converts under each
                       predicate pattern, float-to-integer converts at the ends of
                       the integer range in each element alone, and adds that
                       normalize by every leading-zero count
reduce                 the testbench's own reductions, then ``reduce.hex``: sparse
                       and empty reductions, flags raised in one pass only, trap
                       vectors for pairings outside a pass, horizontal results
                       under five predicates, lone partials with FZ set and clear
random                 a random mix with random issue gaps and FLAGS and CTRL reads
                       while operations flow
illegal                every illegal encoding, back to back and one at a time
credit                 an issue without a credit (dropped, FLAGS.OVERRUN), and an
                       issue and a credit return at one edge
reset_core             ``rst_n`` alone in mid-traffic: FLAGS and operations cleared,
                       CTRL kept and used, an issue in the first cycle after
reset_fabric           (from release 1.5) a late power-up: ``clk`` first runs 12
                       ``hclk`` cycles after a two-edge ``ahb_hresetn``, with
                       ``rst_n`` low for its first four edges and no CTRL write;
                       CTRL and CTRL_PENDING read 0 and three converts use
                       CTRL = 0. Then ``ahb_hresetn`` alone in mid-traffic: CTRL
                       back to its default on both sides, FLAGS kept, operations
                       carried on; FLAGS accesses cut by ``ahb_hresetn``
                       (below). Then (release 1.5) five rounds with ``clk``
                       stopped after a drain: CTRL = 0x0D, a reset of 1, 2, 5
                       or 12 ``hclk`` edges, CTRL and CTRL_PENDING read 0,
                       ``clk`` started 2, 8 or 20 ``hclk`` cycles after the
                       reset (three inside the holdoff), operations sampled at
                       the first, second, third, 11th and 12th edges after the
                       restart, every one from the second on held to CTRL = 0.
                       Then 99 rounds with ``clk`` stopped 0 to 10 edges after
                       a CTRL write of 0x05, at three phases, a reset of 1, 2
                       or 5 edges, 0x1A written after the holdoff with ``clk``
                       still stopped, and six probes after CTRL_PENDING falls
                       held to 0x1A
flags_access           FLAGS reads and clears before, during and after ``rst_n``,
                       a clear followed at once by a read, a read against a new flag
ctrl_write             CTRL writes in quick succession, changing RM, FZ, DN and SAT
                       alone and together, each value checked by add and FP8 convert
                       probes issued every cycle
idle                   (release 1.2) STATUS.IDLE in 21 cases: a single add into an
                       empty queue at eight phases of ``clk`` against ``hclk``, a
                       second add accepted at or one edge after the first result
                       leaves, 16 adds back to back, an FP8 horizontal minimum, a
                       full queue (64 reductions and an issue without a credit),
                       ``rst_n`` alone in mid-traffic (3, 4 and 7 edges),
                       ``ahb_hresetn`` alone mid-reduction (1, 2 and 5 edges) and
                       with the unit empty, and both resets, each ending last, every
                       reset followed by a read in the first ``hclk`` cycle after it
====================== ==========================================================

Release 1.2's tests are a patch to a copy of the locked bench
(``eco/tb.patch``), which runs as ``vfa_top_eco``'s bench with the patched RTL.
In every run the bench keeps a model of the IDLE register at the ports (an
operation is held from its accepting edge until its result leaves) and checks
every STATUS read against the register as it stood two ``hclk`` edges before
the read data are sampled. It reads STATUS in every ``hclk`` cycle that no test
uses, and every run must end with STATUS at ``100``. In the ``idle`` run each
read is also held to the specification's bounds: the old value up to the second
``hclk`` edge after the register changes, the new one from the fourth, and at
the latest at the fifth after the accepting or leaving edge. The bench cannot
see the register itself without reaching inside the top, so the check at every
``clk`` edge is an assertion in the RTL patch: IDLE is 0 after each edge that
follows a cycle in which an operation was held, with the operations counted
from the issue register and the writeback register alone.

Release 1.5's tests are a patch applied after release 1.2's
(``fabric_reset/tb.patch``), within the ``reset_fabric`` run, since sign-off
allows the bench twelve runs. The bench stops ``clk`` by forcing its own
clock low at a falling edge, and releases it a quarter period into a low
phase of a grid clock that repeats the generator's ticks, so that no short
pulse is made and the edges stay on their grid. Two FP16 to
E4M3 converts with ``iss_rm`` = 7 carry the checks: one with 0x3C5A in every
element (0x39 under CTRL = 0, 0x38 under 0x0D), and one whose 16 values per
lane give a different result for every CTRL value from 0x01 to 0x1F, with
RM, FZ, DN and SAT each changing some element alone. An operation sampled at
the first edge after the restart is read at the third, at which the copy
takes 0, so it may still use the old value; the bench prints which it used.
In the four-state run the late power-up cannot show a copy that missed the
reset, since an unknown select between two zeros reads 0, so
``make fabric-reset-late`` runs ``reset_fabric`` again with every flop of
``vfa_top`` starting at 1.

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

Each check is seen to fail on a bad input by its self-test. From release 1.2
``make signoff`` runs the checks on the routed top of the ECO and on the
patched RTL and bench (``make eco-checks``), and the scan checks of the placed
netlists and the proofs as before. From release 1.3 it also runs them on the
950 MHz grade's routed top and tile (``make grade-checks``): the latency runs
at 1052 ps with ``hclk`` 371 ps late, the flat check on the grade's
constraints and both 950 MHz levels' sign-off netlists and parasitics, and the
size check with the SLVT cells. The proofs read release 1.2's patched RTL.
From release 1.4 the flat check judges every path across the levels at both
grades (950 MHz: +10 ps setup and +5 ps hold; 850 MHz: met, with +10 / +5
reported), and ``make signoff`` writes both hand-offs and compares their views
with flat timing (``make views-compare``). Both run in the router's timer,
which reads an output's reference register at its early arrival; sign-off's
timer reads it at its late one (R044). In the release run R047 the flat check
passed every class at both grades, and the comparison failed on one group,
which stands as a listed miss (README, "Open items"); ``make views-compare``
compares both grades before its verdict.

=================== ================================== =============================== =========
command             checks                             self-test input                 runs in
=================== ================================== =============================== =========
``make xcheck``     four-state reset: each reset       RTL copies with one reset       CI,
                    alone and both, from two-state     taken out: two gates' reset     sign-off
                    starts as well, STATUS (IDLE       enables, the FLAGS register's   (patched
                    included) read after each          reset, ``wb_valid``'s reset     RTL)
``make eco-checks`` the checks of this table on the    for its first step, the         CI,
                    patched RTL and bench and on the   patched bench's ``idle`` run    sign-off
                    ECO's routed top; first the        on release 1.1's RTL, which
                    patched bench's ``idle`` run       has no IDLE
                    must fail on release 1.1's RTL
                    (``eco-bench-selftest``)
``fabric-reset-``   (release 1.5) ``reset_fabric``     ``reset_fabric`` on release     sign-off
``late``            with every flop of ``vfa_top``     1.2's RTL, four-state and from
                    starting at 1, on the patched RTL  ones, which must fail on a
                                                       result in the stopped-clock
                                                       rounds and in the late
                                                       power-up
                                                       (``fabric-reset-selftest``)
``grade-checks``    the checks of this table on the    as above, and first the bench   CI (the
                    950 MHz grade's routed levels      with ``hclk`` started at two    self-test),
                    and the patched RTL and bench      offsets 2 ps apart, which must  sign-off
                                                       fail a clock period apart
                                                       (``grade-bench-selftest``)
``make scan``,      a pattern shifted through every    broken chains                   sign-off
``scan-routed``     chain of the placed and routed
                    netlists, the ECO's spliced ones
                    included
``make latency``    the testbench's latencies and      a routed top whose ``wb_valid`` sign-off
                    rate on the RTL, on the top's      leaves a cycle late
                    RTL around the routed tile         (``latency-selftest``)
                    netlist and on the routed top
                    netlist, against the plan and
                    the bounds
``make flat``       every path across the levels       placed parasitics, a moved      sign-off
                    timed flat on sign-off's           clock, the fold loop at 600
                    netlists and parasitics with the   ps, a cut fold bus, the flag
                    top's sign-off constraints, by     outputs held to 100 ps, the
                    class (top into tile, tile into    reference moved into a tile
                    top, fold loop, input ports into   and to an issue register, the
                    tiles, tiles to output ports):     clock nets' parasitics taken
                    setup at SS, hold at SS and FF,    out, SLVT over the limit, a
                    hold inside each tile at FF,       missing file
                    against the grade's goals; the
                    reference registers; skew; size
                    and SLVT share; the same classes
                    by the tile's views beside it,
                    not judged (``flat-views``)
``views-compare``   each tile pin group and top port   1.3's clock-only tile view at   sign-off
                    group at SS setup and FF hold by   950 MHz, which reads up to 29
                    views (the top's netlist with the  ps kinder than flat (R047)
                    tile's views, or the top's view    (``views-compare-selftest``)
                    alone) against flat on the same
                    endpoints: views at most 2 ps
                    better; crossing-bound paths left
                    out and listed
``views-writer``    the model writer's view of the     none: a measurement, run by     sign-off
                    950 MHz tile written with and      ``make signoff``
                    without the derates, compared by
                    timing group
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
                    the reset reached the ``clk``      field taken only with RM, and
                    side, the CTRL copy takes each     STATUS.IDLE read without its
                    value whole and equals CTRL when   synchronizer
                    CTRL_PENDING falls, and a STATUS
                    read returns IDLE as the ``clk``
                    side held it two ``hclk`` edges
                    earlier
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

From release 1.5 the proof reads the held fabric reset: its first stage on
``clk`` and the echo on ``hclk`` each may resolve one edge late, as the other
crossings do. A handshake's reset is the pin's reset as the ``clk`` side's
first stage takes it, since the held reset can keep the ``clk`` side in reset
past the holdoff while a new request, raised after the reset, arrives; the
old reading (the first synchronizer's output) then flagged the new request's
answer. Three steps help the induction close, and are proved with the rest:
a running CTRL handshake carries CTRL as it stands unless a write followed, no
handshake starts in the holdoff while the hold is set, and after the holdoff
the ``clk`` side is in reset while the hold is set. Both clocks always run in
the proof, so a stopped ``clk`` is covered only by the testbench's
``reset_fabric`` run.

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
* STATUS.IDLE is seen at the ports only at ``hclk`` edges whose read data
  belong to a STATUS read. A one-cycle pulse of the register is caught only
  where an ``hclk`` edge falls in it (about 59% of the time), edges taken by
  FLAGS and CTRL transfers or by ``ahb_hresetn`` are not observed (about
  78,000 of 106,000 edges are checked in ``reset_fabric``), and ``hclk``'s
  offset against ``clk`` is fixed at 370 ps, with only the issue timing swept.
  The RTL assertion covers every ``clk`` edge.
* Leaving ``seq_active`` or a single accumulate bit out of IDLE's sources
  changes no port: in every cycle of a reduction another of them holds the
  operation (each pass's accumulate bit moves through dispatch, OPR, S1, S2
  and S3 while the next pass waits four cycles, and ``seq_active`` spans them
  all). Six such hand-made mutants survive the bench; leaving all six out is
  caught. No proof shows that these sources are redundant.
* E2's fault (the IDLE synchronizer reset to 1) is caught only by the ``idle``
  run's ``ahb_hresetn``-alone cases mid-reduction, since ``reset_fabric``
  takes the bus itself in the first cycle after each reset.
* The background STATUS reads add ``hclk``-side activity to every run,
  the power workload's included.
* The FLAGS and crossing proofs read release 1.2's patched RTL from release
  1.3 on. The crossing proof takes IDLE as a free ``clk``-side input and checks
  what a STATUS read returns; whether IDLE has a synchronizer of its own is
  left to sign-off's crossing check, and what IDLE means to the RTL
  assertion and the bench.
* A stopped or late ``clk`` is run at the phases and reset lengths of
  ``reset_fabric``'s rounds only, in a simulation without delays, so a first stage
  that resolves late after the restart is not shown; the copy then takes 0
  one edge later, as the interface allows.
* The 950 MHz grade runs the same bench at 1052 ps with ``hclk`` 371 ps
  late (``grade_950/tb_hclk_offset.patch``); every ``hclk`` edge then falls
  1 ps or more from a ``clk`` edge, and no run sweeps the offset.
