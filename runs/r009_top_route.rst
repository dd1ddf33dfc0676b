R009 and R010: the top routed and taken through sign-off
========================================================

Both are whole sign-off runs of ``vfa_top`` on the routed top, with the tile
as a hardened block (its LEF, Liberty at three corners and GDS from R007), about
17 minutes each. The flow is that of commit 78497a2.

R009 failed six checks:

.. code-block:: text

   FAIL  structure    26 constant outputs and 32 unread inputs not listed
   FAIL  crossings    49 crossings with no [[crossing]] entry
   FAIL  ir           drop/VSS: 2.7879 % (at most 2), 19.5 mV at u_buf_p.u_macro (5.476, 158.64)
   FAIL  drc          rule/M6.W.2: 989 markers; rule/V7.M7.EN.1: 203 markers
   FAIL  levels       vfa_tile: build/signoff/vfa_tile/report.json says FAIL
   ERROR record       runs/signoff.csv has no row for vfa_top

The causes and fixes:

* structure: the read data above bit 5 is zero and the byte address, size,
  sequential bit and upper write data are not read, as the interface
  specifies for a slave of word registers of at most six bits. They are listed
  under ``[[allow]]`` with that reason.
* crossings: every clk and hclk crossing is listed with its scheme: the four
  request and acknowledge toggles as synchronizers, the two resets, and the
  held CTRL value, FLAGS access and answer as qualified data.
* ir: the VSS mesh had feed points only in the bump columns, so the predicate
  macro at mid-height of the macro column and the north and south strips were
  far from a VSS bump. A VSS column over the predicate macro and VSS rows along
  the south and north edges, on the same 40 um pitch, took the drop to 1.34%.
* drc: pdngen's via stacks from the tiles' M5 straps to M8 filled whole strap
  crossings with M6 wider than 640 nm and left V7 without enclosure. Limiting
  each stack to eight rows of cuts removed every marker.
* levels: the tile had not yet been signed off (R008 followed).

====================== ============ ============
figure                 R009         R010
====================== ============ ============
setup WNS at SS        +35.9 ps     +35.9 ps
hold WNS at FF         +9.2 ps      +9.2 ps
IR drop VDD / VSS      \- / 2.79%   1.66% / 1.34%
DRC markers judged     1,192        0
clock skew             24.4 ps      24.4 ps
port skew              12.2 ps      12.2 ps
failed checks          6            record only
====================== ============ ============

The die is 192.672 x 328.320 um (1.704). The eight tile clock pins arrive
within 6 ps of each other at FF, and the buffer macros' clock pins lead the
registers that write them by 93 to 145 ps at FF. About 6,200 hold buffers were
inserted, most of them on the 1,088 issue inputs, whose hold budget is 0 ps at
the mean clock arrival while the issue registers are clocked after it. Macro
timing rests on the macro's typical-only view, so those paths are estimates.
