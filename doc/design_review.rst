Design review
=============

The plan was reviewed against the Upington-VFA requirements before design work,
for faults in normal operation, at limits, at errors and mode changes, and against
its budgets. Each row gives the failing case found, its severity, the fix taken
into the plan and this specification, and the test or run that covers it. The runs named
are recorded in ``runs/``. Rows R16 to R19 come from a second reading of the
plan, made once the design was built. Each case holds for the plan as written. Each was
tested on the design as it stood, which already dealt with it, so the design
was not changed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - FP64 HADD with only element 4 active (1.0) gave +0, because lane 0's
       operand register held only lane 0's active bits. HMAX with only elements
       0 (-5.0) and 6 (-3.0) active gave +0, because lane 2's pass-through
       partial was zeroed and the fold bus carried no active bit.
     - serious
     - Separate active sets for OPR A and OPR B. Pass 1 takes B's set from
       P(i+4). ``fold_out_act`` and ``fold_in_act`` carry one bit per element.
       A partial is active when either operand was. Zeroing uses the merged
       bit at writeback only.
     - testbench run ``reduce``
   * - R2
     - FP64 HADD of {1.0, 0, 0, 0, 2^-60, 0, 0, 0}: pass 1 raises inexact, the
       last pass is exact, and ``wb_flags`` was 0. HMIN lost invalid from an
       sNaN in pass 1, and overflow in pass 1 was lost.
     - serious
     - A flag register in the top's shadow pipeline ORs every pass's
       ``fold_out_flags`` into the final ``wb_flags`` and so into FLAGS.
     - testbench run ``reduce``
   * - R3
     - An element-wise add left 3.0 in lane 5's last stage, and a following FP64
       zeroing HADD wrote element 5 = 3.0 at its writeback edge. Lanes 1 to 3
       wrote their partials too.
     - serious
     - A writeback bit for each lane and pass. A tile drives ``res_*`` to zero
       unless its last stage holds a writeback pass.
     - testbench run ``reduce``
   * - R4
     - An FP32 merging HADD with element 0 inactive and elements 1 to 15 at 1.0
       had no byte enables for element 0, so the sum 15.0 was lost.
     - moderate
     - A horizontal result always writes element 0 with its byte enables set.
     - testbench run ``reduce``
   * - R5
     - Latency read from ``crd_return`` came out one cycle short (4 for
       element-wise), so a 9-cycle path would pass a bound of 8. The throughput
       figure counted the pipeline fill, N/(N+6).
     - moderate
     - The read edge is the edge before ``crd_return`` is first sampled high
       (interface, "Timing at the ports"). ``adds_per_cycle`` is counted over a
       steady window from the first result to the last.
     - testbench runs ``latency`` and ``workload``, asserting 5, 13, 17, 21
       and 25 exactly
   * - R6
     - Synchronous resets did not reach clock-gated registers: CTRL.RM = RTZ held
       through ``ahb_hresetn`` with the bus idle, and FLAGS survived ``rst_n``
       the same way.
     - serious
     - Every clock gate in front of registers with a reset value is enabled
       while that reset is asserted. From release 1.1 the FLAGS register has
       no gate, and its reset acts at every edge.
     - testbench runs ``reset_core`` and ``reset_fabric``; the four-state
       reset check (``make xcheck``), which fails on a copy without CTRL's
       gate reset enable (R011)
   * - R7
     - After ``rst_n`` alone the ``clk``-side copy of CTRL disagreed with CTRL
       (RTZ read back, RNE used), or was undefined for the first operation
       after power-on.
     - serious
     - The ``clk``-side copy is reset from ``ahb_hresetn`` through a reset
       synchronizer and never from ``rst_n``.
     - testbench run ``reset_core``
   * - R8
     - A FLAGS clear in the first ``hclk`` cycle of ``rst_n`` got OKAY, a read
       then waited out the whole reset and stalled the bus, and a clear followed
       by a read returned the cleared bit.
     - serious
     - One request and acknowledge channel for every FLAGS access, to a
       ``clk``-side responder reset only by ``ahb_hresetn``, which answers
       with a snapshot, the clear, or "in reset" (ERROR). The transfer waits
       for the answer.
     - testbench run ``flags_access``
   * - R9
     - The two macros of a pair cannot be stacked (2 x 28 um against a 45 um
       pitch). Side by side and mirrored alike, the western macro's pins faced
       the back of the eastern one with no room to leave.
     - moderate
     - A channel of about 10 um between the two macros of each pair, which
       holds the western macro's issue registers.
     - floorplan check in CI (macro orientation and keep-outs); top global
       route with no overflow (R010)
   * - R10
     - With S3 at the tile's west edge the east paths did not fit 551 ps
       (1176 - 590 - 35). The flags path was about 460 ps of wire, OR gates
       and buffers before about 90 ps of rounding and overflow logic, and
       ``wb_flags`` at one end of the column missed even in SLVT.
     - serious
     - The tile flows west to east, with S3 and the result select at the east
       edge. The fold output crosses back inside the tile. ``wb_flags`` sits at
       mid-height with the OR in the east strip.
     - every ``wb_`` port met at SS in the top's sign-off (R010), with the
       top's registers clocked 60 ps after the tiles' (plan, "Clocking")
   * - R11
     - A pair draws 3.0 mW per 45 um pitch, and beside P a 50 um bump cell holds
       4.9 mW (about 2 W/mm2). With one feed point a bump this gives 2.3 to
       3.3% of drop, over the top's 2%.
     - moderate
     - A bump pitch of about 40 um, each bump fed over its pad, a bump row over
       the macro column, denser straps over the macros, and P off the pairs'
       rows.
     - sign-off ``ir`` at the top with 40 VDD and 45 VSS bumps: 1.66% and
       1.34% (R010; 2.79% on VSS in R009 before the VSS column over P)
   * - R12
     - The 4:1 ratio was applied to the core. With 1.08 um margins the die of a
       137 x 34 um core is 3.85, outside the limit. The stage at which 58%
       holds was not stated.
     - moderate
     - The die is 4:1 and the core is taken from it. 58% holds on the final
       routed tile, with the growth measured on the first full pass.
     - sign-off goal ``tile_aspect`` (4.00, R008); routed utilization 58.21%
       (R007); the floorplan check in CI
   * - R13
     - A macro clock tap 60 ps early at SS is about 32 ps early at FF, which
       leaves about 9 ps over the 58 ps hold need at the write pins.
     - moderate
     - The tap is at least 60 ps early at FF.
     - macro clock pins lead by 93 to 145 ps at FF; hold at FF met at
       sign-off (R010)
   * - R14
     - The tile's west edge holds about 320 pins against about 354 M4 slots at
       two-track spacing.
     - moderate
     - West-edge pins use M2 and M4, and the pin plan is checked against the
       slots.
     - the floorplan check in CI (318 pins in 606 slots); tile global route
       with no overflow (R007; 289 edges over in R006)
   * - R15
     - The limits set ``cells`` at twice each level's estimate, so a tile of
       60,000 synthesized cells would pass the size check.
     - not adopted
     - ``cells`` is a ceiling against a runaway netlist. The size target of
       about 197,000 placed cells is measured against ``CVT_WIDTH`` and
       reported beside the target.
     - the size table in the README and the plan
   * - R16
     - FP64 HADD in RNE of 1.0 in element 0 and 2^-60 in element 4: only
       pass 1 is inexact. Flags read from ``res_*``, which the writeback bit
       zeroes, lose it, and flags taken unzeroed from every lane would add
       those of lanes that compute on leftover data outside the reduction.
     - serious
     - The pass-flag register reads ``fold_out_flags``, which the writeback
       bit does not zero. A pass is sent only to the lanes that reduce in it,
       and within lane 0 an element without a partner has an inactive B
       operand, so only the reducing pairs add flags.
     - testbench run ``reduce``: flags raised in one pass only, and trap
       vectors that overflow or go invalid on any pairing outside a pass
       (R013)
   * - R17
     - FP32 HADD with every element active: lane 0's upper half could still
       hold element 1's partial at writeback, and under merging the byte
       enables of elements 1 to 15 had two readings.
     - moderate
     - Every element but 0 of a horizontal result carries zero, enabled under
       zeroing and not under merging, whatever its predicate bit. Lane 0
       writes back element 0 alone.
     - testbench run ``reduce``, every format under five predicates (R013)
   * - R18
     - The plan left the ``fold_in_*`` inputs of lanes 4 to 7 open: 288 gate
       inputs that float in silicon, which two-state simulation and LVS both
       pass.
     - serious
     - Each is tied low by a tie cell in the top, and the input check fails on
       any cell, macro or tile input that nothing drives.
     - ``make inputs`` on the placed levels in CI and on the routed levels,
       with its self-test (R013)
   * - R19
     - A narrowing convert under merging could enable the whole 8-byte
       container (FF) or the narrow result alone (0F), which leave different
       register contents.
     - moderate
     - Predication and byte enables of a convert use the wider container. An
       active narrowing result writes the low half and zero to the high half,
       with every byte of the container enabled.
     - testbench run ``special``, narrowing converts under each predicate
       pattern (R013)

Release 1.2
-----------

The plan's section on release 1.2 (STATUS.IDLE as a functional ECO) was
reviewed against the requirements and the design as built at release 1.1, for
faults in ordinary operation, at resets and mode changes, and against the
budgets and the sign-off checks. Its five findings are rows E1 to E5. Each fix
is in the plan and in this specification, and each row names the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The sources of IDLE left out the dispatch stage. One element-wise add
       into an empty queue: at the read edge the count falls to 0 and only
       ``dispatch_result`` holds the operation for one ``clk`` cycle, so IDLE
       pulses 1, and an ``hclk`` read catches it about 59% of the time.
     - moderate
     - Every register that can hold an operation is a source, and the list is
       checked against the RTL (specification, "Release 1.2: STATUS.IDLE as
       an ECO").
     - an assertion in the RTL patch at every ``clk`` edge, on operations
       counted from the issue and writeback registers alone; the bench's
       check of every STATUS read against its port model, in every run; the
       ``idle`` run's single adds at eight phases. A copy without
       ``dispatch_result`` fails the assertion in the unpatched bench's
       ``illegal`` run and the patched bench's checks in five runs (R038)
   * - E2
     - The synchronizer was to restart from a reset value, but ``vfa_sync``
       has no reset; a reset to 1 would read IDLE = 1 in the first cycle after
       ``ahb_hresetn`` while a horizontal FP8 minimum is mid-pass.
     - moderate
     - The synchronizer has no reset, the first read after ``ahb_hresetn``
       returns the IDLE register's value from two ``hclk`` edges earlier, and
       a reset added there later is to 0.
     - the ``idle`` run: ``ahb_hresetn`` alone mid-reduction (1, 2 and 5
       edges) and with the unit empty, each with a read in the first cycle
       after; a copy whose synchronizer is reset to 1 fails it (R038)
   * - E3
     - "Nearest leaf" could be a gated clock: on the sequencer's S2 gate the
       IDLE register samples only when an operation enters S2, then reads 0
       for good, and ``rst_n`` does not recover it.
     - moderate
     - The IDLE register hangs on a ``clk`` leaf with no clock gate above it,
       the synchronizer on a leaf of the existing synchronizer; the ECO script
       traces each candidate leaf to its clock port through buffers alone.
     - sign-off's equivalence check of the ECO's netlist (clocks compared by
       source), the ``idle`` run's IDLE = 1 after every case; a copy on the S2
       gate fails all 12 runs (R038, R039)
   * - E4
     - Widening the existing three-bit synchronizer moves ``rst_n``'s first
       stage to another flop, whose path had little slack (R031: -13.6 ps
       before its flop was placed beside the port), and the ECO may move no
       start cell.
     - moderate
     - IDLE has its own one-bit ``vfa_sync``; no existing synchronizer flop
       changes its name or its source.
     - sign-off's frozen check (placement, clock tree) and its timing of the
       ``rst_n`` synchronizer path (R039)
   * - E5
     - As described, the ECO failed three sign-off checks: copying only
       registers' fan-in cones never rebuilds the combinational
       ``ahb_hrdata[2]`` (equiv fails), removed cells and new clock sinks fail
       frozen, and the new crossing matches no entry (crossings fails).
     - moderate
     - The ECO copies the cones of changed outputs too; ``vfa_top_eco``
       carries every entry of 1.1's configuration and the new crossing, and
       its frozen table lists the removed gate and the new sinks with reasons.
     - sign-off of ``vfa_top_eco``: equiv, frozen and crossings (R039)

Release 1.3
-----------

The plan's section on release 1.3 (a 950 MHz speed grade) was reviewed against
the requirements and the design as built at release 1.2, for faults in
ordinary operation, at limits, errors and mode changes, and against the
budgets. Its six findings are rows S1 to S6. Each fix is in the plan, and each
row names the test or run that covers it. Where the layout showed the review's
reading of a path to be wrong, the row says what closed the path instead.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``ahb_hresetn`` into the ``clk``-side reset synchronizer, timed by the
       crossing bound after its 900 ps input delay, falls from +45.0 ps to
       about -79 ps at 1052 ps, and ``scan_in`` in functional mode fails too;
       neither was in the list of paths to close.
     - serious
     - Both paths are in the plan's list. The synchronizer's first stage
       already sat beside its pin (19 ps of buffer): the miss is the input
       delay's reference, the ``hclk`` registers' mean arrival, 186 ps at SS,
       which the crossing bound counts in full. The ``hclk`` tree's root moves
       from 70 um away to beside its port and the trees take SLVT, which
       brings that mean to 87 ps. ``rst_n`` into the ``hclk``-side
       synchronizer, missed by the review, fails the same way (-53 ps) and
       closes with the ``clk`` tree in SLVT. ``scan_in`` in functional mode is
       closed, not cut: the tile's functional scan-in budget (830 ps) lets its
       hold delays take faster cells.
     - sign-off timing of ``vfa_top_950`` in ``func`` at SS, and the port-slack
       table of the 950 MHz top (R040, R042)
   * - S2
     - Scaling the port budgets with the period (474, 420, 528 ps) eases the
       requirements' 530, 470 and 590 ps, which the neighbours' registers set.
     - serious
     - The 950 MHz grade keeps every port budget of the requirements; its
       locked limits change only ``clk``'s period and the crossing bound.
     - the locked limits of ``vfa_top_950``; sign-off's ``sdc`` and ``slack``
       checks of the ports (R040, R042)
   * - S3
     - Moving the tiles' clock lead only trades slack between ``rst_n``, which
       the tiles capture, and ``wb_flags``, which they launch, and moving the
       top's other registers later widens port skew.
     - serious
     - The lead stays: the schedule's delay buffers keep RVT while the rest
       of both levels' trees take SLVT, so the tiles' registers and the top's
       move by about the same (122 and 117 ps at SS in the first trial). The
       tile's constraints give ``rst_n`` a budget of 780 ps and the scan
       inputs 830 ps, so that its own reset tree takes faster cells, and keep
       ``res_flags`` at 715 ps; the top's repair rebuffers its side.
     - the flat fold-loop run and sign-off's port skew of ``vfa_top_950``
       (R040, R042)
   * - S4
     - A power allowance of 20% breaks the top's IR share (1.68% x 1.2 =
       2.02%), and the plan named the power figure at SS, where sign-off's is
       at the typical corner.
     - serious
     - Power at most 15% above 1.2's at each level (tile 5.497 mW, top 175.43
       mW), at sign-off's typical corner, as goals of both configurations.
     - sign-off ``power``, ``ir`` and goals of ``vfa_tile_950`` and
       ``vfa_top_950`` (R040, R042)
   * - S5
     - A tile utilization bound of 59% leaves too little room for resynthesis
       at a 10.5% shorter period.
     - moderate
     - The tile starts from 1.2's routed tile with threshold flavours swapped
       in place (no footprint or route changes), and needed neither sizing nor
       resynthesis; utilization at most 58.5%, as a goal.
     - sign-off's utilization figure of ``vfa_tile_950`` and its goal (R040,
       R042)
   * - S6
     - At 1052 ps the testbench's ``hclk``, started 370 ps late, meets ``clk``
       edges (first at 260.37 ns), so the crossing and reset tests would run
       an alignment they were written to avoid.
     - moderate
     - A patch makes the offset a plusarg with 370 ps as default and changes
       nothing else; the 950 MHz runs use 371 ps, which no ``clk`` edge meets,
       since every ``hclk`` edge then falls on an odd picosecond and every
       ``clk`` edge on an even one.
     - the bench at 1052 ps in sign-off of both 950 MHz levels, ``make
       grade-bench-selftest``, and the patch's diff in ``runs/r040_grade_950.rst``


Release 1.4
-----------

The plan's section on release 1.4 (flat timing judged across the levels, and
views that carry the block's on-chip variation) was reviewed against the
requirements and the design as built at release 1.3. Its first draft wrote the
views with the constraints' derates in effect and set the integrating level's
derate on the tile to 1.0. The five findings are rows V1 to V5. Where a run
showed a finding's premise to be wrong, the row says what was measured and
what was built instead.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - New tile views or a changed top constraint file would rebuild the
       released 850 MHz layouts, since every stage of 1.1's top and the ECO's
       edit stage record the tile's LEF and Liberty and the top's SDC by
       content, and the sign-off figures would change with the views and hide
       the drift.
     - serious
     - The new views are ``vfa_tile.ocv.*.lib`` and ``vfa_top.ocv.*.lib``.
       The 850 MHz flows and sign-off runs read the views and constraints they
       were built with, and the integrating level's derate on the tile is
       unchanged.
     - ``make handoff`` and ``handoff-start`` in the release run, with GDS,
       DEF and netlists at R039's checksums (R047)
   * - V2
     - The model writer was taken to set every derate aside, so a view
       written with the derates in effect would change nothing, and setting
       the tile's derate at the top to 1.0 would drop the early 0.95 on the
       tile's clock-to-output arcs.
     - serious
     - Measured, the writer applies the derates to the checks it tables
       (setup, hold, minimum period, pulse width) at every transition and not
       to delay arcs (``make views-writer``). The view step therefore takes
       each setup and hold check from a second model written in the same
       session with the derates set, keeps the delay arcs of the plain model,
       and times early data paths on the wires' least capacitance. The
       integrating level keeps its derate on the delay arcs.
     - ``make views-writer`` (R043, R047) and ``make views-compare``, which
       compares every tile pin group and top port group with flat at SS
       setup and FF hold; in R047 one group, the 950 MHz tile's
       ``fold_out_act`` at FF hold, reads more than 2 ps kinder than flat and
       fails it (README, "Open items"; five in R045), so V2 is not closed for
       it
   * - V3
     - Flat port paths timed against the mean arrival of every register of
       the flat design, the tiles' included, would not match sign-off's
       reference, the top's own registers.
     - serious
     - The flat run reads the constraints as the top's sign-off read them,
       with its reference registers, and holds each reference to the mean
       arrival of the top's own registers.
     - the flat check's self-test, with a reference moved into a tile and one
       moved to an issue register (R047)
   * - V4
     - At 950 MHz the paths into the tiles would not reach +10 ps flat by the
       top's repair alone: ``rst_n`` into ``u_tile_0`` and the control into
       ``u_tile_7``.
     - serious
     - Every class was timed flat before anything changed (R043). The tile's
       paths behind the pins that the top reaches late take faster flavours
       against the top's arrivals, within the tile's power and hold goals, and
       the top's repair ends with a swap round on the paths it leaves under
       its margin.
     - the flat run of the 950 MHz top by class, before (R043) and after
       (R047)
   * - V5
     - An ECO on an 850 MHz level to close a path that fails flat would move
       the ECO's frozen start or 1.2's GDS without a configuration of its own.
     - serious
     - No 850 MHz layout changes in 1.4. A path that fails flat there is
       listed as a miss of that grade; none does.
     - the flat run of the 850 MHz top (R043, R047), the pending list and the
       README

Release 1.5
-----------

The plan's section on release 1.5 (the ``clk`` side takes every fabric reset)
was reviewed in its first version against the requirements, the interface
specification and the RTL, working each case edge by edge on both clocks, in
simulation where it could. Its four findings are rows W1 to W4. W1 and W2 are
mended in the RTL patch; W3 is a correction of the interface; W4 predates
release 1.5 and is listed, not mended.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - ``clk`` stops after the ``clk`` side has seen a CTRL request (0x05)
       and before it acknowledges it. A one-edge ``ahb_hresetn`` sets the hold,
       and after the holdoff software writes 0x1A. The handshake starts,
       since it waited for the holdoff alone. At the first restart edge the
       ``clk`` side, still out of reset, takes 0x1A and acknowledges; the hold
       clears ``reset_first`` at the second and the copy takes 0 at the third.
       The acknowledge lasted two edges, so CTRL_PENDING falls: CTRL reads
       0x1A and the copy holds 0.
     - serious
     - Neither handshake starts while the hold is set.
     - ``reset_fabric``'s handshake rounds (clk stopped 0 to 10 edges after the write,
       three phases, resets of 1, 2 and 5 edges), which fails in 12 of 99
       rounds on the first version; the crossing proof's step that no request
       runs while the hold is set
   * - W2
     - A one-edge reset whose release reaches the ``clk`` side before the
       hold does (the AHB hold budget is 0 ps): ``reset_first`` goes 0, 1, 0,
       and the second synchronizer's output, still 1 from before, lets
       ``fabric_rst_n`` rise for one cycle while the hold is set (128 of 300
       simulated resets with the hold 0.4 ns late).
     - moderate
     - The second synchronizer's second stage is cleared while
       ``reset_first`` is 0; the release still comes four ``clk`` edges after
       the hold ends.
     - the review's simulation (0 of 300 after the fix); sign-off's crossing
       check with the clear listed
   * - W3
     - At 850 MHz ``ahb_hresetn`` may fall 900 ps after an ``hclk`` edge and
       rise at the next, so that it is low for 1100 ps, less than a ``clk``
       period, and no ``clk`` edge sees the pin. The hold then reaches the
       ``clk`` side one edge later, and the copy takes 0 at the fourth edge
       after the fall, not the third (19 of 300 simulated resets).
     - minor
     - The interface gives the fourth edge for a reset shorter than a ``clk``
       period. Operations are not affected beyond that edge.
     - interface specification, "Resets"
   * - W4
     - Present since release 1.0. A fabric reset one ``hclk`` edge after a
       handshake starts clears the held data with the request, while the
       ``clk`` side may still take the request within two of its edges. A data
       bit whose path is longer than the request's by enough could then be
       caught changing, so that the copy holds a mix of the old value and 0
       for a cycle, or a FLAGS clear applies part of its mask.
     - minor
     - Not mended in 1.5, which mends only the lost reset. The data could
       stay unreset, with only the requests reset. Listed in the README and
       the pending list.
     - worked by hand; not simulated, and the crossing proof moves data and
       requests at the same edge
