===============================
Partition timing closure
===============================

This run took ``fme_refine`` from its placed database through clock tree, routing, the
timing ECO and the final stage again, to close the setup miss that the partition's
first sign-off left open and to give the top views that it can balance its tree
against. From the clock tree on, every timing session loads one corner: setup is judged
and repaired at SS, hold at FF, as sign-off times them. Figures before routing rest on
estimated parasitics, and all of them on the register files' typical-only views, so
they are estimates.

1 Setup miss on the write inputs
================================

1.1 Cause
---------

The partition's sign-off at commit 7224561 missed setup at SS on 8 of 16,502 endpoints,
all of them write inputs into the current banks' write registers and
``u_write.first_reg``::

    wr_data[16] -> g_current[0].u_bank.write_data[16]_reg/D
    1.0240 v input external delay      reference u_satd.column_sum[523]_reg/CLK at 424.0 ps
    0.1064   hold8406/Y (HB4xp67_ASAP7_75t_R)
    0.1157   hold4338/Y (HB4xp67_ASAP7_75t_R)
    0.1169   hold8407/Y (HB4xp67_ASAP7_75t_R)
    -0.0089  slack (VIOLATED)

The input budgets count from the mean clock arrival at the registers, through the
register nearest that mean. Every one of the 191 registers that capture a data input is
on the ungated branch of the tree, and the tree builder had put eight delay buffers at
the head of that branch to balance it against the gated branches. It overshot. The
clock arrivals of the first pass after the tree are given in the following table, each
corner in a session of its own on placement parasitics (ps, mean of early and late
arrival unless marked).

=================================== ================ ================
Clock pins                          SS               FF
=================================== ================ ================
All flops (8,008)                   405.8            228.8
Gated flops (7,217)                 401.0            226.2
Ungated flops (791)                 448.8            252.6
Input registers (191), late         468.1 to 480.1   261.3 to 272.7
Budget reference, early / late      361.5 / 414.2    205.1 / 233.7
=================================== ================ ================

At FF an input launched at the reference's early arrival reached
``write_data[16]_reg`` 66 ps inside its hold requirement (206.8 ps against 268.1 ps of
late clock, 10 ps of uncertainty and -5.3 ps of hold time). With the 15 ps margin of
that pass, hold repair had to find 81 ps. Each HB4xp67 (RVT) gave 34 to 36 ps at FF,
so every input got two or three hold cells, 404 HB4xp67 and 5 BUFx4 on the 191 inputs.
At SS the three cells of this path took 339 ps, where the path had 330 ps to spare
without them. The late branch made the hold need, and the cell's delay at SS, 3.2 times
its delay at FF, turned the hold repair into a setup miss.

1.2 Fix
-------

The tree stage (``flow/refine/cts.tcl``) now measures the mean arrival of the ungated
and the gated flops at SS after the tree, the register files and ``repair_clock_nets``,
and takes delay buffers off the head of the ungated branch with ``remove_buffers``, or
adds BUFx12 there, until the two means are within half a buffer::

    cts: ungated flops (791) 47.0 ps after the gated ones (7217), 8 delay buffers at the head
    cts: ungated flops 24.8 ps after the gated ones, 1 delay buffers removed, 0 added
    cts: ungated flops 2.8 ps after the gated ones, 2 delay buffers removed, 0 added

Hold is then repaired in a session with FF alone and setup in one with SS alone
(``flow/refine/repair.tcl``), after the tree and again after global route, as the top
does. Hold is repaired to 10 ps at both stages, which leaves room for the 4 to 6 ps by
which flat timing reads hold inside a block worse than the block alone, and the setup
session also repairs hold at SS to 0 ps, since sign-off judges hold at every corner.
The kit's hold cells stay barred, and the resizer takes BUFx2 (RVT), whose delay on
these paths is 11.4 to 11.9 ps at FF and 28.4 to 29.6 ps at SS, a ratio of 2.5.

1.3 Result
----------

The input side before and after is given in the following table. The first pass is
read on its final database, this run on its final database (run C of section 6), both
on extracted parasitics, one corner a session, with the SDC read after the SPEF.

============================================= ===================== =====================
Figure                                        First pass            This run
============================================= ===================== =====================
Ungated less gated flops after the tree, SS   +47.0 ps              +2.8 ps
Input registers less all flops, SS / FF       +40.6 / +20.3 ps      +9.3 / +2.2 ps
Hold cells on the 191 data inputs             404 HB4xp67 (RVT),    900 BUFx2 (RVT),
                                              5 BUFx4               11 HB1xp67 (LVT)
Their delay on ``wr_data[16]``, FF / SS       111.7 / 339.0 ps      57.5 / 142.9 ps
``wr_data[16]`` setup at SS                   -8.9 ps               +163.3 ps
``wr_data[16]`` hold at FF                    +56.4 ps              +9.9 ps
Worst input setup at SS                       -8.9 ps               +115.8 ps
Worst input hold at FF                        +15.2 ps              +6.2 ps
Hold cells of the tree and route stages       4,616 HB4xp67, 10     4,583 BUFx2 (RVT)
                                              others
Hold cells of the ECO                         none                  40 HB1xp67 (LVT)
Timing repair buffer area                     785.8 um2             655.7 um2
Design area                                   11,937 um2            11,806 um2
============================================= ===================== =====================

2 Minimum input budget
======================

The minimum input and output budget stays at 0 ps. A budget above 0 would credit the
top with a launch later than the partition's mean arrival, and the top's real launch is
not later. The last bus station of each write and job bus is an SDFHx1 (LVT). On the
top's final database at FF (commit 76806a4, extracted, one corner) its clock-to-Q and
its delay from clock pin to the partition's pin are given in the following table (ps),
for four bits of each instance.

=============== ============= ============= =============== ===============
Bit             u_refine_0    u_refine_1    u_refine_2      u_refine_3
=============== ============= ============= =============== ===============
``wr_data[16]`` 43.3 / 59.6   39.3 / 60.6   49.3 / 74.5     51.3 / 80.9
``wr_first``    32.7 / 44.9   37.6 / 93.7   34.5 / 89.8     52.1 / 87.3
``job_data[3]`` 38.0 / 76.0   55.1 / 105.7  61.4 / 177.4    42.1 / 74.0
``rst_n``       53.5 / 88.6   50.8 / 96.9   42.4 / 64.3     40.2 / 56.4
=============== ============= ============= =============== ===============

With the skew bar of 60 ps between the levels, the earliest launch that the top may make
is 32.7 - 60 = -27 ps from the partition's mean at the station's output, and
44.9 - 60 = -15 ps at the partition's pin. Both lie below 0, so the derivation gives no
room to raise the minimum budget. The hold need on the inputs came from the late
ungated branch, which section 1 removes, and from the spread of early and late arrival
that the reference register and the capture registers carry at FF with 5% OCV (about
30 ps each), which no budget removes. Note that the same derivation says that 0 ps is
not conservative either: a top that used its whole skew bar could launch up to 27 ps
earlier than the budget assumes. The budgets of the integration notes, section 5, are
left as they are.

3 Timing of the routed database
===============================

Two differences between the flow's sessions and sign-off were found on the way, and
both are handled in the flow now.

The first pass extracted its routed database in the ECO and final stages but never read
the SPEF back, so the timer ran without wire loads. Its ECO read setup +23.3 ps and hold
-19.8 ps where sign-off read -8.9 ps and +2.5 ps on the same database::

    worst slack max 23.3                                (first pass, 9_final_timing.txt)
    worst slack min -19.8
        2    2.3   22.7    8.9    8.9 ^ clk (in)        (15.4 fF at sign-off)

That, and not the mixing of corners, was why the first pass read hold 22 ps worse than
sign-off. ``flow/refine/extract.tcl`` now writes the SPEF and reads it back.

The budgets' reference register is picked when the SDC is read, on the timing of that
moment. Read before any parasitics, the SDC picked ``u_hfilter.filtered_next[176]_reg``
(late arrival 410.4 ps at SS); read after the SPEF it picks sign-off's
``u_satd.column_sum[523]_reg`` (424.0 ps). On the first pass's route that moved the
worst input path from +4.7 ps to -8.856 ps, sign-off's figure to the picosecond. Every
session now reads the SDC again once it has its parasitics.

4 ECO stage
===========

4.1 Cause of the two shorts
---------------------------

Both ECO runs of the first pass ended with the same two M4 shorts, and a third run in
this job reproduced them (42 minutes on 5 threads)::

    violation type: Short
        srcs: inst:g_window\[0\].u_bank.u_macro net:net3237
        bbox = (10.3090, 123.0240) - (10.4200, 123.0480) on Layer M4

The register file obstructs M1 to M3 over its whole outline and M4 from 0.1 um inside
each side edge, and no via layer. Its pins are 24 nm squares on M4 at its left edge. The
west banks are mirrored, so their pin edge (x = 10.52 um) faces the datapath, and the
write data, which every bank takes, run up and down that edge. The ECO destroyed every
wire and routed the whole design again, and the router took ``net3237`` up on M5 over
the bank at x = 10.332 um and dropped a VIA45 onto M4 inside the obstruction::

    NEW M5 ( 10332 110076 ) ( * 123036 )
    NEW M4 ( 10332 123036 ) ( 10665 * )
    NEW M4 ( 10332 123036 ) VIA45

The via's M4 pad spans x = 10.309 to 10.355 um and the wire runs on to 10.665 um, both
across the obstruction's edge at 10.420 um. ``net3297`` did the same at x = 10.284 um.
Neither net was touched by the ECO. In the clean route neither crosses the bank:
``net3237`` comes down from an M5 track outside it (x = 10.572 um) and ``net3297`` stays
on M3 and M4 outside it. The cause is the via layer that the macro leaves open over
obstructed metal, which a reroute of every net exposed.

4.2 Fix
-------

The global-route stage now obstructs V4 wherever the register file obstructs M4, and M5
in a 1 um band along the pin edge, before the first route. A V4 keep-out alone was tried
first (run A of section 6), and the detailed router, which treats a blockage as a cost,
still dropped the via beside the pins::

    violation type: Short        net:net3297   (10.2610, 119.9520) - (10.4200, 119.9760) M4
    violation type: Cut Short    obstruction   (10.2720, 119.9520) - (10.2960, 119.9760) V4

M5 obstructed over the whole bank routed clean (run B), but a write-data net that the
first pass had run on M5 over the west banks then detoured and missed the slew limit at
SS (``place3269/A``, 328.6 ps against 320). The band keeps M5 over the rest of the bank
for such nets and routed clean in six iterations (run C). The final stage removes the
keep-outs before it writes the database, because the supply straps and their vias cross
them.

The ECO no longer reroutes the design. It keeps every wire, places its new cells with
the old ones locked, destroys only the wires of the nets that its cells touch, and
routes them by an incremental global and detailed route. On the first pass's route with
the V4 keep-outs added, two hold cells routed clean in the second iteration.

4.3 Stage
---------

``flow/refine/eco.tcl`` is now in the chain (route, ECO, final), and the final stage
reads ``8_eco.odb``. Its first session holds SS alone: it extracts the routed database,
reads the SPEF and the SDC, swaps RVT cells on failing setup paths, and the drivers of
pins within 5% of the slew limit, to the faster cell of the same name, which keeps every
outline and pin. Its second session holds FF alone: it reads the same SPEF, applies the
swaps, and puts the smallest LVT hold cell that covers the need in front of every
endpoint inside 6 ps of hold, where the endpoint's SS slack can pay about twice the
cell's FF delay and keep 10 ps. It also gives a port buffer to any input that meets
logic without one. Only the second session writes a database, because extraction drops
the router's patches from the wires in memory. A stage with nothing to mend copies the
routed database unchanged, swaps alone are written without a route, and new cells are
routed as in section 4.2. The stage fails on any violation left.

The resizer's own Vt swap was not used: on the first pass's route it took an HB4xp67
(RVT) to a BUFx4 (LVT), whose pins differ. The own swap closed that route's setup miss
with 24 swaps of HB4xp67 to its LVT cell (-8.9 ps to +0.5 ps at SS).

5 Views
=======

Each corner's Liberty view is written in a session of its own as before. The session
then measures, with the derates off, the arrival of clk at the 289 port registers (the
191 that capture inputs and the 98 that launch outputs) on the routed and extracted
partition, and ``flow/refine/insertion.py`` puts the earliest into the clock pin's
``min_clock_tree_path`` arc and the latest into its ``max_clock_tree_path`` arc, rise
and fall, in place of the tool's own arcs, which spanned every register. The same
figures, with the mean over the port registers and over all 8,008 flops, go into
``views/fme_refine_insertion.json``. Every view is read by OpenSTA and by OpenROAD after
the change, and make fails on any warning; none was given. The arcs count from the clock
pin with the ideal transition that the views' SDC gives it, so they lie about 68 ps
below the arrivals of the stage reports at SS, which carry the SDC's BUFx2 driver on the
clock pin's 15.8 fF and the derates. The figures of run C are given in the following
table (ps, rising edge).

========== =============== =============== ================ ================
Corner     Earliest (min)  Latest (max)    Port mean        All flops mean
========== =============== =============== ================ ================
SS         323.6           356.2           336.3            326.7
TT         241.4           268.7           251.9            246.2
FF         193.6           217.7           203.9            199.9
========== =============== =============== ================ ================

6 Runs
======

Three runs went from the global route on, each on the same clock tree stage. Their
outcome is given in the following table.

===== ============================= ================= ============================
Run   Keep-outs                     Detailed route    Outcome
===== ============================= ================= ============================
A     V4                            2 violations      stopped at the route
B     V4, M5 over the bank          0 in 6 iterations sign-off slack, clocks and drc
                                                      pass, electrical fails
C     V4, M5 in a 1 um band,        0 in 6 iterations see below
      port buffers
===== ============================= ================= ============================

Run B's electrical failures were the slew miss of section 4.2 and two scan inputs that
went straight into the first flop of their chains, once hold no longer put a cell
there::

    fail slew/func/SS: 1 pins over; worst place3269/A 0.3286 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1]

Run C buffers every input whose loads are not all buffers at the global-route stage
(the four scan inputs). The slack of run C at each point is given in the following
table (ps).

=================================== ============ ============ ============ ============
Point                               Setup SS     Hold SS      Setup FF     Hold FF
=================================== ============ ============ ============ ============
After the tree (placement)          +30.3        +15.7        +241.2       +7.2
Global route, before repair         -14.8        +19.4
Global route, end (routed parasit.) +11.3        +16.3        +203.2       -5.3
Detailed route (extracted)          +27.1        +2.5         +227.5       -5.7
Final, after the ECO (extracted)    +27.0        +14.8        +227.6       +6.0
=================================== ============ ============ ============ ============

Global route ended without overflow (27.8% of the capacity used). The one hold miss at
FF there is a scan hop inside ``u_vfilter`` whose capture leaf has 8.9 ps of wire, left
to the ECO. The ECO swapped the driver of the slow write-data net to LVT, put 40 HB1xp67
(LVT) in front of hold endpoints in three rounds, gave ``scan_en`` a port buffer, and
routed the 78 changed nets clean in 12.5 minutes::

    eco: hold round 1, 36 endpoints inside 6.0 ps, 36 cells
    eco: 42 cells changed, 78 nets routed again
    [INFO DRT-0199]   Number of violations = 83.
    [INFO DRT-0199]   Number of violations = 0.

The wall time of each stage of run C on 6 threads is given in the following table.

================ ========== ==============================================
Stage            Time       Sessions
================ ========== ==============================================
Clock tree       11.5 min   tree 6.8, hold 2.6, setup 1.7, report 0.5
Global route     13.2 min   route and setup 7.0, hold 2.9, setup 2.5, report 0.7
Detailed route   26.0 min   10.9 GB at its peak
ECO              13.8 min   SS 1.3, FF and route 12.5 (11.9 GB)
Final            3.9 min
Views            3.7 min    SS 2.1, TT 0.8, FF 0.9
GDS              0.1 min
================ ========== ==============================================

The sign-off command ran on run C's final database with
``--only slack,clocks,electrical,drc`` and passed all four groups (62 items) in 15
minutes on 4 cores::

    PASS  electrical   13 of 13 items passed, 307 s
    PASS  slack        36 of 36 items passed, 307 s
    PASS  clocks       10 of 10 items passed, 594 s
    PASS  drc          3 of 3 items passed, 874 s
    SIGNOFF PARTIAL fme_refine (not signed off): 4 passed; not run: lock, design, ...

Its main figures are given in the following table. Sign-off's slack equals the flow's
final reports to the tenth of a picosecond at SS and FF.

=================================== =============================================
Figure                              Value
=================================== =============================================
Setup, func, SS / TT / FF           +27.0 / +195.3 / +227.6 ps
Hold, func, SS / TT / FF            +14.8 / +11.6 / +6.0 ps
Worst setup path, SS                ``u_search.pu_reg`` to ``out_data[55]_reg``
Worst hold path, FF                 ``u_satd.column_sum[530]_reg`` to
                                    ``current[88]_reg/SI`` (scan hop)
Port skew, SS                       21.7 ps against 50 ps (297 port registers)
Clock slew, TT                      35.1 ps against 60 ps
Signal slew, SS                     296.6 ps against 320 ps (``place3101/A``)
DRC                                 0 violations (45 of 225 windows)
=================================== =============================================

7 Open points
=============

Flat timing, the own checks, the scan shift simulation and the rest of the sign-off
command were not run on the new databases, and the top has not been built on the new
views. Hold at FF ends at +6.0 ps, which is all of the 4 to 6 ps that flat timing can
take inside a block, with nothing to spare. The ECO does not judge hold at SS after its
FF cells, so the final stage's SS report is the only place where a miss there would
show (+14.8 ps in run C). Its slew swap would take an LVT driver to an SLVT cell, whose
Liberty the flow does not load; run C swapped one RVT driver only.
