==============================
Fanlight-FME interface
==============================

1 Conventions
=============

Every link except the register port is a valid/ready stream in the ``clk`` domain.
A beat is transferred on a rising edge of ``clk`` at which both valid and ready are
high. A sender holds valid and data stable until the beat is taken. Ready may depend
on valid, and valid never depends on ready.

Vectors are in quarter-pel units and two's complement. A vector field of 32 bits holds
x in bits [15:0] and y in bits [31:16]. A vector field of 28 bits holds x in bits
[13:0] and y in bits [27:14]. Every vector component lies in -8192 to 8191. Start
vectors from the integer search are integer (both components multiples of 4) and lie
in -8000 to 8000.

Pixels are 8-bit luma samples. A pixel beat of 128 bits holds 16 pixels, the first
pixel in bits [7:0]. An 8-pixel group is 64 bits, the first pixel in bits [7:0].

A CTU is 64x64 pixels. Its 20 CUs are numbered in processing order: CU ``5q`` is the
32x32 CU of quadrant ``q`` (quadrants in z-order, 0 top-left, 1 top-right,
2 bottom-left, 3 bottom-right) and CUs ``5q+1`` to ``5q+4`` are its four 16x16 CUs in
z-order. Cells are the 16x16 squares of the CTU, addressed by column ``cx`` and row
``cy`` (0 to 3). The 16x16 CU at cell (cx, cy) has index
``5 * (2 * (cy / 2) + cx / 2) + 1 + 2 * (cy % 2) + (cx % 2)``.

The shapes are numbered as the instances: 0 2NxnU, 1 2NxnD, 2 nLx2N, 3 nRx2N.

2 Top-level ports
=================

The ports of ``fme_top`` are given in the following table. Widths are in bits.

=================== ===== ===== ===========================================================
Port                Dir   Width Description
=================== ===== ===== ===========================================================
clk                 in    1     Core clock, 1.0 GHz
rst_n               in    1     Core reset, active low, asynchronous at the port
axi_rst_n           in    1     Register reset, active low, asynchronous at the port
axi_phase           in    1     Phase of the SoC's 500 MHz register clock (section 8)
pix_valid           in    1     Pixel link
pix_ready           out   1     Pixel link
pix_data            in    128   Pixel link, 16 pixels
pix_dest            in    3     Pixel link destination (section 3)
pix_last            in    1     Pixel link, last beat of a unit
sv_valid            out   1     Start-vector link
sv_ready            in    1     Start-vector link
sv_data             out   32    Start-vector link (section 4)
cost_valid          in    1     Cost link
cost_ready          out   1     Cost link
cost_data           in    128   Cost link (section 5)
cost_last           in    1     Cost link, last beat of a CU
res_valid           out   1     Result link
res_ready           in    1     Result link
res_data            out   128   Result link (section 7)
nbr_valid           in    1     Neighbour motion link
nbr_ready           out   1     Neighbour motion link
nbr_data            in    64    Neighbour motion link (section 6)
nbr_last            in    1     Neighbour motion link, last beat of a CTU
s_axi_awaddr        in    8     AXI4-Lite write address
s_axi_awprot        in    3     Ignored
s_axi_awvalid       in    1
s_axi_awready       out   1
s_axi_wdata         in    32
s_axi_wstrb         in    4
s_axi_wvalid        in    1
s_axi_wready        out   1
s_axi_bresp         out   2
s_axi_bvalid        out   1
s_axi_bready        in    1
s_axi_araddr        in    8
s_axi_arprot        in    3     Ignored
s_axi_arvalid       in    1
s_axi_arready       out   1
s_axi_rdata         out   32
s_axi_rresp         out   2
s_axi_rvalid        out   1
s_axi_rready        in    1
scan_en             in    1     Scan shift enable, 0 in functional operation
scan_in             in    20    Scan chain inputs (chains 0 to 15 are the partitions', 4 each)
scan_out            out   20    Scan chain outputs
=================== ===== ===== ===========================================================

3 Pixel link
============

3.1 Destinations and units
--------------------------

The pixel link carries two kinds of unit, told apart by ``pix_dest``. Every beat of a
unit has the same ``pix_dest``, and ``pix_last`` marks the last beat of each unit. The
destinations are given in the following table.

========= ===================================================================
pix_dest  Unit
========= ===================================================================
0 to 3    Reference window of one PU for instance 0 to 3
4         CTU-buffer refill of one quadrant of the next CTU
5 to 7    Reserved, never sent
========= ===================================================================

A reference window of a PU of w x h pixels, as the instance sees it, is
``(w + 8) x (h + 8)`` pixels. Its top-left pixel is the reference pixel at the PU's
top-left position plus the start vector's integer part minus 4 in both directions.
The window is sent row by row in the instance's orientation, 16 consecutive pixels of
that sequence per beat, so a beat may span two rows. Window pixels that lie outside the
reference picture are its padded samples, which the integer search supplies as HEVC
defines them. For instances 0 and 1 this is the
picture's orientation. For instances 2 and 3 the window is transposed: its rows are the
picture's columns, and w and h are those of the transposed PU. Window sizes and beat
counts are given in the following table.

=========== ================ ============== =======
CU          PU as seen (wxh) Window         Beats
=========== ================ ============== =======
32x32       32x8             40x16          40
32x32       32x24            40x32          80
16x16       16x4             24x12          18
16x16       16x12            24x20          30
=========== ================ ============== =======

For each shape the PU that is 8 (or 4) rows high in the instance's orientation is
2NxnU PU0, 2NxnD PU1, nLx2N PU0 and nRx2N PU1.

A CTU-buffer refill of quadrant ``q`` carries the present 16x16 CUs of that quadrant of
the next CTU in z-order, each as 16 beats, one per row from top to bottom, 16 pixels
per beat, in the picture's orientation. A quadrant with ``k`` present 16x16 CUs has
``16k`` beats. Pixels that lie outside the picture are never sent.

3.2 Order of units
------------------

The integer search sends units in the following order, and the engine depends on it.

1. Before the first CTU after reset, the refills of all quadrants of that CTU that
   have a present CU, in quadrant order.
2. For each present CU of the current CTU, in CU order, its eight windows: instance 0
   PU0, instance 0 PU1, instance 1 PU0, and so on to instance 3 PU1. Each window is
   centred on the start vector that the engine sent for that PU on ``sv_``.
3. The refill of quadrant ``q`` of the next CTU follows immediately after the last
   window beat of the last present CU of quadrant ``q`` of the current CTU. A quadrant
   of the current CTU with no present CU releases nothing. The refill of the next
   CTU's quadrant ``q`` then follows the refill of its quadrant ``q - 1``, or, for
   ``q = 0``, cannot occur because CU 1 of every CTU is present.
4. A quadrant of the next CTU with no present CU has no refill.

The engine reads the next CTU's CU-present mask from the header beat on the cost link.
It withholds ``pix_ready`` for a refill beat until that header has been accepted. The
integer search must send the header of CTU n+1 on the cost link without waiting for any
pixel beat of CTU n+1 to be taken.

3.3 Flow control
----------------

``pix_ready`` is low only for a condition that clears without further pixel beats:

- a window beat waits while its instance has no free buffer for its CU, or while the
  instance's write bus carries a current block copied from the CTU buffer;
- a refill beat waits until every present CU of that quadrant of the current CTU has
  had its current block copied to all four instances, until the CTU header has been
  accepted on the cost link, or while the CTU buffer is being read;
- every beat waits while the core domain is in reset (section 9);
- the first beat after the end of a refill, or after the last window of instance 3,
  waits one cycle while the engine decodes its destination.

``pix_ready`` comes from a flip-flop, so it answers a change of destination one cycle
late.

A window beat accepted on edge 0 is written into its reference-window memory on edge 5
in every instance. The four instances have equal latency.

4 Start-vector link
===================

For each present CU the engine sends one ``sv_`` beat once the CU has been ranked
(section 5.3), which needs every cost beat of its quadrant. Beats are in CU order, and
a CU's beat always precedes the first window beat of that CU on the pixel link, because
the windows are cut around these vectors. The integer search may take each beat only
when it needs it, for example just before the CU's first window. ``sv_ready`` holds back
only this link: the cost, pixel and neighbour links and the refinement of CUs whose
windows are in never wait for it. The beat's fields are given in the following table.

=========== ==============================================================
Bits        Field
=========== ==============================================================
[3k+2:3k]   For k = 2s + p: index (0 to 7) of the start vector of shape s, PU p
[28:24]     CU index (0 to 19)
[31:29]     0
=========== ==============================================================

An index names one of the CU's eight integer vectors as sent on the cost link.

5 Cost link
===========

5.1 Beats
---------

For each CTU the cost link carries one header beat, then for each present CU in CU
order two vector beats and the CU's cost beats. ``cost_last`` is high on the last cost
beat of each CU and low on every other beat, the header included. The beat formats are
given in the following table.

=============== ============= ======================================================
Beat            Bits          Field
=============== ============= ======================================================
header          [19:0]        CU-present mask, bit k for CU k
header          [20]          1 when the CTU to the left exists in the same CTU row
header          [127:21]      0
vector 0        [32v+31:32v]  integer vector v (0 to 3) of the CU, 32-bit format
vector 1        [32v+31:32v]  integer vector v + 4 of the CU
cost            [16v+15:16v]  SAD of one 4x4 block at vector v (0 to 7), unsigned
=============== ============= ======================================================

A 32x32 CU has 64 cost beats and a 16x16 CU has 16, one per 4x4 block in z-order
(the scan order of the reference on HEVC SAD architectures, section 2.4). A quadrant
therefore needs at most 2 + 64 + 4 x (2 + 16) = 138 words of a cost buffer.

A mask is legal when a present 32x32 CU has all four of its 16x16 CUs present and
CU 1 is present.

5.2 Settings
------------

The settings in LAMBDA and CONTROL (section 10) are captured when a CTU's header beat
is accepted, and apply to every CU of that CTU.

5.3 Ranking
-----------

For each present CU and each vector v, the engine sums the 4x4 costs of each PU of each
shape at v. The start vector of a PU is the vector with the smallest sum, the lowest
index on a tie. Ranking is in the picture's orientation.

5.4 CU-present mask of the bottom CTU row
-----------------------------------------

At 2160 lines the bottom CTU row has 48 lines. Quadrants 0 and 1 are complete. Of
quadrants 2 and 3 only the upper 16x16 CUs (11, 12, 16 and 17) are present, and their
32x32 CUs (10 and 15) are absent. The mask is ``0x31BFF``, with bits 0 to 9, 11,
12, 16 and 17 set, 14 CUs in all.

6 Neighbour motion link
=======================

For each CTU, mode decision sends six beats on ``nbr_``, which describe the bottom row
of cells of the CTU row above: cell column ``cx`` = -1 (above-left CTU), 0 to 3 (the
CTU above) and 4 (above-right CTU), in that order. ``nbr_last`` is high on the sixth
beat. The fields are given in the following table.

======== =============================================================
Bits     Field
======== =============================================================
[31:0]   Vector of the cell, 32-bit format
[32]     1 when the cell is inter, uni-predicted from the window's reference picture
[63:33]  0
======== =============================================================

The engine holds the neighbour beats of at most two CTUs. The jobs of a CTU wait for its
six beats. For the first CTU row mode decision sends beats with bit 32 low.

7 Result link
=============

The engine sends one result per present CU, in CU order. The fields are given in the
following table. Vectors are in the picture's orientation.

=========== ==============================================================
Bits        Field
=========== ==============================================================
[4:0]       CU index
[6:5]       Chosen shape
[7]         1 when no shape is enabled; every other field but the CU index is 0
[8]         PU0 merge flag
[11:9]      PU0 merge index, 0 when the flag is 0
[12]        PU1 merge flag
[15:13]     PU1 merge index, 0 when the flag is 0
[47:16]     PU0 final vector, 32-bit format
[79:48]     PU1 final vector, 32-bit format
[99:80]     SATD of the CU under the chosen shape (PU0 plus PU1)
[120:100]   Cost: SATD plus LAMBDA times the bins of both PUs
[127:121]   Bins of both PUs
=========== ==============================================================

The merge flag and index refer to the provisional candidate list of section 11.
Mode decision must derive merge validity and index again from the neighbours that it
finally codes, because a neighbour may end up coded differently (for example as
intra or at another CU size).

A result leaves the last instance to finish on edge 0 and is at ``res_`` after edge 5,
when ``res_ready`` is high and no earlier result is waiting.

8 Register clock
================

``clk_axi`` is ``clk`` gated by a clock gate whose enable is ``axi_phase`` registered
once on ``clk``. ``axi_phase`` must be high in exactly the ``clk`` cycle that begins on
a rising edge of the SoC's 500 MHz register clock, and low in the other. The gated clock
then rises on the same ``clk`` edges as the SoC's register clock. The AXI master must be
clocked by the SoC's register clock, and the port budgets of section 2 count from its
edges.

9 Resets
========

``rst_n`` resets the core domain and ``axi_rst_n`` the register domain. Each is
synchronized on both edges by two ``clk`` flip-flops, and the register domain's reset
passes a third flip-flop on ``clk_axi``. A domain is in reset from the edge on which
its synchronized reset asserts, which is the second ``clk`` edge after the port falls
(the second ``clk_axi`` edge after that for the register domain), until the edge on
which it releases, which is likewise delayed. A reset must be held low for at least
four ``clk_axi`` cycles.

While the core domain is in reset, ``pix_ready``, ``cost_ready``, ``nbr_ready``,
``sv_valid`` and ``res_valid`` are low, every beat in flight and every buffered CU is
discarded, and the registers keep their values. The first beat after the release
starts a new CTU: the cost link restarts with a header beat and the pixel link with the
first CTU's refills. The neighbour link likewise restarts with the first CTU's beats.

While the register domain is in reset, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low, and every register
returns to its reset value. The core keeps running. The registers take their reset
values on the edge on which the register domain enters reset. A header accepted on or
before that edge captures the earlier values, and a later one the reset values.

These outputs are driven from flip-flops in their own domain, so they change only on
clock edges and never through the reset port directly.

10 Registers
============

The registers are on the AXI4-Lite port, 32 bits wide at byte addresses that are
multiples of 4. They are given in the following table.

======= ============ ====== =========== ================================================
Offset  Name         Access Reset       Fields
======= ============ ====== =========== ================================================
0x00    LAMBDA       RW     0x00000010  [7:0] lambda, weight of one bin
0x04    CONTROL      RW     0x0000051F  [3:0] shape enable; [4] merge enable; [10:8] merge limit, 0 to 5
0x08    CU_COUNT     RO     0           results sent, wraps
0x0C    CTU_COUNT    RO     0           CTUs whose last result was sent, wraps
0x10    STALL_COUNT  RO     0           ``clk`` cycles with res_valid high and res_ready low, wraps
0x14    STATUS       RO     0           [3:0] bit s high while instance s holds a job (its ``buf_busy``); [8] core domain in reset
0x18    ID           RO     0x464D4531  Identification
======= ============ ====== =========== ================================================

Unused bits read 0 and ignore writes. A merge limit above 5 reads back as written and
is taken as 5. A counter steps within two ``clk_axi`` cycles of its event. A write to a
read-only register is answered OKAY and changes nothing. An access to any other offset
is answered SLVERR, reads returning 0. Write strobes select the bytes written.

The port takes one write and one read at a time. A write address and its data may come
in either order, and the write takes effect on the ``clk_axi`` edge after both have been
accepted, together with ``s_axi_bvalid``. A read returns the register as it stands one
``clk`` cycle after the ``clk_axi`` edge on which the read is accepted. Where requests
meet, the outcome is:

- a read and a write to one register accepted on the same edge: the read returns the
  value before the write;
- a read accepted on the edge on which a write takes effect: the read returns the
  written value;
- a counter read on the edge on which the counter steps: the read returns the value
  after the step;
- a write to LAMBDA or CONTROL on the edge on which a CTU header is accepted: the CTU
  captures the value before the write.

The counters count in the register domain, so a core reset alone keeps them and a
register reset clears them.

11 Jobs, candidates and scoring
===============================

11.1 Neighbour cells
--------------------

For a CU at cell (cx, cy) that is n cells wide (2 for 32x32, 1 for 16x16), the candidate
cells are A = (cx - 1, cy + n - 1), B = (cx + n - 1, cy - 1), C = (cx + n, cy - 1) and
E = (cx - 1, cy - 1). The vector of a cell is the PU1 final vector of the decided result
of the 16x16 CU at that cell. PU1 holds the cell's bottom-right pixel in every shape.
The cell is available as follows.

- In the current CTU: when its 16x16 CU has a lower index than the current CU, is
  present, and its result had a shape enabled.
- In the CTU to the left (cx = -1, cy from 0 to 3): as in the current CTU for that CTU's
  cell (3, cy), when the header of the current CTU has bit 20 set and that CTU was
  processed since the last core reset.
- In the row above (cy = -1, cx from -1 to 4): when the ``nbr_`` beat for cx has bit 32
  set.
- Anywhere else (cx = 4 with cy of 0 or more): never.

11.2 Predictor and merge list
-----------------------------

The predictor of PU0 is the vector of the first available of A, B, C and E, or (0, 0)
when none is available. The predictor of PU1 is PU0's final vector.

The merge list holds the available ones of A, B, C and E in that order, each left out
when it equals an earlier entry, and then (0, 0) unless already present. It has one to
five entries, and the merge index is the position in it. Both PUs use the same list.
When merge is enabled the first ``min(merge limit, length)`` entries are candidates,
otherwise none. A candidate keeps its list position as its merge index when an earlier entry
is skipped by the rules of section 11.3.

11.3 Search of one PU
---------------------

An instance searches PU0 and then PU1. Offsets are from the start vector S in quarter
pels. Offsets and their order are in the instance's orientation. The positions are evaluated in this order, and a later position replaces the best
only with a strictly lower cost:

1. S;
2. the half-pel diamond S + (0, -2), S + (-2, 0), S + (2, 0), S + (0, 2); the best of
   these five positions is H;
3. the quarter-pel diamond H + (0, -1), H + (-1, 0), H + (1, 0), H + (0, 1);
4. each merge candidate in list order, skipped when its offset's integer part
   (``offset >> 2``) is not -1 or 0 in both components, when it equals a position
   already evaluated for this PU, or, for PU1, when it equals PU0's final vector.

Positions 1 to 3 cost SATD plus LAMBDA times ``1 + bins(dx) + bins(dy)``, where
(dx, dy) is the position minus the PU's predictor, ``bins(0) = 1`` and
``bins(c) = 3 + 2 * floor(log2(|c|))`` otherwise. A merge candidate with index i costs
SATD plus LAMBDA times ``1 + min(i + 1, 4)``.

11.4 Prediction and SATD
------------------------

The prediction at offset (dx, dy) uses the HEVC luma filters of the following table,
with phase ``dx & 3`` horizontally and ``dy & 3`` vertically, and integer part
``dx >> 2`` and ``dy >> 2``.

====== ==================================
Phase  Taps
====== ==================================
0      0, 0, 0, 64, 0, 0, 0, 0
1      -1, 4, -10, 58, 17, -5, 1, 0
2      -1, 4, -11, 40, 40, -11, 4, -1
3      0, 1, -5, 17, 58, -10, 4, -1
====== ==================================

For PU pixel (x, y), with window pixel W and the taps ch of the horizontal phase and
cv of the vertical phase:

``T(y') = sum over i of ch[i] * W[y'][x + 4 + (dx >> 2) + i - 3]``

``P(x, y) = clip((((sum over j of cv[j] * T(y + 4 + (dy >> 2) + j - 3)) >> 6) + 32) >> 6)``

with ``>>`` an arithmetic shift and clip to 0 to 255. This equals the HEVC 8-bit
prediction at the position, in either filter order.

The SATD of a PU is the sum over its 4x4 blocks of ``(sum of |M| + 1) >> 1``, where
``M = H D H`` for the difference D of current minus predicted pixels and the 4x4
Hadamard matrix H with rows (1, 1, 1, 1), (1, 1, -1, -1), (1, -1, -1, 1) and
(1, -1, 1, -1).

11.5 Decision
-------------

For each enabled shape the cost is the SATD of both PUs plus LAMBDA times their bins.
The lowest cost wins, the lowest shape number on a tie. Vectors of shapes 2 and 3 are
exchanged (x with y) at the partition boundary in both directions, and the result is
in the picture's orientation.

12 Partition ports
==================

The ports of ``fme_refine`` are given in the following table. All four instances have
the same ports. Every input is registered within two gates of its pin and every output
comes from a flip-flop, the scan ports aside: ``scan_en`` drives the clock gates' test
enables directly, and the scan chains are stitched after placement.

=========== ===== ===== ================================================================
Port        Dir   Width Description
=========== ===== ===== ================================================================
clk         in    1     Core clock
rst_n       in    1     Reset, active low, synchronous, already synchronized in the top
wr_valid    in    1     Pixel write
wr_kind     in    1     0 reference window, 1 current block
wr_first    in    1     First beat of the CU's windows (kind 0) or current block (kind 1)
wr_buf      in    1     Buffer (0 or 1) that the beat is written into
wr_data     in    128   16 pixels
job_valid   in    1     Job beat
job_data    in    64    Job beat (section 12.2)
job_last    in    1     Last beat of a job
out_valid   out   1     Result, one cycle per CU
out_data    out   96    Result (section 12.3)
buf_free    out   1     One-cycle pulse when a buffer is released
buf_busy    out   1     High while the partition holds a job
scan_en     in    1     Scan shift enable
scan_in     in    4     Scan chain inputs
scan_out    out   4     Scan chain outputs
=========== ===== ===== ================================================================

12.1 Buffers
------------

Each partition has two buffers, each holding one CU's current block and both windows.
After reset both are free. The top starts with two credits per instance, spends one
before the first beat of each CU for that instance, and gets one back with each
``buf_free`` pulse. Window beats of a CU are written in sequence, PU0's window then
PU1's, from the beat with ``wr_first``. The current block (32x32 or 16x16, row by row
in the instance's orientation, 16 pixels per beat) is written likewise. A buffer is
released when the result of its CU has been sent.

12.2 Job
--------

A job is six beats, sent after every write of its CU. The fields are given in the
following table. Vectors are in the instance's orientation, 28-bit format.

====== ========= ==================================================================
Beat   Bits      Field
====== ========= ==================================================================
0      [0]       CU size, 1 for 32x32
0      [1]       1 when PU0 is the quarter-height PU (shapes 0 and 2)
0      [2]       Buffer
0      [10:3]    LAMBDA
0      [13:11]   Number of merge candidates to consider (0 to 5)
0      [18:14]   CU index
1      [27:0]    Start vector of PU0
1      [55:28]   Start vector of PU1
2      [27:0]    Predictor of PU0
3      [27:0]    Merge candidate 0
3      [55:28]   Merge candidate 1
4      [27:0]    Merge candidate 2
4      [55:28]   Merge candidate 3
5      [27:0]    Merge candidate 4
====== ========= ==================================================================

Unused bits are 0, and so are candidate slots beyond the number to consider.

12.3 Result
-----------

The fields of ``out_data`` are given in the following table. Vectors are in the
instance's orientation, 28-bit format.

========= ===================================================
Bits      Field
========= ===================================================
[27:0]    PU0 final vector
[55:28]   PU1 final vector
[75:56]   SATD of PU0 plus PU1
[81:76]   Bins of PU0
[87:82]   Bins of PU1
[88]      PU0 merge flag
[91:89]   PU0 merge index, 0 when the flag is 0
[92]      PU1 merge flag
[95:93]   PU1 merge index, 0 when the flag is 0
========= ===================================================

12.4 Timing of a result
-----------------------

``out_valid`` is asserted on the twelfth ``clk`` edge after the edge on which a window
memory samples the last read address of the CU. The current-block memories are read
four edges after the window memories, so ``out_valid`` follows the last read of any
memory of the partition by eight edges. With the top's result latency (section 7) the
last memory read of the last instance to finish is followed by ``res_valid`` thirteen
edges later. A partition that holds no job does not read its memories.
