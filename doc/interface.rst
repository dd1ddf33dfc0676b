Upington-VFA interface
======================

This is the behaviour seen at the ports and registers of ``vfa_top``, and at the
ports of the lane tile ``vfa_tile``. It is complete enough to verify from. The
encodings are those of the RTL package ``vfa_pkg``.

Clocks and resets
-----------------

=============== ==== ===================================================================
port            dir  meaning
=============== ==== ===================================================================
``clk``         in   core clock, 1176 ps (850 MHz)
``rst_n``       in   core reset, active low, synchronous to ``clk``
``hclk``        in   fabric clock, 2000 ps (500 MHz), asynchronous to ``clk``
``ahb_hresetn`` in   fabric reset, active low, synchronous to ``hclk``
=============== ==== ===================================================================

Both resets act at the clock edges at which they are sampled low. Only control
state is reset.

Ports of the top
----------------

Issue and credit (west edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ==== ===== ==========================================================
port               dir  width meaning
================== ==== ===== ==========================================================
``iss_valid``      in   1     an operation is sent in this cycle
``iss_op``         in   4     operation (table below)
``iss_fmt``        in   4     source format
``iss_dst_fmt``    in   4     destination format of a convert, ignored otherwise
``iss_rm``         in   3     rounding mode, or 7 for the default in CTRL
``iss_zeroing``    in   1     1 zeroing, 0 merging predication
``iss_tag``        in   8     destination tag, returned on ``wb_tag``
``iss_src_a``      in   512   source A, lane i in bits 64i+63 to 64i
``iss_src_b``      in   512   source B
``iss_pred``       in   64    predicate, one bit per byte of the vector
``crd_return``     out  1     one credit returned in this cycle
================== ==== ===== ==========================================================

Writeback (east edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============ ==== ===== ===============================================================
port         dir  width meaning
============ ==== ===== ===============================================================
``wb_valid`` out  1     a result is present in this cycle
``wb_tag``   out  8     the operation's ``iss_tag``
``wb_data``  out  512   result; every byte whose enable is clear, and every inactive
                        element, is zero
``wb_be``    out  64    byte enables
``wb_flags`` out  4     invalid (bit 0), overflow (1), underflow (2), inexact (3)
============ ==== ===== ===============================================================

AHB-Lite slave (north edge, ``hclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ==== ===== ========================================================
port               dir  width meaning
================== ==== ===== ========================================================
``ahb_hsel``       in   1     slave select
``ahb_haddr``      in   12    byte address; bits 11 to 2 select the word
``ahb_htrans``     in   2     IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
``ahb_hwrite``     in   1     write
``ahb_hsize``      in   3     not checked; every access is a word access
``ahb_hready``     in   1     the bus's HREADY
``ahb_hwdata``     in   32    write data
``ahb_hreadyout``  out  1     this slave's HREADY
``ahb_hresp``      out  1     0 OKAY, 1 ERROR
``ahb_hrdata``     out  32    read data
================== ==== ===== ========================================================

Scan (south edge)
~~~~~~~~~~~~~~~~~

============== ==== ===== ============================================================
port           dir  width meaning
============== ==== ===== ============================================================
``scan_en``    in   1     shift enable; also the test enable of every clock gate
``scan_in``    in   41    chain inputs: tile i chain k at bit 4i+k, the top's ``clk``
                          chains at bits 32 to 39, its ``hclk`` chain at bit 40
``scan_out``   out  41    chain outputs, numbered as ``scan_in``
============== ==== ===== ============================================================

In functional mode ``scan_en`` is 0 and ``scan_out`` carries no meaning.

Operations and formats
----------------------

Formats
~~~~~~~

=========== ==== ============ ========== ======== ===============================
format      code bits (s/e/m) bias       elements default NaN
                                         per lane
=========== ==== ============ ========== ======== ===============================
FP64        0    1/11/52      1023       1        ``0x7FF8000000000000``
FP32        1    1/8/23       127        2        ``0x7FC00000``
FP16        2    1/5/10       15         4        ``0x7E00``
BF16        3    1/8/7        127        4        ``0x7FC0``
FP8 E4M3    4    1/4/3        7          8        ``0x7F``
FP8 E5M2    5    1/5/2        15         8        ``0x7E``
INT64       8    signed       \-         1        \-
INT32       9    signed       \-         2        \-
INT16       10   signed       \-         4        \-
=========== ==== ============ ========== ======== ===============================

E4M3 has no infinity. Its only NaN encodings are ``S.1111.111``, and its largest
finite magnitude is 448. E5M2 follows the IEEE 754 rules for its exponent range
(largest finite magnitude 57344). In both FP8 formats every NaN is quiet. In the
other formats a NaN is signaling when the most significant mantissa bit is 0.
Codes 6, 7 and 11 to 15 are illegal.

Operations
~~~~~~~~~~

======= ==== ============================================= ========================
op      code result per element                             legal source formats
======= ==== ============================================= ========================
ADD     0    a + b                                         FP64 FP32 FP16 BF16
SUB     1    a - b                                         FP64 FP32 FP16 BF16
CMPEQ   2    all ones if a = b, else 0                     FP64 to E5M2
CMPLT   3    all ones if a < b, else 0                     FP64 to E5M2
CMPLE   4    all ones if a <= b, else 0                    FP64 to E5M2
CMPUN   5    all ones if a or b is NaN, else 0             FP64 to E5M2
MIN     6    minimumNumber(a, b)                           FP64 to E5M2
MAX     7    maximumNumber(a, b)                           FP64 to E5M2
CVT     8    a converted to ``iss_dst_fmt``                pairs below
HADD    9    sum of the active elements of A, in element 0 FP64 FP32 FP16 BF16
HMIN    10   minimumNumber over the active elements of A   FP64 to E5M2
HMAX    11   maximumNumber over the active elements of A   FP64 to E5M2
======= ==== ============================================= ========================

"FP64 to E5M2" means the six floating-point formats. Codes 12 to 15 are illegal.
Horizontal operations read source A only.

The legal converts are FP64 to and from FP32, FP32 to and from FP16, FP32 to and
from BF16, FP16 or BF16 to and from E4M3 or E5M2, and FP64, FP32 or FP16 to and
from the signed integer of the same width. A convert works on containers of the
wider of its two formats. A narrowing result is written to the low half of its
container and the high half is zero. A widening source is read from the low half
of its container and the high half is ignored.

Rounding modes
~~~~~~~~~~~~~~

==== ============================================
code mode
==== ============================================
0    round to nearest, ties to even (RNE)
1    round toward zero (RTZ)
2    round down, toward minus infinity (RDN)
3    round up, toward plus infinity (RUP)
7    the default rounding mode in CTRL
==== ============================================

Codes 4 to 6 are illegal for every operation.

Illegal encodings
~~~~~~~~~~~~~~~~~

An operation with an illegal op code, an illegal source format for its op, an
illegal convert pair or an illegal rounding mode is carried out as an element-wise
operation with no active element: it completes at the element-wise latency with
``wb_data`` zero and ``wb_flags`` zero, ``wb_be`` all ones under zeroing and all
zeros under merging, and it sets FLAGS.ILLEGAL at its writeback edge.

Predication and byte enables
----------------------------

An element's container is its format's width, or for a convert the wider of the
two formats. An element is active when the predicate bit of its container's
lowest byte is set. Inactive elements take no part in the operation and raise
no flag.

For an element-wise operation each active element's bytes are enabled and carry
the result. Each inactive element's bytes carry zero and are enabled under
zeroing and not enabled under merging.

For a horizontal operation, element 0 of the source format's width always has its
bytes enabled and carries the result, whatever its own predicate bit. Every other
byte carries zero, and is enabled under zeroing and not enabled under merging.

Arithmetic
----------

Results are those of IEEE 754-2019 for the operation and rounding mode, with the
choices below. They are bit-exact against the reference model.

Rounding and flags
~~~~~~~~~~~~~~~~~~

* Overflow is raised, with inexact, when the result rounded to the destination's
  precision with an unbounded exponent exceeds the largest finite magnitude. The
  result is then infinity or the largest finite number, as IEEE 754 gives for the
  rounding mode and sign, except for FP8 destinations (below).
* A result is tiny when the exact result is nonzero and its magnitude is below the
  smallest normal number (tininess before rounding). With flush-to-zero off,
  underflow is raised when a result is tiny and inexact.
* An exact zero sum of operands of opposite sign, or of a difference of equal
  operands, is +0, and -0 in RDN.
* Invalid is raised for any signaling NaN operand, for infinity minus infinity,
  for CMPLT and CMPLE with any NaN operand, and by converts as given below.
* Compares raise no other flag. MIN and MAX raise only invalid.

Flush-to-zero (CTRL.FZ)
~~~~~~~~~~~~~~~~~~~~~~~

With CTRL.FZ set, every subnormal floating-point operand of any operation is read
as a zero of the same sign, and raises no flag. Every tiny floating-point result is
replaced by a zero of the same sign and raises underflow and inexact. It applies to
all six floating-point formats.

NaN results (CTRL.DN)
~~~~~~~~~~~~~~~~~~~~~

An operation that is invalid with no NaN operand gives the default NaN. With
CTRL.DN set every NaN result is the default NaN. With CTRL.DN clear, a NaN result
of an operation with a NaN operand is operand A if A is a NaN, else operand B, as
given (SUB does not change B's sign), made quiet by setting its most significant
mantissa bit, in the FP8 formats too (E5M2 ``0x7D`` gives ``0x7F``). A convert
of a NaN keeps the sign and the most significant mantissa bits that fit, fills
the rest with zeros, and sets the most significant mantissa bit. A NaN written
to E4M3 is ``S.1111.111``.

Minimum and maximum
~~~~~~~~~~~~~~~~~~~

MIN and MAX are minimumNumber and maximumNumber, with -0 below +0. When one
operand is a NaN the result is the other operand. When both are NaNs the result
is a NaN as given above.

Converts
~~~~~~~~

* Widening floating-point converts are exact. A signaling NaN raises invalid.
* Narrowing floating-point converts round by the rounding mode, and raise
  overflow, underflow and inexact as above.
* Into FP8 with CTRL.SAT set, a finite result that overflows is the largest finite
  number of its sign (overflow and inexact), and an infinity is the largest finite
  number of its sign with no flag.
* Into FP8 with CTRL.SAT clear: E5M2 follows the IEEE rules above and keeps
  infinities. In E4M3 an overflow whose IEEE result would be infinity is the NaN
  ``S.1111.111`` (overflow and inexact), and an infinity is that NaN with invalid.
  Both are NaN results, so with CTRL.DN set they are the default NaN ``0x7F``.
* Floating point to integer rounds by the rounding mode. A NaN gives 0, and a
  value whose rounded result is out of range gives the largest or smallest integer
  of its sign; both raise invalid only. Otherwise inexact is raised when the result
  differs from the operand.
* Integer to floating point rounds by the rounding mode and raises inexact when
  the result differs. None of the three can overflow.

Horizontal operations
---------------------

The active elements of source A are reduced to element 0 in a fixed order of
passes, and each pass rounds. Element j of the vector is element j mod n of lane
j div n, with n elements a lane.

===== ==================================================================
pass  pairs (A operand first)
===== ==================================================================
1     lane i with lane i+4, for lanes 0 to 3, element by element
2     lane i with lane i+2, for lanes 0 and 1
3     lane 0 with lane 1
4...  within lane 0: element k with element k + m/2, for k below m/2, where
      m is the number of elements still held, until one remains
===== ==================================================================

The number of passes p is 3 for FP64, 4 for FP32, 5 for FP16 and BF16, and 6
for FP8. In each pair, when both partials are active the operation is carried
out with the operation's rounding and flags, and the result is active. When one
is active it passes on unrounded and with no flag. It is still read as an
operand, so with CTRL.FZ set a subnormal partial passes on as a zero of its
sign, in every pass. Any other partial, a NaN or an infinity included, passes
on unchanged, also with CTRL.DN set. When neither is active the result is
inactive. Only the pairs in the table are carried out, so no other lane or
element adds a flag in any pass.
A reduction with no active element gives +0 with no flag. The ``wb_flags`` of a
horizontal operation are the OR of the flags of every pass.

Timing at the ports
-------------------

The issue register samples the ``iss_*`` ports at each ``clk`` edge. The
operation is written to the operand buffer at the next edge and read, in order,
at a later edge, the read edge. ``crd_return`` is 1 in the cycle after each read
edge. The testbench takes the read edge of an operation as the edge before the
first edge at which its ``crd_return`` is sampled 1; the operations' returns come
in issue order.

Latency is counted from the read edge to the edge at which ``wb_valid`` is sampled
1 for the operation.

================================= ============ ==========
operation                         latency       bound
================================= ============ ==========
element-wise, every format        5            8
HADD, HMIN, HMAX in FP64          13           16
in FP32                           17           20
in FP16, BF16                     21           24
HMIN, HMAX in FP8                 25           28
================================= ============ ==========

After a horizontal operation of p passes the next read is 4p - 3 edges after its
own, at the edge at which its last pass enters the operand registers, so that
results leave in read order and one a cycle at most. Element-wise operations are
read one a cycle while the queue holds them, so the sustained rate is one
operation a cycle. An operation written at an edge can be read at the next edge,
so an operation issued into an empty queue returns its credit after the second
edge and its result at the seventh edge after it is sampled.

Credits
~~~~~~~

The scheduler holds 64 credits after ``rst_n`` and sends an operation only while
it holds one. The top keeps the same count: it falls when ``iss_valid`` is
sampled 1 and rises at each read edge. An ``iss_valid`` sampled while the count is
0 is dropped and sets FLAGS.OVERRUN at that edge. An issue and a returned credit
in one cycle are both counted.

Results on the east port
~~~~~~~~~~~~~~~~~~~~~~~~

Results leave in issue order, one a cycle at most, and ``wb_valid`` is 0 in every
other cycle. A result's flags are ORed into FLAGS at its writeback edge.

Registers
---------

The AHB-Lite slave holds three word registers. Other addresses read as zero,
ignore writes and answer OKAY with no wait state.

========= ======= ======== ==============================================
address   name    access   reset (ahb_hresetn for CTRL, rst_n for FLAGS)
========= ======= ======== ==============================================
``0x000`` CTRL    RW       0
``0x004`` FLAGS   RW1C     0
``0x008`` STATUS  RO       \-
========= ======= ======== ==============================================

CTRL
~~~~

==== ======= ===============================================================
bit  name    meaning
==== ======= ===============================================================
1:0  RM      default rounding mode (codes 0 to 3)
2    FZ      flush-to-zero
3    DN      default NaN
4    SAT     saturate FP8 results
==== ======= ===============================================================

Bits 31:5 of CTRL read as zero and ignore writes.

CTRL is held in the ``hclk`` domain and copied to the ``clk`` domain by a
handshake. An access to CTRL completes with no wait state and OKAY. A read
returns the ``hclk``-side value. An operation uses the ``clk``-side copy in force
at its read edge. The ``clk``-side copy takes each written value whole, every
field at one edge. STATUS.CTRL_PENDING is 1 from the data phase of a write until
the ``clk``-side copy holds the last value written, also when the copy held that
value already.

CTRL_PENDING falls no later than the 18th ``hclk`` edge after the edge at which
the data phase of the last write ends, or the 28th ``hclk`` edge after
``ahb_hresetn`` ends where that is later. This bound and that of a FLAGS access
below hold with both clocks running, ``clk`` at 1176 ps or faster and ``hclk``
at 2000 ps, and count a synchronizer that resolves one edge late at every
crossing, the eight-edge holdoff after ``ahb_hresetn`` and the ``clk`` side's
reset that follows it (section "Resets").

FLAGS
~~~~~

==== ========== ============================================================
bit  name       set by
==== ========== ============================================================
0    NV         invalid, from ``wb_flags``
1    OF         overflow, from ``wb_flags``
2    UF         underflow, from ``wb_flags``
3    NX         inexact, from ``wb_flags``
4    OVERRUN    an issue without a credit
5    ILLEGAL    an operation with an illegal encoding
==== ========== ============================================================

Bits 31:6 of FLAGS read as zero and ignore writes.

FLAGS is held in the ``clk`` domain. Every access, read or write, is passed to a
``clk``-side responder, and the transfer waits (``ahb_hreadyout`` 0) until it
answers. At the ``clk`` edge at which the responder takes the request it answers
with the flags as they stand after that edge for a read, or applies the clear
(write one to clear) for a write. A flag that is raised at the edge at which it is
cleared stays set. While ``rst_n`` is asserted at that edge the responder answers
"in reset", and the transfer ends with a two-cycle ERROR response and changes
nothing. Accesses complete in order, so a read that follows a clear returns the
flags after the clear.

An access ends no later than the latest of three ``hclk`` edges: the eighth
after the edge that samples its address phase, the 12th after the edge at which
the previous FLAGS access ended, and the 17th after ``ahb_hresetn`` ends. An
ERROR response ends one edge later.

STATUS
~~~~~~

==== ============= ==========================================================
bit  name          meaning
==== ============= ==========================================================
0    CORE_RESET    ``rst_n`` is asserted, seen through a two-flop synchronizer
1    CTRL_PENDING  a CTRL write has not yet reached the ``clk`` domain
2    IDLE          the ``clk`` side holds no operation (from release 1.2; 0 in
                   releases 1.0 and 1.1)
==== ============= ==========================================================

Bits 31:3 of STATUS read as zero. An access to STATUS completes with no wait
state and OKAY, and a write is ignored. The read data show ``rst_n`` as the
first flop of CORE_RESET's synchronizer took it two ``hclk`` edges earlier, as
for IDLE below.

IDLE
  An operation is *held* from the ``clk`` edge that accepts it until the ``clk``
  edge at which its result leaves, that is the edge at which the receiver
  samples its ``wb_valid`` at 1; a horizontal operation is held through all its
  passes. The ``clk`` side holds an operation while any of these holds one: the
  issue register, the operand buffer (its count is not zero), the reduction
  sequencer, the dispatch stage (its result and accumulate bits), the result and
  accumulate bits of the shadow pipeline beside the lanes (OPR, S1, S2, and S3's
  accumulate bit), and the writeback register (``wb_valid``).

  IDLE is a ``clk`` register, reset to 1 by ``rst_n``, that takes at each ``clk``
  edge whether no operation was held in the cycle before that edge. It reaches
  ``hclk`` through a two-flop synchronizer of its own, which has no reset. The
  read data sampled at an ``hclk`` edge show the IDLE register as the
  synchronizer's first flop took it two ``hclk`` edges earlier; where the
  register changed within that flop's setup and hold window, that sample may be
  the old value or the new one.

  Bounds, with no reset between. Let C be the ``clk`` edge at which the IDLE
  register changes: the edge after the one that accepts an operation into a
  unit that held none (IDLE falls), or the edge after the one at which the last
  result leaves, with no operation accepted at that edge or later (IDLE rises).
  The first flop takes the new value at the first ``hclk`` edge after C, or at
  the second where C falls within the first one's setup and hold window, and the
  read data show it from the next ``hclk`` edge on. So a STATUS read whose data
  are sampled at the fourth ``hclk`` edge after C, or later, shows the new value
  for as long as the register keeps it, and one sampled at the second ``hclk``
  edge after C, or earlier, shows the old value. A ``clk`` cycle (1,176 ps) is
  shorter than an ``hclk`` cycle (2,000 ps), so the fourth ``hclk`` edge after C
  is at most the fifth after the accepting or leaving edge: IDLE falls in the
  read data within five ``hclk`` edges after an operation is accepted, and rises
  within five after the last result leaves. An element-wise operation issued
  into an empty queue is held seven ``clk`` cycles (8.2 ns), so its IDLE = 0 is
  seen by about four consecutive reads; an operation that enters and leaves between two reads
  can be missed, since IDLE is a level. Software that must know that the unit
  has drained stops issue, waits for its last result and reads STATUS until
  IDLE = 1.

Resets
------

``rst_n`` alone
  Clears the queue, the credit count (back to 64), every operation in flight (no
  result of it appears) and FLAGS. CTRL, its ``clk``-side copy and the FLAGS
  responder, which only ``ahb_hresetn`` resets, are kept; an answer that the
  responder gave before the reset stands. From the first edge that samples it
  low the issue port accepts nothing, and ``crd_return`` and ``wb_valid`` are 0.
  A credit or result whose ``crd_return`` or ``wb_valid`` is sampled 1 at that
  edge still leaves, and FLAGS is cleared at that edge, so the flags of that
  result are lost. While it is asserted FLAGS accesses end in ERROR, CTRL and
  STATUS accesses complete as usual, and a CTRL write made during it reaches
  the ``clk``-side copy as usual. An operation sampled at the first edge after
  it ends is accepted. The IDLE register is 1 from the first ``clk``
  edge at which ``rst_n`` is sampled low, so once the synchronizer has passed it
  (in the read data sampled at the third ``hclk`` edge after that ``clk`` edge,
  or at the fourth where that edge falls within the first flop's window) STATUS
  reads IDLE = 1, and it stays 1 until an operation is accepted after the
  reset. A STATUS read whose address phase is sampled at the first ``hclk``
  edge after ``rst_n`` ends returns IDLE = 1, provided ``rst_n`` was still low
  at the second ``hclk`` edge after the first ``clk`` edge at which it was
  sampled low.

``ahb_hresetn`` alone
  Returns CTRL to 0, clears the slave's state and any FLAGS access in flight,
  and keeps FLAGS and the operations in flight. From the first ``hclk`` edge
  that samples it low, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is OKAY and no
  transfer is accepted. A transfer whose data phase ends at that edge still
  ends with its own response, and CTRL returns to 0 at that edge, also when a
  CTRL write ends there. CTRL and STATUS.CTRL_PENDING then read 0 until the
  next CTRL write. A transfer whose address phase is sampled at the first edge
  after the reset ends is served. The reset may be as short as one ``hclk``
  edge, and ``clk`` need not run during it.

  The ``clk`` side takes the reset at the ``clk`` edges that ``clk`` gives once
  ``ahb_hresetn`` has fallen. Where ``clk`` is stopped or not yet started, these
  are its first edges after it starts. Counting from the first of them, the
  ``clk``-side copy of CTRL holds 0 from the third edge, or from the fourth
  where the first falls within the setup and hold window of the reset
  synchronizer's first flop or ``ahb_hresetn`` is low for less than a ``clk``
  period (it can be, at 1100 ps, with the AHB input delay of 900 ps). Until then the copy keeps its old value, while
  CTRL and CTRL_PENDING already read 0. An operation sampled at the third edge
  or later is read after the copy holds 0. A FLAGS access that the reset cuts
  is either dropped or carried out once, at the third edge or earlier, so a
  flag raised at that edge or later stays set.

  For eight ``hclk`` edges after the reset ends, while the acknowledge of any
  cut access dies out, neither handshake starts: a FLAGS access waits
  (``ahb_hreadyout`` 0), and a CTRL write completes at once but stays pending.
  Eight edges leave about 3 ns to spare at 850 MHz. After the eight edges the
  ``hclk`` side holds the reset for the ``clk`` side (the copy, its acknowledge
  and the FLAGS responder) until it has seen that side in reset through a
  synchronizer, which needs ``clk`` to run, and neither handshake starts before
  then. The ``clk`` side stays in reset for four more ``clk`` edges after that,
  or five where the first of them falls within the reset synchronizer's window.
  A handshake that starts in that time is taken once the ``clk`` side leaves
  reset.

  The IDLE synchronizer has no reset and goes on sampling while ``hclk`` runs, so a
  STATUS read whose address phase is sampled at the first ``hclk`` edge after
  ``ahb_hresetn`` ends returns
  the IDLE register's value from two ``hclk`` edges before its data are
  sampled (or older, if ``hclk`` stopped during the reset): 0 while the ``clk``
  side holds an operation, for example in the middle of a reduction. A reset
  added to this synchronizer later must be to 0, never to 1, and would make
  that first read return 0.

Both together
  The union of the two. A STATUS read whose address phase is sampled at the
  first ``hclk`` edge after both end returns IDLE = 1, under the same
  condition on ``rst_n``'s length as for ``rst_n`` alone.

Where requests meet
-------------------

========================================= ============================================
case                                      outcome
========================================= ============================================
issue and credit return in one cycle      both counted; the count is unchanged
issue with no credit                      dropped, FLAGS.OVERRUN set
east port                                 one result a cycle, in issue order; never
                                          two in one cycle
reduction behind element-wise work        the reduction's read waits for no earlier
                                          operation; its passes take the lanes as
                                          they empty behind the earlier operations
element-wise work behind a reduction      its read waits until the reduction's last
                                          pass has entered the operand registers
CTRL writes in quick succession           the ``clk``-side copy takes them in write
                                          order, skipping a value that is written
                                          over before its handshake starts, so the
                                          last value always reaches it
CTRL write with operations in flight      operations read before the ``clk``-side
                                          copy changes use the old value, later ones
                                          the new value
FLAGS read and a new flag at one edge     the read includes the flag
FLAGS clear and a new flag at one edge    the flag stays set
FLAGS clear followed by a read            the read returns the flags after the clear
FLAGS access during ``rst_n``             ERROR, nothing changes
operations during ``ahb_hresetn``         carried on; those read after the copy is
                                          reset use the reset value of CTRL
STATUS read at an accepting edge          a read whose address phase is sampled at
                                          the ``clk`` edge that accepts an issue
                                          returns the IDLE that stood before the
                                          issue (1 on an empty unit): the register
                                          falls one ``clk`` edge later, and the read
                                          data show the synchronizer's sample from
                                          two ``hclk`` edges earlier
result leaving at a read's sampling edge  the read returns IDLE = 0: the register
                                          rises one ``clk`` edge after the result
                                          leaves, later than the sample that the
                                          read data show
========================================= ============================================

Ports of the lane tile
----------------------

``vfa_tile`` is one 64-bit lane. Its operand register stage (OPR) captures at the
edge after its inputs are presented, its stages S1, S2 and S3 follow, and its
outputs are driven from S3 through the rounding select and the result select in
the same cycle.

===================== ==== ===== ====================================================
port                  dir  width meaning
===================== ==== ===== ====================================================
``clk``, ``rst_n``    in   1     clock and reset
``op_valid``          in   1     a pass enters OPR at the next edge
``op_wb``             in   1     the pass writes back
``op_src``            in   2     OPR sources (below)
``op_span``           in   2     within-lane pass: partner at distance 2^op_span
``op_code``           in   4     operation
``op_fmt``            in   4     source format
``op_dst_fmt``        in   4     destination format of a convert
``op_rm``             in   2     rounding mode, resolved (codes 0 to 3)
``op_fz``             in   1     CTRL.FZ in force
``op_dn``             in   1     CTRL.DN in force
``op_sat``            in   1     CTRL.SAT in force
``op_a``              in   64    the lane's source A from the operand buffer
``op_b``              in   64    the lane's source B from the operand buffer
``op_pred``           in   8     the lane's predicate bits
``fold_in_data``      in   64    B operand from the top's fold mux
``fold_in_act``       in   8     its active bits
``fold_out_data``     out  64    the rounded result in S3
``fold_out_act``      out  8     its active bits, 0 when S3 holds no pass
``fold_out_flags``    out  4     the pass's flags, OR of its active elements, 0
                                 when S3 holds no pass
``res_data``          out  64    the result, zero unless S3 holds a writeback pass
``res_flags``         out  4     the pass's flags, zero unless S3 holds a writeback
                                 pass
``scan_en``           in   1     shift enable
``scan_in``           in   4     chain inputs
``scan_out``          out  4     chain outputs
===================== ==== ===== ====================================================

Active bits use the predicate's layout: bit k belongs to the element whose lowest
byte is byte k of the lane, and the bits of other bytes are 0.

======== ==================================================================
op_src   OPR A and OPR B take
======== ==================================================================
LOAD 0   ``op_a`` and ``op_b``, both with active bits from ``op_pred``
FIRST 1  ``op_a`` with ``op_pred``, and ``fold_in_data`` with ``fold_in_act``
FOLD 2   the lane's own S3 result and active bits, and ``fold_in_*``
WITHIN 3 the lane's own S3 result, elements below the distance, and the same
         result's elements from the distance upward, moved down by it
======== ==================================================================

In ``res_data`` an element carries the result only when it is active and, for
a horizontal operation, is element 0. Every other element is zero.
