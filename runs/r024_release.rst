R023 to R026: sign-off of the new clock schedule, clean checkout and release
============================================================================

R023 signed off both levels level by level in the working build at 2ada315
(the issue registers ahead of the mean, delay cells for hold, the handshake
hold after a fabric reset, the new tests), with ``--record``: SIGNOFF PASS on
both, tile +52.6 ps and top +24.9 ps at SS.

R024 is ``make signoff`` from a clean checkout at 2e1fbc3, with an empty build
folder and an empty HOME, which also holds the removal of 21 clock buffers that
the issue clock gates had left without loads (flat timing had failed on their
unrouted nets). The tile passed (27 checks). The top passed every check but
``record``:

.. code-block:: text

   FAIL  record       22 of 23 items passed, 0 s
         fail cell_area_um2: 2471.1, recorded as 2369.8 (within 47.4)
   SIGNOFF FAIL vfa_top (not signed off): 28 passed; failed: record

The new repair had added 4% of cell area since R023's record, and make stopped
there. The own checks were then run on R024's build: the reset check, the scan
shift simulations, the latency check, the size, floorplan, input and bump
checks, each with its self-test, passed. The flat check passed its pairs and
skews, but its report of all paths between registers showed one 9.6 ps short
at SS, from the sequencer's ``lane_code[2]`` into tile 0, where sign-off,
reading the tile's timing model, gave +11.5 ps. The lag loop had stopped at
four branch buffers (79 ps) where R023 had three.

R025 relaid the top in R024's checkout at 34461a4 (lag target 55 ps, three
branch buffers, 60 ps) and signed it off with ``--record``: SIGNOFF PASS, 28
checks (lock not applicable in that folder). The own checks on R025's build:

.. code-block:: text

   SCAN PASS 4 chains
   SCAN PASS 41 chains
   latency: PASS
   pair 1->0 setup slack    175.0 ps endpoints  72 ... pass
   worst setup between registers 16.7 ps ... not judged here
   skew tile means   12.4 ps over 8, limit 100 ps pass
   FLAT PASS ss: run time 15 s
   pair 2->0 hold slack    175.9 ps endpoints  72 ... pass
   worst hold between registers 8.3 ps ... not judged here
   FLAT PASS ff: run time 15 s
   all levels 8 x 15637 + 17077 = 142173 placed cells, estimate 197000, difference -54827 (-27.8%), not judged
   SIZE PASS (SLVT share of each level, 8 tiles in the top)
   FLOORPLAN CHECK PASSED
   inputs checked: 36111, tied: 1413, open or undriven: 0
   PASS  the [power] table in signoff/vfa_top.toml matches the bumps over the straps of build/top/final.def

Every self-test failed on its bad input, as it must. ``make handoff`` wrote the
views of R025 with their checksums. The proofs (``make formal
formal-selftest``) ran in CI on a clean checkout (below) and in the working
build.

R026 is ``signoff run --release`` on both levels in R024's checkout at
3696421, which adds R025's record to that of R023, on R025's layout, with the
locked limits beside the checkout so that the lock check compares them. Both
end in SIGNOFF PASS; the lock, levels, record and goals checks (the die-area
goals among them) pass:

.. code-block:: text

   SIGNOFF PASS vfa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vfa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

========================= ============ ============ ============
figure                    R016         R023         R025
========================= ============ ============ ============
setup WNS, SS, top        +44.6 ps     +24.9 ps     +14.8 ps
hold WNS, FF, top         +6.5 ps      +8.8 ps      +4.3 ps
hold WNS, SS, top         +27.8 ps     \-           +3.5 ps
hold cells, top           6,208        1,746        1,859
placed cells, top         21,557       16,967       17,077
cell area, top (um2)      2,784.7      2,369.8      2,370.3
power, top (mW)           115.8        152.6        152.5
IR drop, top VDD / VSS    1.63 / 1.33% 1.67 / 1.33% 1.66 / 1.33%
port skew                 15.3 ps      47.6 ps      50.2 ps
fold loop, setup SS       \-           +152.7 ps    +175.0 ps
skew, tile means, SS      \-           12.6 ps      12.4 ps
========================= ============ ============ ============

The power figures are explained in the record of R016 to R022. The top's
margins are thin after the change: setup +14.8 ps (``rst_n`` into the FLAGS
responder's clock gate), hold +3.5 ps at SS and +4.3 ps at FF (operand inputs
of lane 0, whose macros are the latest of the column). CI passed 15 of 15
steps in a clean checkout of 50fc8fe, in 22 minutes while R025's sign-off ran
beside it.
