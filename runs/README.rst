Runs
====

One row for each run that decided something. Slack figures are at SS with 5%
derates and the specification's uncertainty, in ps. Hold is at the corner
named. Area is standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - R001
     - 82ba5ce
     - tile, top
     - synthesis
     - -13 (tile, before repair)
     - -41
     - \-
     - \-
     - \-
     - 1741 (tile), 5139 (top)
     - r001_synthesis.rst
   * - R002
     - 82ba5ce
     - tile
     - global placement
     - +83.6
     - 0
     - +19.8 (SS, ideal clock)
     - \-
     - \-
     - 1950
     - r002_tile_place.rst
   * - R004
     - 8971ece
     - top
     - RTL: bench through sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r004_bench.rst
   * - R005
     - 8971ece
     - top
     - RTL: coverage and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r005_mutants.rst
   * - R006
     - 1e38bd2, with 2220 sites and flat layer adjustments
     - tile
     - sign-off, run 1
     - +35.7
     - 0
     - +9.5 (FF)
     - 289 edges (67 after repair)
     - 0
     - \-
     - r006_tile_route.rst
   * - R007
     - 1e38bd2
     - tile
     - sign-off, run 3
     - +37.9
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 2035
     - r006_tile_route.rst
   * - R008
     - 88d90ec
     - tile
     - sign-off: SIGNOFF PASS
     - +37.9
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 2022
     - r008_tile_signoff.rst
   * - R009
     - 65b4d55
     - top
     - sign-off: 6 checks failed
     - +35.9
     - 0
     - +9.2 (FF)
     - 0
     - 1,192
     - 2754
     - r009_top_route.rst
   * - R010
     - 65b4d55
     - top
     - sign-off: record only failed
     - +35.9
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 2754
     - r009_top_route.rst
   * - R011
     - 92ef05b
     - both, flat
     - own checks: flat timing, size, scan, reset
     - +169.5 (fold loop)
     - 0
     - +161.1 (FF, fold loop)
     - \-
     - \-
     - \-
     - r011_own_checks.rst
   * - R012
     - 636d16e
     - top
     - sign-off: SIGNOFF PASS
     - +35.9
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 2754
     - r012_top_signoff.rst
   * - R013
     - fb2d9b2
     - top
     - RTL: second review's cases, input check
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r013_review2.rst
   * - R014
     - f39ff40
     - tile, top
     - make signoff from a clean checkout: SIGNOFF PASS on both
     - +35.9 (top), +37.9 (tile)
     - 0
     - +9.2 (FF, top), +9.0 (FF, tile)
     - 0
     - 0
     - 2783 (top), 2022 (tile)
     - r014_clean_signoff.rst
   * - R015
     - dbf45d8
     - tile, top
     - make signoff and make handoff from a clean checkout: SIGNOFF PASS on both
     - +35.9 (top), +37.9 (tile)
     - 0
     - +9.2 (FF, top), +9.0 (FF, tile)
     - 0
     - 0
     - 2783 (top), 2022 (tile)
     - r015_final_clean.rst
   * - R016
     - 5ecb2c8
     - tile, top
     - sign-off level by level from an empty build: tile SIGNOFF PASS, top all checks but levels and record
     - +44.6 (top), +37.9 (tile)
     - 0
     - +6.5 (FF, top), +9.0 (FF, tile)
     - 0
     - 0
     - 2785 (top)
     - r016_clock_schedule.rst
   * - R017
     - 5ecb2c8 and the flow changes of the record
     - top
     - routed; sign-off slack: issue registers ahead, others 4 branch buffers late
     - -21.4
     - -31.5
     - +8.8 (FF)
     - 0
     - \-
     - \-
     - r016_clock_schedule.rst
   * - R018
     - as R017
     - top
     - routed; hold with delay cells
     - -23.9 (route stage)
     - \-
     - \-
     - 0
     - \-
     - 2683
     - r016_clock_schedule.rst
   * - R019
     - as R017
     - top
     - routed; sign-off slack, chains by clock group
     - -9.0
     - -15.7
     - +2.3 (FF)
     - 0
     - \-
     - 2678
     - r016_clock_schedule.rst
   * - R020
     - as R017
     - top
     - routed; sign-off slack, lag of two branch buffers
     - +3.0
     - 0
     - -7.3 (SS)
     - 0
     - \-
     - \-
     - r016_clock_schedule.rst
   * - R021
     - as R017
     - top
     - routed; sign-off slack, 60 ps advance
     - -10.3
     - -10.3
     - \-
     - 0
     - \-
     - \-
     - r016_clock_schedule.rst
   * - R022
     - f8355fb
     - top
     - routed; every sign-off check without the bench, DRC and LVS
     - +25.4
     - 0
     - +8.8 (FF)
     - 0
     - \-
     - 2388
     - r016_clock_schedule.rst
   * - R023
     - 2ada315
     - tile, top
     - sign-off level by level, figures recorded: SIGNOFF PASS on both
     - +24.9 (top), +52.6 (tile)
     - 0
     - +8.8 (FF, top), +9.1 (FF, tile)
     - 0
     - 0
     - 2370 (top), 2026 (tile)
     - r024_release.rst
   * - R024
     - 2e1fbc3
     - tile, top
     - make signoff from a clean checkout: tile SIGNOFF PASS, top all checks but record
     - +11.5 (top), +52.6 (tile)
     - 0
     - +8.6 (FF, top), +9.1 (FF, tile)
     - 0
     - 0
     - 2471 (top), 2026 (tile)
     - r024_release.rst
   * - R025
     - 34461a4
     - top
     - relaid in R024's checkout with the final lag, figures recorded: SIGNOFF PASS; own checks
     - +14.8
     - 0
     - +4.3 (FF), +3.5 (SS)
     - 0
     - 0
     - 2370
     - r024_release.rst
   * - R026
     - 3696421
     - tile, top
     - signoff run --release on R025's layout: SIGNOFF PASS on both
     - +14.8 (top), +52.6 (tile)
     - 0
     - +4.3 (FF, top), +9.1 (FF, tile)
     - 0
     - 0
     - 2370 (top), 2026 (tile)
     - r024_release.rst
   * - R027
     - 046472c
     - tile, top
     - release 1.0: make signoff from a clean checkout, SIGNOFF PASS on both; signoff run --release on both; make handoff
     - +14.8 (top), +52.6 (tile)
     - 0
     - +4.3 (FF, top), +3.5 (SS, top), +9.1 (FF, tile)
     - 0
     - 0
     - 2370 (top), 2026 (tile)
     - r027_release_1_0.rst
   * - R028
     - on R027's netlist
     - top
     - predicate macro led by 70 ps; chains stitched again by clock leaf; sign-off slack and clocks
     - +16.2
     - 0
     - +7.2 (FF), +8.1 (SS)
     - \-
     - \-
     - \-
     - r028_release_1_1.rst
   * - R029
     - f7666f0's RTL
     - top
     - and the FLAGS responder without a clock gate, hold margin 7 ps; sign-off slack
     - +33.9
     - 0
     - +7.7 (FF), +17.8 (SS)
     - \-
     - \-
     - \-
     - r028_release_1_1.rst
   * - R030
     - f7666f0's RTL
     - top
     - and macro branch repeaters every 64 um, tree skew bound 20 ps; sign-off slack
     - +30.8
     - 0
     - +7.6 (FF), +19.5 (SS)
     - \-
     - \-
     - \-
     - r028_release_1_1.rst
   * - R031
     - f7666f0's RTL
     - top
     - and hold margin 9 ps; sign-off slack
     - -13.6
     - -13.6
     - +9.9 (FF), +21.6 (SS)
     - \-
     - \-
     - \-
     - r028_release_1_1.rst
   * - R032
     - f7666f0's RTL
     - top
     - R030 with the issue registers 45 ps ahead; clock schedule only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r028_release_1_1.rst
   * - R033
     - f7666f0's RTL
     - top
     - R031 with the port registers' leaves sized up; clock schedule only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r028_release_1_1.rst
   * - R034
     - f7666f0's RTL
     - top
     - R031 and the rst_n synchronizer beside its port; sign-off slack, clocks, power
     - +33.9
     - 0
     - +9.1 (FF), +30.4 (SS)
     - \-
     - \-
     - 2320
     - r028_release_1_1.rst
   * - R035
     - f7666f0's RTL
     - top
     - R034 and power recovery at the tree stage (no change); sign-off slack, power
     - +30.8
     - 0
     - +9.6 (FF)
     - \-
     - \-
     - 2318
     - r028_release_1_1.rst
   * - R036
     - a8196b9
     - top
     - R034 and the nearest flop next within a leaf; full sign-off with --record, all checks but levels (tile run of R027)
     - +36.1
     - 0
     - +12.5 (FF), +28.1 (SS)
     - 0
     - 0
     - 2302
     - r028_release_1_1.rst
   * - R037
     - 3548148
     - tile, top
     - release 1.1: make signoff from a clean checkout, SIGNOFF PASS on both; signoff run --release on both; make handoff
     - +36.1 (top), +52.6 (tile)
     - 0
     - +12.5 (FF, top), +28.1 (SS, top), +9.1 (FF, tile)
     - 0
     - 0
     - 2302 (top), 2026 (tile)
     - r037_release_1_1.rst
   * - R038
     - 1785900
     - top (ECO)
     - release 1.2's ECO on 1.1's routed top in the working tree: the ECO stages, partial and full sign-off of vfa_top_eco with --record, SIGNOFF PASS; a clean make signoff of the flow; the testbench patch on 1.1's RTL and three faulty designs
     - +36.2
     - 0
     - +12.5 (FF), +28.1 (SS)
     - 0
     - 0
     - 2305
     - r038_eco.rst
   * - R039
     - b2455c4
     - tile, top, top (ECO)
     - release 1.2: make signoff from a clean checkout, SIGNOFF PASS on vfa_tile, vfa_top (the start, R037's figures) and vfa_top_eco; signoff run --release on vfa_tile and vfa_top_eco; make handoff (1.1's views from the start equal R037's)
     - +36.2 (top), +52.6 (tile)
     - 0
     - +12.5 (FF, top), +28.1 (SS, top), +9.1 (FF, tile)
     - 0
     - 0
     - 2305 (top), 2026 (tile)
     - r039_release_1_2.rst
   * - R040
     - b357083
     - tile (950), top (950)
     - the 950 MHz grade in the working tree, from 1.2's routed tile and top: flavours by slack, both clock trees in SLVT, the hclk root beside its port, routed repair; full sign-off of vfa_tile_950 and vfa_top_950 with --record, SIGNOFF PASS on both; make grade-checks; a tile budget of 300 ps for the control inputs tried and not kept
     - +19.5 (top), +23.9 (tile)
     - 0
     - +10.8 (FF, top), +23.4 (SS, top), +6.7 (FF, tile)
     - 0
     - 0
     - 2307 (top), 2026 (tile)
     - r040_grade_950.rst
   * - R041
     - e3a3989
     - all five
     - a release try from a clean checkout: make signoff passed vfa_tile, vfa_top and vfa_top_eco, then vfa_tile_950's run found no patched sources (its make target lacked them) and failed its design, bench and simulation checks; stopped, the target fixed in 64955b8
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r042_release_1_3.rst
   * - R042
     - 64955b8
     - tile, top, top (ECO), tile (950), top (950)
     - release 1.3: make signoff from a clean checkout, SIGNOFF PASS on all five levels and every own check; signoff run --release on vfa_tile, vfa_top_eco, vfa_tile_950 and vfa_top_950; make handoff, handoff-start (R039's checksums) and handoff-950 (R040's)
     - +19.5 (top 950), +23.9 (tile 950), +36.2 (top 850), +52.6 (tile 850)
     - 0
     - +10.8 (FF, top 950), +6.7 (FF, tile 950), +12.5 (FF, top 850), +9.1 (FF, tile 850)
     - 0
     - 0
     - 2307 (top 950), 2026 (tiles), 2305 (top 850)
     - r042_release_1_3.rst
   * - R043
     - 148293b
     - tile, top (ECO), tile (950), top (950)
     - R042's layouts timed flat by class and by views, the views against flat by pin group, the model writer with and without derates; nothing changed
     - -0.1 (flat, control into u_tile_7, 950); +43.5 (flat, 850)
     - \-
     - +6.7 (FF, inside the tiles, flat, 950), +9.1 (850)
     - \-
     - \-
     - \-
     - r043_flat_measure.rst
   * - R044
     - 538c45f
     - tile (950), top (950)
     - the views with on-chip variation, the 950 MHz tile's swaps against the top's flat arrivals, the top rebuilt with a last swap round; sign-off runs recorded; every class flat met at 950 MHz
     - +19.5 (top 950), +24.0 (tile 950); flat +11.2 (tile to wb_flags[1])
     - 0
     - +10.8 (FF, top 950), +6.7 (FF, tile 950)
     - 0
     - 0
     - 2317 (top 950), 2026 (tile 950)
     - r044_views_and_grade.rst
   * - R045
     - 6085cf2
     - tile, top, top (ECO), tile (950), top (950)
     - release 1.4, first release run (R047 is the run of record): make signoff from a clean checkout, SIGNOFF PASS on all five levels and every own check, the judged flat runs of both grades included; the views comparison fails its five listed groups (the 850 MHz one run by hand after make signoff stopped at the 950 MHz one); signoff run --release on vfa_tile, vfa_top_eco, vfa_tile_950 and vfa_top_950; make handoff, handoff-start (R039's GDS and netlists) and handoff-950
     - +19.5 (top 950), +24.0 (tile 950), +36.2 (top 850), +52.6 (tile 850); flat +11.2 (950), +11.4 (850)
     - 0
     - +10.8 (FF, top 950), +6.7 (FF, tile 950), +12.5 (FF, top 850), +9.1 (FF, tile 850)
     - 0
     - 0
     - 2317 (top 950), 2026 (tiles), 2305 (top 850)
     - r045_release_1_4.rst
   * - R046
     - f1daeab
     - top (ECO), tile
     - after the release, on R045's build: three early readings of the clock nets in the view step, against the 850 MHz top's view groups that read kinder than flat; the top's clock nets on the least capacitance pass all 56 groups at 850 MHz and all but the tile's fold_out_act at 950 MHz; taken into 27e8b09
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r046_views_probe.rst
   * - R047
     - 3fee201
     - tile, top, top (ECO), tile (950), top (950)
     - release 1.4, the run of record: make signoff from a clean checkout, SIGNOFF PASS on all five levels and every own check, the judged flat runs of both grades included; the views comparison of both grades fails one listed group (the 950 MHz tile's fold_out_act); signoff run --release on vfa_tile, vfa_top_eco, vfa_tile_950 and vfa_top_950; make handoff, handoff-start (R039's GDS and netlists) and handoff-950
     - +19.5 (top 950), +24.0 (tile 950), +36.2 (top 850), +52.6 (tile 850); flat +11.2 (950), +11.4 (850)
     - 0
     - +10.8 (FF, top 950), +6.7 (FF, tile 950), +12.5 (FF, top 850), +9.1 (FF, tile 850)
     - 0
     - 0
     - 2317 (top 950), 2026 (tiles), 2305 (top 850)
     - r047_release_1_4.rst
   * - R048
     - 80d8913 to f2d53d8
     - top (ECO), top (950)
     - release 1.5 in a working tree: the held fabric reset and its ECO on both grades' routed tops; the first version's AND ahead of the reset synchronizer left the crossing +16.8 / +2.2 ps (router's timer), the review's faults W1 and W2 mended; full sign-off of both tops passed but for the bench's fifteen runs, then bench, coverage, mutants and gate-level runs passed with the cases folded into reset_fabric
     - +36.2 (top 850), +19.3 (top 950)
     - 0
     - +10.7 (FF, top 850), +10.8 (FF, top 950)
     - 0
     - 0
     - 2309 (top 850), 2320 (top 950)
     - r048_fabric_reset.rst
   * - R049
     - f2d53d8
     - tile, top, top (ECO), tile (950), top (950)
     - release 1.5, the run of record: make signoff from a clean checkout, SIGNOFF PASS on all five levels, stopped at the formal self-test (a fault's expected property overtaken by the proof's new step, fixed in fbefc3c); the own checks of both grades, the hand-offs, the views comparison (one listed group) and the hand-off constraints check run by hand in the same checkout; signoff run --release on vfa_tile, vfa_top_eco, vfa_tile_950 and vfa_top_950
     - +19.3 (top 950), +24.0 (tile 950), +36.2 (top 850), +52.6 (tile 850); flat +11.2 (950), +11.4 (850)
     - 0
     - +10.8 (FF, top 950), +6.7 (FF, tile 950), +10.7 (FF, top 850), +9.1 (FF, tile 850)
     - 0
     - 0
     - 2320 (top 950), 2026 (tiles), 2309 (top 850)
     - r049_release_1_5.rst
