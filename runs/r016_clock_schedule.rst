R016 to R022: hold repair at the top's inputs, by the clock schedule
====================================================================

R016 is the first build of this series, from an empty build folder at commit
5ecb2c8 (the tile with the flush-to-zero change of its adder slot and compare
unit), level by level: the tile passed sign-off, and the top passed every
check but ``levels`` (the tile had been rebuilt since its own run) and
``record`` (power, below). R017 to R022 are layout runs of the top in build
folders of their own, each judged by sign-off's ``slack`` check and, for R022,
by every check that needs no bench. ``make top-clock-report`` wrote the clock
figures below from the routed top, one corner a session.

Cause
-----

The routed top of R016 held 6,208 hold buffers, 29% of its 21,557 cells.
4,198 of them lay on paths from the operand and predicate inputs. The issue
registers were clocked at the mean arrival (operand slices +0.7 ps at FF),
where those inputs have a hold budget of 0 ps. The hold requirement at a
typical input (``iss_src_a[100]`` into ``u_issue.gen_lane[1].slice_a[36]``,
FF) is 49.6 ps of data delay after the reference edge:

.. code-block:: text

   reference register, early arrival        231.6 ps
   capture register, late arrival           265.9 ps
   clock uncertainty                          8.0 ps
   library hold time                          7.2 ps
   required                                 281.2 ps

The spread of early and late derates over a tree of about 250 ps gives 34 ps
of it, although both registers sit at the mean. The port buffer gave 14 ps,
and repair added five BUFx2 at 11.4 to 12.1 ps each. Repair chose 3,447 BUFx2
and 2,761 BUFx4.

The lag of the top's registers behind the tiles does not cause this, and no
top register is on the ``wb_*`` paths that need it: the lag acts only through
the mean, against which the tile-launched east ports are budgeted. So it cannot
be confined to a few registers, but the issue registers can be moved ahead.

Runs
----

==== ================================================== ======== ======== ========= ==========
run  change                                             hold     setup    worst     hold cells
                                                        (FF)     (SS)     path
==== ================================================== ======== ======== ========= ==========
R016 baseline                                           +6.5     +44.6    rst_n     6,208
                                                                          crossing
R017 the 17 issue clock gates on the macro taps, behind +8.8     -21.4    sequencer 2,432
     delay buffers, 70 ps ahead of the others; the                        to tile 7
     others wait 4 buffers for the same mean
R018 R017 with hold repaired by HB1 to HB4              \-       \-       \-        1,603
     (route-stage only: setup -23.9 ps)
R019 R018, scan chains stitched by clock group, lag 35  +2.3     -9.0     wb_flags  1,853
R020 chains as before, lag 30 (2 waits)                 -7.3 SS  +3.0     issue to  1,976
                                                                          queue
R021 R020 with 60 ps advance, constraints read again    \-       -10.3    wb_flags  1,943
     at global route, delay cells in routed repair
R022 only the 16 operand slice gates ahead, lag 60      +8.8     +25.4    scan_in   2,009
     (3 waits)                                                            to tile 0
==== ================================================== ======== ======== ========= ==========

R017 showed the trade. Moving a third of the top's registers ahead moves the
mean ahead by a third of the advance, so the others wait longer for the same
mean (4 branch buffers instead of 2), and the sequencer's paths into tile 7
lost 45 ps. Lowering the lag (R019 to R021) gave the east ports' slack back to
the sequencer but left both within about 10 ps of zero, with the routed result
moving by as much from run to run. The operation fields and the predicate,
once early, needed hold delay on their paths into the operation-field queue,
which took that path's setup down to +3 ps (R020). In R022 only the operand
slices move ahead. The predicate and field registers stay on the tree, and
their 88 inputs take a delay cell each where needed, often the port buffer
itself resized to an HB2.

Stitching the chains by clock group (R019) removed 68 of 749 hold cells on
shift paths and lengthened the sequencer's routes, so it was dropped. Adding
root delay so that the latest macros lead the issue registers' aimed place
(a trial between R019 and R020) pushed the mean 60 ps later and broke the
``rst_n`` crossing into the fabric domain (-152 ps at route), and was dropped
as well.

R022, routed
------------

.. code-block:: text

   corner ff, clock clk, mean register arrival 237.0 ps
   u_issue operand slices         1024    -38.0    -54.7    -16.2
   u_queue                        1619    +19.7     +9.8    +26.7
   u_seq                           388    +18.5    +10.9    +24.4
   tile clock pins -144.0 to -134.4 ps, 135.9 ps inside the tile
   buffer macro write clocks -175.6 to -108.3 ps
   hold buffer masters: HB1xp67 1217 HB2xp67 349 HB3xp67 218 HB4xp67 195 BUFx4 25 BUFx2 5

At SS the operand slices sit 64 ps ahead of the mean (up to 97), outside
sign-off's port-skew window of 58.8 ps, and are listed under
``[[timing.offset]]``; sign-off's clocks check then passed with "1024 listed
registers are not held to the mean arrival". Their input setup keeps 324 ps.

Of the 2,009 hold cells, 1,010 end at a scan input, on shift paths between
registers clocked apart, 746 at a data input and 148 at an output port. By
the start of their paths, about 390 serve inputs (predicate 138, operands
179, fields 63, others 13), 627 the queue's registers, 527 the sequencer's,
and 293 the predicate macro, which is clocked 194 ps ahead of the sequencer's
registers that take its read data, at FF (the script counts a cell once for
each start).

R022 against R016 (sign-off's figures; R022 without bench, DRC and LVS):

=========================== ============ ============
figure                      R016         R022
=========================== ============ ============
hold cells                  6,208        2,009
placed cells, top           21,557       17,448
cell area, top (um2)        2,784.7      2,388.2
power (mW, TT workload)     115.8        114.4
setup WNS, SS               +44.6 ps     +25.4 ps
hold WNS, FF                +6.5 ps      +8.8 ps
IR drop, VDD / VSS          1.63 / 1.33% 1.63 / 1.33%
port skew (listed aside)    15.3 ps      42.4 ps
=========================== ============ ============

The power figures of R016 and R022 (116 and 114 mW) lie far below those of
R015 (154.7 mW) and R023 (152.6 mW). Nearly all of the figure is the tiles'
and buffer macros' power. Sign-off counts each tile with the power of the
tile's own run where that run judged the GDS in use ("each vfa_tile counts
with the 4.78 mW of its own run", R024), and with its Liberty view alone
otherwise. In R016 the tile had been rebuilt after its run, and R022 ran
without one, which accounts for the difference. The final figures of this
schedule are those of R023 and of the clean run that follows it.
