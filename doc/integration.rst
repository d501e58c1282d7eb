==================================
Fanlight-FME integration notes
==================================

1 Design
========

The engine is delivered as one L-shaped hard block, ``fme_top``, in ASAP7 at 1.0 GHz.
It contains four copies of the hardened partition ``fme_refine`` (``u_refine_0`` to
``u_refine_3``, one per AMP shape), four SRAMs of its own and six in every partition.
Its ports, links and registers are specified in the interface document (Fanlight-FME
interface), and its floorplan and clocking in the design plan (Fanlight-FME design
plan). In release 1.8 neither level is signed off. The partition synthesizes to 65,691
cells (62,621 with buffers and ties aside) against the specification's 26,000, and the
top's own logic to 33,209 (31,040) against 15,000, so the ``size`` check is open at
both levels and both rows stand in ``signoff/pending``. Section 12 gives the sign-off
results and everything else that stays open. Every figure below comes from release 1.8
(commit cd2cc33, record "Release 1.8") and names the run of that release that produced
it (section 13), unless it is marked as release 1.7's. The partition is that of
releases 1.3 to 1.7 (netlist sha256 824581ff3c7c). Its layout was built at commit
259d121 and taken over by the release's build through content stamps, and its sign-off
run is that of release 1.7. Release 1.8 builds the top again from its clock-tree stage
on (run U1). The tree stage now builds the partitions' clock feeds before it balances
the gated branches, and it drives the far register leaf of ``axi_phase_q_reg`` from two
levels higher up its branch (section 5). This mends the port register skew that failed
release 1.7's clocks check. The top's floorplan, pins, grid, bumps and scan chains are
those of release 1.7, kept by content stamps. Flat timing across both levels passes in
every context (run F1). The top's sign-off run (S1) ends with ``SIGNOFF OPEN``. Every
check that ran passes except ``size`` and ``levels``, which the partition's open verdict
leaves open. The slack check passes in S1 itself. The clocks check passes with a
port register skew of 49.0 ps at SS against 50 ps, a thin margin (section 12). The
hand-off (run H1) ends with exit 0 and collects 13 files (section 11). A figure that
release 1.8 did not measure says so.

``make handoff`` builds every view that chip integration takes and collects them with
a manifest in ``build/handoff/`` (section 11).

2 Outline and placement
=======================

The die is the L itself. Its corners are given in the following table, in um from the
block's origin, taken from the top's floorplan report (release 1.7's run T1, kept by
content stamps).

====== =========== ===========
Corner x (um)      y (um)
====== =========== ===========
1      0.000       0.000
2      411.696     0.000
3      411.696     153.360
4      198.720     153.360
5      198.720     466.560
6      0.000       466.560
====== =========== ===========

The notch is the rectangle from (198.720, 153.360) to (411.696, 466.560), 212.976 x
313.200 um or 34.7% of the 192,080.9 um2 bounding rectangle, and it is left to the
integer search. The L covers 125,376.8 um2. The core is inset by 2.16 um from every
edge of the L. The engine uses every layer from M1 to M9 over the whole L (M8 and M9
for its supply straps), so the SoC routes around it, and it has no placement or
routing of its own inside the notch.

The hard instances inside the block are given in the following table (release 1.7's
run T1, kept by content stamps). Their boxes are the placed outlines in um.

=========================================== ================== ===================== ===================== ====== ========
Instance                                    Master             Lower left            Upper right           Orient Pin edge
=========================================== ================== ===================== ===================== ====== ========
``u_refine_0``                              fme_refine         (2.160, 2.160)        (149.256, 149.040)    R0     east
``u_refine_1``                              fme_refine         (262.224, 2.160)      (409.320, 149.040)    MY     west
``u_refine_2``                              fme_refine         (2.160, 317.520)      (149.256, 464.400)    R0     east
``u_refine_3``                              fme_refine         (2.160, 159.840)      (149.256, 306.720)    R0     east
``u_cost_rank.g_cost_ram[0].u_ram.u_macro`` fakeram_256x128    (198.720, 64.800)     (215.440, 148.800)    MY     east
``u_cost_rank.g_cost_ram[1].u_ram.u_macro`` fakeram_256x128    (236.736, 64.800)     (253.456, 148.800)    R0     west
``u_ctu_buffer.u_even_ram.u_macro``         fakeram_256x64     (177.552, 315.360)    (194.272, 357.360)    R0     west
``u_ctu_buffer.u_odd_ram.u_macro``          fakeram_256x64     (177.552, 267.840)    (194.272, 309.840)    R0     west
=========================================== ================== ===================== ===================== ====== ========

A channel of 8.768 um is left between the east cost buffer and the pin edge of
``u_refine_1``. Each
partition is 147.096 x 146.880 um with every signal pin on its east edge (M4) and 48
supply pin shapes per rail on M5. Its six ``fakeregfile_128x64`` stand in two
columns of three along its west and east sides.

3 Pins
======

Every signal pin is a 0.240 x 0.024 um shape on M4 (vertical edges) or 0.024 x
0.240 um on M5 (horizontal edges), lying just inside the die edge. The pins of each
interface are given in the following table, from the routed DEF of run U1, whose pins
are those of release 1.7's run T1, kept by content stamps. The span runs between the
centres of the first and the last pin of the group.

================================================ ===== =================================== ===== ==================================
Ports                                            Pins  Edge                                Layer Span (um)
================================================ ===== =================================== ===== ==================================
``clk``, ``rst_n``, ``pix_*``, ``sv_*``          170   notch west inner edge, x = 198.720  M4    y 272.844 to 352.332
``cost_*``                                       131   notch south inner edge, y = 153.360 M5    x 202.908 to 258.012
``res_*``                                        130   south edge, y = 0                   M5    x 200.844 to 239.820
``nbr_*``                                        67    south edge, y = 0                   M5    x 240.108 to 260.076
``scan_en``, ``scan_in``/``scan_out`` 0 to 7     25    south edge, y = 0                   M5    x 152.172 to 195.804
and 16 to 19
``scan_in``/``scan_out`` 8 to 11                 8     north edge, y = 466.560             M5    x 154.092 to 193.884
``scan_in``/``scan_out`` 12 to 15                8     notch west inner edge, x = 198.720  M4    y 157.980 to 166.716
``s_axi_*``, ``axi_phase``, ``axi_rst_n``        106   west edge, x = 0                    M4    y 149.628 to 159.228 and
                                                                                                 307.308 to 316.908
================================================ ===== =================================== ===== ==================================

Along the notch's west edge the order from south to north is ``clk`` (y 272.844),
``rst_n``, the pixel link and the start-vector link. The register port is split over
the two channels of the west leg, with ``axi_phase`` and ``axi_rst_n`` at the top of
the upper one. The scan pins of ``u_refine_2`` are on the north edge because that
partition stands at the top of the west leg, and those of ``u_refine_3``, in the
middle of the leg, at the south end of the notch's west edge, level with that
partition's scan pins across the hub strip. The supply pins are described in
section 4.

4 Power
=======

4.1 Grid and bumps
------------------

The block has one supply, VDD and VSS, and no power switch. The straps of its grid are
given in the following table (``flow/top/pdn.tcl``, as built in release 1.7's run T1,
kept by content stamps). Outside the
partitions and the SRAMs, M5 to M7 also carry signals, so their straps are sparse
there. No signal crosses a partition, so M6 and M7 over each partition form a dense
grid of their own, and each SRAM of the top has its own M5 to M7.

========== ===== ========== ========== ==============================================
Region     Layer Width (um) Pitch (um) Connects
========== ===== ========== ========== ==============================================
Core       M1/M2 0.018      0.54       cell rails
Core       M5    0.120      5.4        M2, M6
Core       M6    0.288      10.8       M7
Core       M7    0.288      10.8       M8
Core       M8    1.600      5.6        M9
Core       M9    1.600      5.6        bumps
Partitions M6    0.544      2.16       partition pins (M5), M7
Partitions M7    0.544      2.16       M8
SRAMs      M5    0.120      2.16       SRAM pins (M4), M6
SRAMs      M6    0.544      4.32       M7
SRAMs      M7    0.544      4.32       M8
========== ===== ========== ========== ==============================================

M5 stands at half the M6 pitch, because at 10.8 um a third of the drop at the hub's
dense register blocks lay in the cell rails between two M5 straps (record "Release
1.0", section 3). M8 and M9 keep 1.2 um between straps. Over each partition the VDD and
VSS M6 straps nearest the middle of the partition's M5 pins stand either side of that
line, where the top's analysis loads a hardened block, and every pin is within 1.08 um
of an M6 strap.

The grid is fed by the SoC's bumps, on a 50 um pitch per rail. The grid assumes the
bump positions in the following table, so the block must be placed on the SoC's bump
grid with this offset. Each bump's 16 um square pad covers two or three M9 straps of
its net, and every piece of M9 strap under a pad is a supply pin of the block.
Sign-off feeds the grid at points about 4 um apart along each pin. A pad that lands
only partly on the die feeds the straps under that part, and a pad that lies wholly
over the notch feeds nothing. The bumps and feed points of release 1.7's run T1, kept
by content stamps, are given in the following table.

===== ============================= ===== =========== ========================================
Rail  Bump centres (um)             Bumps Feed points Notes
===== ============================= ===== =========== ========================================
VDD   x = 25 + 50i, y = 25 + 50j    48    564
VSS   x = 50i, y = 50j              66    539         the 18 bumps centred on the die's west
                                                      and south edges and the 6 on the
                                                      notch's west edge land partly on the
                                                      die
===== ============================= ===== =========== ========================================

The grid stage writes the points into ``build/fme_top/reports/power_sources.txt``, and
they stand in the top's sign-off configuration.

4.2 IR drop
-----------

Static drop is limited to 3% per rail across both levels, of which 0.75% belongs to the
partition (from its M5 pins to its cells) and 2.25% to the top (from the bumps to the
partitions' M5 pins and the top's own cells). The two levels' drops add. The drops are
given in the following table, from the ir check of each level's sign-off run, static,
with the workload's power at TT (0.70 V).

============ ===== ===== ================ ============================================== ====
Level        Share Rail  Drop             Worst place                                    Run
============ ===== ===== ================ ============================================== ====
fme_refine   0.75% VDD   0.206% (1.44 mV) ``g_window[3].u_bank.u_macro``                 R2
fme_refine   0.75% VSS   0.506% (3.54 mV) ``clkbuf_macro_2``                             R2
fme_top      2.25% VDD   0.99% (6.91 mV)  ``u_refine_2``, at (75.948, 390.96) um          S1
fme_top      2.25% VSS   1.10% (7.73 mV)  ``u_refine_1``, at (335.724, 75.6) um           S1
============ ===== ===== ================ ============================================== ====

The partition's run feeds its 48 M5 pin shapes per rail ideally and passes. The top's
run feeds the 564 VDD and 539 VSS points of section 4.1 and counts each partition with
the 65.61 mW of its own run. Its analysis reads the drops of the table on the two rails
(``build/signoff/fme_top/ir/VDD.log`` and ``VSS.log``), within the top's 2.25%, and
its ir check passes on both rails (``build/signoff_steps/top.log``). The check gives
each rail's worst place as an instance and a point in um
(``build/signoff/fme_top/report.json``). Per rail the worst drops of the two levels add
to 1.19% on VDD and 1.61% on VSS against 3%.

4.3 Power
---------

The workload power at TT is given in the following table. The SRAMs' share rests on
the kit's typical view and the estimates of section 9, so these figures are
estimates.

===================================== ========== ==============
Figure                                Power (mW) Run
===================================== ========== ==============
One ``fme_refine``                    65.6       R2
``fme_top``, its own cells and SRAMs  36.2       S1
Engine, with four partitions at 65.6  298.67     S1
===================================== ========== ==============

The top's power check in run S1 passes. The engine's figure is the run's total power,
298.67 mW (``build/signoff/fme_top/report.json``). It counts each partition at the
65.61 mW of its own run (R2). The top's own share is that total less the four
partitions: 298.67 - 4 x 65.61 = 36.2 mW.

5 Clocks
========

The clocks are given in the following table. ``clk_axi`` is made inside the block, and
the SoC supplies only ``clk`` and the phase input ``axi_phase`` (interface,
section 8).

=========== ============================================== ============ ================ ============
Clock       Source                                         ``func``     ``shift``        Uncertainty
=========== ============================================== ============ ================ ============
``clk``     port ``clk``                                   1.0 ns       10 ns            30 ps setup,
                                                                                         10 ps hold
``clk_axi`` clock gate whose enable is ``axi_phase``       2.0 ns,      10 ns, gate      as ``clk``
            registered once on ``clk``                     edges 1, 2   forced open by
                                                           and 5 of     ``scan_en``
                                                           ``clk``
=========== ============================================== ============ ================ ============

Timing uses 5% OCV on cells and nets. Paths between ``clk`` and ``clk_axi`` are timed
as synchronous, without exception. ``axi_phase`` is a data input registered at the
pin, with the integer search links' budget (section 8.1).

The insertion delay from the ``clk`` pin to the engine's registers is given in the
following table, as the mean arrival that the port budgets count from. The neighbouring
units' registers must be clocked at the same time to within the port budgets.

================================ ========= ========= ========= ====
Clock pins                       SS (ps)   TT (ps)   FF (ps)   Run
================================ ========= ========= ========= ====
Partition registers, from the    397.1     286.3     224.6     R2
partition's own ``clk`` pin
Top registers, ``clk``           686.3     501.4     398.8     S1
Top registers, ``clk_axi``       756.9     556.5     444.9     S1
================================ ========= ========= ========= ====

The top's figures are the means of the register clock arrivals that the sign-off timing
writes for mode ``func`` (``build/signoff/fme_top/timing/func/*/sta.tsv``), 10,124 sinks
of ``clk`` and 184 of ``clk_axi``.

The partition's timing views carry the insertion from its clock pin to its 289 port
registers (the 191 that capture inputs and the 98 that launch outputs) in the clock
pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the same figures
with the means stand in ``fme_refine_insertion.json`` beside the views. They are
nominal arrivals on the routed and extracted partition, counted from an ideal edge at
the clock pin, so they lie below the sign-off arrivals above, which carry the SDC's
driver on the clock pin and the derates. They are given in the following table (run R1,
ps).

====== ============== ============== ============== ================
Corner Earliest (min) Latest (max)   Port mean      All flops mean
====== ============== ============== ============== ================
SS     320.5          344.3          330.8          326.9
TT     236.3          258.6          248.3          246.2
FF     189.5          210.6          201.4          199.9
====== ============== ============== ============== ================

The top balances each partition against these views. Its clock-tree stage builds the
register tree, feeds each partition's clock pin from the register tree's root chain,
the row of buffers between the ``clk`` port and the register tree's first buffer, and
only then balances the gated branches, so that they are balanced on the macro tree's
final load (``flow/top/cts.tcl``). The feed leaves the chain at a
tap and runs through BUFx12 repeaters at most 30 um apart to a last BUFx12 that stands
1 um outside the partition's edge beside its clock pin. The tap is the latest net of
the chain from which the feed, counted at 24 ps a repeater, still brings the
partition's port registers in at least half that step early at SS against the mean
arrival of its far and return stations. A feed is made of cells and short wires, like
the registers' own clock path, so its arrival scales from SS to FF as theirs does. The chain up to the tap is common to the top's registers and the
partition's.

A session with the SS and FF corners loaded together (``flow/top/cts_partitions.tcl``)
then puts delay buffers (BUFx12) in front of each clock pin, in two rounds. It chooses
the count that brings the partition's port registers closest to the mean arrival of
its far and return stations at the worse of the two corners, with one buffer counted
as 24 ps at SS and 14 ps at FF. The repair after the tree runs in a session of its own
with SS alone (``flow/top/cts_repair.tcl``), because a session with several corners
mixes them in the latency of ``clk_axi``. After the first global route, the
global-route stage (``flow/top/grt.tcl``) measures each partition again at SS and
corrects only the drift from the tree stage's balance, one BUFx12 (about 24 ps at SS)
for each whole step of drift.

The feeds, the delay buffers and the change at global route are given in the following
table, from the tree stage's reports (``6_cts_partition_feeds.txt`` and
``6_cts_partition_balance.txt``) and the global-route stage's report
(``7_grt_partition_balance.txt``) of run U1. The tap's arrival is at SS on placement
parasitics. The feed's cells count the buffer beside the pin, and its length is the
Manhattan distance from the tap's driver to that buffer.

=========== =================== ======== ===== ======== ======= ==========
Instance    Tap                 Tap, SS  Feed  Feed     Delay   Change at
                                (ps)     cells length   buffers global
                                               (um)     at CTS  route
=========== =================== ======== ===== ======== ======= ==========
u_refine_0  ``delaynet_75_clk`` 170.3    8     213.1    0       0
u_refine_1  ``clk`` (port net)  84.6     9     249.3    0       0
u_refine_2  ``delaynet_76_clk`` 196.1    6     176.1    0       0
u_refine_3  ``delaynet_80_clk`` 299.1    1     18.1     2       0
=========== =================== ======== ===== ======== ======= ==========

After the two rounds the port registers of instances 0 to 3 stand +4.2, -3.5, -5.0 and
+2.6 ps from their stations' mean at SS and +2.5, +2.5, -2.5 and +1.0 ps at FF, on
placement parasitics (a positive figure is late). On global-route parasitics the drift
at SS was -1.0, -1.2, -2.9 and -3.9 ps, less than half a step, so no clock pin changed.
After the second route the four instances stand +2.2, -4.3, -7.7 and -1.1 ps from their
stations at SS.

The same stage drives a register leaf whose input wire is longer than 100 um from one
level higher up its branch, while that brings its flops nearer their branch's mean at
SS, at most three levels (``6_cts_far_leaves.txt``). In run U1 this moved the leaf of
``axi_phase_q_reg`` and its two neighbours at the west edge, in the channel between
``u_refine_2`` and ``u_refine_3``, two levels up, from +60.5 to -2.5 ps against the
ungated flops' mean; the one other far leaf, ``clksplit_1_buf``, stayed.

On extracted parasitics the arrival at each partition's clock pin, midway between the
early and the late arrival, is given in the following table from the final stage's
clock reports (``9_final_clock_SS.txt`` and ``9_final_clock_FF.txt``, run U1). The
mean clock latency of each partition's registers, less that of the top's registers,
comes from flat timing of both levels (run F1). All figures are in ps.

=========== ========= ========= ============= =============
Instance    Pin, SS   Pin, FF   Registers     Registers
                                less top, SS  less top, FF
=========== ========= ========= ============= =============
u_refine_0  366.8     203.5     +10.3         +5.1
u_refine_1  354.1     198.6     -2.6          +0.1
u_refine_2  337.1     184.8     -19.6         -13.8
u_refine_3  344.0     186.5     -12.3         -11.8
=========== ========= ========= ============= =============

The top's registers have a mean latency of 686.3 ps at SS and 398.8 ps at FF in run F1,
so every partition's registers stand within 19.6 ps of the top's at SS and within
13.8 ps at FF. The largest offset is that of ``u_refine_2``, whose registers come
early at both corners.

The skew across the levels is judged at SS on the worst pair of registers at the two
ends of a path across a partition's pins, against 60 ps. Run C1
reads 33.0, 21.7, 47.2 and 30.9 ps for instances 0 to 3, so every instance passes,
``u_refine_2`` with the least margin. At FF, where the check does not judge, it reads
21.3, 19.4, 40.6 and 17.6 ps.

The top's tree gives each SRAM a clock buffer of its own and takes the registers off
the nets of its upper levels onto leaf buffers. When it splits a long leaf, the split
buffer hangs beside the leaf buffer and not below it (commit 3dda77d). The start-vector
buffer in front of ``sv_`` in ``u_cost_rank`` holds its ten entries in plain-enable
registers without clock gates (commit 780730c).

Every item of the top's clocks check (run S1) passes. At SS the port registers of
``clk`` stand within 49.0 ps of the mean arrival of ``clk``, against the limit of
50 ps. The earliest is ``res_data[120]_reg``, at 637.3 against 686.3 ps, one of the
result registers behind the clock gate ``u_decision.u_output_gate`` (section 12). The
same register is the earliest at TT (34.9 ps) and at FF (27.0 ps). ``axi_phase_q_reg``,
52.9 ps late in release 1.7, now stands 17.0 ps before the mean at SS. The port
registers of ``clk_axi`` stand within 3.7 ps of their mean at SS, against 100 ps. The
worst clock slew is 40.5 ps at TT, against 60 ps.

6 Resets
========

The resets are given in the following table. Their behaviour, and the minimum length
of a reset, are specified in the interface document (Fanlight-FME interface,
section 9).

============= ============== ======================================= =================================
Reset         Domain         Synchronizer                            Port constraint
============= ============== ======================================= =================================
``rst_n``     core, ``clk``  two ``clk`` flops on both edges         500 ps from the port to the first
                                                                     stage, without clock latency, and
                                                                     no hold check
``axi_rst_n`` register,      two ``clk`` flops, then one             as ``rst_n``
              ``clk_axi``    ``clk_axi`` flop
============= ============== ======================================= =================================

Both edges of each reset are synchronized, so ``clk`` must run while a reset is held,
and ``axi_phase`` must keep toggling for the register reset. The synchronizer flops are
left out of the scan chains.

7 Scan
======

Scan is full, with 20 chains shifted at 100 MHz. ``scan_en`` is 1 in shift and 0 in
functional operation, and it drives the test enable of every clock gate directly. The
chains are given in the following table. The top's chains are those of release 1.7's
run T1, kept by content stamps with the top's placement.

=========== ========================== ================== ==================== ====
Chains      Ports                      Flops per chain    Lies in              Run
=========== ========================== ================== ==================== ====
0 to 3      ``scan_in/out[3:0]``       2,002              ``u_refine_0``       R1
4 to 7      ``scan_in/out[7:4]``       2,002              ``u_refine_1``       R1
8 to 11     ``scan_in/out[11:8]``      2,002              ``u_refine_2``       R1
12 to 15    ``scan_in/out[15:12]``     2,002              ``u_refine_3``       R1
16 to 19    ``scan_in/out[19:16]``     2,576              top logic            T1
=========== ========================== ================== ==================== ====

Chains 0 to 15 run straight from the top's ports to the partition's chain of the same
index modulo 4. The longest chain needs 2,576 shift cycles, 25.76 us at 100 MHz. The
lengths are read from the scan reports of each level's placement, and the chains are
stitched by location after placement, so a new placement can change the top's four
lengths. Release 1.7's run T1 gives each of the top's four chains 2,576 flops, and run
U1 did not place the top again. The shift simulation of the partition's four chains
passes (run C1, 8,120 shift cycles), and so does that of all 20 chains through the
final netlists of U1 and the partitions (run C1, 10,416 shift cycles). Only the ``func``
and ``shift`` modes are constrained. Capture is not timed at speed. ``scan_en`` is held
constant in both modes, so its delay to the scan flops and clock gates is not timed.

8 Port budgets
==============

8.1 Block ports
---------------

The budgets that the SoC side owns are given in the following table, from the top's
SDC of both modes. Each is the external delay at the port, counted from the mean
arrival of the clock at the engine's registers (section 5), with 0 as the minimum.
Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and every output carries 5 fF.

=========================================================== ============ =========================
Ports                                                       Clock        External delay, max
=========================================================== ============ =========================
``pix_*``, ``cost_*``, ``sv_ready`` in, ``pix_ready``,      ``clk``      350 ps
``sv_valid``, ``sv_data``, ``cost_ready`` out
``res_ready``, ``nbr_*`` in, ``res_valid``, ``res_data``,   ``clk``      500 ps
``nbr_ready`` out
``s_axi_*``                                                 ``clk_axi``  1,100 ps of 2,000 ps
``axi_phase``                                               ``clk``      350 ps
``scan_in``, ``scan_out`` in ``func``                       ``clk``      400 ps
``scan_in``, ``scan_out`` in ``shift``                      ``clk``      5,000 ps of 10,000 ps
``rst_n``, ``axi_rst_n``                                    none         see section 6
=========================================================== ============ =========================

In ``shift`` the functional ports keep their ``func`` budgets at the 10 ns clock. In
release 1.8 (run S1) the top's worst setup path lies inside the block, in
``u_cost_rank`` (+7.5 ps at SS, ``u_cost_rank.rank_data_q[65]_reg`` to
``u_cost_rank.g_sum[4].g_half[1].sum_q[21]_reg``). The worst from an input port runs
from ``nbr_valid`` to ``nbr_vector[40]_reg`` (+17.0 ps at SS). The worst hold paths
also lie inside the block, +2.2 ps at FF in both modes (from the transposer's column
registers ``u_ctu_buffer.u_transposer.g_column[*].column_q[*]_reg`` into the pixel
hub's ``u_pixel_hub.steer_data[*]_reg``) and +14.7 ps at SS on paths of the same kind.
The input ports keep at least +22.3 ps of hold at FF (``pix_data[3]``), and in
``shift`` the AXI inputs keep at least +24.8 ps at FF (``s_axi_araddr[3]``). These
figures come from the sign-off timing of each mode and corner
(``build/signoff/fme_top/timing/*/*/sta.tsv``).

8.2 Partition ports
-------------------

Every functional port of ``fme_refine`` is registered at its pin. One set of budgets
serves all four placements. Each delay counts from the mean clock arrival at the
partition's registers. The set is given in the following table for both modes.

=================================== ====== ============ ============ ==============================
Ports                               Mode   Max (ps)     Min (ps)     Drive or load
=================================== ====== ============ ============ ==============================
``wr_*``, ``job_*``, ``rst_n`` in   both   600          -20          BUFx2 through 15 fF of top wire
``out_*``, ``buf_*`` out            both   600          -50          20 fF
``scan_in`` in                      func   650          -20          BUFx2 through 15 fF of top wire
``scan_out`` out                    func   650          -50          20 fF
``scan_in`` in                      shift  5,500        -20          BUFx2 through 15 fF of top wire
``scan_out`` out                    shift  5,500        -50          20 fF
=================================== ====== ============ ============ ==============================

The figures are derived as follows.

* Functional maximum. The partition needs about 0.1 ns on either side of its port
  registers, so 0.6 ns of the 1.0 ns period is given to the top.
* Scan maximum. The top's scan ports, its scan wiring and the partition share the
  period. In ``func`` the top's ports keep 400 ps, its wiring 250 ps and the partition
  350 ps. In ``shift`` the tester's strobe keeps 5,000 ps at the top's ports, the
  wiring 500 ps and the partition 4,500 ps.
* Input minimum. A far bus station may be clocked up to the skew bar between the
  levels (60 ps at SS, about 36 ps at FF) before the partition. Its clock-to-output and
  output inverter take about 20 ps at FF, so an input may change 16 ps before the
  partition's mean clock, and the budget allows 20 ps.
* Output minimum. The return stations need an output held up to 38.5 ps after the
  partition's mean clock at FF without the top's hold cells (release 1.4, flat run,
  ``u_refine_3``), and the budget asks 50 ps, so the partition pads its own outputs.
  Neither release 1.7 nor release 1.8 measured the outputs without the top's hold
  cells.
* Drive and load. Each input is driven from a BUFx2 or stronger through at most 15 fF
  of the top's wire, and each output drives at most 20 fF. The partition's timing views
  carry both as pin limits: ``max_transition`` on every input, the slew that the
  budget's driver gives at that corner (up to 104.5 ps at SS, 155.0 ps on
  ``scan_in``), and ``max_capacitance`` of 20 fF on every output. The top's repair
  works to them with its 30% slew margin at SS, and its sign-off checks them as
  Liberty limits at every corner. The top's ECO also resizes the drivers of inputs
  within 5% of their FF limit (commit 10bb729). In release 1.8 the ECO made 23 such
  driver changes in four rounds (run U1).

The top meets the functional budgets with two bus stations on every write, job and
reset bus and one on every return bus. Its placement stage reports how much of the
0.6 ns each placement uses (``build/fme_top/reports/5_place_to_u_refine_N.txt`` and
``5_place_from_u_refine_N.txt``).

The top's ECO stage (``flow/top/eco.tcl``) puts hold cells where an endpoint keeps less
than its margin, at SS and at FF. An endpoint at a partition's input keeps 21 ps, one on
a path from a top input port 24 ps, one on a path from a partition's output 31 ps at FF
and 46 ps at SS, and every other endpoint 9 ps. Before it looks for hold, each session
adds to the ``func`` SDC the ``shift`` reference of the AXI inputs, which count from the
mean arrival of ``clk`` and land on ``clk_axi`` registers, so that the hold cells cover
both modes. In run U1 the ECO put in 618 hold cells in three rounds, and no endpoint
was left inside its margin. The ECO judges the margins on its own extraction, before
its new nets are routed, and its report reads hold +9.0 ps at FF there. It had left
the three paths from the transposer's column registers into the pixel hub's
``steer_data`` registers at 9 ps or more (record "Release 1.8", section 4), and the
final top reads +2.2 ps at FF on them (section 8.1).

``make port-budgets`` compares the budgets with both levels linked flat. The top side
of an input runs from the launching register to the partition's first cell, and that
of an output from the partition's last cell to the capturing register. The hold margin
of an input is its earliest arrival at the first cell, and that of an output is the
latest hold requirement at the last cell less the mean clock arrival.

8.3 Margins
-----------

Release 1.4 was built against the first set of budgets (600 ps both ways with a 0 ps
minimum, 600 ps and 5,000 ps on the scan ports, a BUFx2 at the pin and 5 fF) and missed
it at 54 margins (record "Release 1.4", section 6). The set above restates each class
of those misses, and every release from 1.5 on is built against it.
In release 1.8 ``make port-budgets`` ends ``PORT BUDGETS FAIL: 1 margins below zero``
(``build/flat/port_budgets.txt``). The worst margin of each class is given in the
following table (run P1). Maximums are judged at SS, minimums at FF and the drive as
the slew at SS.

======================== ===== ========= ================================
Class                    Mode  Margin    Worst place
======================== ===== ========= ================================
Input maximum            both  +284.8 ps ``wr_*`` of ``u_refine_1``
Output maximum           both  +355.7 ps ``out_*`` of ``u_refine_1``
Scan input maximum       func  -54.7 ps  ``scan_in`` of ``u_refine_2``
Scan output maximum      func  +63.1 ps  ``scan_out`` of ``u_refine_2``
Scan input maximum       shift +194.7 ps ``scan_in`` of ``u_refine_2``
Scan output maximum      shift +313.7 ps ``scan_out`` of ``u_refine_2``
Input minimum            func  +18.8 ps  ``scan_in`` of ``u_refine_0``
Output minimum           both  +22.5 ps  ``buf_*`` of ``u_refine_2``
Input drive              both  +56.7 ps  ``job_data[26]`` of ``u_refine_1``
Output load              both  +4.97 fF  ``out_data[11]`` of ``u_refine_3``
======================== ===== ========= ================================

The one margin below zero comes from the floorplan. The top's scan ports of
``u_refine_2`` are still on the north edge (section 3), and the top side of its
``scan_in`` takes 704.7 ps in ``func`` against 650 ps, while flat timing of the same
path passes. Release 1.7 read -53.9 ps on the same margin. Every input meets its
minimum at FF in both modes. ``scan_in`` of ``u_refine_0`` keeps 18.8 ps in ``func``
and 20.3 ps in ``shift``, and the functional inputs keep at least 22.4 ps (``wr_*`` of
``u_refine_0``). The outputs' minimum is least at ``buf_*`` of ``u_refine_2``
(22.5 ps), where release 1.7 read 39.2 ps, and the other outputs keep at least 35.3 ps.
The item stays in ``signoff/pending``.

9 SRAM views
============

The block has 28 SRAMs of three kinds from the kit, given in the following table. The
kit ships a LEF and a typical Liberty view for each, and no layout and no slow or fast
view.

====================== ================================== ===== ==================
Macro                  Use                                Count Power for IR (mW)
====================== ================================== ===== ==================
``fakeram_256x128``    cost buffers, top                  2     3.0 each
``fakeram_256x64``     CTU buffer, top                    2     2.0 each
``fakeregfile_128x64`` reference windows (4) and current  24    1.5 each
                       block (2) in every partition
====================== ================================== ===== ==================

Every corner loads the typical view, with a 10% derate on the macros' own arcs in the
SDC of both levels. SRAM timing and power therefore rest on typical models alone, and
every timing, power and IR figure in this document is an estimate, as are the
partition's Liberty views at SS, TT and FF. The SRAMs are empty cells in the handed-off
GDS, and sign-off's DRC and LVS take them as black boxes. Chip integration must merge
the SRAM layouts and time the block again with the SRAMs' own views at every corner.

10 Obligations of the neighbouring units
========================================

The integer search must do the following.

- Cut every reference window around the start vector that the engine sent for that PU
  on ``sv_``, and transpose the windows of instances 2 and 3.
- Send units on the pixel link in the order of the interface's section 3.2, in
  particular each quadrant's refill right after the last window beat of the last
  present CU of that quadrant.
- Drive the cost link independently of the pixel link, and send a CTU's header beat
  without waiting for any pixel beat of that CTU to be taken.

The integer search may take each ``sv_`` beat only when it needs it, for example just
before the CU's first window (interface, section 4). The engine buffers up to ten
beats in front of the port, so its ranking never waits for ``sv_ready``.

Mode decision must do the following.

- Send the six neighbour beats of each CTU, with vectors of the CTU row above.
- Derive merge validity and index again from the neighbours that it finally codes. The
  engine's merge flag and index refer to its provisional candidate list, and the result
  carries both final vectors for this purpose.

The SoC must do the following.

- Drive ``axi_phase`` high in exactly the ``clk`` cycle that begins on a rising edge of
  its 500 MHz register clock, and clock the AXI master with that register clock.
- Hold each reset for at least four register-clock cycles, with ``clk`` running and
  ``axi_phase`` toggling.
- Hold ``scan_en`` at 0 in functional operation.
- Place the block on its bump grid with the offsets of section 4.1, and keep the notch
  for the integer search.
- Clock the neighbouring units' port registers at the engine's mean arrival
  (section 5).

11 Hand-off files
=================

``make handoff`` first brings the flow up to date (``top-final``, ``top-gds``,
``refine-gds`` and ``refine-abstract``), then empties ``build/handoff/`` and copies the
files of ``scripts/handoff/views.txt`` into it with ``scripts/handoff/manifest.py``.
The target fails, and writes nothing, when a listed file is missing or empty after the
flow. Make stops before any stage runs when the top is set to build on other partition
views or another partition GDS than the final ones. ``make handoff-check-bad`` shows
the generator rejecting a list with a missing file and needs no flow result.

The files are given in the following table, by their path under ``build/handoff/``.

============================ ============================================= ===============================================
File                         Source                                        Content
============================ ============================================= ===============================================
``gds/fme_top.gds``          ``build/fme_top/9_final.gds``                 top layout with the partition's layout merged
                                                                           into its four instances, SRAMs as empty cells
``lef/fme_refine.lef``       ``build/fme_refine/views/fme_refine.lef``     partition abstract
``lib/fme_refine_ss.lib``    ``build/fme_refine/views/fme_refine_ss.lib``  partition timing model, SS, 0.63 V, 100 C
``lib/fme_refine_tt.lib``    ``build/fme_refine/views/fme_refine_tt.lib``  partition timing model, TT, 0.70 V, 25 C
``lib/fme_refine_ff.lib``    ``build/fme_refine/views/fme_refine_ff.lib``  partition timing model, FF, 0.77 V, 0 C
``sdc/fme_top.func.sdc``     ``constraints/fme_top.func.sdc``              top, functional mode
``sdc/fme_top.shift.sdc``    ``constraints/fme_top.shift.sdc``             top, scan shift mode
``sdc/fme_refine.func.sdc``  ``build/fme_refine/views/fme_refine.sdc``     partition, functional mode, without driving
                                                                           cells (its timing models without loads too)
``sdc/fme_refine.shift.sdc`` ``constraints/fme_refine.shift.sdc``          partition, scan shift mode
``netlist/fme_top.v``        ``build/fme_top/9_final.v``                   top netlist without taps and fillers
``netlist/fme_refine.v``     ``build/fme_refine/views/fme_refine.v``       partition netlist without taps and fillers
``spef/fme_top.spef``        ``build/fme_top/9_final.spef``                top parasitics from the routed layout
``spef/fme_refine.spef``     ``build/fme_refine/views/fme_refine.spef``    partition parasitics from the routed layout
``manifest.json``            written by ``manifest.py``                    see below
``SHA256SUMS``               written by ``manifest.py``                    checksums for ``sha256sum --check``
============================ ============================================= ===============================================

The manifest holds the fields given in the following table.

===================== =====================================================================
Field                 Content
===================== =====================================================================
``commit``            ``git rev-parse HEAD`` when the files were collected
``tree_clean``        whether ``git status --porcelain`` was empty, with its lines in
                      ``tree_changes``
``files``             every copied file with its name, source, size in bytes, SHA-256 and
                      description
``referenced``        the kit's LEF and Liberty of the three SRAMs, by path, size and
                      SHA-256, recorded and not copied
``signoff``           the last verdict of each level's sign-off run and the handed-off
                      files whose SHA-256 differs from the one that run read
``open_items``        the keys of ``signoff/pending``
===================== =====================================================================

Because every stage of the flow reruns when its scripts, constraints or inputs change,
the views follow the recorded commit when ``tree_clean`` is true. The top netlist
instantiates ``fme_refine`` and the SRAMs as black boxes, and the partition netlist
supplies ``fme_refine``. Both SPEF files come from the kit's single extraction corner.
Every SDC sources the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``) for
the mean clock arrival that the port budgets count from, so that file, or the arrivals
of section 5 in its place, is needed to read them. The hand-off has no LEF abstract or
Liberty model of the whole block. Its outline and pins are those of sections 2 and 3,
and of the GDS.

The hand-off of release 1.8 (run H1) ends with exit 0. Its manifest records the 13
files of the table above, 444,884,476 bytes in all, and the kit's 6 SRAM files, and
``sha256sum --check`` passes on ``SHA256SUMS``. The manifest names commit bce889c, and
its ``tree_clean`` is false, because the checkout then held uncommitted changes to
documents and run records only. The top netlist has sha256 3e13e72bf792 and the top
SPEF 05b41f3583b4. The partition netlist has sha256 824581ff3c7c and the partition SPEF
87431f2eca10. The manifest gives the sign-off verdict of both levels as OPEN and lists
no handed-off file whose SHA-256 differs from the one its sign-off run read. Its
``open_items`` are the three rows of ``signoff/pending`` (section 12).

12 Open items
=============

The partition's sign-off run (R2) ended as follows, so ``fme_refine`` is not signed
off::

    SIGNOFF OPEN fme_refine (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but ``size`` passed, among them ``electrical``, ``clocks``, ``ir`` and
``gatesim``, with setup +22.1 ps at SS and hold +6.1 ps at FF. ``lock`` is checked
against the locked limits and passes. ``size`` counts 62,621 cells with buffers and
ties aside, against the specification's 26,000 and the check's bar of 39,000.

The top's sign-off run (S1) ended as follows, so ``fme_top`` is not signed off::

    SIGNOFF OPEN fme_top (not signed off): 27 passed; open: size, levels; not applicable: frozen, antenna, rebuilt, faults, record

The checks that did not pass are given in the following table, from the run's log
(``build/signoff_steps/top.log``).

============== ====== ===================================================================
Check          Result Figure
============== ====== ===================================================================
``size``       OPEN   31,040 cells of the top's own logic with buffers and ties aside,
                      against the check's bar of 22,500
``levels``     OPEN   the partition's sign-off run (R2) reports OPEN
============== ====== ===================================================================

Every other check that ran passed: ``lock``, ``design``, ``structure``, ``bench``,
``equiv``, ``crossings``, ``coverage``, ``grid``, ``gatesim``, ``placement``,
``electrical``, ``parasitics``, ``slack``, ``corners``, ``rtl``, ``power``,
``mutants``, ``lvs``, ``exceptions``, ``clocks``, ``constrained``, ``sdc``,
``macros``, ``ir``, ``routing``, ``drc`` and ``goals``. ``slack`` passes 36 of 36
items in S1 itself, so no separate slack run is needed in this release. ``clocks``
passes 16 of 16 items. ``drc`` passes 3 of 3 items in 4,177 s, with its deck run on 395
of the die's 1,974 windows. ``mutants`` catches 28 of 30 mutants in its set ``all``
(one set aside) and 17 of 20 in its set ``control``. ``coverage`` reads 99.5% of lines
and 98.8% of branches. ``gatesim`` passes 22 of 22 items. No partition input pin
exceeds its FF slew limit. The run's timing reads setup +7.5 ps at SS (inside
``u_cost_rank``), hold +2.2 ps at FF in both modes and +14.7 ps at SS (section 8.1),
and its IR analysis a static drop of 1.10% at worst (section 4.2). The gate-level
workload run (G1) ends with ``GLSIM PASS``, and its five figures (1,222, 10,076, 5, 0
and 5 cycles) are equal on the final netlists and on the RTL (record "Gate-level
testbench workload", section 5).

Release 1.7's port register over the skew limit, ``axi_phase_q_reg``, captures the
``axi_phase`` input. Its lateness came from one long leaf wire that the tree builder
drew from the hub strip to the three registers at the west edge (record "Release 1.8",
section 1). Run U1 drives that leaf from two levels higher up its branch, and S1 puts
``axi_phase_q_reg`` 17.0 ps before the mean at SS.

Flat timing across both levels (run F1) ends with ``FLAT TIMING PASS: no negative slack
and no unconstrained endpoint in any context``. The worst slack of each context is given
in the following table (ps).

========================= ========= ======== ========= ========
Context                   ``func``  ``func`` ``shift`` ``shift``
                          setup, SS hold, FF setup, SS hold, FF
========================= ========= ======== ========= ========
``u_refine_0`` inputs     +268.4    +15.0    +4,667.8  +16.6
``u_refine_0`` outputs    +306.2    +17.5    +4,706.8  +17.5
inside ``u_refine_0``     +32.2     +6.2     +9,032.2  +6.2
``u_refine_1`` inputs     +208.0    +17.4    +4,607.4  +17.4
``u_refine_1`` outputs    +268.3    +24.5    +4,668.9  +24.5
inside ``u_refine_1``     +32.2     +6.2     +9,032.2  +6.2
``u_refine_2`` inputs     +105.7    +45.5    +4,505.1  +45.5
``u_refine_2`` outputs    +176.4    +17.3    +4,577.0  +17.3
inside ``u_refine_2``     +32.2     +6.2     +9,032.2  +6.2
``u_refine_3`` inputs     +264.5    +28.1    +4,663.9  +29.6
``u_refine_3`` outputs    +306.3    +24.3    +4,706.9  +24.3
inside ``u_refine_3``     +32.2     +6.2     +9,032.2  +6.2
the top's own logic       +7.5      +2.2     +446.1    +2.2
========================= ========= ======== ========= ========

Hold at SS keeps at least 14.7 ps and setup at FF at least 194.9 ps. The worst hold at
FF is +2.2 ps in the top's own logic in both modes, on the paths from the transposer's
column registers into the pixel hub's ``steer_data`` registers that S1 reports. Inside
every partition it is +6.2 ps in both modes, the figure of the partition's own sign-off
run (R2). The partitions' inputs keep at least 15.0 ps of hold at FF (``scan_in[0]``
into ``u_refine_0``), and their outputs at least 17.3 ps
(``u_refine_2/out_data[7]_reg`` into its return station). The worst setup path is in
the top's own logic, +7.5 ps at SS from ``u_cost_rank.rank_data_q[65]_reg`` to
``u_cost_rank.g_sum[4].g_half[1].sum_q[21]_reg``, the same path as in S1. The worst
paths of every context are kept in ``runs/flat_worst_paths.txt``.

Three items stand in ``signoff/pending``. They are given with release 1.8's figures in
the following table.

==================== ================================================================ ====
Item                 Figure                                                           Run
==================== ================================================================ ====
``fme_refine:size``  62,621 cells with buffers and ties aside (65,691 synthesized),   R2
                     against the specification's 26,000 and the check's bar of 39,000
``fme_top:size``     31,040 cells of the top's own logic with buffers and ties aside  S1
                     (33,209 synthesized), against the specification's 15,000 and
                     the check's bar of 22,500
``port_budgets``     ``PORT BUDGETS FAIL: 1 margins below zero``, the ``func``        P1
                     maximum of ``scan_in`` of ``u_refine_2`` at SS, -54.7 ps
                     (section 8.3)
==================== ================================================================ ====

The row ``fme_top:clocks:port_skew/func/SS/clk``, which release 1.7 added, is no longer
in ``signoff/pending``, because the clocks check of S1 passes. Its port skew at SS is
49.0 ps (``res_data[120]_reg`` at 637.3 ps against the mean of 686.3 ps), only 1.0 ps
inside the limit of 50 ps, and this margin is thin. The earliest port registers are the
result registers ``res_data[*]_reg`` behind the clock gate ``u_decision.u_output_gate``.
The tree stage balances the gated branches on placement parasitics only, and no later
stage measures them again. From the tree stage to the final database these registers
lost at least 21 ps against the mean (record "Release 1.8", section 4). This weakness is
not mended in release 1.8.

The top's worst hold is +2.2 ps at FF in both modes, in S1 and in F1, on the paths from
the transposer's column registers into the pixel hub's ``steer_data`` registers (section
8.2). Most of the partition's cells lie in its datapath, 16 pixels a cycle wide, which
both throughput targets need, and 10,308 of the top's are flip-flops that the
architecture sets. The ``size`` check is open at both levels, and neither level can be
signed off while these rows stand.

Noticed and left as they are:

* The top's tree parts the register tree and the gated branches at the clock port, so
  no clock reconvergence credit applies between them and the 5% derates act on the
  whole insertion of about 700 ps at SS. The ECO mends the paths in ``u_cost_rank``
  that this costs (record "Top ECO", section 1). The top's worst setup path still lies
  there (+7.5 ps at SS, run S1). A tree with a shared trunk would give that margin
  back, and has not been built.
* The top's mirroring runs in a session of its own, so its placement repeats between
  runs at a fixed thread count (record "Top placement: repeats at 8 threads"). Release
  1.8 keeps the top's placement through content stamps, as release 1.7 did, so its
  views do not show the repeat.
* When the ECO's detailed route settles on violations, ``flow/top/eco_reroute.tcl``
  routes them again in a process of its own. The ECO's route of run U1 ended with no
  violation, so that script has still not run on a real case.
* The partition's timing model is written from an SDC without driving cells and loads,
  so its outputs' clock-to-output agrees with its own netlist (record "Port budgets
  restated", section 3). A view has one table for each output, so its early arrival
  equals its late one, and hold at the partition's outputs is judged by flat timing.
  The ECO's hold margin covers it at the top, where the return buses of instances 0 to
  3 carry 471, 703, 333 and 656 hold buffers (run B1).

13 Runs
=======

The figures of this document come from the runs of release 1.8 in the following table.
They were made in the working checkout's build directory, which held release 1.7's
build, so content stamps kept every stage whose inputs had not changed. They are
described in the record "Release 1.8", which names the top's runs alike. The
partition's inputs are those of release 1.5, so its layout is the one built at commit
259d121 in another clone, and its netlist equals that of release 1.5. Its sign-off run
is that of release 1.7. The top's synthesis gave the netlist of release 1.6 (sha256
76699fd6553a), whose floorplan, grid and placement kept their stamps, so run U1 built
the top from its tree stage on, through its route and ECO, and gives the release's
final top. The floorplan, pin, grid, bump and scan-chain figures are those of release
1.7's run T1, kept by content stamps. Two earlier starts of the tree stage that the
record describes were stopped there and give no figure here. The figures of earlier
releases and runs are kept in their records and in the run table.

==== ====================================================== =========== ================================================
Run  Command                                                Commit      Results
==== ====================================================== =========== ================================================
R1   partition flow from synthesis to GDS and views, built  259d121     ``build/fme_refine/9_final.*``,
     in another clone and taken over by content stamps                  ``build/fme_refine/views/``,
                                                                        ``build/fme_refine/reports/scan_chains.txt``
R2   ``signoff run --record -j 4 signoff/fme_refine.toml``  0f3f7ab     ``build/signoff/fme_refine/report.json``,
     on R1, part of ``make -k -j5 THREADS=8 signoff``,                  ``build/signoff_steps/refine.log``
     SIGNOFF OPEN (section 12)
T1   release 1.7's top flow, whose floorplan, grid,         0f3f7ab     ``build/fme_top/reports/floorplan.json``,
     placement and scan chains U1 kept by content stamps                ``power_sources.txt``, ``scan_chains.txt``
U1   ``make THREADS=8 top-gds``: the top flow from its      cd2cc33     ``build/fme_top/9_final.*``,
     tree stage to GDS on 8 threads, with its route and                 ``build/fme_top/reports/9_final_*``,
     ECO, ended 08:31 UTC                                               ``6_cts_far_leaves.txt``,
                                                                        ``6_cts_partition_feeds.txt``,
                                                                        ``6_cts_partition_balance.txt``,
                                                                        ``7_grt_partition_balance.txt``,
                                                                        ``8_eco_drc.rpt``
S1   ``signoff run --record -j 10 signoff/fme_top.toml``    bce889c     ``build/signoff_steps/top.log``,
     on U1 and R2, 08:37 to 09:48 UTC, SIGNOFF OPEN                     ``build/signoff/fme_top/report.json``,
     (section 12)                                                       ``build/signoff/fme_top/timing/``,
                                                                        ``build/signoff/fme_top/ir/``
F1   ``make flat-timing`` on the final netlists and SPEF    bce889c     ``build/flat/summary.txt``,
     of R1 and U1, 08:31 to 09:05 UTC, FLAT TIMING PASS                 ``runs/flat_worst_paths.txt``
B1   ``make bus-plan`` on R1 and U1                         bce889c     ``build/flat/bus_plan.txt``,
                                                                        ``runs/bus_plan_release_1.8.txt``
P1   ``make port-budgets`` on F1, PORT BUDGETS FAIL         bce889c     ``build/flat/port_budgets.txt``,
                                                                        ``runs/port_budgets_release_1.8.txt``
C1   ``make -k checks checks-bad`` and ``make -k            cd2cc33     ``build/checks/``, ``build/scan/``,
     scan-sim-refine scan-sim-refine-bad scan-sim-top``                 ``build/signoff_steps/checks.log``,
     on R1 and U1, both with exit 0                                     ``scan.log``
G1   ``make glsim-workload`` on the final netlists of R1    cd2cc33     ``build/glsim/summary.txt``
     and U1, GLSIM PASS
H1   ``make -k THREADS=8 handoff`` on R1, R2, U1 and S1,    bce889c     ``build/handoff/manifest.json``,
     ended 09:48 UTC with exit 0                                        ``build/handoff/SHA256SUMS``
==== ====================================================== =========== ================================================

S1, F1, C1 and G1 read the final top of U1, and B1 and P1 ran once F1 had ended. The
reports of F1, B1 and P1 name commit bce889c, which followed cd2cc33 while these runs
were under way, and S1 ran on bce889c with ``signoff/pending`` as committed there. No
separate slack run was made, because the slack check passed in S1. H1 collected its
files at 09:48 UTC, once S1 had written its verdict. Its manifest names commit bce889c,
with uncommitted changes to documents and run records only in the checkout. Section 12
gives the checks of S1.

The sign-off runs R2 and S1 are the ones recorded in ``runs/signoff.csv``. The
partition netlist of R1 has sha256 824581ff3c7c, and the top netlist of U1
3e13e72bf792.
