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
plan). In release 1.5 the partition is signed off and the top is not. The top's
sign-off run fails two checks, electrical (seven partition input pins over their slew
limits at FF) and clocks (the port register skew of ``clk`` at SS), and section 12
gives their figures and everything else that stays open. Every figure below comes from
release 1.5 (commit 9ff5700, record "Release 1.5"), in which both levels were built in
a fresh clone of that commit with the RTL frozen at 3ec8532, and names the run of that
release that produced it (section 13). A figure that release 1.5 did not measure says
so.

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

The cost buffers stand 4.32 um further west than in release 1.4, which leaves a
channel of 8.768 um between the east one and the pin edge of ``u_refine_1``. Each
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
fme_top      2.25% VDD   1.05% (7.37 mV)  ``clkbuf_6_17_0_clk_regs`` at (196.1, 70.5)    T2
fme_top      2.25% VSS   1.12% (7.86 mV)  ``clkbuf_sram_4`` at (175.1, 309.4)            T2
============ ===== ===== ================ ============================================== ====

The partition's run feeds its 48 M5 pin shapes per rail ideally and passes. The top's
run feeds the 564 VDD and 539 VSS points of section 4.1, counts each partition with the
65.61 mW of its own run (297.8 mW in all) and passes on both rails. The worst VDD node
is a clock buffer of the register tree just west of the cost buffer
``g_cost_ram[0]``, and the worst VSS node is the clock buffer of the odd CTU buffer
SRAM at that SRAM's north-west corner, as the top's sign-off report gives them. Per
rail the worst drops of the two levels add to 1.26% on VDD and 1.63% on VSS against 3%,
but the worst places of the two levels are not the same point, so the sum is not a
bound.

4.3 Power
---------

The workload power at TT is given in the following table. The SRAMs' share rests on
the kit's typical view and the estimates of section 9, so these figures are
estimates.

===================================== ========== ==============
Figure                                Power (mW) Run
===================================== ========== ==============
One ``fme_refine``                    65.6       R2
``fme_top``, its own cells and SRAMs  35.3       T2
Engine, with four partitions at 65.6  297.8      T2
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
Top registers, ``clk``           709.7     521.9     416.9     T2
Top registers, ``clk_axi``       708.2     521.0     415.9     T2
Partition registers, from the    397.1     286.3     224.6     R2
partition's own ``clk`` pin
================================ ========= ========= ========= ====

The top's figures are the means of the register clock arrivals that the sign-off timing
writes for mode ``func`` (``build/signoff/fme_top/timing/func/*/sta.tsv``), 9,866 sinks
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
u_refine_0  2       0          387.7          363.5          209.7
u_refine_1  4       0          405.3          383.6          222.7
u_refine_2  3       0          390.9          378.9          226.1
u_refine_3  4       -1         391.8          367.5          226.3
=========== ======= ========== ============== ============== ==============

The global-route stage's report (``7_grt_partition_balance.txt``, run T1) puts the
ports of the four instances 13.3, 7.0, 0.6 and 1.4 ps from their stations' mean after
its second route.

The skew across the levels is judged at SS on the worst pair of registers at the two
ends of a path across a partition's pins, against 60 ps. Run C1 reads 19.2, 21.1, 42.6
and 28.5 ps for instances 0 to 3, so every instance passes. At SS the mean arrival at
the registers of instances 0, 2 and 3 stands 16.3, 1.3 and 12.7 ps before that at the
top's registers, and that of instance 1 3.4 ps after it (702.2, 721.8, 717.1 and
705.7 against 718.4 ps, run C1).

The top's tree gives each SRAM a clock buffer of its own and takes the registers off
the nets of its upper levels onto leaf buffers (commit 9ff5700). The top's clocks
check (run T2) fails one item. At SS in ``func``, 2 of the 990 port registers of
``clk`` stand more than 50 ps from their mean arrival of 709.7 ps, the worst being
``u_cost_rank.sv_entry[29]_reg`` at 760.6 ps (50.9 ps). That register sits on a late
gated branch of ``u_cost_rank`` that the tree stage leaves late. The port registers
stand within 37.4 ps of their mean at TT and 36.7 ps at FF, those of ``clk_axi``
within 2.8 ps at SS (limit 100 ps), and the clock slew is 46.8 ps at worst at TT
(limit 60 ps).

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
16, 17      ``scan_in/out[17:16]``     2,512              top logic            T1
18, 19      ``scan_in/out[19:18]``     2,511              top logic            T1
=========== ========================== ================== ==================== ====

Chains 0 to 15 run straight from the top's ports to the partition's chain of the same
index modulo 4. The longest chain needs 2,512 shift cycles, 25.12 us at 100 MHz. The
lengths are read from the scan reports of each level's placement, and the chains are
stitched by location after placement, so a new placement can change the top's four
lengths. Run T1 gives the top's chains 2,512, 2,512, 2,511 and 2,511 flops, and the
shift simulation of all 20 chains, through the partitions' netlists, passes (run C1,
10,160 shift cycles). Only the ``func`` and ``shift`` modes are constrained. Capture is
not timed at speed. ``scan_en`` is held constant in both modes, so its delay to the
scan flops and clock gates is not timed.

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
``scan_in``, ``scan_out`` in ``shift``                     ``clk``      5,000 ps of 10,000 ps
``rst_n``, ``axi_rst_n``                                    none         see section 6
=========================================================== ============ =========================

In ``shift`` the functional ports keep their ``func`` budgets at the 10 ns clock. In
release 1.5 (run T2) the top's worst setup path lies inside the block (section 12).
Its worst hold path is the ``shift`` hold from ``s_axi_awaddr[6]`` at FF (+4.9 ps),
which the shift hold repair on the AXI inputs keeps positive. In ``func`` the worst
hold path at FF lies inside the block (+8.9 ps), and that at SS starts at
``pix_dest[0]`` (+22.3 ps). The closure run's port paths, setup from ``cost_valid`` at
SS (-13.6 ps) and ``shift`` hold from ``s_axi_bready`` at SS (-18.6 ps), are met.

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
  wiring 500 ps and the partition 4,500 ps. In release 1.5 the top side of
  ``scan_in`` of ``u_refine_2`` takes 707.7 ps against 650 ps in ``func`` and
  5,306.0 ps against 5,500 ps in ``shift`` (section 8.3).
* Input minimum. A far bus station may be clocked up to the skew bar between the
  levels (60 ps at SS, about 36 ps at FF) before the partition. Its clock-to-output and
  output inverter take about 20 ps at FF, so an input may change 16 ps before the
  partition's mean clock, and the budget allows 20 ps.
* Output minimum. The return stations need an output held up to 38.5 ps after the
  partition's mean clock at FF without the top's hold cells (release 1.4, flat run,
  ``u_refine_3``), and the budget asks 50 ps, so the partition pads its own outputs.
  Release 1.5 did not measure the outputs without the top's hold cells.
* Drive and load. Each input is driven from a BUFx2 or stronger through at most 15 fF
  of the top's wire, and each output drives at most 20 fF. The partition's timing views
  carry both as pin limits: ``max_transition`` on every input, the slew that the
  budget's driver gives at that corner (up to 104.5 ps at SS, 155.0 ps on
  ``scan_in``), and ``max_capacitance`` of 20 fF on every output. The top's repair
  works to them with its 30% slew margin at SS, and its sign-off checks them as
  Liberty limits at every corner. In release 1.5 seven inputs exceed their FF limit
  (section 12).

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
of those misses. Release 1.5 is the first release built against it, and ``make
port-budgets`` ends ``PORT BUDGETS FAIL: 1 margins below zero``
(``runs/port_budgets_release_1.5.txt``). The worst margin of each class is given in the
following table (run P1). Maximums are judged at SS, minimums at FF and the drive as
the slew at SS.

======================== ===== ========= ================================
Class                    Mode  Margin    Worst place
======================== ===== ========= ================================
Input maximum            both  +293.6 ps ``wr_*`` of ``u_refine_1``
Output maximum           both  +304.4 ps ``out_*`` of ``u_refine_1``
Scan input maximum       func  -57.7 ps  ``scan_in`` of ``u_refine_2``
Scan output maximum      func  +59.7 ps  ``scan_out`` of ``u_refine_2``
Scan input maximum       shift +194.0 ps ``scan_in`` of ``u_refine_2``
Scan output maximum      shift +308.0 ps ``scan_out`` of ``u_refine_2``
Input minimum            both  +10.7 ps  ``job_*`` of ``u_refine_3``
Output minimum           both  +26.7 ps  ``buf_*`` of ``u_refine_0``
Input drive              both  +56.9 ps  ``wr_data[49]`` of ``u_refine_3``
Output load              both  +5.60 fF  ``buf_busy`` of ``u_refine_2``
======================== ===== ========= ================================

The one margin below zero comes from the floorplan. The top's scan ports of
``u_refine_2`` are on the north edge (section 3), about 150 um from that partition's
scan pins at the south end of its east edge, and the top side of its ``scan_in`` takes
707.7 ps in ``func`` against 650 ps. Flat timing of the same path passes (section 12).
The drive is judged at SS only, and the top's sign-off finds seven inputs over their
FF limits (section 12). The item stays in ``signoff/pending``.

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

Run H1 collected 13 files (438,996,932 bytes) and checked them against their SHA-256
sums. Its manifest records the partition's verdict as PASS, the top's as FAIL and
``port_budgets`` as the open item, because the top's failed checks were added to
``signoff/pending`` after commit 9ff5700. It records ``tree_clean`` as false, since
the release's own runs had rewritten ``runs/flat_worst_paths.txt`` and
``runs/signoff.csv``, and no other file of the clone had changed.

12 Open items
=============

The partition's sign-off run (R2) ended as follows, so ``fme_refine`` is signed off::

    SIGNOFF PASS fme_refine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's sign-off run (T2) ended as follows, so ``fme_top`` is not signed off in
release 1.5::

    SIGNOFF FAIL fme_top (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Both runs had a copy of the locked limits beside the clone, so ``lock`` is checked and
passes at both levels. The top's run reads setup +11.0 ps at SS (inside
``u_cost_rank``), hold +8.9 ps at FF and +22.3 ps at SS in ``func`` and +4.9 ps at FF
in ``shift``, a clock slew of 46.8 ps at TT and a static drop of 1.12%. Its slew check
reports the partitions' input pins as the pins nearest their limits, so the worst pin
against the 320 ps limit of the top's own cells is not given in release 1.5. The two
failed checks are given with the open items below.

Flat timing across both levels (run F1) ends with ``FLAT TIMING PASS: no negative slack
and no unconstrained endpoint in any context``. Its worst slack of each mode and corner
is given in the following table (ps).

====== ====== ========= ========= ==============================================
Mode   Corner Setup     Hold      Worst hold context
====== ====== ========= ========= ==============================================
func   SS     +11.0     +13.6     the top's own registers
func   FF     +192.7    +6.2      inside every partition
shift  SS     +436.4    +17.0     the top's own registers
shift  FF     +470.7    +6.2      inside every partition
====== ====== ========= ========= ==============================================

The worst setup lies in the top's own registers in every mode and corner. The
partitions' outputs into the return stations keep at least 17.3 ps of hold at FF
(``u_refine_0``), and inside the partitions hold keeps 6.2 ps at FF and setup 32.2 ps
at SS. The worst slack of each instance is given with the README's figures, and the
worst paths of every context in ``runs/flat_worst_paths.txt``.

Four items stay open in ``signoff/pending``. They are given in the following table.

======================================== ============================================================= ====
Item                                     Figure                                                        Run
======================================== ============================================================= ====
``port_budgets``                         ``PORT BUDGETS FAIL: 1 margins below zero``, the ``func``     P1
                                         maximum of ``scan_in`` of ``u_refine_2`` at SS, -57.7 ps
                                         (section 8.3)
``fme_top:electrical:slew/func/FF``      7 partition input pins over the FF slew limits of the         T2
                                         partition's views, worst ``u_refine_1/wr_data[21]`` at
                                         49.05 ps against 44.59 ps (6 ``wr_data`` pins of
                                         ``u_refine_1`` and 1 of ``u_refine_0``)
``fme_top:electrical:slew/shift/FF``     the same 7 pins with the same figures                         T2
``fme_top:clocks:port_skew/func/SS/clk`` 50.9 ps against 50 ps, ``u_cost_rank.sv_entry[29]_reg`` at    T2
                                         760.6 ps against a mean of 709.7 ps, 2 of 990 port
                                         registers over (section 5)
======================================== ============================================================= ====

Flat timing, which times the ``scan_in`` path of ``u_refine_2`` on both levels' own
netlists and parasitics, passes, so that miss lies between the partition's budget and
the top's wiring rather than on any path. The views limit each input's slew to what its
budget's driver gives at that corner, and the top's ECO in release 1.5 checked slew at
SS only. On main the ECO's FF session resizes the drivers of pins within 5% of their
FF limit (commit 10bb729), which no release has measured yet. The late port register hangs on a gated branch
of ``u_cost_rank`` that the tree stage leaves late, and it is not yet mended.

Noticed and left as they are:

* The top's tree parts the register tree and the gated branches at the clock port, so
  no clock reconvergence credit applies between them and the 5% derates act on the
  whole insertion of about 710 ps at SS. The ECO mends the paths in ``u_cost_rank``
  that this costs (record "Top ECO", section 1), and the top's worst setup path still
  lies there. A tree with a shared trunk would give that margin back, and has not been
  built.
* The top's mirroring runs in a session of its own, so its placement repeats between
  runs at a fixed thread count (record "Top placement: repeats at 8 threads"). Release
  1.5 builds its top once, so the repeat is not yet shown on its views.
* When the ECO's detailed route settles on violations, ``flow/top/eco_reroute.tcl``
  routes them again in a process of its own. The ECO's route of run T1 ended with no
  violation, so that script has not yet run on a real case.
* The partition's timing model is written from an SDC without driving cells and loads,
  so its outputs' clock-to-output agrees with its own netlist, and release 1.5 is the
  first release built on such views (record "Port budgets restated", section 3). A view
  has one table for each output, so its early arrival equals its late one, and hold at
  the partition's outputs is judged by flat timing. The ECO's hold margin covers it at
  the top, where the return buses of instances 0 to 3 carry 481, 494, 302 and 414 hold
  buffers (run B1).

13 Runs
=======

The figures of this document come from the runs of release 1.5 in the following table.
They were made in a fresh clone of commit 9ff5700 with an empty ``build/``, by ``make
-k -j5 THREADS=8 signoff``, then ``make -k THREADS=4 bus-plan port-budgets
glsim-workload`` and ``make -k THREADS=8 handoff``, and are described in the record
"Release 1.5". The figures of earlier releases and runs are kept in their records and
in the run table (``runs/README.rst``).

==== ====================================================== =========== ================================================
Run  Command                                                Commit      Results
==== ====================================================== =========== ================================================
R1   partition flow from synthesis to GDS and views, part   9ff5700,    ``build/fme_refine/9_final.*``,
     of ``make signoff``                                    RTL at      ``build/fme_refine/views/``,
                                                            3ec8532     ``build/fme_refine/reports/scan_chains.txt``
R2   ``signoff run --record -j 4 signoff/fme_refine.toml``  9ff5700     ``build/signoff/fme_refine/report.json``,
     on R1, SIGNOFF PASS (section 12)                                   ``build/signoff_steps/refine.log``
T1   top flow from synthesis to GDS on 8 threads, with its  9ff5700,    ``build/fme_top/9_final.*``,
     ECO stage, part of ``make signoff``                    RTL at      ``build/fme_top/reports/floorplan.json``,
                                                            3ec8532     ``power_sources.txt``, ``scan_chains.txt``,
                                                                        ``6_cts_partition_balance.txt``,
                                                                        ``7_grt_partition_balance.txt``
T2   ``signoff run --record -j 12 signoff/fme_top.toml``    9ff5700     ``build/signoff/fme_top/report.json``,
     on T1 and R2, SIGNOFF FAIL (section 12)                            ``build/signoff_steps/top.log``,
                                                                        ``build/signoff/fme_top/ir/``,
                                                                        ``build/signoff/fme_top/timing/``
F1   ``make flat-timing`` on the final netlists and SPEF    9ff5700     ``build/flat/summary.txt``,
     of R1 and T1                                                       ``runs/flat_worst_paths.txt``
B1   ``make bus-plan`` on R1 and T1                         9ff5700     ``runs/bus_plan_release_1.5.txt``
P1   ``make port-budgets`` on F1                            9ff5700     ``runs/port_budgets_release_1.5.txt``
C1   ``make checks checks-bad`` and the scan shift          9ff5700     ``build/checks/``, ``build/scan/``,
     simulations of both levels on R1 and T1                            ``build/signoff_steps/checks.log``,
                                                                        ``scan.log``
H1   ``make handoff`` on R1, R2, T1 and T2                  9ff5700     ``build/handoff/``
==== ====================================================== =========== ================================================

The sign-off runs of both levels are the ones recorded in ``runs/signoff.csv``. The top
netlist of T1 has sha256 26b13d534af2 and the partition netlist of R1 824581ff3c7c.
