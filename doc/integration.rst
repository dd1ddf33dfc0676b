Integration notes
=================

``vfa_top`` is delivered as a hard macro of 192.672 x 328.320 um for the core
level of the CPU. It holds the eight hardened lane tiles and the 17 operand
buffer macros, and it is closed at 850 MHz on ``clk`` and 500 MHz on ``hclk``.
``make handoff`` writes the views below into ``build/handoff/`` from the routed
top, with a list of their checksums (``SHA256SUMS``).

Views
-----

==================== ==============================================================
file                 contents
==================== ==============================================================
``vfa_top.gds``      the layout, with the tiles merged in; the buffer macros are
                     placed as the kit's abstract cells
``vfa_top.lef``      abstract: pins on M6 and M7 at the die edge, VDD and VSS on
                     M9, every layer from M1 to M9 blocked over the die
``vfa_top.ss.lib``,  timing models at the slow, typical and fast corners, each
``.tt.lib``,         written in a session with that corner alone
``.ff.lib``
``vfa_top.v``        the routed netlist, with ``vfa_tile`` and
                     ``fakeregfile_64x64`` as instances
``vfa_tile.v``       the routed tile netlist, for gate-level simulation and flat
                     timing
``vfa_top.spef``,    extracted parasitics of the top's own nets and of one tile,
``vfa_tile.spef``    which serves all eight copies (read with ``read_spef -path``)
``vfa_top.func.sdc`` the constraints the top was closed to, functional mode
``vfa_top.shift.sdc`` the same, scan shift mode
==================== ==============================================================

The timing models hold the clocks and the buffer macro's derate only. Port
delays, drivers, loads, uncertainty and on-chip variation are the integrating
level's. The buffer macro has a typical-only view, derated by 10% both ways at
every corner, so every arc through it is an estimate.

Placement and routing
---------------------

Pins lie on all four edges, on M6 and M7 at two-track spacing:

====== ====== ===============================================================
edge   pins   ports
====== ====== ===============================================================
west   1116   ``iss_*``, ``crd_return``, ``clk`` and ``rst_n``, at the height
              of the lane that each operand slice feeds
east   589    ``wb_*``, at the height of each tile, ``wb_flags`` at mid-height
north  88     ``ahb_*``, ``hclk`` and ``ahb_hresetn``
south  83     ``scan_*``
====== ====== ===============================================================

Nothing may be routed over the macro. Its signal wires use M1 to M7, and M8
and M9 carry its power mesh. The issue ports are driven straight from the
scheduler's registers, and the writeback ports go straight to the register
file's, so the macro is best placed with its west edge towards the scheduler
and its east edge towards the register file.

Power
-----

The supplies are VDD and VSS, with no other domain. The M9 straps are the
power pins and must be fed from above at least at the points that sign-off
assumed: 40 VDD and 45 VSS bumps on a 40 um pitch with 16 um pads, the VSS
grid offset by half a pitch, as ``flow/top/bumps.py`` places them. With those
feed points the static drop is 1.66% on VDD and 1.34% on VSS inside the top,
plus 0.16% inside a tile, against the 3% limit (run R012).

Clocks and resets
-----------------

``clk`` (1176 ps) and ``hclk`` (2000 ps) are asynchronous to each other, and
every crossing between them is synchronized inside. Each clock enters on one
pin and has its own tree inside the macro, and the timing models give the
insertion delay in their arcs. Both resets are synchronous and active low:
``rst_n`` with ``clk`` and ``ahb_hresetn`` with ``hclk``. They may be asserted
independently, with the effects given in the interface specification
("Resets").

The ports were closed to these budgets, against the mean arrival of each clock
at the macro's registers:

================================= ======= ============ ============
ports                             clock   input delay  output delay
================================= ======= ============ ============
``iss_*``, ``rst_n``, ``scan_en`` ``clk`` 530 ps       \-
``crd_return``                    ``clk`` \-           470 ps
``wb_*``                          ``clk`` \-           590 ps
``ahb_*``                         ``hclk`` 900 ps      900 ps
================================= ======= ============ ============

The minimum delays are 0 ps on every port, so an input must hold until the
mean clock arrival at the macro's registers, and an output may change from
that arrival on.

Test
----

``scan_en`` at 1 shifts 41 chains between ``scan_in`` and ``scan_out``: four
chains through each tile (``scan_in[4i+k]`` for tile i, chain k), eight on the
top's ``clk`` registers and one on its ``hclk`` registers (bit 40). Shift runs
both clocks at 10 ns. In functional mode ``scan_en`` must be held at 0, since
it is also the test enable of every clock gate.
