R047: release 1.4
=================

R047 is the release run of 1.4, at commit 3fee201, in one clean checkout, as
R042 was for 1.3 and R045 for 1.4's first try: an empty build folder, an empty
HOME, and the locked limits beside the checkout. R045, at 6085cf2, passed the
same sign-off and release runs, and its views comparison failed on five
groups; R046 traced four of them to the view step's early reading of the
top's clock nets, which 27e8b09 changes, and 3fee201 makes the comparison run
both grades before its verdict. No step was run by hand in this checkout. The
run's script

1. ran ``make signoff``: the 850 MHz tile, release 1.1's top and the ECO on
   it, the 950 MHz tile and top, each from the RTL to GDS with its full
   sign-off run; the scan checks, the proofs, the own checks on both grades'
   tops (``make eco-checks``, ``make grade-checks``) with the judged flat run
   of each grade; both grades' hand-off views; the views comparison's
   self-test, the model writer's comparison, and the views comparison of
   both grades;
2. ran ``signoff run --release`` on ``vfa_tile`` and ``vfa_top_eco`` once
   ``make signoff`` had signed off the ECO's top, and on ``vfa_tile_950`` and
   ``vfa_top_950`` once it had signed off the 950 MHz top, each pair one after
   the other beside the rest of ``make signoff``;
3. ran ``make handoff``, ``handoff-start`` and ``handoff-950``, the clock
   reports, port slacks and pictures of both tops.

``make signoff`` ended with exit status 2: its last step, ``make
views-compare``, compared both grades and failed on one group of the 950 MHz
grade, the tile's ``fold_out_act``. Every step before it passed.

Sign-off
--------

.. code-block:: text

   14:14  SIGNOFF PASS vfa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   14:38  SIGNOFF PASS vfa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   15:07  SIGNOFF PASS vfa_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   15:29  SIGNOFF PASS vfa_tile_950: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
          figures: ... power_mw=5.4711 period_ns=1.052 setup_slack_ns=0.024025 hold_slack_ns=0.006706 ...
   16:03  SIGNOFF PASS vfa_top_950: 30 passed; not applicable: frozen, antenna, rebuilt, faults
          figures: ... cell_area_um2=2316.8 power_mw=168.45 period_ns=1.052 setup_slack_ns=0.019481
                   hold_slack_ns=0.010808 timed_endpoints=20080 exceptions=11 excepted_endpoints=120

Every level's ``record`` check passed: the 850 MHz levels' figures are
R039's and the 950 MHz levels' R044's, to the last digit, as in R045. The 950 MHz goals:

================================ ==================== ======================
goal                             ``vfa_tile_950``     ``vfa_top_950``
================================ ==================== ======================
setup at SS (at least +10 ps)    +24.0 ps             +19.5 ps
hold at FF / SS (at least +5 ps) +6.7 / +20.7 ps      +10.8 / +23.5 ps
port skew (at most 47.6 ps)                           36.4 ps
power (tile 5.497, top 175.43)   5.471 mW             168.45 mW
utilization (at most 58.5%)      58.30%
IR drop (1%, 2%)                 0.20%                1.87% (VDD), 1.45% (VSS)
================================ ==================== ======================

The size check counts 888 SLVT cells of the tile's 15,637 (5.7%) and 408 of
the top's 16,236 (2.5%), against 28%; all levels hold 8 x 15,637 + 16,236 =
141,332 placed cells (-28.3% against the estimate, not judged). The grade's
clock report counts 825 hold cells at the top (bound 1,000), 113 of them
ending at a scan input. The bench's latencies on the RTL and both routed
netlists are 5 / 13 / 17 / 21 / 21 / 25 at 1.0 add a cycle, with ``clk`` at
1052 ps and ``hclk`` started 371 ps late.

Release runs
------------

.. code-block:: text

   15:25  signoff run signoff/vfa_tile.toml --release      1037 s  SIGNOFF PASS vfa_tile: 28 passed
   15:58  signoff run signoff/vfa_top_eco.toml --release   1987 s  SIGNOFF PASS vfa_top_eco: 31 passed
   16:14  signoff run signoff/vfa_tile_950.toml --release  645 s   SIGNOFF PASS vfa_tile_950: 28 passed
   16:34  signoff run signoff/vfa_top_950.toml --release   1169 s  SIGNOFF PASS vfa_top_950: 30 passed

(end times; each ran beside ``make signoff`` or another release run, each in
an ``--out`` folder of its own.)

Own checks
----------

Both grades' own checks passed, each with its self-test seen to fail on its
bad inputs: scan (41 chains of the top, 4 of each tile, shifted on the routed
netlists), the floorplan, input, bump, reset X and latency checks, the FLAGS
and crossing proofs, and the judged flat run. The flat self-test failed, as
it must, on each break: parasitics from placement, a cut clock net, a missing
clock parasitic, a wrong period, skew, a class under its goal, a reference
moved into a tile, a reference moved to an issue register (+46.3 ps off the
mean, limit 12.1 ps), an SLVT tile and a missing layout.

Flat timing by class
--------------------

Slack in ps, by the flat check at the release commit, on sign-off's netlists
and parasitics of R047 and the constraints as the top's sign-off read them.
"Views, same path" is the worst flat path timed again by the tile's views
that the top's sign-off reads (the new views at 950 MHz, 1.3's clock-only ones
at 850 MHz, whose flows keep them); "views worst" is the class's worst path by
those views. Not judged: the two views columns.

.. code-block:: text

   =====  ==============  ========  ===============================================================================================================  ======  ================  ===========  =========
   Grade  Class           Check     Worst flat path                                                                                                  Flat    Views, same path  Views worst  Endpoints
   =====  ==============  ========  ===============================================================================================================  ======  ================  ===========  =========
   950    top_to_tile     SS setup  u_seq.fold_first[0] -> u_tile_0/fold_in_act[3] -> u_tile_0/opr_act_b[3]                                          +34.2   +33.7             +33.7        1352     
   950    input_to_tile   SS setup  scan_in[0] -> u_tile_0/scan_in[0] -> u_tile_0/s2_unit[0]                                                         +26.8   +26.0             +26.0        128      
   950    tile_to_top     SS setup  u_tile_6/s3_unit[0] -> u_tile_6/res_flags[0] -> u_flags_resp.flags_answer[0]                                     +144.5  +137.5            +137.5       12       
   950    tile_to_output  SS setup  u_tile_6/u_cvt.s3_flags[1] -> u_tile_6/res_flags[1] -> wb_flags[1]                                               +11.2   +6.5              +5.8         548      
   950    tile_to_tile    SS setup  u_tile_3/u_cvt.s3_data[28] -> u_tile_3/fold_out_data[28] -> u_tile_1/fold_in_data[28] -> u_tile_1/opr_b[28]      +112.4  +85.2             +85.2        144      
   950    top_to_tile     SS hold   u_buf_b_2.u_macro/rdata_out[44] -> u_tile_2/op_b[44] -> u_tile_2/opr_b[44]                                       +95.3   +94.5             +94.5        1352     
   950    input_to_tile   SS hold   scan_in[29] -> u_tile_7/scan_in[1] -> u_tile_7/opr_b[47]                                                         +127.0  +127.1            +125.0       128      
   950    tile_to_top     SS hold   u_tile_2/u_add.s3_flags[0] -> u_tile_2/fold_out_flags[0] -> u_seq.reduction_flags[0]                             +147.2  +148.7            +148.7       12       
   950    tile_to_output  SS hold   u_tile_6/s3_wb -> u_tile_6/res_data[20] -> wb_data[404]                                                          +88.2   +89.5             +89.5        548      
   950    tile_to_tile    SS hold   u_tile_2/u_cmp.s3_result_act[0] -> u_tile_2/fold_out_act[0] -> u_tile_0/fold_in_act[0] -> u_tile_0/opr_act_b[0]  +386.4  +383.9            +383.9       144      
   950    top_to_tile     FF hold   u_seq.lane_valid[4] -> u_tile_4/op_valid -> u_tile_4/opr_unit[0]                                                 +90.7   +90.7             +90.7        1352     
   950    input_to_tile   FF hold   scan_in[31] -> u_tile_7/scan_in[3] -> u_tile_7/opr_b[38]                                                         +45.9   +44.7             +44.7        128      
   950    tile_to_top     FF hold   u_tile_2/u_add.s3_flags[0] -> u_tile_2/fold_out_flags[0] -> u_seq.reduction_flags[0]                             +65.8   +66.1             +66.1        12       
   950    tile_to_output  FF hold   u_tile_7/u_cmp.s3_result[45] -> u_tile_7/res_data[45] -> wb_data[493]                                            +61.3   +62.6             +62.5        548      
   950    tile_to_tile    FF hold   u_tile_2/u_add.s3_act[1] -> u_tile_2/fold_out_act[1] -> u_tile_0/fold_in_act[1] -> u_tile_0/opr_act_b[1]         +178.8  +182.5            +182.5       144      
   850    top_to_tile     SS setup  u_seq.lane_fmt[3] -> u_tile_7/op_fmt[3] -> u_tile_7/opr_b[13]                                                    +43.5   +69.2             +64.4        1352     
   850    input_to_tile   SS setup  rst_n -> u_tile_0/rst_n -> u_tile_0/opr_unit[2]                                                                  +15.8   +36.2             +36.2        128      
   850    tile_to_top     SS setup  u_tile_0/u_cvt.s3_flags[2] -> u_tile_0/res_flags[2] -> u_flags_resp.flags_answer[2]                              +262.5  +268.6            +258.3       12       
   850    tile_to_output  SS setup  u_tile_3/u_cmp.s3_valid -> u_tile_3/res_flags[0] -> wb_flags[0]                                                  +11.4   +4.8              +4.8         548      
   850    tile_to_tile    SS setup  u_tile_3/u_cvt.s3_data[30] -> u_tile_3/fold_out_data[30] -> u_tile_1/fold_in_data[30] -> u_tile_1/opr_b[30]      +203.5  +192.2            +192.2       144      
   850    top_to_tile     SS hold   u_buf_b_2.u_macro/rdata_out[48] -> u_tile_2/op_b[48] -> u_tile_2/opr_b[48]                                       +37.5   +58.0             +58.0        1352     
   850    input_to_tile   SS hold   scan_in[31] -> u_tile_7/scan_in[3] -> u_tile_7/opr_b[38]                                                         +122.1  +142.6            +142.6       128      
   850    tile_to_top     SS hold   u_tile_2/s3_unit[2] -> u_tile_2/fold_out_flags[1] -> u_seq.reduction_flags[1]                                    +144.3  +144.7            +144.7       12       
   850    tile_to_output  SS hold   u_tile_0/s3_wb -> u_tile_0/res_data[20] -> wb_data[20]                                                           +112.3  +113.7            +113.7       548      
   850    tile_to_tile    SS hold   u_tile_2/s3_unit[0] -> u_tile_2/fold_out_act[6] -> u_tile_0/fold_in_act[6] -> u_tile_0/opr_act_b[6]              +400.2  +424.2            +423.8       144      
   850    top_to_tile     FF hold   u_seq.lane_valid[4] -> u_tile_4/op_valid -> u_tile_4/opr_unit[0]                                                 +92.2   +103.2            +103.2       1352     
   850    input_to_tile   FF hold   scan_in[31] -> u_tile_7/scan_in[3] -> u_tile_7/opr_b[38]                                                         +38.2   +48.9             +48.9        128      
   850    tile_to_top     FF hold   u_tile_2/u_add.s3_flags[0] -> u_tile_2/fold_out_flags[0] -> u_seq.reduction_flags[0]                             +72.4   +72.7             +72.7        12       
   850    tile_to_output  FF hold   u_tile_7/u_cmp.s3_result[46] -> u_tile_7/res_data[46] -> wb_data[494]                                            +67.5   +69.1             +69.1        548      
   850    tile_to_tile    FF hold   u_tile_2/u_add.s3_act[1] -> u_tile_2/fold_out_act[1] -> u_tile_0/fold_in_act[1] -> u_tile_0/opr_act_b[1]         +183.8  +195.9            +195.9       144      
   =====  ==============  ========  ===============================================================================================================  ======  ================  ===========  =========

Every class met its goal: at 950 MHz +10 ps setup and +5 ps hold, at 850 MHz
met, and every 850 MHz figure is also above +10 / +5. Hold inside each tile at
FF reads +6.7 ps (950 MHz) and +9.1 ps (850 MHz) in all eight tiles, equal to
each tile's sign-off. The ``clk`` reference of the port paths is
``u_seq.lane_src[12]``, 7.4 ps after the mean of the top's 3,157 ``clk``
registers at SS at 950 MHz (limit 11.4 ps) and 8.1 ps at 850 MHz (limit
12.1 ps); the ``hclk`` reference is on the mean. The tiles' mean clock
arrivals spread by 4.9 ps (SS) and 7.1 ps (FF) at 950 MHz and 6.4 / 6.9 ps
at 850 MHz, the fold-loop registers by 13.2 / 12.6 and 15.9 / 12.4 ps.

Before and after
~~~~~~~~~~~~~~~~

The same table before any change (R043, 1.3's layouts and clock-only views)
and at the release (R047, equal to R045's). The 850 MHz layouts and sign-off views did not
change, and their figures are R043's.

.. code-block:: text

   =====  ==============  ========  =========  ==========  =========  ==========
   Grade  Class           Check     R043 flat  R043 views  R047 flat  R047 views
   =====  ==============  ========  =========  ==========  =========  ==========
   950    top_to_tile     SS setup  -0.1       +22.5       +34.2      +33.7
   950    input_to_tile   SS setup  +19.6      +33.0       +26.8      +26.0
   950    tile_to_top     SS setup  +141.5     +135.5      +144.5     +137.5
   950    tile_to_output  SS setup  +8.6       +13.7       +11.2      +6.5
   950    tile_to_tile    SS setup  +107.9     +97.1       +112.4     +85.2
   950    top_to_tile     SS hold   +109.9     +126.2      +95.3      +94.5
   950    input_to_tile   SS hold   +126.1     +141.2      +127.0     +127.1
   950    tile_to_top     SS hold   +152.8     +153.1      +147.2     +148.7
   950    tile_to_output  SS hold   +94.3      +95.6       +88.2      +89.5
   950    tile_to_tile    SS hold   +393.9     +414.0      +386.4     +383.9
   950    top_to_tile     FF hold   +97.2      +106.5      +90.7      +90.7
   950    input_to_tile   FF hold   +43.4      +52.3       +45.9      +44.7
   950    tile_to_top     FF hold   +75.4      +75.8       +65.8      +66.1
   950    tile_to_output  FF hold   +61.4      +62.7       +61.3      +62.6
   950    tile_to_tile    FF hold   +184.1     +193.9      +178.8     +182.5
   850    top_to_tile     SS setup  +43.5      +69.2       +43.5      +69.2
   850    input_to_tile   SS setup  +15.8      +36.2       +15.8      +36.2
   850    tile_to_top     SS setup  +262.5     +268.6      +262.5     +268.6
   850    tile_to_output  SS setup  +11.4      +4.8        +11.4      +4.8
   850    tile_to_tile    SS setup  +203.5     +192.2      +203.5     +192.2
   850    top_to_tile     SS hold   +37.5      +58.0       +37.5      +58.0
   850    input_to_tile   SS hold   +122.1     +142.6      +122.1     +142.6
   850    tile_to_top     SS hold   +144.3     +144.7      +144.3     +144.7
   850    tile_to_output  SS hold   +112.3     +113.7      +112.3     +113.7
   850    tile_to_tile    SS hold   +400.2     +424.2      +400.2     +424.2
   850    top_to_tile     FF hold   +92.2      +103.2      +92.2      +103.2
   850    input_to_tile   FF hold   +38.2      +48.9       +38.2      +48.9
   850    tile_to_top     FF hold   +72.4      +72.7       +72.4      +72.7
   850    tile_to_output  FF hold   +67.5      +69.1       +67.5      +69.1
   850    tile_to_tile    FF hold   +183.8     +195.9      +183.8     +195.9
   =====  ==============  ========  =========  ==========  =========  ==========

At 950 MHz the control into ``u_tile_7``, -0.1 ps flat in R043, now reads
+34.2 ps at ``u_tile_0``'s worst (``u_seq.fold_first[0]``), and the tile to
``wb_flags`` path +11.2 ps (R043 +8.6). Setup into the tiles by the new views
reads within 1 ps of flat on the same paths, where 1.3's views read 13 to 23
ps kinder. The fold loop reads 27 ps harsher by views at SS setup, by the
reading of this record the tile's clock-to-output arc under the top's derate.

The model writer, with and without the derates
----------------------------------------------

``make views-writer`` wrote the 950 MHz tile's SS view twice from the routed
tile in one session, without and with the constraints' derates, and compared
the two by timing group:

.. code-block:: text

   worst setup slack in the session: 108.57 ps without derates, 55.03 ps with
   hold_rising             237 of  237 groups changed, largest change 22.81 ps
   max_clock_tree_path       0 of    1 groups changed, largest change 0.00 ps
   min_clock_tree_path       0 of    1 groups changed, largest change 0.00 ps
   min_pulse_width           1 of    1 groups changed, largest change 21.28 ps
   minimum_period            1 of    1 groups changed, largest change 53.55 ps
   rising_edge               0 of  296 groups changed, largest change 0.00 ps
   setup_rising            237 of  237 groups changed, largest change 59.53 ps

The writer applies the derates to the checks, the minimum period and the pulse
width, and not to the delay arcs (``rising_edge``) or the clock tree paths, as
in R043.

Views against flat, by pin group
--------------------------------

``make views-compare`` inside ``make signoff``: each tile pin group by the
tile's new views on the top's netlist, each top port group by the top's new
hand-off view in a one-cell wrapper, beside flat timing of the same endpoints,
at SS setup and FF hold. Pessimism is flat minus views; a group fails below
-2 ps. Paths held by the crossing bounds (``ahb_hresetn`` and ``rst_n`` into
the other clock's synchronizer, one endpoint each) are left out on both sides.

950 MHz, ``VIEWS FAIL 950 MHz: 1 failures, 56 groups``:

.. code-block:: text

   ===== ============== === ============== ===== ========= ============= ===== ========= =========
   level group          dir ss setup views flat  pessimism ff hold views flat  pessimism verdict
   ===== ============== === ============== ===== ========= ============= ===== ========= =========
   tile  fold_in_act    in  33.7           34.2  0.5       130.6         132.3 1.8       pass
   tile  fold_in_data   in  36.2           36.7  0.5       118.2         117.9 -0.3      pass
   tile  fold_out_act   out 232.8          239.3 6.5       182.5         178.8 -3.7      FAIL
   tile  fold_out_data  out 85.2           112.4 27.2      184.1         182.4 -1.6      pass
   tile  fold_out_flags out 324.7          330.1 5.4       66.1          65.8  -0.2      pass
   tile  op_a           in  537.9          539.5 1.6       124.8         124.8 -0.0      pass
   tile  op_b           in  609.5          611.5 2.0       117.9         118.0 0.1       pass
   tile  op_code        in  43.1           48.5  5.4       111.7         111.5 -0.2      pass
   tile  op_dn          in  120.2          121.4 1.1       116.6         116.8 0.2       pass
   tile  op_dst_fmt     in  47.5           61.1  13.6      124.9         125.0 0.1       pass
   tile  op_fmt         in  34.2           44.7  10.5      111.7         113.3 1.6       pass
   tile  op_fz          in  121.2          122.8 1.6       119.8         119.7 -0.1      pass
   tile  op_pred        in  75.6           83.3  7.7       144.8         144.9 0.1       pass
   tile  op_rm          in  73.2           73.8  0.5       123.7         123.7 -0.1      pass
   tile  op_sat         in  97.8           100.7 2.8       108.4         110.6 2.2       pass
   tile  op_span        in  57.9           62.8  4.8       134.6         134.8 0.2       pass
   tile  op_src         in  96.5           103.2 6.7       108.5         107.1 -1.3      pass
   tile  op_valid       in  408.2          410.1 2.0       90.7          90.7  0.0       pass
   tile  op_wb          in  405.6          405.9 0.4       104.8         104.6 -0.2      pass
   tile  res_data       out 11.9           21.2  9.3       62.5          61.3  -1.2      pass
   tile  res_flags      out 5.8            11.2  5.4       86.2          85.1  -1.1      pass
   tile  rst_n          in  33.7           34.9  1.2       78.9          79.2  0.3       pass
   tile  scan_en        in  -              -     -         -             -     -         not timed
   tile  scan_in        in  25.9           26.8  0.8       44.7          45.9  1.1       pass
   tile  scan_out       out 16.3           17.8  1.5       70.1          69.4  -0.7      pass
   top   ahb_haddr      in  725.9          729.4 3.5       21.7          21.6  -0.1      pass
   top   ahb_hrdata     out 578.9          591.8 12.9      49.5          51.4  1.9       pass
   top   ahb_hready     in  760.3          763.9 3.6       19.3          19.4  0.1       pass
   top   ahb_hreadyout  out 696.2          708.2 12.1      81.0          85.8  4.7       pass
   top   ahb_hresetn    in  664.8          669.4 4.5       22.7          22.9  0.2       pass
   top   ahb_hresp      out 732.6          744.2 11.6      79.2          83.7  4.5       pass
   top   ahb_hsel       in  886.2          888.8 2.6       24.1          24.1  -0.0      pass
   top   ahb_hsize      in  -              -     -         -             -     -         not timed
   top   ahb_htrans     in  890.0          892.6 2.5       22.3          22.3  0.0       pass
   top   ahb_hwdata     in  849.8          853.0 3.1       18.4          18.6  0.2       pass
   top   ahb_hwrite     in  876.8          879.4 2.5       22.1          22.2  0.1       pass
   top   crd_return     out 216.7          253.8 37.1      76.4          90.1  13.7      pass
   top   iss_dst_fmt    in  147.7          167.2 19.6      39.6          41.4  1.8       pass
   top   iss_fmt        in  156.8          176.1 19.3      41.5          43.5  2.0       pass
   top   iss_op         in  161.1          178.2 17.1      40.0          41.6  1.7       pass
   top   iss_pred       in  152.4          170.8 18.4      37.2          39.5  2.2       pass
   top   iss_rm         in  160.5          177.2 16.6      49.4          51.0  1.6       pass
   top   iss_src_a      in  252.1          258.6 6.5       11.8          12.8  0.9       pass
   top   iss_src_b      in  254.9          262.8 7.9       16.8          17.1  0.2       pass
   top   iss_tag        in  160.8          177.3 16.5      46.1          47.9  1.7       pass
   top   iss_valid      in  29.7           47.8  18.2      26.4          27.9  1.6       pass
   top   iss_zeroing    in  170.8          187.9 17.2      49.1          50.4  1.3       pass
   top   rst_n          in  26.0           34.9  8.9       37.8          40.5  2.6       pass
   top   scan_en        in  -              -     -         -             -     -         not timed
   top   scan_in        in  21.6           26.8  5.2       10.8          12.3  1.5       pass
   top   scan_out       out 0.8            17.8  17.0      61.8          69.4  7.7       pass
   top   wb_be          out -13.2          22.7  35.9      66.5          85.7  19.2      pass
   top   wb_data        out -0.6           21.2  21.8      54.2          61.3  7.1       pass
   top   wb_flags       out -10.3          11.2  21.5      79.8          85.1  5.3       pass
   top   wb_tag         out 1.4            37.2  35.8      86.9          101.0 14.1      pass
   top   wb_valid       out 90.1           128.0 38.0      86.8          100.4 13.5      pass
   ===== ============== === ============== ===== ========= ============= ===== ========= =========

850 MHz, ``VIEWS PASS 850 MHz: 0 failures, 56 groups``:

.. code-block:: text

   ===== ============== === ============== ===== ========= ============= ===== ========= =========
   level group          dir ss setup views flat  pessimism ff hold views flat  pessimism verdict
   ===== ============== === ============== ===== ========= ============= ===== ========= =========
   tile  fold_in_act    in  159.4          160.0 0.6       127.8         129.7 2.0       pass
   tile  fold_in_data   in  173.1          194.4 21.3      119.4         119.2 -0.2      pass
   tile  fold_out_act   out 298.8          306.6 7.8       184.9         183.8 -1.1      pass
   tile  fold_out_data  out 173.1          203.5 30.4      190.6         189.8 -0.8      pass
   tile  fold_out_flags out 396.1          399.1 3.0       72.7          72.4  -0.3      pass
   tile  op_a           in  695.8          697.2 1.5       99.3          99.1  -0.1      pass
   tile  op_b           in  761.0          762.5 1.5       94.7          95.0  0.3       pass
   tile  op_code        in  77.2           83.7  6.5       109.5         109.5 -0.1      pass
   tile  op_dn          in  338.8          339.7 0.9       115.7         115.7 0.1       pass
   tile  op_dst_fmt     in  89.5           104.8 15.3      122.7         122.8 0.1       pass
   tile  op_fmt         in  20.0           43.5  23.5      105.4         107.7 2.3       pass
   tile  op_fz          in  298.3          299.9 1.5       120.7         120.4 -0.3      pass
   tile  op_pred        in  223.8          225.6 1.8       126.1         126.1 -0.1      pass
   tile  op_rm          in  189.0          189.7 0.6       113.5         113.3 -0.2      pass
   tile  op_sat         in  329.9          332.8 2.8       104.0         106.0 2.0       pass
   tile  op_span        in  125.8          138.8 13.0      127.3         127.3 0.1       pass
   tile  op_src         in  122.4          136.8 14.4      97.6          96.2  -1.5      pass
   tile  op_valid       in  489.8          492.2 2.4       92.0          92.2  0.2       pass
   tile  op_wb          in  517.0          517.6 0.5       98.4          98.1  -0.3      pass
   tile  res_data       out 51.0           60.4  9.4       69.1          67.5  -1.6      pass
   tile  res_flags      out 4.8            11.4  6.6       95.3          94.6  -0.7      pass
   tile  rst_n          in  13.9           15.8  1.9       79.1          79.4  0.3       pass
   tile  scan_en        in  -              -     -         -             -     -         not timed
   tile  scan_in        in  48.1           49.0  0.9       37.0          38.2  1.2       pass
   tile  scan_out       out 117.3          119.0 1.7       72.3          71.9  -0.4      pass
   top   ahb_haddr      in  711.5          719.2 7.7       12.9          15.2  2.3       pass
   top   ahb_hrdata     out 564.0          580.6 16.6      46.8          49.3  2.5       pass
   top   ahb_hready     in  745.9          753.7 7.8       10.5          13.0  2.5       pass
   top   ahb_hreadyout  out 681.2          697.0 15.9      78.5          88.8  10.4      pass
   top   ahb_hresetn    in  647.2          655.9 8.8       14.6          17.2  2.6       pass
   top   ahb_hresp      out 717.6          733.0 15.3      76.8          86.8  10.1      pass
   top   ahb_hsel       in  871.9          878.7 6.8       15.3          17.6  2.4       pass
   top   ahb_hsize      in  -              -     -         -             -     -         not timed
   top   ahb_htrans     in  875.7          882.4 6.7       13.4          15.8  2.4       pass
   top   ahb_hwdata     in  836.5          843.9 7.4       10.8          13.4  2.6       pass
   top   ahb_hwrite     in  862.5          869.2 6.7       13.3          15.8  2.5       pass
   top   crd_return     out 306.8          349.1 42.3      75.9          91.0  15.0      pass
   top   iss_dst_fmt    in  256.5          284.2 27.7      31.0          33.0  2.1       pass
   top   iss_fmt        in  265.6          293.1 27.5      32.9          35.2  2.3       pass
   top   iss_op         in  269.9          295.2 25.3      30.7          32.6  2.0       pass
   top   iss_pred       in  261.3          287.8 26.5      28.4          30.9  2.5       pass
   top   iss_rm         in  269.3          294.1 24.8      40.2          42.0  1.8       pass
   top   iss_src_a      in  332.8          341.5 8.7       11.2          13.0  1.8       pass
   top   iss_src_b      in  339.9          347.7 7.8       15.8          17.4  1.6       pass
   top   iss_tag        in  269.6          294.3 24.7      37.0          39.0  2.0       pass
   top   iss_valid      in  103.7          128.8 25.1      28.8          30.7  1.9       pass
   top   iss_zeroing    in  279.6          304.9 25.3      40.6          42.2  1.5       pass
   top   rst_n          in  1.6            15.8  14.2      34.2          37.2  3.0       pass
   top   scan_en        in  -              -     -         -             -     -         not timed
   top   scan_in        in  41.6           49.0  7.4       11.5          13.3  1.8       pass
   top   scan_out       out 101.3          119.0 17.6      63.0          66.2  3.2       pass
   top   wb_be          out 111.6          152.2 40.7      60.5          79.7  19.2      pass
   top   wb_data        out 33.6           60.4  26.8      59.7          67.5  7.8       pass
   top   wb_flags       out -11.0          11.4  22.4      79.1          94.5  15.4      pass
   top   wb_tag         out 139.4          179.0 39.6      80.1          95.7  15.6      pass
   top   wb_valid       out 237.6          279.0 41.4      70.9          86.2  15.3      pass
   ===== ============== === ============== ===== ========= ============= ===== ========= =========

The one failing group is the 950 MHz tile's ``fold_out_act`` at FF hold,
3.65 ps kinder than flat, as in R044 and R045; it is listed in the README and
in ``signoff/pending``. The four top groups that failed in R045 now read
harsher than flat: the 950 MHz top's ``scan_in`` by 5.2 ps, the 850 MHz top's
``scan_in`` by 7.4 ps and its ``iss_rm`` and ``iss_tag`` by 24.8 and 24.7 ps.
Against R045 the top's input groups read 2 to 18 ps (950 MHz) and 7 to 27 ps
(850 MHz) harsher, the issue fields most; the tile's groups, every FF hold
figure and the output groups are R045's. The self-test failed, as it must, on
1.3's clock-only tile view, on all 18 tile input groups timed at SS (5.8 to
28.8 ps kinder than flat).

The top's output groups read 12 to 42 ps harsher by views than flat at SS
setup, and three of them read below zero by views: ``wb_flags`` -10.3 ps and
``wb_be`` -13.2 ps at 950 MHz, ``wb_flags`` -11.0 ps at 850 MHz, where flat
timing reads +11.2, +22.7 and +11.4 ps. Each clock-to-output arc carries the
top's whole insertion delay, to which the integrating level's late derate
applies, with no credit for the clock path that the launching register
shares with the port delays' reference register. That is the reading of this
record; it was not split path by path. The integration notes say so.

Hand-off checksums
------------------

The 850 MHz layouts are 1.2's. ``make handoff`` wrote the ECO's views and
``make handoff-start`` 1.1's; the layout files against R039's record, which
holds the first eight digits of each GDS and top netlist:

.. code-block:: text

   a75b40ccca1a6eab5d0bc4bf171db403de1cc6f5b26c998694bece22c6abf91a  vfa_top.gds (1.2)   R039: a75b40cc
   b15b5b15a18476bf8946db1d5c2eb35263d587e7e2df31f77dd05cff0b8bbfe3  vfa_top.v   (1.2)   R039: b15b5b15
   cf93b7d0d309f3b462296d77daa48f52dc072830b6b072375bed4f2b91ec14f7  vfa_top.gds (1.1)   R039: cf93b7d0
   86be9a89bf072bcf237ce134e9febe23645f02a4af2133abd8158ac9d7590aea  vfa_top.v   (1.1)   R039: 86be9a89
   a66ea255f24447f7b835f4dc14aceba14dddb76178fdb41e2ab08654fd8fde18  vfa_top.lef (1.1 and 1.2)
   05c9bbdbc4dcfbc0d12ad2eadeb59c7d6932d4d340395c6277f8dfb949158dd0  vfa_tile.v  (1.1 and 1.2)
   29aebfadc05cf0906c00f52c670d3f687dbc4986a0da1ef602539331da6c83ff  vfa_tile.spef
   282a89f2c5321afcebdc6c70e9353ee9f2442e7a326396e1ce64dc7b7908e393  vfa_top.spef (1.2)
   7f9d2eb839cef4f14cebdfab074a2cf3875f5cac8ae3037f287277b56f949067  vfa_top.spef (1.1)

and the layouts in the build folder, whose checksums no earlier record holds:

.. code-block:: text

   35db6152ba19c626b3cf6ebdb6bbd34691b4ebbe00acf0ae6b862382ae39ebd3  tile final.def
   c4f2af6944fe7af905e7218c8e8cd63b5d690e141146f17b7b6ad56b7f2b481e  tile final.gds
   54ed0cd2ee75abdc506b4de4dab15c9e60e985d9ecdd29382454526e870da4b2  top (1.1) final.def
   9bce6b1bc21540cf05664fc2f2f28332a7f5e2447836469dcec74c680dced776  top (1.2, the ECO) final.def

The GDS and netlists equal R039's as far as its record reaches, and sign-off's
``record`` check found every figure of the three 850 MHz levels equal to
R039's (cell area, wire length, vias, slack, power). The DEF files were never
recorded before 1.4, so they are compared with R039 only through those
figures; their checksums above are for the next release. The timing models
of both hand-offs are new (``vfa_top.ocv.*.lib``).

``make handoff-950`` wrote the 950 MHz grade's 18 views:

.. code-block:: text

   1a9d1086cfaa0a116fb1e66e00e2f0dc4b7df7baba915fff1c8c71c0a768e6c5  vfa_top.gds
   1f5becc9d2300ba998740628884fe967d2c347010fa627c6ad689317425ddce4  vfa_top.lef
   dd189b4e44403f4e72f2b92c3e3190fbe5838f3668dd89616cd371f4a78bbe59  vfa_top.ocv.ss.lib
   182fd13bfd26f71e8796bee00b047fc707bb8d6f9e71441e5d27a005f1082786  vfa_top.ocv.tt.lib
   68983d0c44e33860241f967e3b33f1786dedd565b7503f43796f4d668dce76fe  vfa_top.ocv.ff.lib
   5c676b3fcc696c99afc22de32bc84a24a7bf626f66ab3eb765f7b8709dcb64e6  vfa_top.spef
   22f7cb2c98939eb9a095227350c6ad7a1d928ac1855c2aec82124e22857e5618  vfa_top.v
   31e1cbb3071781734623f977e432ccb41e4e03726c2077a5f49b6d03fe2686cd  vfa_top.func.sdc
   663195cd5de4ba9f72e8b463159d19a7c337c232fffe65e2dbd56879323d9b75  vfa_top.shift.sdc
   88d80b35ec368814bbe9404d75fb932423169ad80ae93ec9e7ebe418670b44e7  vfa_tile.gds
   f2400d3a83b05e288f81afe49a2e82757f49d8aeec2881319bac7f3cc22abcdf  vfa_tile.lef
   39c6af6dfe2473d79d477535f4bed21e3e67fc63cd3f728edb29f94408b87085  vfa_tile.ocv.ss.lib
   d05324146430e59bda03e2b0b1abf074d9ab9c5b73bede4664c16f95269bdf9f  vfa_tile.ocv.tt.lib
   3e8a4f445f9c5952867e6558730f6afaf982b666bf81ca19427830945014cb3e  vfa_tile.ocv.ff.lib
   aeb5362bb16c3c7ebc8b7acc67b814f6863133a3b08410cf519b767c504ba533  vfa_tile.spef
   d58d71ec7525282b43a5271e17f84f2c087741f51a865f5cbfdbc4909a7baac4  vfa_tile.v
   51986ce7209bd709415edb5ec483177bba2151b5d0526f457110710402d30735  vfa_tile.func.sdc
   1106543efc4ee597c1d7075f581cafe1793618a750f5a7595fa48f83809190d3  vfa_tile.shift.sdc

Clock reports, port slacks and pictures
---------------------------------------

``make grade-clock-report`` gives the 950 MHz top's mean ``clk`` register
arrival as 349.4 ps at SS and 200.4 ps at FF, the issue operand registers
57.9 ps (SS) and 37.4 ps (FF) ahead of it, the tile clock pins 216.8 to
211.7 ps ahead at SS, and 825 hold cells, 113 of them ending at a scan input.
``make grade-port-slacks`` gives the table of the integration notes ("The
950 MHz grade"); the least setup slack of an interface is +19.5 ps
(``ahb_hresetn`` to its synchronizer), the least hold slack +12.3 ps (a scan
input). ``make grade-pictures`` drew ``doc/images/vfa_top_950.png`` and
``vfa_tile_950.png`` (reduced to two thirds and 64 colours); ``make
eco-clock-report``, ``eco-port-slacks`` and ``eco-pictures`` gave R039's.

Times
-----

========================================================= ==========================
step                                                      time in R047
========================================================= ==========================
``make signoff`` (five levels, the own checks, the views) 154 minutes (9,270 s), to
                                                          its failing last step
``signoff run ... --release``, four levels                1037, 1987, 645 and
                                                          1169 s, beside ``make signoff``
``make handoff``, ``handoff-start``, ``handoff-950``      9, 47 and 7 s (after ``make
                                                          signoff``, which had written
                                                          two of them)
the whole run                                             157 minutes, 14:01 to 16:38
========================================================= ==========================

CI (``make ci``, the README's test command) passed 17 of 17 steps on 6d64533
in a clean checkout beside R047 (about 50 minutes on the loaded machine). A
CI run on 3fee201 beside it, started with a lower priority, failed the formal
self-test: the crossing proof's ``field_alone`` fault task was cut off by its
600 s limit before it failed, as it must, with no fault in the design. In
R045's CI run the same task had needed 387 s. 6d64533 gives the fault tasks
1200 s, as the cover task has.

Not checked
-----------

Nothing was run by hand in the checkout. Not run in R047: the survivor proofs
(``make survivors``), outside CI and sign-off as before, and ``make flat`` on
its own, whose checks ran inside ``make eco-checks`` and ``make
grade-checks``. The views comparison and the flat run use the router's timer;
sign-off's timer reads output ports about 36 ps kinder (R044).
