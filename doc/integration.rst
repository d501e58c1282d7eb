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
plan). The engine is not signed off yet. Section 12 lists what is open, and every
figure below names the run that produced it (section 13).

``make handoff`` builds every view that chip integration takes and collects them with
a manifest in ``build/handoff/`` (section 11).

2 Outline and placement
=======================

The die is the L itself. Its corners are given in the following table, in um from the
block's origin, taken from the top's floorplan report of run T1.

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
``u_cost_rank.g_cost_ram[0].u_ram.u_macro`` fakeram_256x128    (203.040, 64.800)     (219.760, 148.800)    MY     east
``u_cost_rank.g_cost_ram[1].u_ram.u_macro`` fakeram_256x128    (241.056, 64.800)     (257.776, 148.800)    R0     west
``u_ctu_buffer.u_even_ram.u_macro``         fakeram_256x64     (177.552, 315.360)    (194.272, 357.360)    R0     west
``u_ctu_buffer.u_odd_ram.u_macro``          fakeram_256x64     (177.552, 267.840)    (194.272, 309.840)    R0     west
=========================================== ================== ===================== ===================== ====== ========

Each partition is 147.096 x 146.880 um with every signal pin on its east edge (M4)
and 48 supply pin shapes per rail on M5. Its six ``fakeregfile_128x64`` stand in two
columns of three along its west and east sides.

3 Pins
======

Every signal pin is a 0.240 x 0.024 um shape on M4 (vertical edges) or 0.024 x
0.240 um on M5 (horizontal edges), lying just inside the die edge. The pins of each
interface are given in the following table, from the routed DEF of run T1. The span
runs between the centres of the first and the last pin of the group.

================================================ ===== =================================== ===== ==================================
Ports                                            Pins  Edge                                Layer Span (um)
================================================ ===== =================================== ===== ==================================
``clk``, ``rst_n``, ``pix_*``, ``sv_*``          170   notch west inner edge, x = 198.720  M4    y 272.844 to 352.332
``cost_*``                                       131   notch south inner edge, y = 153.360 M5    x 202.908 to 258.012
``res_*``                                        130   south edge, y = 0                   M5    x 200.844 to 239.820
``nbr_*``                                        67    south edge, y = 0                   M5    x 240.108 to 260.076
``scan_en``, ``scan_in``/``scan_out`` 0 to 7     33    south edge, y = 0                   M5    x 151.932 to 195.996
and 12 to 19
``scan_in``/``scan_out`` 8 to 11                 8     north edge, y = 466.560             M5    x 154.092 to 193.884
``s_axi_*``, ``axi_phase``, ``axi_rst_n``        106   west edge, x = 0                    M4    y 149.628 to 159.228 and
                                                                                                 307.308 to 316.908
================================================ ===== =================================== ===== ==================================

Along the notch's west edge the order from south to north is ``clk`` (y 272.844),
``rst_n``, the pixel link and the start-vector link. The register port is split over
the two channels of the west leg, with ``axi_phase`` and ``axi_rst_n`` at the top of
the upper one. The scan pins of ``u_refine_2`` are on the north edge because that
partition stands at the top of the west leg. The supply pins are described in
section 4.

4 Power
=======

4.1 Grid and bumps
------------------

The block has one supply, VDD and VSS, and no power switch. The straps of its grid
are given in the following table (``flow/top/pdn.tcl`` of run T1). M5 to M7 also carry
signals, so their straps are sparse.

===== ============== =============== ========================================
Layer Width (um)     Pitch (um)      Connects
===== ============== =============== ========================================
M1/M2 0.018          0.54            cell rails
M5    0.120          10.8            SRAM pins (M4), M6
M6    0.288          10.8            partition pins (M5), M7
M7    0.544          21.6            M8
M8    1.600          10.0            M9
M9    1.600          10.0            bumps
===== ============== =============== ========================================

The grid is fed by the SoC's bumps, on a 50 um pitch per rail. The grid assumes the
bump positions in the following table, so the block must be placed on the SoC's bump
grid with this offset. Each bump's 16 um square footprint covers one M9 strap of its
net, and that 1.6 x 16 um piece of strap is the block's supply pin. Sign-off feeds the
grid at points 4 um apart along each pin. No bump lies over the notch.

===== ============================= ===== ============ ==============================
Rail  Bump centres (um)             Bumps Feed points  Notes
===== ============================= ===== ============ ==============================
VDD   x = 25 + 50i, y = 25 + 50j    48    192          24 on either side of y = 153.36
VSS   x = 50 + 50i, y = 50 + 50j    42    158          the five bumps at y = 150 on
                                                       the notch's south edge have 2
                                                       points each
===== ============================= ===== ============ ==============================

4.2 IR drop
-----------

Static drop is limited to 3% per rail across both levels, of which 0.75% belongs to the
partition (from its M5 pins to its cells) and 2.25% to the top (from the bumps to the
partitions' M5 pins and the top's own cells). The two levels' drops add. The measured
drops of the first full pass are given in the following table, from the ir check of
each level's sign-off run, static, with the workload's power at TT (0.70 V). The top's
figures are being reworked, because its grid over the partitions is too sparse for a
feed at the bumps alone, and the next pass changes its M6 and M7 drops onto the
partitions.

============ ===== ===== ================ ============================================ ====
Level        Share Rail  Drop             Worst place                                  Run
============ ===== ===== ================ ============================================ ====
fme_refine   0.75% VDD   0.206% (1.44 mV) ``g_window[3].u_bank.u_macro``               R2
fme_refine   0.75% VSS   0.551% (3.86 mV) ``clkbuf_macro_4``                           R2
fme_top      2.25% VDD   6.99% (48.9 mV)  over ``u_refine_1`` at (335.5, 75.6)         T2
fme_top      2.25% VSS   7.05% (49.4 mV)  over ``u_refine_0`` at (75.8, 75.6)          T2
============ ===== ===== ================ ============================================ ====

The partition's run feeds its 48 M5 pin shapes per rail ideally. The top's run feeds
the 192 VDD and 158 VSS points of section 4.1 and counts each partition at its own
workload power. The worst drop through both levels is therefore about 7.6% today,
against 3%.

4.3 Power
---------

The workload power at TT is given in the following table. The SRAMs' share rests on
the kit's typical view and the estimates of section 9, so these figures are
estimates.

=================================== ========== ====
Figure                              Power (mW) Run
=================================== ========== ====
One ``fme_refine``                  65.5       R2
``fme_top`` with four partitions    295.7      T2
=================================== ========== ====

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
Top registers, ``clk``           796.7     585.4     467.7     T2
Top registers, ``clk_axi``       785.7     579.1     464.0     T2
Partition registers, from the    396.1     286.2     225.4     R2
partition's own ``clk`` pin
================================ ========= ========= ========= ====

Two figures of the top's tree are open in run T2. Its clock slew reaches 202.4 ps at
TT (limit 60 ps), and its port registers spread up to 74.8 ps from the mean arrival at
SS (limit 50 ps). The tree also leaves the partitions' registers 70 to 131 ps ahead of
the top's own at SS (run C1, limit 60 ps).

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

Both assert asynchronously at the port and release through their synchronizers. The
synchronizer flops are left out of the scan chains.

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
16, 17      ``scan_in/out[17:16]``     2,504              top logic            T1
18, 19      ``scan_in/out[19:18]``     2,503              top logic            T1
=========== ========================== ================== ==================== ====

Chains 0 to 15 run straight from the top's ports to the partition's chain of the same
index modulo 4. The longest chain needs 2,504 shift cycles, 25.04 us at 100 MHz. The
lengths are read from the scan reports of each level's placement, and the chains are
stitched by location after placement, so a new placement can change the top's four
lengths. Only the ``func`` and ``shift`` modes are constrained. Capture is not timed at
speed.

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
``scan_in``, ``scan_out`` in ``func``                       ``clk``      500 ps
``scan_en``, ``scan_in``, ``scan_out`` in ``shift``         ``clk``      5,000 ps of 10,000 ps
``rst_n``, ``axi_rst_n``                                    none         see section 6
=========================================================== ============ =========================

In ``shift`` the functional ports keep their ``func`` budgets at the 10 ns clock. The
worst setup path of run T2 starts at ``sv_ready``, which reaches clock-gate enables
through logic, and misses by 37.0 ps at SS.

8.2 Partition ports
-------------------

Every port of ``fme_refine`` is registered at its pin. The partition's constraints
give 0.6 ns of the 1.0 ns period to the top in both directions and a hold minimum of
0 ps, both counted from the mean clock arrival at the partition's registers, one set
for all four placements. The top meets them with two bus stations on every write, job
and reset bus and one on every return bus, placed along each bus's path by the top's
placement script. The top's placement stage reports how much of the 0.6 ns each
placement uses (``build/fme_top/reports/5_place_to_u_refine_N.txt`` and
``5_place_from_u_refine_N.txt``), with the partition's timing view.

``make flat-timing`` measures the same with both levels' netlists linked flat. The top
side of an input runs from the launching register to the partition's first cell. The
top side of an output runs from the partition's last cell to the capturing register,
taken as the period less the required time at that cell. Both count the short wire
inside the partition up to that cell, and the output side also carries the top's 30 ps
setup uncertainty, so the figures are conservative. The hold margin of an input is its
earliest arrival at the first cell, and that of an output is the latest hold
requirement at the last cell subtracted from the mean clock arrival. It carries the
top's 10 ps hold uncertainty, which the partition's own check counts as well.

8.3 Top side on the placed databases
------------------------------------

The worst top-side delay of each port group at SS in run F1 is given in the following
table, in ps against 600 ps.

=============== ========== ========== ========== ==========
Group           u_refine_0 u_refine_1 u_refine_2 u_refine_3
=============== ========== ========== ========== ==========
``wr_``         172.4      242.1      381.8      237.6
``job_``        249.5      365.3      579.4      257.5
``rst_n``       179.5      238.8      142.8      119.1
``out_``        175.6      270.3      314.7      178.0
``buf_``        256.2      357.8      243.8      98.2
``scan_in``     629.2      745.0      834.4      767.4
``scan_out``    540.7      566.0      669.9      729.2
=============== ========== ========== ========== ==========

The hold margin of each port group at FF in the same run is given in the following
table, in ps.

=============== ========== ========== ========== ==========
Group           u_refine_0 u_refine_1 u_refine_2 u_refine_3
=============== ========== ========== ========== ==========
``wr_``         37.0       71.3       65.6       39.4
``job_``        72.5       105.4      68.7       47.5
``rst_n``       84.6       111.2      63.8       53.2
``out_``        2.6        -2.7       27.0       3.4
``buf_``        72.3       136.9      86.6       1.0
``scan_in``     65.6       142.4      183.7      175.7
``scan_out``    -1.8       17.4       62.3       92.4
=============== ========== ========== ========== ==========

Run F1 times the placed databases of both levels with estimated parasitics and ideal
clocks, so these figures are estimates and leave out the skew between the top's tree
and each partition's. Every bus group meets its 600 ps in all four placements there.
The scan ports exceed 600 ps in functional mode because the top's chains enter each
partition straight from the ``scan_in`` ports, whose own budget is 500 ps, and leave
it straight to the ``scan_out`` ports. Inside the partition these pins are a wire to
the first or from the last scan flop, and the flat paths keep at least 65 ps of setup
slack.

8.4 Top side on the final layout
--------------------------------

The worst top-side delay of each port group at SS on the final databases of both
levels (run F2, ``func``, extracted parasitics) is given in the following table, in ps
against 600 ps.

=============== ========== ========== ========== ==========
Group           u_refine_0 u_refine_1 u_refine_2 u_refine_3
=============== ========== ========== ========== ==========
``wr_`` in      360.6      425.8      449.4      340.1
``job_`` in     419.3      492.8      697.5      319.5
``rst_n`` in    348.6      374.9      293.6      228.7
``out_`` out    319.5      211.5      269.2      254.1
``buf_`` out    149.1      198.2      183.0      181.1
=============== ========== ========== ========== ==========

Every group but ``job_`` of ``u_refine_2`` is inside its budget at SS. That one uses
697.5 ps, from the second station of the far instance's forward bus (Fanlight-FME
instance bus plan, section 8). The hold margins of the output groups are negative for
instances 1 to 3, down to -123.5 ps for ``out_`` of instance 1, where the top's tree
reaches the return stations later than the partitions' own registers.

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
- Hold each reset for at least four register-clock cycles.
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
``sdc/fme_refine.func.sdc``  ``build/fme_refine/views/fme_refine.sdc``     partition, functional mode, as used for its
                                                                           timing models (no driving cell)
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

12 Open items
=============

The last sign-off runs ended OPEN for ``fme_refine`` (run R2) and FAIL for
``fme_top`` (run T2, which also reports ``levels`` open because the partition's run is
open). Each miss stands in ``signoff/pending``, and the items are given in the
following table.

================================== ============================================================ ====
Item                               Figure                                                       Run
================================== ============================================================ ====
``fme_refine:slack:setup/func/SS`` setup -8.9 ps at SS on 8 of 16,502 endpoints, ``wr_data``    R2
                                   into the current banks through hold buffers
``fme_top:slack``                  setup -37.0 ps at SS (29 endpoints), hold -65.2 ps at SS     T2
                                   and -43.6 ps at FF (620 endpoints)
``fme_top:ir``                     7.0% on VDD and 7.1% on VSS against 2.25%                    T2
``fme_top:clocks``                 clock slew 202.4 ps at TT against 60 ps, port registers up   T2
                                   to 74.8 ps from the mean arrival against 50 ps
``fme_top:electrical``             ``scan_en`` drives 10,093 loads unbuffered (slew 442.6 ns    T2
                                   at SS), 53 ports meet logic without a buffer
``fme_top:structure``              5 constant outputs and 64 unread inputs not yet listed with  T2
                                   their reasons
``fme_top:gatesim``                the partition's buffer-occupancy assertion fires before the  T2
                                   partition's reset arrives
``clock_skew_levels``              70 to 131 ps between the levels' boundary registers at SS    C1
                                   against 60 ps
================================== ============================================================ ====

Flat timing across both levels (run F2) ends with ``FLAT TIMING FAIL``. Setup misses
by 158.8 ps at SS into ``u_refine_2`` (26 endpoints), and hold misses out of
``u_refine_1`` (-57.5 ps at SS, -47.8 ps at FF) and in the top's own logic (-96.0 ps at
SS, -43.3 ps at FF).
The scan shift simulation of the top's chains and of their joins with the partitions
(``make scan-sim-top``) has not been run. The partition's four chains pass their shift
simulation (run C1). The release bars (``signoff run --release``) have not been run.

13 Runs
=======

The figures of this document come from the runs in the following table.

==== ====================================================== =========== ================================================
Run  Command                                                Commit      Results
==== ====================================================== =========== ================================================
R1   ``make refine-gds refine-abstract``                    4dd2a88     ``build/fme_refine/9_final.*``,
                                                                        ``build/fme_refine/views/``,
                                                                        ``build/fme_refine/reports/scan_chains.txt``
R2   ``signoff run signoff/fme_refine.toml -j 4`` on R1     4dd2a88     ``build/signoff/fme_refine/report.json``
T1   ``make top-gds THREADS=8``, first full pass            76806a4     ``build/fme_top/9_final.*``,
                                                                        ``build/fme_top/reports/floorplan.json``,
                                                                        ``power_sources.txt``, ``scan_chains.txt``
T2   ``signoff run signoff/fme_top.toml --record -j 6``     76806a4     ``build/signoff/fme_top/report.json``
     on T1
F1   ``make flat-timing`` on the placed databases with      530529a     Fanlight-FME instance bus plan, section 7
     estimated parasitics
F2   ``make flat-timing THREADS=4`` on the final netlists   76806a4     ``build/flat/summary.txt``
     and SPEF of R1 and T1
C1   ``make checks`` and ``make scan-sim-refine`` on R1     76806a4     ``build/checks/``, ``build/scan/fme_refine/``
     and T1
==== ====================================================== =========== ================================================
