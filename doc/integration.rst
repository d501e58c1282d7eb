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
plan). In release 1.6 neither level is signed off. The partition synthesizes to 65,691
cells (62,621 with buffers and ties aside) against the specification's 26,000, and the
top's own logic to 33,209 (31,040) against 15,000, so the ``size`` check is open at
both levels and both rows stand in ``signoff/pending``. Section 12 gives the sign-off
results and everything else that stays open. Every figure below comes from release 1.6
(commit d869b8f, record "Release 1.6") and names the run of that release that produced
it (section 13). The partition's netlist is that of release 1.5, and its layout was
built at commit 259d121 and taken over by the release's build through content stamps.
Besides ``size``, the top misses one hold item in scan shift by 2.2 ps, and flat timing
across both levels misses hold at FF in the contexts of ``u_refine_2`` and
``u_refine_3`` by up to 8.6 ps. The hand-off (run H1) had not ended when these notes
were brought up to release 1.6, so its figures are not given. A figure that release 1.6
did not measure says so.

``make handoff`` builds every view that chip integration takes and collects them with
a manifest in ``build/handoff/`` (section 11).

2 Outline and placement
=======================

The die is the L itself. Its corners are given in the following table, in um from the
block's origin, taken from the top's floorplan report (run T1).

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

The hard instances inside the block are given in the following table (run T1). Their
boxes are the placed outlines in um.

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
interface are given in the following table, from the routed DEF (run T1). The span
runs between the centres of the first and the last pin of the group.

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
given in the following table (``flow/top/pdn.tcl``, as built in run T1). Outside the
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
over the notch feeds nothing. The bumps and feed points of run T1 are given in the
following table.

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
fme_top      2.25% VDD   0.99% (6.91 mV)  ``u_refine_2`` at (75.9, 391.0)                T2
fme_top      2.25% VSS   1.10% (7.73 mV)  ``u_refine_1`` at (335.7, 75.6)                T2
============ ===== ===== ================ ============================================== ====

The partition's run feeds its 48 M5 pin shapes per rail ideally and passes. The top's
run feeds the 564 VDD and 539 VSS points of section 4.1, counts each partition with the
65.61 mW of its own run and passes on both rails. Its worst node on each rail is the
point at which it loads a partition, in ``u_refine_2`` for VDD and in ``u_refine_1``
for VSS. Per rail the worst drops of the two levels add to 1.20% on VDD and 1.61% on
VSS against 3%.

4.3 Power
---------

The workload power at TT is given in the following table. The SRAMs' share rests on
the kit's typical view and the estimates of section 9, so these figures are
estimates.

===================================== ========== ==============
Figure                                Power (mW) Run
===================================== ========== ==============
One ``fme_refine``                    65.6       R2
``fme_top``, its own cells and SRAMs  36.0       T2
Engine, with four partitions at 65.6  298.5      T2
===================================== ========== ==============

The engine's figure is the total power of the top's sign-off run, which counts each
partition at the 65.61 mW of its own run, and the top's own share is that total less
the four partitions.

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
Top registers, ``clk``           692.3     504.4     400.6     T2
Top registers, ``clk_axi``       765.2     561.4     448.1     T2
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

The top balances each partition against these views. After its tree, the clock-tree
stage puts delay buffers in front of each partition's clock pin, one a round, until the
partition's port registers stand on the mean arrival of its far and return stations
(Timing closure, section 1). After global route the balance is checked again on
global-route parasitics, and one BUFx12 at a time is taken off or added in front of
the clock pin. The buffers and the arrival at each partition's clock pin are given in
the following table, at SS on placement parasitics from the clock-tree stage's own
report (``6_cts_partition_balance.txt``, run T1), and at SS and FF on extracted
parasitics from the flat skew check (run C1), nominal, in ps.

=========== ======= ========== ============== ============== ==============
Instance    Buffers Change at  SS, placement  SS, extracted  FF, extracted
            at CTS  global
                    route
=========== ======= ========== ============== ============== ==============
u_refine_0  3       0          366.8          349.1          200.8
u_refine_1  3       0          367.0          348.0          207.7
u_refine_2  0       0          358.5          336.0          217.8
u_refine_3  0       0          349.1          330.1          212.2
=========== ======= ========== ============== ============== ==============

The global-route stage's report (``7_grt_partition_balance.txt``, run T1) puts the
ports of the four instances 3.3, 6.4, 10.9 and 2.4 ps from their stations' mean after
its second route.

The skew across the levels is judged at SS on the worst pair of registers at the two
ends of a path across a partition's pins, against 60 ps. Run C1 reads 13.0, 13.7, 38.0
and 38.7 ps for instances 0 to 3, so every instance passes. At SS the mean arrival at
the registers of instances 0 to 3 stands 12.7, 14.0, 3.7 and 10.8 ps before that at
the top's registers (687.6, 686.3, 696.6 and 689.5 against 700.3 ps, run C1).

The top's tree gives each SRAM a clock buffer of its own and takes the registers off
the nets of its upper levels onto leaf buffers. When it splits a long leaf, the split
buffer hangs beside the leaf buffer and not below it (commit 3dda77d). The start-vector
buffer in front of ``sv_`` in ``u_cost_rank`` holds its ten entries in plain-enable
registers without clock gates (commit 780730c).
In the top's clocks check (run T2) the port registers of ``clk`` stand within 39.5 ps
of their mean arrival at SS (limit 50 ps), so the port skew item of release 1.5 is
closed (section 12). The clock slew is 46.0 ps at worst (limit 60 ps).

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
chains are given in the following table.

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
lengths. Run T1 gives each of the top's four chains 2,576 flops. The shift simulation
of the partition's four chains passes (run C1, 8,120 shift cycles), and so does that of
all 20 chains through the partitions' netlists (run C1, 10,416 shift cycles). Only the ``func``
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
release 1.6 (run T2) the top's worst setup path lies inside the block, in
``u_cost_rank`` (+8.1 ps at SS). Its worst hold path is the ``shift`` hold from
``s_axi_wdata[6]`` at FF (-2.2 ps), the one item that the top misses besides its size
(section 12), and the next AXI inputs keep +9.6 ps (``s_axi_araddr[4]``). In ``func``
the worst hold paths at FF (+8.8 ps) and at SS (+23.2 ps) lie inside the block.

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
  Release 1.6 did not measure the outputs without the top's hold cells.
* Drive and load. Each input is driven from a BUFx2 or stronger through at most 15 fF
  of the top's wire, and each output drives at most 20 fF. The partition's timing views
  carry both as pin limits: ``max_transition`` on every input, the slew that the
  budget's driver gives at that corner (up to 104.5 ps at SS, 155.0 ps on
  ``scan_in``), and ``max_capacitance`` of 20 fF on every output. The top's repair
  works to them with its 30% slew margin at SS, and its sign-off checks them as
  Liberty limits at every corner. The top's ECO also resizes the drivers of inputs
  within 5% of their FF limit (commit 10bb729). In release 1.6 the ECO made 23 such
  driver changes in four rounds (run T1).

The top meets the functional budgets with two bus stations on every write, job and
reset bus and one on every return bus. Its placement stage reports how much of the
0.6 ns each placement uses (``build/fme_top/reports/5_place_to_u_refine_N.txt`` and
``5_place_from_u_refine_N.txt``).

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
In release 1.6 ``make port-budgets`` ends ``PORT BUDGETS FAIL: 5 margins below zero``
(``runs/port_budgets_release_1.6.txt``). The worst margin of each class is given in the
following table (run P1). Maximums are judged at SS, minimums at FF and the drive as
the slew at SS.

======================== ===== ========= ================================
Class                    Mode  Margin    Worst place
======================== ===== ========= ================================
Input maximum            both  +281.4 ps ``wr_*`` of ``u_refine_1``
Output maximum           both  +341.6 ps ``out_*`` of ``u_refine_2``
Scan input maximum       func  -37.2 ps  ``scan_in`` of ``u_refine_2``
Scan output maximum      func  +42.9 ps  ``scan_out`` of ``u_refine_2``
Scan input maximum       shift +214.6 ps ``scan_in`` of ``u_refine_2``
Scan output maximum      shift +291.1 ps ``scan_out`` of ``u_refine_2``
Input minimum            both  -0.8 ps   ``job_*`` of ``u_refine_2``
Output minimum           both  +29.7 ps  ``out_*`` of ``u_refine_0``
Input drive              both  +59.2 ps  ``wr_data[86]`` of ``u_refine_0``
Output load              both  +3.17 fF  ``out_data[78]`` of ``u_refine_2``
======================== ===== ========= ================================

One margin below zero comes from the floorplan and four from hold behind the far
stations. The top's scan ports of ``u_refine_2`` are still on the north edge
(section 3), and the top side of its ``scan_in`` takes 687.2 ps in ``func`` against
650 ps, while flat timing of the same path passes. In both modes the ``job_`` inputs of
``u_refine_2`` and ``u_refine_3`` change 20.8 and 20.1 ps before the partition's mean
clock at FF, which is 0.8 and 0.1 ps earlier than the -20 ps minimum allows. Flat
timing misses hold on the same far-station segments (section 12). The item stays in
``signoff/pending``.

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

The hand-off of release 1.6 (run H1) is not given (section 1).

12 Open items
=============

The partition's sign-off run (R2) ended as follows, so ``fme_refine`` is not signed
off::

    SIGNOFF OPEN fme_refine (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but ``size`` passed, among them ``electrical``, ``clocks``, ``ir`` and
``gatesim``, with setup +22.1 ps at SS and hold +6.1 ps at FF. The run had a copy of
the locked limits beside the clone, so ``lock`` is checked and passes. ``size`` counts
62,621 cells with buffers and ties aside, against the specification's 26,000 and the
check's bar of 39,000.

The top's sign-off run (T2) ended as follows, so ``fme_top`` is not signed off::

    SIGNOFF FAIL fme_top (not signed off): 24 passed; failed: slack, clocks, electrical; open: size, levels; not applicable: frozen, antenna, rebuilt, faults, record

The checks that did not pass are given in the following table. ``levels`` is open
because the partition's own run is open on ``size``.

============== ====== ===================================================================
Check          Result Figure
============== ====== ===================================================================
``size``       OPEN   31,040 cells of the top's own logic with buffers and ties aside,
                      against the check's bar of 22,500
``slack``      FAIL   hold in ``shift`` at FF, -2.2 ps, from ``s_axi_wdata[6]`` to
                      ``u_registers.write_data[6]_reg/D``, 1 of 21,835 endpoints
``electrical`` FAIL   nothing fails under the rows ``fme_top:electrical:slew/func/FF``
                      and ``fme_top:electrical:slew/shift/FF``
``clocks``     FAIL   nothing fails under the row ``fme_top:clocks:port_skew/func/SS/clk``
============== ====== ===================================================================

No partition input pin exceeds its FF slew limit in release 1.6, and the port
registers of ``clk`` stand within 39.5 ps of their mean at SS. The ``electrical`` and
``clocks`` checks reported FAIL only because the run found their rows of release 1.5
still standing in ``signoff/pending``, with nothing failing under them. Those rows are
now removed. Every other check
that applies passed, among them ``ir``, ``power``, ``gatesim``, ``drc``, ``lvs`` and
``equiv``. The run reads setup +8.1 ps at SS (inside ``u_cost_rank``), hold +8.8 ps at
FF and +23.2 ps at SS in ``func`` and -2.2 ps at FF in ``shift``, a static drop of
1.10% (section 4.2), a clock slew of 46.0 ps and 298.5 mW (section 4.3).

Flat timing across both levels (run F1) ends with ``FLAT TIMING FAIL``. Setup is met in
every context, and hold misses at FF in both modes. The worst slack of each context is
given in the following table (ps).

========================= ========= ======== ========= ========
Context                   ``func``  ``func`` ``shift`` ``shift``
                          setup, SS hold, FF setup, SS hold, FF
========================= ========= ======== ========= ========
``u_refine_0`` inputs     +249.4    +13.9    +4,651.2  +13.9
``u_refine_0`` outputs    +327.6    +13.4    +4,725.8  +13.4
inside ``u_refine_0``     +32.2     +6.2     +9,032.2  +6.2
``u_refine_1`` inputs     +198.8    +7.7     +4,600.6  +7.7
``u_refine_1`` outputs    +283.4    +24.7    +4,681.6  +24.7
inside ``u_refine_1``     +32.2     +6.2     +9,032.2  +6.2
``u_refine_2`` inputs     +122.5    -4.3     +4,524.2  -4.3
``u_refine_2`` outputs    +155.8    +46.2    +4,554.0  +46.2
inside ``u_refine_2``     +32.2     -1.0     +9,032.2  -1.0
``u_refine_3`` inputs     +214.7    -8.6     +4,616.5  -8.6
``u_refine_3`` outputs    +311.7    +43.0    +4,709.9  +43.0
inside ``u_refine_3``     +32.2     +0.2     +9,032.2  +0.2
the top's own logic       +8.1      +8.1     +445.0    -0.2
========================= ========= ======== ========= ========

Hold at SS keeps at least 15.2 ps and setup at FF at least 186.9 ps. The worst miss is
on the far-station segment of ``u_refine_3``, from
``u_pixel_hub.g_leg[3].u_station_2`` to ``u_refine_3/job_beat[9]`` (-8.6 ps, 52
endpoints below zero). That of ``u_refine_2`` runs from its far station to
``u_refine_2/reset_n_reg`` (-4.3 ps, 7 endpoints), and inside ``u_refine_2`` four
endpoints miss by up to 1.0 ps. The top's one miss is the ``s_axi_wdata[6]`` path that
run T2 also reports. The worst paths of every context are kept in
``runs/flat_worst_paths.txt``.

Six items stay open in ``signoff/pending``. They are given with release 1.6's figures in
the following table.

============================================ ================================================================ ====
Item                                         Figure                                                           Run
============================================ ================================================================ ====
``fme_refine:size``                          62,621 cells with buffers and ties aside (65,691 synthesized),   R2
                                             against the specification's 26,000 and the check's bar of 39,000
``fme_top:size``                             31,040 cells of the top's own logic with buffers and ties aside  T2
                                             (33,209 synthesized), against the specification's 15,000 and
                                             the check's bar of 22,500
``port_budgets``                             ``PORT BUDGETS FAIL: 5 margins below zero``, worst the ``func``  P1
                                             maximum of ``scan_in`` of ``u_refine_2`` at SS, -37.2 ps
                                             (section 8.3)
``fme_top:electrical:slew/func/FF``          closed, no partition input pin over its FF slew limit            T2
``fme_top:electrical:slew/shift/FF``         closed, as ``slew/func/FF``                                      T2
``fme_top:clocks:port_skew/func/SS/clk``     closed, port register skew within 50 ps                          T2
============================================ ================================================================ ====

The three closed rows must be taken out of ``signoff/pending``. The misses that release
1.6 adds are not yet in it: hold in ``shift`` at FF at the top (-2.2 ps, run T2) and flat
hold at FF in the contexts of ``u_refine_2`` and ``u_refine_3`` (worst -8.6 ps, run
F1). Most of the partition's cells lie in its datapath, 16 pixels a cycle wide, which
both throughput targets need, and 10,308 of the top's are flip-flops that the
architecture sets. The ``size`` check is open at both levels, and neither level can be
signed off while these rows stand. The ECO's FF session of release 1.6 made 23 driver
changes for partition input pins within 5% of their FF limits (section 8.2), and the
start-vector buffer of ``u_cost_rank`` now holds its entries in plain-enable registers
without clock gates (section 5).

Noticed and left as they are:

* The top's tree parts the register tree and the gated branches at the clock port, so
  no clock reconvergence credit applies between them and the 5% derates act on the
  whole insertion of about 700 ps at SS. The ECO mends the paths in ``u_cost_rank``
  that this costs (record "Top ECO", section 1), and the top's worst setup path still
  lies there (+8.1 ps at SS). A tree with a shared trunk would give that margin back,
  and has not been built.
* The top's mirroring runs in a session of its own, so its placement repeats between
  runs at a fixed thread count (record "Top placement: repeats at 8 threads"). Release
  1.6 builds its top once, so its views do not show the repeat.
* When the ECO's detailed route settles on violations, ``flow/top/eco_reroute.tcl``
  routes them again in a process of its own. The ECO's route of run T1 ended with no
  violation, so that script has not yet run on a real case.
* The partition's timing model is written from an SDC without driving cells and loads,
  so its outputs' clock-to-output agrees with its own netlist (record "Port budgets
  restated", section 3). A view has one table for each output, so its early arrival
  equals its late one, and hold at the partition's outputs is judged by flat timing.
  The ECO's hold margin covers it at the top, where the return buses of instances 0 to
  3 carry 508, 642, 379 and 672 hold buffers (run B1).

13 Runs
=======

The figures of this document come from the runs of release 1.6 in the following table.
They were made in a clone of commit d869b8f by ``make -k -j5 THREADS=8 signoff``, then
``make -k THREADS=4 bus-plan port-budgets glsim-workload`` and ``make -k THREADS=8
handoff``, and are described in the record "Release 1.6". The partition's inputs are
those of release 1.5, so its layout was built at commit 259d121 in another clone and
taken over by the release's build through content stamps, and its netlist equals that
of release 1.5. The top's synthesis gave the netlist of an earlier build, whose
floorplan, grid and placement were taken over likewise, so the top was built from its
tree stage on. The figures of earlier releases and runs are kept in their records and
in the run table.

==== ====================================================== =========== ================================================
Run  Command                                                Commit      Results
==== ====================================================== =========== ================================================
R1   partition flow from synthesis to GDS and views, built  259d121     ``build/fme_refine/9_final.*``,
     in another clone and taken over by content stamps                  ``build/fme_refine/views/``,
                                                                        ``build/fme_refine/reports/scan_chains.txt``
R2   ``signoff run --record -j 4 signoff/fme_refine.toml``  d869b8f     ``build/signoff/fme_refine/report.json``,
     on R1, SIGNOFF OPEN (section 12)                                   ``build/signoff_steps/refine.log``
T1   top flow from synthesis to GDS on 8 threads, with its  d869b8f     ``build/fme_top/9_final.*``,
     ECO stage, part of ``make signoff``                                ``build/fme_top/reports/floorplan.json``,
                                                                        ``power_sources.txt``, ``scan_chains.txt``,
                                                                        ``6_cts_partition_balance.txt``,
                                                                        ``7_grt_partition_balance.txt``
T2   ``signoff run --record -j 12 signoff/fme_top.toml``    d869b8f     ``build/signoff/fme_top/report.json``,
     on T1 and R2, SIGNOFF FAIL (section 12)                            ``build/signoff_steps/top.log``,
                                                                        ``build/signoff/fme_top/ir/``,
                                                                        ``build/signoff/fme_top/timing/``
F1   ``make flat-timing`` on the final netlists and SPEF    d869b8f     ``build/flat/summary.txt``,
     of R1 and T1                                                       ``runs/flat_worst_paths.txt``
B1   ``make bus-plan`` on R1 and T1                         d869b8f     ``runs/bus_plan_release_1.6.txt``
P1   ``make port-budgets`` on F1                            d869b8f     ``runs/port_budgets_release_1.6.txt``
C1   ``make checks checks-bad`` and the scan shift          d869b8f     ``build/checks/``, ``build/scan/``,
     simulations of both levels on R1 and T1                            ``build/signoff_steps/checks.log``,
                                                                        ``scan.log``
H1   ``make handoff`` on R1, R2, T1 and T2                  d869b8f     ``build/handoff/``
==== ====================================================== =========== ================================================

Run H1 had not ended when these notes were brought up to release 1.6, so its figures
are not given.

The partition's sign-off run is the one recorded in ``runs/signoff.csv``. The partition
netlist of R1 has sha256 824581ff3c7c, and the top netlist of T1 2fe21c16f1c7.
