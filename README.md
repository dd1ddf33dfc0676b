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

![the routed top: macro column west, logic column, eight tiles east](doc/images/vfa_top.png)

**Status.** Both levels pass sign-off with the verdict SIGNOFF PASS, and the
project's own checks pass. One `make signoff` from a clean checkout rebuilt
both levels from the RTL and repeated every figure of the level-by-level runs
(R014 and R015, against the tile's R008 and the top's R012). The RTL is frozen at
ac7489a. Open items are listed at the end.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 1176 ps (850 MHz), 35 ps uncertainty | tile +37.9 ps, top +35.9 ps | R008, R012 |
| hold at FF | 8 ps uncertainty | tile +9.0 ps, top +9.2 ps | R008, R012 |
| fabric clock | 2000 ps, 60 ps uncertainty | met (within the top's slack) | R012 |
| port budgets | issue 530, credit 470, writeback 590, AHB 900 ps | met at SS and FF | R012 |
| sustained rate | 1.0 add a cycle | 1.0 | R004, R008 |
| element-wise latency | at most 8 | 5 | R004 |
| horizontal FP64 / FP32 / FP16 / BF16 / FP8 | 16 / 20 / 24 / 24 / 28 | 13 / 17 / 21 / 21 / 25 | R004 |
| fold loop timed flat, every lane pair | met | setup +169.5 ps (SS), hold +161.1 ps (FF), worst pair | R011 |
| skew across all tiles | 100 ps | 14.2 ps (SS), 11.9 ps (FF) | R011 |
| tile aspect | 4:1 (3.95 to 4.05) | 4.00 (122.04 x 30.51 um) | R008 |
| tile utilization, routed | 58% | 58.21% | R007 |
| tile routing | M1 to M5 | M1 to M5, M5 straps | R008 |
| top aspect | 1.7 (1.65 to 1.75) | 1.704 (192.67 x 328.32 um) | R012 |
| top channels between tiles | at most 10 um | 8.37 um | R011 |
| top routing | signals to M7, power M8 and M9 | as specified | R012 |
| static IR drop | tile 1%, top 2% of 3% | tile 0.16%, top 1.66% (VDD), 1.34% (VSS) | R008, R012 |
| SLVT share | at most 28% a level | 0%, 0% | R011 |
| scan chains | at most 600, each tile alone | tile 4 x 399; top 8 x 395 on clk, 1 x 39 on hclk | R011 |
| placed cells, all levels | about 197,000 | 146,217 (8 x 15,585 + 21,537), 26% under | R011 |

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
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table, the verification plan and the integration notes |
| `runs/` | the run table and the records of deciding runs |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The build needs the tools listed in `tools/README.rst`, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the installed `signoff` command,
which is the project's sign-off. `build/` holds every result and is rebuilt from
the committed files.

| command | does |
|---|---|
| `make ci` | the test command: model self-tests, sign-off's lock, design, bench and mutant checks on both levels, the tile through global placement with its equivalence and floorplan checks, early sign-off of both levels, the input and bump-table checks on the placed levels, and the four-state reset check |
| `make tile` | tile synthesis, floorplan, placement, views, checks |
| `make top-place` | the top through placement |
| `make checks` | the reset check, the scan shift simulation and their self-tests |
| `make signoff` | every level to GDS, the full sign-off runs (tile, then top) and the own checks |
| `make handoff` | the hand-off views of the routed top in `build/handoff/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC), described in the integration notes |
| `make flat` | flat timing of the fold loop and the size and Vt checks |
| `make inputs` | every cell, macro and tile input driven, on the routed levels (`INPUTS_STAGE=2_place` for the placed ones), and its self-test as `make inputs-selftest` |
| `make bumps-check` | the bump table in the top's sign-off configuration against `flow/top/bumps.py` on the routed top (`BUMPS_DEF` for another DEF), and its self-test as `make bumps-check-selftest` |

## Open items

* The placed design is about 26% under the 197,000 cells of the estimate.
  `CVT_WIDTH` is at 64, its largest value, and no logic is added to reach a
  size. Widths below 64 are not built: the half-rate convert mode they need is
  not implemented, and the RTL stops elaboration for them.
* Three mutants survive sign-off's draw (a constant of the illegal operation's
  format, and the container size of narrowing converts in tiles 2 and 7).
  `make survivors` proves that none changes an output, by induction with open
  tools, since the equivalence checker gave no answer on them
  (`make survivors-checker`, a listed miss). Mutant 13's two proofs are joined
  by a written argument, and the survivor proofs do not run in CI.
* The buffer macro has a typical-only timing view; its paths are derated 10%
  and remain estimates.
* The top holds about 6,200 hold buffers, most on the 1,088 issue inputs,
  whose hold budget at the mean clock arrival is 0 ps.
* The top's registers are clocked about 60 ps after the tiles' on purpose,
  which departs from a balanced tree (plan, "Clocking").
* The routed netlists are proved equal to the RTL only by sign-off's own
  equivalence check; `make tile-equiv` proves the placed tile.
* What the testbench does not cover is listed in the verification plan
  ("Not covered").
* `vfa_top.sv` repeats its tile and macro instance blocks where generate
  loops would do. The RTL freeze keeps them.
* The top's flow swaps RVT XOR and XNOR cells for their LVT twins, meant to
  avoid a mismatch of their timing arcs between corners. The swap was later
  found not to be needed, and it stays because the signed-off layout was made
  with it.
