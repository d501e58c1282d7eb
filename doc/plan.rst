=========================
Fanlight-FME design plan
=========================

1 Design
========

Fanlight-FME refines the motion of one HEVC encode pipeline of a 4K broadcast encoder.
For every CU it takes the integer search's 4x4 SAD costs at eight integer vectors,
forms the four asymmetric partitions (2NxnU, 2NxnD, nLx2N, nRx2N), picks a start
vector per PU, refines both PUs of every shape to quarter-pel with 8-tap luma
interpolation and 4x4 Hadamard SATD, and sends one decision per CU to mode decision.
The encoder has two such engines, one per pipeline.

The engine is built in ASAP7 at 1.0 GHz. It consists of one hardened partition,
``fme_refine``, placed four times (``u_refine_0`` to ``u_refine_3``, one per shape in
the order above), and the top logic in ``fme_top``. Ports, link formats, registers and
the scoring rules are specified in the interface document (Fanlight-FME interface),
which this plan does not repeat.

The main figures are given in the following table.

======================== ========================================== ==========================
Quantity                 Target                                     Source
======================== ========================================== ==========================
Clock                    1.0 ns at SS, 0.63 V, 100 C                specification
Register clock           2.0 ns, gated from ``clk``                 specification
32x32 CU, four shapes    at most 1,900 cycles                       specification
64x64 CTU                at most 16,000 cycles                      specification (4Kp30)
Pixel beat to memory     5 cycles, equal in all instances           specification
Last result to port      at most 6 cycles                           specification
Cells of a partition     26,000, missed (65,691 synthesized)        specification
Cells of the top's logic 15,000, missed (33,209 synthesized)        specification
Cells of the engine      about 119,000, missed (about 297,000)      specification
SRAMs                    28                                         plan
======================== ========================================== ==========================

2 Processing order and throughput
=================================

A CTU is processed by quadrant in z-order, each quadrant as its 32x32 CU followed by
its four 16x16 CUs. All four instances work on the same CU at the same time, each on
its own shape, and inside an instance PU1 follows PU0 because PU1's predictor and
candidate check use PU0's final vector. Each PU is searched at its start vector, four
half-pel positions, four quarter-pel positions around the best half-pel position, and
up to five merge candidates inside its window.

The datapath produces 16 predicted pixels of one row per cycle
(``PIXELS_PER_CYCLE`` = 16). A candidate costs ``ceil(W/16) * (H + 7)`` cycles when it
has a vertical fraction and ``ceil(W/16) * H`` otherwise, so wide PUs are cheapest.
The vertical shapes are therefore processed transposed (instances 2 and 3 receive
columns as rows), and every PU that an instance sees is 32x8, 32x24, 16x4 or 16x12.
Transposition is exact because the first filter pass of 8-bit video has no rounding.

In the worst case three candidates of a PU have no vertical fraction (the start and the
two horizontal half-pel positions) and eleven have one, and each of the four decision
points of a CU costs about 15 cycles of pipeline drain. The cycle counts are derived in
the following table.

====== ================================ ================================== ====== ======= ======
CU     PU0                              PU1                                Drains Total   Budget
====== ================================ ================================== ====== ======= ======
32x32  3 x 16 + 11 x 30 = 378           3 x 48 + 11 x 62 = 826             60     1,264   1,900
16x16  3 x 4 + 11 x 11 = 133            3 x 12 + 11 x 19 = 245             60     438     525
====== ================================ ================================== ====== ======= ======

The 16x16 budget of 525 cycles is its share of the CTU's 16,000 once four 32x32 CUs
have taken 1,900 each.

A job of a CU waits for the decisions of the CUs before it, because its neighbour
candidates are their results. This adds the job transfer (six beats through two bus
stations) and the result return (at most six cycles) to every CU, about 20 cycles.
A CTU then needs 4 x 1,284 + 16 x 458 = 12,464 cycles against 16,000, which leaves 22%
for link stalls and buffer hand-over.

The pixel link carries, per CTU, 4 x 480 window beats for the 32x32 CUs, 16 x 192 for
the 16x16 CUs and 256 refill beats, 5,248 in all, or a third of the CTU's cycles. At
8 pixels per cycle the 32x32 CU would need about 2,400 cycles and miss its budget, so
the sizing parameter stays at 16 unless the cell count forces it down.

3 Partition ``fme_refine``
==========================

The partition contains the reference-window and current-block memories, the
interpolation and SATD datapath, and the search control.

The reference windows sit in four ``fakeregfile_128x64`` banks (1R1W, 64 bits, one
8-pixel group per word), used as two buffers of 64 words per bank. Both windows of a
CU are stored in one buffer as a single sequence of 8-pixel groups, group ``n`` in bank
``n mod 4`` at address ``64 * buffer + n div 4``. A 24-pixel segment of one window row
covers at most four consecutive groups, so it reads in one cycle from four different
banks. The two windows of a 32x32 CU need 80 + 160 = 240 of the 256 groups of a
buffer. The current block sits in two more banks (even and odd groups), 128 groups per
buffer. One buffer is read by the running CU while the other fills for the next.

The datapath pipeline is given in the following table.

================= ===============================================================
Stage group       Work
================= ===============================================================
Read              one row segment of 24 pixels from the four window banks, 16
                  current pixels from the two current banks
Align             bank rotation and byte shift to the 23 pixels that 16 lanes need
Horizontal filter 16 lanes, 8 taps, phases 0 to 3 by shift and add, 16-bit result
Vertical filter   8-row history of 16 intermediate rows, 16 lanes, 8 taps, rounding
                  and clipping to 8 bits
SATD              difference, row and column Hadamard over four rows, absolute
                  values, 4x4 sums, accumulation per candidate
Search            cost of each candidate, best so far, diamond and merge control,
                  PU1 predictor from PU0
================= ===============================================================

Every partition port is registered within two gates of its pin, so the partition's
port timing is the same in all four placements.

4 Top ``fme_top``
=================

The top's units are given in the following table.

===================== =================================================================
Unit                  Work
===================== =================================================================
Cost intake, ranking  Writes cost beats into two ``fakeram_256x128``, one quadrant per
                      buffer. Ranking sums the 4x4 costs of each quadrant into the PU
                      sums of every shape and vector, following the scan-ordered tree
                      of the reference on HEVC SAD architectures (High Speed SAD
                      Architectures for Variable Block Size Motion Estimation in HEVC
                      Video Coding, section 2.4), picks the start vectors, sends the
                      ``sv_`` beats and keeps the chosen vectors in a job table, which
                      frees the cost buffer.
CTU buffer            The current CTU in two ``fakeram_256x64``, even and odd 8-pixel
                      groups of each row.
Distribution hub      Steers window beats to their instance and copies current blocks
                      from the CTU buffer, to instances 0 and 1 directly and to 2 and 3
                      through an 8x16 transposer. Drives the four instance buses through
                      two bus stations each.
Job builder           Builds the six-beat job of every CU and instance: start vectors,
                      predictor, merge list from the neighbour cells, settings.
Decision              Holds two results per instance, adds lambda-weighted bins, picks
                      the best shape, sends one result per CU and keeps the cell table.
Registers             AXI4-Lite slave in ``clk_axi``: lambda, enables, merge limit,
                      counters.
Clocking, reset       The ``clk_axi`` clock gate and the reset synchronizers, behind
                      wrappers.
===================== =================================================================

The cost link, the pixel link and the neighbour link are independent streams. The job
table holds two quadrants, so a cost buffer is free as soon as its quadrant is ranked.
Were a cost buffer held until the jobs of its quadrant had been issued, the header of
the next CTU, which the next CTU's refills need, would wait behind the current CTU's
last quadrant of costs, and the two links would deadlock at the CTU boundary.

5 Memories
==========

The engine has 28 SRAMs, given in the following table. The three macros have only a
typical Liberty view, so their timing carries a 10% derate and every figure that rests
on them is an estimate. Each is used through a wrapper and has the project's own
behavioural model.

=========================== ============================ ========= =====
Macro                       Use                          Per level Total
=========================== ============================ ========= =====
``fakeram_256x128`` (1RW)   cost buffers                 2 in top  2
``fakeram_256x64`` (1RW)    current CTU                  2 in top  2
``fakeregfile_128x64``      reference windows            4 each    16
``fakeregfile_128x64``      current block                2 each    8
=========================== ============================ ========= =====

6 Clocks, resets and test
=========================

``clk`` is the only root. Each partition builds its own tree, and the top balances its
tree to the partitions' clock pins using the insertion delay of their timing views.
Each partition's clock pin is fed from the root chain of the top's register tree
through repeaters at most 30 um apart and a buffer beside the pin, so that its arrival
scales from corner to corner like that of the top's registers, and the delay in front of
the pin is set at SS and FF together. The gated branches are balanced after the feeds
are built. A register leaf at the end of a wire longer than 100 um is driven from
higher up its branch, so that its flops stand near their branch's mean. SRAM clock pins
join the register tree.

Inside the partition the clock runs on M4 and M5, the widest layers it has, and the
tree is built of LVT BUFx4 to BUFx12 with the clock gates as branch points. The
register files' clock pins are taken off before the tree is built. Each then gets a
BUFx12 of its own beside its pins, fed from the level of the ungated tree whose
arrival lies closest to that of the nearest flops, because a leaf buffer that drove
a register file at the die's edge put it up to 300 ps behind the flops. ``scan_en``
gets a buffer tree of its own like any other net with 8,000 loads, although both
modes hold it constant.

``clk_axi`` is a gated branch of ``clk``. Its clock gate's enable is ``axi_phase``
registered once on ``clk`` without reset, and ``scan_en`` forces the gate open. Because
``axi_phase`` is high in the ``clk`` cycle that begins on a rising edge of the SoC's
register clock, the registered enable opens the gate for the next ``clk`` pulse, which
is the SoC's next register-clock edge. ``clk_axi`` is described as a generated clock
with edges 1, 2 and 5 of ``clk``, and paths between the two clocks are timed as
synchronous.

Each reset acts on its own domain alone. Both are synchronized on both edges by two
``clk`` flip-flops without asynchronous clear, and the register domain's reset passes
a third flip-flop on ``clk_axi``, so that its release reaches the AXI outputs on a
``clk_axi`` edge. Every ready and valid output comes from a flip-flop of its domain and
is low while the domain is in reset. A core reset leaves the registers as they were.
A register reset returns them to their defaults and changes nothing in the core before
the next CTU header, which is when the core captures its settings.

Scan is full. Every flip-flop except those of the reset synchronizers becomes an ASAP7
``SDFHx1`` scan flop after global placement, and chains are stitched by location: four
in each partition and four in the top's own logic, so ``fme_top`` has 20 scan inputs
and outputs. Every clock gate's test enable is ``scan_en``. The scan ports are declared
in the RTL of both levels with their outputs tied low until the chains are stitched.

7 Floorplan
===========

7.1 Partition
-------------

The partition is a rectangle on M1 to M5 with its supply pins on M5 and every signal
pin on the east edge, in the order of the data flow from north to south: ``wr_``, the
clock and reset, ``job_``, ``out_``, ``buf_`` and the scan pins. The six
``fakeregfile_128x64`` stand in two columns of three. The west column holds three
window banks on the west edge, mirrored so that their pins face east. The east column,
inset from the east edge by a 4.32 um strip for the port registers, holds the fourth
window bank at the north and the two current-block banks below it, with their pins
facing west. The datapath lies between the columns.

The outline is derived from the first synthesis of the complete RTL in the following
table. The core height is set by the macro column with its halos, or by a square at
52%, whichever is taller, on a 2.16 um grid that keeps the macro pins on M4 tracks.
The width then gives 52% utilization of cells, taps and macros.

=============================== ===================
Quantity                        Value
=============================== ===================
Standard cells (synthesized)    8,606 um2
Macros                          1,685 um2 (6 x 280.9)
Taps and end caps               88 um2
Core                            142.78 x 142.56 um
Die                             147.10 x 146.88 um
Utilization at floorplan        51.8%
=============================== ===================

The first estimate was 10,500 um2 for the specification's 26,000 cells. The partition
synthesizes to 65,691 cells at 16 pixels per cycle, which both throughput targets need,
so it misses the specification's size by about 2.5 times, and the outline is about
twice the first estimate.

7.2 Top
-------

The top is an L. The bounding rectangle loses a notch at its north-east corner, which
holds the integer search and is a placement and routing blockage on every layer. Three
partitions stand in the west leg, stacked with 10.8 um channels (the largest width under
12 um that keeps them on the 2.16 um grid), their pin edges facing east onto a hub strip
along the notch's west inner edge. The fourth stands at the east end of the south leg
in MY, its pin edge facing west toward the inner corner. Instances 2 and 3 (the
transposed pair) take the top two places of the west leg and share one current-block
copy, and instances 0 and 1 take the corner and the south leg. The CTU buffer stands in
the hub strip against the notch, and the two cost buffers stand in the south leg on
either side of the ranking logic.

The outline is derived from the partition's abstract in the following table.

=============================== =================================================
Quantity                        Value
=============================== =================================================
Partition abstract              147.10 x 146.88 um
Hub strip                       49.25 um (corridor, CTU buffer, logic)
West leg width                  198.72 um
South leg gap                   63.50 um (two cost buffers and ranking)
Bounding rectangle              411.70 x 466.56 um (192,081 um2)
Notch                           212.98 x 313.20 um (66,704 um2, 34.7%)
L outline                       125,377 um2
Top cells over the free L area  18.8%
=============================== =================================================

Top signals run on M1 to M7, and M8 and M9 carry power only. The instance buses leave
the hub on M6 and M7, which the partitions do not use, so no feedthrough is needed.
Bus stations are placed by script, found by name and held through global placement:
the far station 15 um of path before a point 8 um outside the partition's pin edge,
the near one half way from the hub, and the return station on the path toward
decision. The grid drops onto the partitions' M5 pins through M6 and M7 straps of their
own at a 2.16 um pitch over each partition, and outside the partitions its straps take
about 4.5% of the M5, 8.0% of the M6 and 8.5% of the M7 tracks. It is fed on its M9
straps over the footprint of each bump on a 50 um pitch per rail.

The rectangle is about twice the plan's first estimate of 100,000 um2, because the
partition is. The outlines are frozen with the RTL (section 9).

8 Budgets
=========

Every partition port is registered at the pin, so the partition needs about 0.1 ns on
either side of its port registers (input buffering and setup, or clock-to-output and
the output buffer). It is given 0.4 ns, and 0.6 ns of the period belongs to the top
side in both directions, one set for all four placements. The top side of a pixel
write is the last bus station's clock-to-output and the wire to the partition's pin,
which a station placed along the leg keeps under about 150 um.

The fixed latencies are met by construction. A window beat accepted at ``pix_`` on
edge 0 is in the input register (edge 0), the hub's steering register (1), the first
and second bus stations (2 and 3) and the partition's input register (4), and is
written into its memory on edge 5. Near instances keep both stations, so all four
latencies are equal. A result leaves the last instance's output register on edge 0 and
passes the return station (1), the decision input (2), the cost sum (3), the compare
(4) and the output register (5).

9 Freeze
========

The RTL of both levels is frozen at commit aa660fc, after the first full pass to GDS.
The last change before it reset the AXI response registers, which the four-state reset
check had found unknown after reset. A later RTL change needs a reason from a report,
a review or a failing test, given in its commit.

Five such changes followed during closure, each with its report as the reason. The
start-vector link of ``fme_cost_rank`` gained a two-entry buffer, so that ``sv_ready``
no longer reaches the clock-gate enables (setup -37.0 ps at SS in the top's first
sign-off run). The best-sum registers of ``fme_cost_rank`` and the neighbour entries of
``fme_nbr_input`` take a plain enable instead of clock gates, whose enables missed
their check by 78 and 35 ps at global route. The register counters form both sums
from the count and let the core-clock step only select one (setup -36 ps at global
route). The partition's buffer-credit assertion arms only after the partition's own
reset, because gate-level simulation from random starts stopped on it before that
reset arrived through the bus stations; the partition's synthesized netlist is
unchanged by it. The RTL of both levels is frozen again at commit 3ec8532.

The outlines are fixed with the RTL. They are given in the following table, with the
utilization that each gives (cells, taps and macros over the core, and for the top its
own cells over the free area of the L, partitions and SRAMs left out).

=============================== ========================== ==========================
Outline                         Size                       Utilization
=============================== ========================== ==========================
Partition die                   147.10 x 146.88 um         51.8% at floorplan
Partition core                  142.78 x 142.56 um
Top bounding rectangle          411.70 x 466.56 um
Top notch (north-east)          212.98 x 313.20 um (34.7%)
Top L outline                   125,377 um2                18.8% placed
=============================== ========================== ==========================
