# Upington-VFA

Upington-VFA is the vector floating-point add and convert unit of one CPU core,
built as an ASAP7 hard macro at 850 MHz. It takes one operation a cycle from the
scheduler over a credit interface, with two 512-bit sources and a 64-bit
predicate, and returns a 512-bit result with byte enables and IEEE flags to the
vector register file. Adds and subtracts cover FP64, FP32, FP16 and BF16;
compare, minimum and maximum also cover OCP FP8 E4M3 and E5M2; converts join
adjacent formats and the signed integers; horizontal add, minimum and maximum
fold the eight lanes in a fixed order. The design has two levels: eight copies
of the hardened 64-bit lane tile `vfa_tile` and the top `vfa_top`, which holds
the 64-entry operand buffer in 17 two-port 64x64 macros, the fold muxes, the
credit logic and an AHB-Lite register slave on its own 500 MHz clock.

![the routed top of run R025: macro column west, logic column, eight tiles east](doc/images/vfa_top.png)

The picture of run R025 is drawn by `make build/top/pnr/4_route.png` and
reduced to two thirds and 64 colours.

**Status.** Release 1.0 is built from commit 046472c. In run R027 a clean
checkout of that commit rebuilt both levels with `make signoff`, and both
passed sign-off (SIGNOFF PASS) together with every own check; `signoff run
--release` then passed on both levels in the same checkout. The release note
is `doc/release.rst`, and the run's record `runs/r027_release_1_0.rst`. The
commit after the run changes documents only. The RTL was frozen at ac7489a;
since then two changes were made, each named with its failing test: a lone
subnormal partial of a reduction is flushed under CTRL.FZ, and the FLAGS and
CTRL handshakes wait eight `hclk` edges after a fabric reset. Open items are
listed at the end.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 1176 ps (850 MHz), 35 ps uncertainty | tile +52.6 ps, top +14.8 ps | R027 |
| hold at FF (and SS) | 8 ps uncertainty | tile +9.1 ps, top +4.3 ps (+3.5 ps at SS) | R027 |
| fabric clock | 2000 ps, 60 ps uncertainty | met (within the top's slack) | R027 |
| port budgets | issue 530, credit 470, writeback 590, AHB 900 ps | met at SS and FF | R027 |
| sustained rate | 1.0 add a cycle | 1.0 on the RTL and on the routed netlists | R027 |
| element-wise latency | at most 8 | 5 on the RTL and on the routed netlists | R027 |
| horizontal FP64 / FP32 / FP16 / BF16 / FP8 | 16 / 20 / 24 / 24 / 28 | 13 / 17 / 21 / 21 / 25, RTL and netlists | R027 |
| fold loop timed flat, every lane pair | met | setup +175.0 ps (SS, pair 1 to 0), hold +175.9 ps (FF, pair 2 to 0) | R027 |
| skew across all tiles | 100 ps | 12.4 ps (SS), 14.7 ps (FF); fold-loop registers 10.6 / 14.0 ps | R027 |
| tile aspect | 4:1 (3.95 to 4.05) | 4.00 (122.04 x 30.51 um) | R027 |
| die area (outline goals) | tile 3,705 to 3,742 um2, top 62,940 to 63,575 um2 | 3,723.4 um2, 63,258.1 um2 | R027 |
| tile utilization, routed | 58% | 58.30% (sign-off's figure) | R027 |
| tile routing | M1 to M5 | M1 to M5, M5 straps | R027 |
| top aspect | 1.7 (1.65 to 1.75) | 1.704 (192.67 x 328.32 um) | R027 |
| top channels between tiles | at most 10 um | 8.37 um | R011 |
| top routing | signals to M7, power M8 and M9 | as specified | R027 |
| static IR drop | tile 1%, top 2% of 3% | tile 0.17%, top 1.66% (VDD), 1.33% (VSS) | R027 |
| SLVT share | at most 28% a level | 0%, 0% | R027 |
| scan chains | at most 600, each tile alone | tile 398 to 399 (4 chains); top 394 to 395 on clk (8), 43 on hclk | R027 |
| placed cells, all levels | about 197,000 | 142,173 (8 x 15,637 + 17,077), 28% under | R027 |

Figures come from the runs in `runs/`, each of which names its commit. Paths
through the buffer macros rest on the macro's typical-only timing view and are
estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/models/` the macro's simulation model |
| `tb/` | the self-checking top-level testbench |
| `model/`, `tests/` | the Python reference model, its self-tests, the vector generator and vectors (`tests/cases/`), the reset and scan checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, pins, power grid, scan, placement, clock tree and routing scripts by level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table, the verification plan, the integration notes and the release notes (`release.rst`) |
| `runs/` | the run table and the records of deciding runs |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The build needs the tools listed in `tools/README.rst`, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the installed `signoff` command,
which is the project's sign-off. `build/` holds every result and is rebuilt from
the committed files.

| command | does |
|---|---|
| `make ci` | the test command: model self-tests, sign-off's lock, design, bench and mutant checks on both levels, the tile through global placement with its equivalence and floorplan checks, early sign-off of both levels, the input and bump-table checks on the placed levels, the four-state reset check, and the FLAGS and crossing proofs |
| `make tile` | tile synthesis, floorplan, placement, views, checks |
| `make top-place` | the top through placement |
| `make checks` | the reset check, the scan shift simulation and their self-tests |
| `make signoff` | every level to GDS, the full sign-off runs (tile, then top) and the own checks |
| `make handoff` | the hand-off views of the routed top in `build/handoff/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC), described in the integration notes |
| `make flat` | flat timing of the fold loop and the size and Vt checks |
| `make latency` | the testbench's latencies and rate on the RTL and on the routed netlists of both levels, against the plan and the bounds |
| `make formal` | the FLAGS responder proof and the crossing proof of both clock domains and resets, with `make formal-selftest` |
| `make top-clock-report` | the routed top's clock schedule at SS and FF: register groups against the mean arrival, macro and tile clock pins, hold cells by path start and those ending at scan inputs |
| `make top-port-slacks` | the worst setup slack at SS and hold slack at FF of each interface of the top, from its full sign-off run |
| `make size-units` | cells and area by unit, from a synthesis with the units kept whole |
| `make inputs` | every cell, macro and tile input driven, on the routed levels (`INPUTS_STAGE=2_place` for the placed ones), and its self-test as `make inputs-selftest` |
| `make bumps-check` | the bump table in the top's sign-off configuration against `flow/top/bumps.py` on the routed top (`BUMPS_DEF` for another DEF), and its self-test as `make bumps-check-selftest` |

## Open items

* The placed design is 28% under the 197,000 cells of the estimate (142,173,
  R027). `CVT_WIDTH` is at 64, its largest value, and no logic is added to
  reach a size. Widths below 64 are not built: the half-rate convert mode they
  need is not implemented, and the RTL stops elaboration for them.
* Mutants survive sign-off's draw at both levels. At the top: 13 (a constant
  of the illegal operation's format) and 90 and 102 (the container size of
  narrowing converts in tiles 2 and 7), which `make survivors` proves change
  no output, by induction with open tools, since the equivalence checker gave
  no answer on them (`make survivors-checker`, a listed miss). Mutant 13's two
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
  `[[timing.offset]]`), the others after the tiles (plan, "Clocking").
* The top's margins are thin: setup +14.8 ps at SS (`rst_n` into the FLAGS
  responder's clock gate), hold +3.5 ps at SS and +4.3 ps at FF (operand
  inputs of lane 0, whose macros are the latest of the column), and port skew
  50.2 ps against sign-off's 58.8 ps window for the registers not listed.
* The routed netlists are proved equal to the RTL only by sign-off's own
  equivalence check; `make tile-equiv` proves the placed tile.
* What the testbench does not cover is listed in the verification plan
  ("Not covered").
* `vfa_top.sv` repeats its tile and macro instance blocks where generate
  loops would do. The RTL freeze keeps them.
