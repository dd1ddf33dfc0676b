# Upington-VFA

Upington-VFA is the vector floating-point add and convert unit of one CPU core,
built as an ASAP7 hard macro at 850 MHz, and from release 1.3 also as a
950 MHz speed grade. It takes one operation a cycle from the
scheduler over a credit interface, with two 512-bit sources and a 64-bit
predicate, and returns a 512-bit result with byte enables and IEEE flags to the
vector register file. Adds and subtracts cover FP64, FP32, FP16 and BF16;
compare, minimum and maximum also cover OCP FP8 E4M3 and E5M2; converts join
adjacent formats and the signed integers; horizontal add, minimum and maximum
fold the eight lanes in a fixed order. The design has two levels: eight copies
of the hardened 64-bit lane tile `vfa_tile` and the top `vfa_top`, which holds
the 64-entry operand buffer in 17 two-port 64x64 macros, the fold muxes, the
credit logic and an AHB-Lite register slave on its own 500 MHz clock.

![the routed 850 MHz top of run R049 (release 1.5): macro column west, logic column, eight tiles east](doc/images/vfa_top.png)

The picture of run R049 is drawn by `make eco-pictures`
(`build/top_fabric_reset/pnr/eco_top.png`) and reduced to two thirds and 64
colours (ImageMagick's `convert -resize 66.667% -colors 64`).
`doc/images/vfa_top_eco_cells.png` shows the cells of both ECOs (releases 1.2
and 1.5) in green, in the part of the die from x = 35 to 85 um and y = 190 to
330 um, with three buffer macros at the left and tiles 0 to 2 at the right:
the AHB cells, the synchronizers and the held fabric reset at the top, the
IDLE register and its cone at the bottom (`eco_cells.png` of the same run,
reduced the same way).

![the routed 950 MHz top of run R049 (release 1.5): the same floorplan, with the 950 MHz tiles](doc/images/vfa_top_950.png)

The 950 MHz top and tile of run R049 are drawn by `make grade-pictures`
(`build/top_950_fabric_reset/pnr/top_950.png` and
`build/top_950/pnr/tile_950.png`) and reduced the same way; the tile is
`doc/images/vfa_tile_950.png`.

**Status.** Release 1.5 is built from commit f2d53d8. In run R049 a clean
checkout of that commit rebuilt both grades with `make signoff`: the 850 MHz
tile, release 1.1's top, the ECOs on it (releases 1.2 and 1.5), and the
950 MHz tile and top with release 1.5's ECO on it. `vfa_tile`, `vfa_top`
(the ECOs' start), `vfa_top_eco`, `vfa_tile_950` and `vfa_top_950` passed
sign-off (SIGNOFF PASS), and `signoff run --release` then passed on
`vfa_tile`, `vfa_top_eco`, `vfa_tile_950` and `vfa_top_950` in the same
checkout. `make signoff` did not run to its end: its formal self-test
expected one fault of the crossing proof to fail on the handshake's rule,
where release 1.5's new proof step now fails first, and the run was stopped
there. The steps after it (the own checks on both grades' tops with the
judged flat runs, both hand-offs, the views comparison) were run by hand in
the same checkout and passed, except the comparison of the views with flat
timing, which fails on one group, the 950 MHz tile's `fold_out_act` at FF
hold, as in 1.4 (open items). Commit fbefc3c corrects the self-test's
expectation, and 48fbe91 gives the crossing proofs 1200 s; neither is read
by sign-off, and CI passed on fbefc3c with the whole self-test (open items).
1.5 holds a fabric reset for the `clk` side until that side has been seen in
reset, so that the `clk`-side copy of CTRL takes the reset also when `clk`
was stopped or had not started, as an ECO on the routed tops of both grades;
it writes the hand-off constraints so that they stand alone, adds the tile's
views to the 850 MHz hand-off, and closes sixteen points of the interface
(release notes, "Release 1.5"). The tiles are 1.4's. Release 1.4 is built
from commit 3fee201 (run R047), 1.3 from 64955b8 (R042), 1.2 from b2455c4
(R039), 1.1 from 3548148 (R037) and 1.0 from 046472c (R027). The release
notes are `doc/release.rst`, and the runs' records
`runs/r049_release_1_5.rst`, `runs/r048_fabric_reset.rst`,
`runs/r047_release_1_4.rst`, `runs/r046_views_probe.rst`,
`runs/r045_release_1_4.rst`, `runs/r044_views_and_grade.rst`,
`runs/r043_flat_measure.rst`, `runs/r042_release_1_3.rst`,
`runs/r040_grade_950.rst`, `runs/r039_release_1_2.rst`,
`runs/r037_release_1_1.rst` and `runs/r027_release_1_0.rst`. The RTL was
frozen at ac7489a; since then four changes were made, each with its reason
and test (a lone subnormal partial of a reduction is flushed under CTRL.FZ,
the FLAGS and CTRL handshakes wait eight `hclk` edges after a fabric reset,
in 1.1 the six FLAGS bits take `clk` without a clock gate, and in 1.5 the
fabric reset is held for the `clk` side). `rtl/` is locked as at 1.1 and
`tb/` as at 1.0; 1.2's change to both is the patches in `eco/`, 1.3's bench
offset one more patch in `grade_950/`, both locked as released, and 1.5's
change the patches in `fabric_reset/`. Open items are listed at the end.

## Targets and measured results

| target | specification | 850 MHz grade | run | 950 MHz grade | run |
|---|---|---|---|---|---|
| core clock | 1176 ps (850 MHz) and 1052 ps (950.6 MHz), 35 ps setup and 8 ps hold uncertainty | 1176 ps | R049 | 1052 ps | R049 |
| setup at SS with OCV | met; the 950 MHz grade's goal at least +10 ps a level | tile +52.6 ps, top +36.2 ps | R049 | tile +24.0 ps, top +19.3 ps | R049 |
| hold at FF (and SS) | met; the 950 MHz grade's goal at least +5 ps | tile +9.1 ps, top +10.7 ps (+28.1 ps at SS) | R049 | tile +6.7 ps (+20.7), top +10.8 ps (+23.5) | R049 |
| fabric clock | 2000 ps, 60 ps uncertainty | met (within the top's slack) | R049 | met | R049 |
| port budgets | issue 530, credit 470, writeback 590, AHB 900 ps, in both grades | met at SS and FF | R049 | met at SS and FF | R049 |
| clock crossings | bounded by the faster period | 1176 ps, met | R049 | 1052 ps, met | R049 |
| port skew | within 5% of the period; 1.3's goal 47.6 ps at 1052 ps | 49.95 ps (window 58.8 ps) | R049 | 36.4 ps (window 52.6 ps) | R049 |
| sustained rate | 1.0 add a cycle | 1.0 on the RTL and on the routed netlists | R049 | the same, at 1052 ps | R049 |
| element-wise latency | at most 8 | 5 on the RTL and on the routed netlists | R049 | the same | R049 |
| horizontal FP64 / FP32 / FP16 / BF16 / FP8 | 16 / 20 / 24 / 24 / 28 | 13 / 17 / 21 / 21 / 25, RTL and netlists | R049 | the same | R049 |
| flat, top registers into tiles (setup SS / hold SS / hold FF) | 950 MHz: setup at least +10 ps, hold at least +5 ps; 850 MHz: met, figures against +10 / +5 | +43.5 / +37.5 / +92.2 ps | R049 | +34.2 / +95.3 / +90.7 ps | R049 |
| flat, tiles into top registers | as above | +262.4 / +144.3 / +72.4 ps | R049 | +144.5 / +147.2 / +65.8 ps | R049 |
| flat, fold loop (tile into tile), every lane pair | as above | +203.5 / +400.2 / +183.8 ps | R049 | +112.4 / +386.4 / +178.8 ps | R049 |
| flat, input ports into tiles (port budgets) | as above | +15.8 / +122.1 / +38.2 ps | R049 | +26.8 / +127.0 / +45.9 ps | R049 |
| flat, tiles to output ports (port budgets) | as above | +11.4 / +112.3 / +67.5 ps | R049 | +11.2 / +88.2 / +61.3 ps | R049 |
| flat, hold inside each tile at FF | as above | +9.1 ps | R049 | +6.7 ps | R049 |
| flat port reference | the mean arrival of the top's own registers | `u_seq.lane_src[12]`, 8.1 ps after it at SS | R049 | the same register, 7.4 ps after it | R049 |
| views against flat, each tile pin group and top port group | views at most 2 ps better than flat (SS setup, FF hold) | all 56 groups met | R049 | 55 of 56 met; the tile's `fold_out_act` misses (open items) | R049 |
| hand-off constraints read as an integrator reads them | the port budgets as the levels were closed to them | both levels, both modes: the project's constraints as the flow reads them, to 0.01 ps in functional mode | R049 | the same | R049 |
| skew across all tiles | 100 ps | 6.4 ps (SS), 6.9 ps (FF); fold-loop registers 15.9 / 12.4 ps | R049 | 4.9 / 7.1 ps; fold-loop registers 13.2 / 12.6 ps | R049 |
| tile aspect | 4:1 (3.95 to 4.05) | 4.00 (122.04 x 30.51 um) | R049 | the same outline | R049 |
| die area (outline goals) | tile 3,705 to 3,742 um2, top 62,940 to 63,575 um2 | 3,723.4 um2, 63,258.1 um2 | R049 | the same | R049 |
| tile utilization, routed | 58%; 1.3's goal at most 58.5% | 58.30% (sign-off's figure) | R049 | 58.30% | R049 |
| tile routing | M1 to M5 | M1 to M5, M5 straps | R049 | the same | R049 |
| top aspect | 1.7 (1.65 to 1.75) | 1.704 (192.67 x 328.32 um) | R049 | the same | R049 |
| top channels between tiles | at most 10 um | 8.37 um | R011 | the same | R049 |
| top routing | signals to M7, power M8 and M9 | as specified | R049 | as specified | R049 |
| static IR drop | tile 1%, top 2% of 3% | tile 0.17%, top 1.68% (the worse rail) | R049 | tile 0.20%, top 1.87% | R049 |
| power, sign-off's figure (typical corner) | 1.3's goals: tile 5.497 mW, top 175.43 mW (15% over 1.2) | tile 4.780 mW, top 152.548 mW | R049 | tile 5.471 mW, top 168.455 mW | R049 |
| SLVT share | at most 28% a level | 0%, 0% | R049 | tile 5.7%, top 3.0% | R049 |
| top hold cells | 1.3's bound 1,000 | 819 | R049 | 821 | R049 |
| scan chains | at most 600, each tile alone | tile 398 to 399 (4 chains); top 394 to 396 on clk (8), 48 on hclk | R049 | the same | R049 |
| placed cells, all levels | about 197,000 | 141,308 (8 x 15,637 + 16,212), 28% under | R049 | 141,374 (8 x 15,637 + 16,278) | R049 |
| release 1.2's and 1.5's ECOs on 1.1's top | no start cell moved, at most 150 cells added, 1.1's timing targets, port skew at most 50.5 ps, power at most 153.0 mW | 0 moved, 109 added (1.5: 78), 37 removed (1.5: 36); +36.2 / +10.7 ps; 49.95 ps; 152.548 mW | R049 | | |
| release 1.5's ECO on the 950 MHz top | no start cell moved; the grade's goals | | | 0 moved, 78 added, 36 removed; +19.3 / +10.8 ps; 36.4 ps; 168.455 mW | R049 |

Figures come from the runs in `runs/`, each of which names its commit. Paths
through the buffer macros rest on the macro's typical-only timing view and are
estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, as at release 1.1; `rtl/models/` the macro's simulation model |
| `tb/` | the self-checking top-level testbench, as at release 1.0 |
| `eco/` | release 1.2's change to the RTL and the testbench, as patches that make applies to copies in `build/eco/src` |
| `fabric_reset/` | release 1.5's change to the RTL and the testbench (the fabric reset held for the `clk` side), as patches applied after release 1.2's |
| `grade_950/` | the 950 MHz grade's testbench patch (`hclk`'s start offset as a plusarg) and its make include |
| `designs/` | the design descriptions of the tile, of release 1.2's top and of the 950 MHz levels |
| `model/`, `tests/` | the Python reference model, its self-tests, the vector generator and vectors (`tests/cases/`), the reset and scan checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, pins, power grid, scan, placement, clock tree and routing scripts by level, the ECOs (`flow/eco/`), the 950 MHz grade (`flow/tile_950/`, `flow/top_950/`) and the hand-off constraints (`flow/common/handoff_sdc.tcl`) |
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
| `make signoff` | every level of both grades to GDS, the full sign-off runs (the 850 MHz tile, 1.1's top, the ECO's top, the 950 MHz tile and top) and the own checks on both grades' tops |
| `make eco` | release 1.2's ECO on 1.1's routed top: the patched RTL's synthesis, the changed cones, edits, placement, clocks, scan, repair, routes, fill and GDS in `build/top_eco/` |
| `make fabric-reset-eco` | release 1.5's ECO on the routed tops of both grades, the 1.2 ECO's and the 950 MHz grade's: the same steps from the RTL with both patches, in `build/top_fabric_reset/` and `build/top_950_fabric_reset/`, which are the released tops |
| `make fabric-reset-late`, `fabric-reset-selftest` | the bench's `reset_fabric` run with every flop of the top starting at 1, and on release 1.2's RTL, where it must fail |
| `make eco-signoff`, `make eco-checks` | the ECO's top: its full sign-off run, and the own checks (reset check on the patched RTL, routed scan shift, latency, flat timing, floorplan, inputs, bumps) |
| `make handoff` | the 850 MHz hand-off in `build/handoff/`: the released top's and the tile's GDS, LEF, Liberty at three corners, netlists, SPEF and constraints that stand alone, described in the integration notes; `make handoff-start` writes release 1.1's into `build/handoff_start/` |
| `make handoff-sdc-check`, `handoff-sdc-selftest` | both grades' hand-off constraints read as an integrator reads them, against the project's constraints as the flow reads them, port group by port group at SS and FF; the self-test fails on a copied constraint file |
| `make tile-950`, `make top-950` | the 950 MHz grade from 1.2's routed tile and top: threshold flavours by slack, the clock trees, the `hclk` root and routed repair, fill and GDS in `build/tile_950/` and `build/top_950/` |
| `make tile-950-signoff`, `make top-950-signoff`, `make grade-checks` | the 950 MHz levels' full sign-off runs, and the own checks on the 950 MHz top (as `eco-checks`, at 1052 ps) |
| `make handoff-950` | the 950 MHz grade's hand-off views of both levels in `build/handoff_950/` |
| `make grade-clock-report`, `make grade-port-slacks`, `make grade-pictures` | `top-clock-report`, `top-port-slacks` and pictures of the 950 MHz top and tile |
| `make eco-clock-report`, `make eco-port-slacks` | `top-clock-report` and `top-port-slacks` on the ECO's top |
| `make flat` | flat timing of every path across the levels by class, the reference registers, the size and Vt checks; `make flat-views` times the same classes by the tile's views |
| `make views-compare` | each tile pin group and top port group by views against flat, both grades, with `make views-compare-selftest`; `make views-writer` writes the 950 MHz tile's view with and without the derates and compares them |
| `make latency` | the testbench's latencies and rate on the RTL and on the routed netlists of both levels, against the plan and the bounds |
| `make formal` | the FLAGS responder proof and the crossing proof of both clock domains and resets, with `make formal-selftest` |
| `make top-clock-report` | the routed top's clock schedule at SS and FF: register groups against the mean arrival, macro and tile clock pins, hold cells by path start and those ending at scan inputs |
| `make top-port-slacks` | the worst setup slack at SS and hold slack at FF of each interface of the top, from its full sign-off run |
| `make size-units` | cells and area by unit, from a synthesis with the units kept whole |
| `make inputs` | every cell, macro and tile input driven, on the routed levels (`INPUTS_STAGE=2_place` for the placed ones), and its self-test as `make inputs-selftest` |
| `make bumps-check` | the bump table in the top's sign-off configuration against `flow/top/bumps.py` on the routed top (`BUMPS_DEF` for another DEF), and its self-test as `make bumps-check-selftest` |

## Open items

* `make signoff` of the release run R049 stopped at the formal self-test:
  one fault of the crossing proof (the fabric reset taken unsynchronized)
  now fails first on the proof's new step that the `clk` side stays in reset
  while the reset is held, and the self-test still expected the handshake's
  rule. The steps after it were run by hand in the same checkout. fbefc3c
  expects the new step; the self-test was not run again in R049's checkout.
* `make eco-port-slacks` ends with a failure in R049: after release 1.5's ECO
  no AHB input starts the worst setup path of its endpoint in the 850 MHz
  top's sign-off tables (the hclk registers' worst paths now start at
  registers), so the AHB input group has no setup figure there; its hold
  figure is +10.7 ps. The endpoints themselves pass.
* The placed design is 28% under the 197,000 cells of the estimate (141,308
  at 850 MHz and 141,374 at 950 MHz, R049). `CVT_WIDTH` is at 64, its largest value, and no logic is added to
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
* The top holds 819 hold cells (R049; 1.1 had 823, and release 1.5's ECO
  removed four with the old cones it replaced; 1.0 had 1,859), and the
  950 MHz top 821 (R049). 111 of them (113 at 950 MHz) reach
  scan inputs, on shift paths that join two leaves of the clock tree or start
  at a `scan_in` port; no shift path within a leaf has one. Most of the rest
  sit on the issue inputs, whose hold budget is 0 ps at the mean arrival
  (predicate and field inputs, and the operand inputs of lanes 0 and 1, whose
  macros are the latest of the column).
* The top's registers are clocked on purpose around the mean arrival: the
  operand slices of the issue stage ahead of it (listed under
  `[[timing.offset]]`), the others after the tiles (plan, "Clocking").
* Port skew is 49.95 ps (R049; 1.1: 50.0 ps) against sign-off's 58.8 ps
  window, for the registers not listed under `[[timing.offset]]`: a miss of
  release 1.1's own target of 40 ps, which 1.2 leaves as it stands. The 1,024 issue registers, ahead of the mean on purpose,
  draw the mean ahead, so the others lag it by about 40 ps at SS. Three
  attempts (a tighter tree skew bound, the issue registers 15 ps less ahead,
  larger leaves for the port registers) gave 53.8, 46.9 and 60.0 ps (the
  first and last read by a script, the second by sign-off); the second cost
  117 hold cells (runs R030, R032, R033).
  The 950 MHz top reads 36.4 ps against its 52.6 ps window and its goal of
  47.6 ps (R049): with the tree in SLVT, the issue registers lead by less.
* The top's power is 152.548 mW in sign-off's figure (R049; 1.1: 152.541
  mW), within 1.2's bound of 153.0 mW; 1.1's equal to 1.0's within 0.001 mW
  was a miss of 1.1's target of a lower figure: the 1,036 hold
  cells removed carried little of the workload's activity, and the top's own
  cells draw 8.25 mW of the total, the same as in 1.0 (runs R034 to R036).
* `hclk`'s insertion delay is 175 ps at SS (1.0: 94 ps), since its tree also
  reaches the first stage of `rst_n`'s synchronizer beside the `rst_n` pin.
  The 950 MHz top moves the tree's root beside the `hclk` port (87 ps); the
  850 MHz grade keeps its tree as released.
* STATUS.IDLE is seen by the testbench only at `hclk` edges with a STATUS
  read, since the bench may not reach inside the top; the RTL patch's
  assertion covers every `clk` edge. Six hand-made mutants that leave one
  redundant source out of IDLE (`seq_active` or one accumulate bit) change no
  port, and no proof shows them redundant. From release 1.3 the FLAGS and
  crossing proofs read the patched slave; they check what a STATUS read
  returns for IDLE, not what IDLE means (verification plan, "Not covered").
* Views against flat timing (`make views-compare`, R049 as R047): one pin group
  reads more than 2 ps kinder by views than flat, and the comparison fails on
  it: the 950 MHz tile's `fold_out_act` at FF hold, by 3.65 ps, traced to the
  launching tile's early clock-to-output arc as the model writer builds it
  (sign-off's parasitics did not change it, R044). The view step keeps delay
  arcs as written, and a change to the tile's views would move the 950 MHz
  top's repair; one attempt was made on it. In R045 four more groups failed
  (the top's `scan_in` at both grades, `iss_rm` and `iss_tag` at 850 MHz, 2.1
  to 5.7 ps); R046 traced them to the early reading of the top's clock nets,
  and from 27e8b09 those take the least capacitance as the data nets do
  (`runs/r046_views_probe.rst`). The top's input groups then read 2 to 27 ps
  harsher than before by views (the issue fields most), pessimism that the
  hand-off views carry. Paths held by the crossing bounds (`ahb_hresetn` and
  `rst_n` into the other clock's synchronizer) are not in any view and are
  left out of the comparison.
* The top's hand-off views are pessimistic at the output ports: timed by them
  with the port budgets, the output groups read 12 to 42 ps harsher than flat
  at SS setup, and `wb_flags` reads -10.3 ps (950 MHz) and -11.0 ps (850
  MHz) and `wb_be` -13.2 ps (950 MHz), where flat timing reads +11.2, +11.4
  and +22.7 ps (R047). Each clock-to-output arc carries the whole insertion
  delay under the integrating level's late derate, with no credit for the
  clock path that the launching register shares with the port delays'
  reference register; that cause is reasoned, not split path by path. An
  integrator who times these outputs by the views sees them fail, and flat
  timing is the judge (integration notes).
* The flat check and the comparison run in the router's timer, which takes a
  port delay's reference register at its early arrival for an output's setup
  check, with the common clock path credited; sign-off's timer takes its late
  arrival. Output ports read about 36 ps kinder at SS by sign-off (a tile's
  flags to `wb_flags[2]`: +35.7 ps by sign-off, -0.3 ps by the same views in
  the router's timer, R044). The flat judge is the stricter of the two.
* The views' hold checks time the early data paths on the wires' least
  capacitance, below sign-off's extraction on 99.4% of nets, since the
  router's extraction reads data wires about 10% above it. That is pessimism
  beyond the derates, and the model writer, which the plan took to set every
  derate aside, was found to apply them to the checks and not to the delay
  arcs (R043). The hand-off views of the top from 1.1 to 1.3 were written
  without the top's wires; 1.4's replace them.
* 950 MHz grade: the thinnest figures are the flat path from a tile's flags to
  `wb_flags[1]` (+11.2 ps against +10), hold inside each tile (+6.7 ps at FF,
  flat and by sign-off, against +5) and the tile's power (5.471 mW of 5.497).
  The tile's last swap round against the top's arrivals left 11 endpoints at
  -5.5 ps against those harder delays, every cell on them already SLVT; by
  the tile's own budgets they pass.
* 950 MHz grade: the routed top's repair on extracted wires keeps or undoes
  whole rounds by its own rules, so a changed start can end elsewhere
  (R040: +15.4 ps in the flow; R044: +3.8 ps with the first new views, before
  the tile's swaps).
* 950 MHz grade: the testbench starts `hclk` 371 ps late in every run, and no
  run sweeps the offset; a chip that takes the grade needs the kit's SLVT
  views.
* A fabric reset one `hclk` edge after a CTRL or FLAGS handshake starts
  resets the held data with the request, while the `clk` side may still take
  the request within two of its edges, so a data bit whose path is enough
  longer than the request's could be caught changing: a copy of the old
  value mixed with 0 for a cycle, or part of a FLAGS clear. This predates
  release 1.5, whose review found it (design review, W4); it was worked by
  hand, not simulated, and is not mended.
* The routed netlists are proved equal to the RTL only by sign-off's own
  equivalence check; `make tile-equiv` proves the placed tile.
* What the testbench does not cover is listed in the verification plan
  ("Not covered").
* `vfa_top.sv` repeats its tile and macro instance blocks where generate
  loops would do. The RTL freeze and the lock keep them.
