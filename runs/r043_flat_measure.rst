R043: flat timing and views of release 1.3, measured
====================================================

R043 timed R042's layouts (release 1.3, both grades) before anything of
release 1.4 changed, on sign-off's netlists and parasitics of R042 and with
the constraints as the top's sign-off read them (``timing/func/SS`` and ``FF``
``effective.sdc``). Each class of path across the level boundary was timed
flat by the flat check of 148293b, and the same paths by the tile's views on
the top's netlist (the views that R042's top sign-off read, clock-only), both
in the router's timer. The views were also compared with flat timing by pin
group (``tests/views/compare.py``, a1134a4), and the model writer was run once
with and once without the derates on R042's 950 MHz tile.

Classes across the levels
-------------------------

Slack in ps. "Views, same path" is the worst flat path of the class timed
again by views from the same start through the same tile pins; "views worst"
is the class's worst path by views. Goals: 950 MHz +10 ps setup and +5 ps
hold; 850 MHz met, with +10 / +5 reported.

=====  ==============  ========  ===========================================================================================================  ======  ================  ===========
Grade  Class           Check     Worst flat path                                                                                              Flat    Views, same path  Views worst
=====  ==============  ========  ===========================================================================================================  ======  ================  ===========
950    top_to_tile     SS setup  u_seq.lane_fmt[3] -> u_tile_7/op_fmt[3] -> u_tile_7/opr_b[13]                                                -0.1    +22.5             +22.5
950    input_to_tile   SS setup  scan_in[5] -> u_tile_1/scan_in[1] -> u_tile_1/opr_b[47]                                                      +19.6   +33.0             +33.0
950    tile_to_top     SS setup  u_tile_0/s3_unit[0] -> u_tile_0/res_flags[0] -> u_flags_resp.flags_answer[0]                                 +141.5  +135.5            +135.5
950    tile_to_output  SS setup  u_tile_6/u_cmp.s3_result_flags[2] -> u_tile_6/res_flags[2] -> wb_flags[2]                                    +8.6    +13.7             +6.8
950    tile_to_tile    SS setup  u_tile_1/u_cvt.s3_data[24] -> u_tile_1/fold_out_data[24] -> u_tile_0/fold_in_data[24] -> u_tile_0/opr_b[24]  +107.9  +97.1             +97.1
950    top_to_tile     SS hold   u_buf_b_2.u_macro/rdata_out[48] -> u_tile_2/op_b[48] -> u_tile_2/opr_b[48]                                   +109.9  +126.2            +126.2
950    input_to_tile   SS hold   scan_in[31] -> u_tile_7/scan_in[3] -> u_tile_7/opr_b[38]                                                     +126.1  +141.2            +141.2
950    tile_to_top     SS hold   u_tile_2/s3_unit[2] -> u_tile_2/fold_out_flags[0] -> u_seq.reduction_flags[0]                                +152.8  +153.1            +153.1
950    tile_to_output  SS hold   u_tile_6/s3_wb -> u_tile_6/res_data[20] -> wb_data[404]                                                      +94.3   +95.6             +95.6
950    tile_to_tile    SS hold   u_tile_2/s3_unit[0] -> u_tile_2/fold_out_act[6] -> u_tile_0/fold_in_act[6] -> u_tile_0/opr_act_b[6]          +393.9  +414.0            +413.6
950    top_to_tile     FF hold   u_seq.lane_valid[4] -> u_tile_4/op_valid -> u_tile_4/opr_unit[0]                                             +97.2   +106.5            +106.5
950    input_to_tile   FF hold   scan_in[31] -> u_tile_7/scan_in[3] -> u_tile_7/opr_b[38]                                                     +43.4   +52.3             +52.3
950    tile_to_top     FF hold   u_tile_2/u_add.s3_flags[0] -> u_tile_2/fold_out_flags[0] -> u_seq.reduction_flags[0]                         +75.4   +75.8             +75.8
950    tile_to_output  FF hold   u_tile_7/u_cmp.s3_result[45] -> u_tile_7/res_data[45] -> wb_data[493]                                        +61.4   +62.7             +62.7
950    tile_to_tile    FF hold   u_tile_2/s3_unit[0] -> u_tile_2/fold_out_act[1] -> u_tile_0/fold_in_act[1] -> u_tile_0/opr_act_b[1]          +184.1  +193.9            +193.9
850    top_to_tile     SS setup  u_seq.lane_fmt[3] -> u_tile_7/op_fmt[3] -> u_tile_7/opr_b[13]                                                +43.5   +69.2             +64.4
850    input_to_tile   SS setup  rst_n -> u_tile_0/rst_n -> u_tile_0/opr_unit[2]                                                              +15.8   +36.2             +36.2
850    tile_to_top     SS setup  u_tile_0/u_cvt.s3_flags[2] -> u_tile_0/res_flags[2] -> u_flags_resp.flags_answer[2]                          +262.5  +268.6            +258.3
850    tile_to_output  SS setup  u_tile_3/u_cmp.s3_valid -> u_tile_3/res_flags[0] -> wb_flags[0]                                              +11.4   +4.8              +4.8
850    tile_to_tile    SS setup  u_tile_3/u_cvt.s3_data[30] -> u_tile_3/fold_out_data[30] -> u_tile_1/fold_in_data[30] -> u_tile_1/opr_b[30]  +203.5  +192.2            +192.2
850    top_to_tile     SS hold   u_buf_b_2.u_macro/rdata_out[48] -> u_tile_2/op_b[48] -> u_tile_2/opr_b[48]                                   +37.5   +58.0             +58.0
850    input_to_tile   SS hold   scan_in[31] -> u_tile_7/scan_in[3] -> u_tile_7/opr_b[38]                                                     +122.1  +142.6            +142.6
850    tile_to_top     SS hold   u_tile_2/s3_unit[2] -> u_tile_2/fold_out_flags[1] -> u_seq.reduction_flags[1]                                +144.3  +144.7            +144.7
850    tile_to_output  SS hold   u_tile_0/s3_wb -> u_tile_0/res_data[20] -> wb_data[20]                                                       +112.3  +113.7            +113.7
850    tile_to_tile    SS hold   u_tile_2/s3_unit[0] -> u_tile_2/fold_out_act[6] -> u_tile_0/fold_in_act[6] -> u_tile_0/opr_act_b[6]          +400.2  +424.2            +423.8
850    top_to_tile     FF hold   u_seq.lane_valid[4] -> u_tile_4/op_valid -> u_tile_4/opr_unit[0]                                             +92.2   +103.2            +103.2
850    input_to_tile   FF hold   scan_in[31] -> u_tile_7/scan_in[3] -> u_tile_7/opr_b[38]                                                     +38.2   +48.9             +48.9
850    tile_to_top     FF hold   u_tile_2/u_add.s3_flags[0] -> u_tile_2/fold_out_flags[0] -> u_seq.reduction_flags[0]                         +72.4   +72.7             +72.7
850    tile_to_output  FF hold   u_tile_7/u_cmp.s3_result[46] -> u_tile_7/res_data[46] -> wb_data[494]                                        +67.5   +69.1             +69.1
850    tile_to_tile    FF hold   u_tile_2/u_add.s3_act[1] -> u_tile_2/fold_out_act[1] -> u_tile_0/fold_in_act[1] -> u_tile_0/opr_act_b[1]     +183.8  +195.9            +195.9
=====  ==============  ========  ===========================================================================================================  ======  ================  ===========

Hold inside each tile at FF read +6.7 ps at 950 MHz and +9.1 ps at 850 MHz in
all eight tiles, equal to each tile's own sign-off. The reference of the
port paths is ``u_seq.lane_src[12]``, 7.3 ps after the mean of the top's 3,157
``clk`` registers at SS (950 MHz) and 8.1 ps (850 MHz), the nearest top
register to that mean, since the issue registers are clocked far ahead of
the rest.

Two classes missed the 950 MHz goal: the control into ``u_tile_7`` (-0.1 ps,
3 endpoints under +10) and a tile's flags out to ``wb_flags[2]`` (+8.6 ps,
1 endpoint). Into the tiles the clock-only views read 10 to 27 ps kinder than
flat (the derates on the tile's own data and clock paths). At 850 MHz every
class met +10 / +5.

Views against flat by pin group
-------------------------------

Output of ``tests/views/compare.py`` with R042's views: the tile groups by the
clock-only tile views on the top's netlist, the top groups by the top's
hand-off view in a one-cell wrapper. Pessimism is flat minus views; a group
fails below -2 ps.

950 MHz:

.. code-block:: text

   ===== ============== === ============== ===== ========= ============= ===== ========= =========
   level group          dir ss setup views flat  pessimism ff hold views flat  pessimism verdict
   ===== ============== === ============== ===== ========= ============= ===== ========= =========
   tile  fold_in_act    in  35.3           21.1  -14.2     152.0         141.9 -10.1     FAIL
   tile  fold_in_data   in  32.9           20.6  -12.3     136.4         127.0 -9.4      FAIL
   tile  fold_out_act   out 244.2          233.3 -10.9     193.9         184.1 -9.8      FAIL
   tile  fold_out_data  out 97.1           107.9 10.8      204.8         193.2 -11.6     FAIL
   tile  fold_out_flags out 310.4          313.2 2.8       75.8          75.4  -0.4      pass
   tile  op_a           in  554.3          539.3 -15.0     134.5         124.9 -9.6      FAIL
   tile  op_b           in  610.1          596.0 -14.1     130.5         121.0 -9.5      FAIL
   tile  op_code        in  29.0           2.1   -26.9     137.4         128.3 -9.1      FAIL
   tile  op_dn          in  93.9           79.8  -14.0     137.8         128.8 -9.0      FAIL
   tile  op_dst_fmt     in  34.4           18.9  -15.5     138.4         128.4 -10.0     FAIL
   tile  op_fmt         in  22.5           -0.1  -22.6     119.9         108.2 -11.7     FAIL
   tile  op_fz          in  130.4          117.7 -12.7     129.6         120.7 -8.9      FAIL
   tile  op_pred        in  89.3           70.3  -19.1     154.7         144.9 -9.8      FAIL
   tile  op_rm          in  88.0           73.1  -14.9     133.3         123.8 -9.5      FAIL
   tile  op_sat         in  115.5          101.2 -14.2     121.1         110.2 -10.9     FAIL
   tile  op_span        in  46.4           26.8  -19.6     145.4         134.7 -10.7     FAIL
   tile  op_src         in  44.3           19.8  -24.5     119.5         107.0 -12.6     FAIL
   tile  op_valid       in  416.2          410.4 -5.8      106.5         97.2  -9.3      FAIL
   tile  op_wb          in  421.4          405.8 -15.7     114.0         104.7 -9.3      FAIL
   tile  res_data       out 16.6           21.5  4.9       62.7          61.4  -1.3      pass
   tile  res_flags      out 6.8            8.6   1.8       84.8          83.8  -1.0      pass
   tile  rst_n          in  34.2           19.9  -14.2     92.3          83.4  -8.9      FAIL
   tile  scan_en        in  -              -     -         -             -     -         not timed
   tile  scan_in        in  33.0           19.6  -13.3     52.3          43.4  -8.9      FAIL
   tile  scan_out       out 16.8           18.2  1.5       76.9          76.2  -0.7      pass
   top   ahb_haddr      in  736.5          729.4 -7.0      35.3          21.6  -13.7     FAIL
   top   ahb_hrdata     out 649.8          591.8 -58.0     29.0          51.4  22.5      FAIL
   top   ahb_hready     in  772.7          763.9 -8.8      33.8          19.4  -14.3     FAIL
   top   ahb_hreadyout  out 756.8          708.2 -48.6     63.5          85.8  22.3      FAIL
   top   ahb_hresetn    in  263.9          19.4  -244.4    34.5          22.9  -11.6     FAIL
   top   ahb_hresp      out 785.9          744.2 -41.8     62.9          83.7  20.8      FAIL
   top   ahb_hsel       in  882.0          888.8 6.9       39.2          24.1  -15.2     FAIL
   top   ahb_hsize      in  -              -     -         -             -     -         not timed
   top   ahb_htrans     in  886.0          892.6 6.6       37.1          22.3  -14.8     FAIL
   top   ahb_hwdata     in  853.5          853.0 -0.5      28.0          18.6  -9.4      FAIL
   top   ahb_hwrite     in  872.9          879.4 6.5       37.2          22.2  -15.0     FAIL
   top   crd_return     out 394.7          253.6 -141.1    -6.7          90.3  96.9      FAIL
   top   iss_dst_fmt    in  128.6          167.3 38.7      101.8         41.3  -60.5     FAIL
   top   iss_fmt        in  131.3          176.2 44.9      101.8         43.4  -58.3     FAIL
   top   iss_op         in  128.6          178.2 49.6      104.3         41.6  -62.8     FAIL
   top   iss_pred       in  127.4          170.9 43.5      102.4         39.4  -63.0     FAIL
   top   iss_rm         in  128.6          177.2 48.6      115.8         50.9  -64.9     FAIL
   top   iss_src_a      in  242.7          258.8 16.1      48.2          12.7  -35.5     FAIL
   top   iss_src_b      in  246.3          263.0 16.6      53.7          17.0  -36.7     FAIL
   top   iss_tag        in  128.6          177.4 48.8      112.2         47.8  -64.3     FAIL
   top   iss_valid      in  49.5           47.9  -1.6      82.2          27.9  -54.3     FAIL
   top   iss_zeroing    in  132.7          188.0 55.3      114.0         50.4  -63.6     FAIL
   top   rst_n          in  38.9           19.9  -18.9     93.0          37.8  -55.2     FAIL
   top   scan_en        in  -              -     -         -             -     -         not timed
   top   scan_in        in  97.7           19.6  -78.1     45.6          12.2  -33.4     FAIL
   top   scan_out       out 249.0          18.2  -230.8    3.7           76.2  72.5      FAIL
   top   wb_be          out 185.7          14.5  -171.2    -7.9          85.7  93.6      FAIL
   top   wb_data        out 68.5           21.5  -46.9     15.6          61.4  45.8      FAIL
   top   wb_flags       out 93.0           8.6   -84.4     1.6           83.8  82.1      FAIL
   top   wb_tag         out 214.3          37.1  -177.2    -2.8          101.0 103.8     FAIL
   top   wb_valid       out 270.3          128.2 -142.1    -3.2          100.3 103.5     FAIL
   ===== ============== === ============== ===== ========= ============= ===== ========= =========

850 MHz:

.. code-block:: text

   ===== ============== === ============== ===== ========= ============= ===== ========= =========
   level group          dir ss setup views flat  pessimism ff hold views flat  pessimism verdict
   ===== ============== === ============== ===== ========= ============= ===== ========= =========
   tile  fold_in_act    in  179.5          160.0 -19.5     141.2         129.7 -11.5     FAIL
   tile  fold_in_data   in  192.2          194.4 2.2       130.1         119.2 -10.8     FAIL
   tile  fold_out_act   out 317.9          306.6 -11.3     195.9         183.8 -12.2     FAIL
   tile  fold_out_data  out 192.2          203.5 11.3      201.3         189.8 -11.4     FAIL
   tile  fold_out_flags out 396.1          399.1 3.0       72.7          72.4  -0.3      pass
   tile  op_a           in  715.9          697.2 -18.7     110.1         99.1  -11.0     FAIL
   tile  op_b           in  784.0          762.5 -21.6     106.0         95.0  -10.9     FAIL
   tile  op_code        in  114.1          83.7  -30.3     120.2         109.5 -10.7     FAIL
   tile  op_dn          in  357.5          339.7 -17.8     126.1         115.7 -10.4     FAIL
   tile  op_dst_fmt     in  124.0          104.8 -19.2     133.5         122.8 -10.8     FAIL
   tile  op_fmt         in  64.4           43.5  -20.9     125.3         107.7 -17.6     FAIL
   tile  op_fz          in  316.1          299.9 -16.2     130.7         120.4 -10.3     FAIL
   tile  op_pred        in  247.5          225.6 -22.0     137.3         126.1 -11.2     FAIL
   tile  op_rm          in  208.1          189.7 -18.4     124.2         113.3 -10.9     FAIL
   tile  op_sat         in  350.5          332.8 -17.7     118.3         106.0 -12.4     FAIL
   tile  op_span        in  162.3          138.8 -23.4     139.4         127.3 -12.1     FAIL
   tile  op_src         in  164.5          136.8 -27.7     110.2         96.2  -14.0     FAIL
   tile  op_valid       in  503.7          492.2 -11.5     103.2         92.2  -11.0     FAIL
   tile  op_wb          in  536.8          517.6 -19.2     108.8         98.1  -10.7     FAIL
   tile  res_data       out 51.0           60.4  9.4       69.1          67.5  -1.6      pass
   tile  res_flags      out 4.8            11.4  6.6       95.3          94.6  -0.7      pass
   tile  rst_n          in  36.2           15.8  -20.4     90.1          79.4  -10.7     FAIL
   tile  scan_en        in  -              -     -         -             -     -         not timed
   tile  scan_in        in  67.6           49.0  -18.6     48.9          38.2  -10.8     FAIL
   tile  scan_out       out 117.3          119.0 1.7       72.3          71.9  -0.4      pass
   top   ahb_haddr      in  671.0          719.2 48.2      62.4          15.2  -47.2     FAIL
   top   ahb_hrdata     out 700.7          580.6 -120.2    -4.8          49.3  54.1      FAIL
   top   ahb_hready     in  707.3          753.7 46.4      60.9          13.0  -47.9     FAIL
   top   ahb_hreadyout  out 807.8          697.0 -110.8    29.6          88.8  59.2      FAIL
   top   ahb_hresetn    in  353.0          45.1  -307.9    62.4          17.2  -45.2     FAIL
   top   ahb_hresp      out 836.7          733.0 -103.7    29.1          86.8  57.7      FAIL
   top   ahb_hsel       in  816.6          878.7 62.1      66.4          17.6  -48.7     FAIL
   top   ahb_hsize      in  -              -     -         -             -     -         not timed
   top   ahb_htrans     in  820.6          882.4 61.8      64.2          15.8  -48.4     FAIL
   top   ahb_hwdata     in  788.7          843.9 55.1      56.1          13.4  -42.7     FAIL
   top   ahb_hwrite     in  807.5          869.2 61.7      64.3          15.8  -48.5     FAIL
   top   crd_return     out 529.2          349.1 -180.1    -20.6         91.0  111.5     FAIL
   top   iss_dst_fmt    in  204.1          284.2 80.2      109.8         33.0  -76.7     FAIL
   top   iss_fmt        in  206.7          293.1 86.4      109.7         35.2  -74.6     FAIL
   top   iss_op         in  204.1          295.2 91.1      112.5         32.6  -79.8     FAIL
   top   iss_pred       in  202.4          287.8 85.4      110.6         30.9  -79.7     FAIL
   top   iss_rm         in  204.1          294.1 90.1      124.0         42.0  -82.0     FAIL
   top   iss_src_a      in  324.9          341.5 16.6      57.9          13.0  -44.8     FAIL
   top   iss_src_b      in  329.0          347.7 18.7      63.0          17.4  -45.6     FAIL
   top   iss_tag        in  204.1          294.3 90.2      120.4         39.0  -81.4     FAIL
   top   iss_valid      in  106.0          128.8 22.7      99.5          30.7  -68.8     FAIL
   top   iss_zeroing    in  207.8          304.9 97.2      122.2         42.2  -80.0     FAIL
   top   rst_n          in  45.4           15.8  -29.6     110.1         37.2  -72.8     FAIL
   top   scan_en        in  -              -     -         -             -     -         not timed
   top   scan_in        in  130.4          49.0  -81.4     55.3          13.3  -42.0     FAIL
   top   scan_out       out 390.1          119.0 -271.1    -11.1         66.2  77.3      FAIL
   top   wb_be          out 349.4          152.2 -197.2    -31.3         79.7  110.9     FAIL
   top   wb_data        out 131.4          60.4  -70.9     10.0          67.5  57.5      FAIL
   top   wb_flags       out 122.4          11.4  -111.0    -21.3         94.5  115.8     FAIL
   top   wb_tag         out 372.4          179.0 -193.3    -24.5         95.7  120.2     FAIL
   top   wb_valid       out 452.1          279.0 -173.1    -29.6         86.2  115.8     FAIL
   ===== ============== === ============== ===== ========= ============= ===== ========= =========

The top's port groups read 40 to 300 ps off in both directions. The cause was
found in the top's views script: it extracted the wires but never read them
back, so every hand-off view of the top from 1.1 to 1.3 was timed without
wires (a clock-to-output arc of 432 ps reads 844 ps with them). Fixed in
d3b631a. The ``ahb_hresetn`` rows are the crossing bound into the ``clk``-side
synchronizer, which ignores clock latency; a view's setup arc has the latency
folded in, and such paths are left out of the comparison from 1.4 on.

The model writer
----------------

The 950 MHz tile's SS view was written twice in one session, without and with
the derates of the constraints (0.95 / 1.05 on cells and wires). The two
differ: every one of the 237 setup and 237 hold tables changed (by up to 59.5
and 23.6 ps), as did the minimum period (56.4 ps) and the pulse width (21.3
ps), while none of the 296 clock-to-output arcs and neither clock-tree arc
changed. The writer here applies the derates to the checks it tables, at
every transition, and sets them aside on delay arcs. The plan's premise that
it sets every derate aside holds for the delay arcs only; 1.4's view step is
built on that (release notes, "Release 1.4").

What was not measured
---------------------

TT, and hold at SS by pin group, were not compared. The timings above are the
router's timer; sign-off's timer reads a port delay's reference register
differently (see R044).
