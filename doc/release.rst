Release notes
=============

Release 1.0
-----------

Release 1.0 is built from commit 046472c. Run R027 rebuilt it from that
commit in a clean checkout (an empty build folder and an empty HOME, with the
locked limits beside the checkout) and signed off both levels there, with no
step run by hand in between. The run's record is ``runs/r027_release_1_0.rst``.

Contents
~~~~~~~~

* **Levels.** The hardened lane tile ``vfa_tile`` (122.04 x 30.51 um), used
  eight times, and the top ``vfa_top`` (192.67 x 328.32 um), which holds the
  eight tiles, the 17 operand buffer macros, the fold muxes, the credit logic
  and the AHB-Lite register slave.
* **Macros.** 17 two-port 64 x 64 register files of the kit
  (``fakeregfile_64x64``): 16 operand slices and one predicate slice of the
  64-entry operand buffer. The kit has a typical timing view and an abstract
  only, so paths through them are estimates and the GDS holds them as black
  boxes.
* **Operations.** Element-wise add and subtract in FP64, FP32, FP16 and BF16;
  compare, minimum and maximum, also in OCP FP8 E4M3 and E5M2; converts
  between adjacent formats and to and from the signed integers; horizontal
  add, minimum and maximum over the eight lanes; under predication with
  merging or zeroing, the rounding modes, flush-to-zero, default NaN and
  saturation of CTRL (interface specification).
* **Modes.** Functional (``func``) and scan shift (``shift``), each with its
  own constraints: 8 scan chains of 394 or 395 flops on ``clk`` and one of 43
  on ``hclk`` at the top, and 4 chains of 398 or 399 flops in each tile.
* **Hand-off views.** ``make handoff`` writes them into ``build/handoff/``
  with their checksums in ``SHA256SUMS``: the GDS, the LEF abstract, timing
  models at SS, TT and FF, the routed netlists of the top and the tile, their
  parasitics and the constraints of both modes. The integration notes
  describe each view, the pins, the clocks and the port budgets.

Sign-off
~~~~~~~~

Both levels end in SIGNOFF PASS under ``signoff run --release`` in the
checkout of run R027:

.. code-block:: text

   SIGNOFF PASS vfa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vfa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================== ======================== ========================
figure (run R027)               ``vfa_tile``             ``vfa_top``
=============================== ======================== ========================
setup WNS at SS                 +52.6 ps                 +14.8 ps
hold WNS at FF / SS             +9.1 / +28.3 ps          +4.3 / +3.5 ps
placed cells                    15,637 (x 8)             17,077 (1,859 hold cells)
cell area                       2,025.6 um2              2,370.3 um2
power (sign-off's activity)     4.78 mW                  152.54 mW, the tiles and macros
                                                         included
static IR drop                  0.17%                    1.66% (VDD), 1.33% (VSS)
port skew                       8.6 ps                   50.2 ps (window 58.8 ps)
die area                        3,723.4 um2              63,258.1 um2
=============================== ======================== ========================

Every port budget is met at SS and FF, the fold loop timed flat passes for
every lane pair, and the measured latencies are 5, 13, 17, 21, 21 and 25
cycles at 1.0 add a cycle, on the RTL and on the routed netlists (the
project's own checks, run in R027 as part of ``make signoff``).

Open items
~~~~~~~~~~

The same as in the README's "Open items":

* The placed design is 28% under the 197,000 cells of the estimate (142,173,
  R027). ``CVT_WIDTH`` is at 64, its largest value, and no logic is added to
  reach a size. Widths below 64 are not built: the half-rate convert mode they
  need is not implemented, and the RTL stops elaboration for them.
* Mutants survive sign-off's draw at both levels. At the top: 13 (a constant
  of the illegal operation's format) and 90 and 102 (the container size of
  narrowing converts in tiles 2 and 7), which ``make survivors`` proves change
  no output, by induction with open tools, since the equivalence checker gave
  no answer on them (``make survivors-checker``, a listed miss). Mutant 13's two
  proofs are joined by a written argument, and the survivor proofs do not run
  in CI. At the tile only 102 survives (the container size again); three
  more that survived before (7, 11 and 15) are now caught by new tests.
* The buffer macro has a typical-only timing view; its paths are derated 10%
  and remain estimates.
* The top still holds 1,859 hold cells (R027). About half sit on shift
  paths between registers clocked apart, and the rest on the predicate and
  field inputs and on paths out of the predicate macro, which is clocked
  about 190 ps ahead of the sequencer that reads it (run record R016 to R022).
* The top's registers are clocked on purpose around the mean arrival: the
  operand slices of the issue stage ahead of it (listed under
  ``[[timing.offset]]``), the others after the tiles (plan, "Clocking").
* The top's margins are thin: setup +14.8 ps at SS (``rst_n`` into the FLAGS
  responder's clock gate), hold +3.5 ps at SS and +4.3 ps at FF (operand
  inputs of lane 0, whose macros are the latest of the column), and port skew
  50.2 ps against sign-off's 58.8 ps window for the registers not listed.
* The routed netlists are proved equal to the RTL only by sign-off's own
  equivalence check; ``make tile-equiv`` proves the placed tile.
* What the testbench does not cover is listed in the verification plan
  ("Not covered").
* ``vfa_top.sv`` repeats its tile and macro instance blocks where generate
  loops would do. The RTL freeze keeps them.

Rebuilding it
~~~~~~~~~~~~~

In a clean checkout of 046472c, with the tools of ``tools/README.rst``, the
ASAP7 platform under ``$FLOW_HOME`` and the ``signoff`` command installed,
and the locked limits beside the checkout:

======================================================= ==========================
step                                                    time in R027
======================================================= ==========================
``make ci`` (the README's test command)                 not part of R027; about 16
                                                        to 22 minutes in CI
``make signoff``                                        53 minutes (3,155 s), with
                                                        other layout runs beside it
``signoff run signoff/vfa_tile.toml --release``         12.5 minutes (747 s)
``signoff run signoff/vfa_top.toml --release``          21.4 minutes (1,286 s)
``make handoff``                                        28 s
======================================================= ==========================

``make handoff`` wrote views whose checksums equal those of R025's views
(``SHA256SUMS``), so the release repeats R025's layout bit for bit.

The testbench (``tb/``) is locked from this release on: sign-off's lock check
compares it with the locked copy, whose pending list has the single row ``*``,
so the project's own pending rows stand. A fault found in the testbench from
now on is listed as a pending item with its reason, and the bench is left
unchanged.
