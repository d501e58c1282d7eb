=====================================
Top power grid and static IR drop
=====================================

The top's first whole sign-off run read a static drop of 6.99% on VDD and 7.05% on VSS
against the specification's 2.25%, the top's share of 3% per rail. This record finds
where that drop came from and gives the grid of ``flow/top/pdn.tcl`` that replaces the
first one.

Every drop figure below comes from the sign-off command's ir check, run with
``--only ir -j 4`` on a scratch copy of the top's configuration, each run in a folder of
its own (12 to 14 minutes a run). The grid was not taken through the flow's later
stages. For each candidate, the supply wiring and supply pins of the routed database of
the first full pass (commit 76806a4) were removed, and the candidate grid was built on
that database by a version of the grid script, the final one by ``flow/top/pdn.tcl``
itself. The figures after the change therefore rest on the
old placement, routing and workload power, the ir check ignores the shorts between old
signal wires and new straps, and the SRAMs' power is the kit's typical view plus the
specification's estimates. All of them are estimates.

1 Drop before the change
========================

The run on the scratch copy repeated the figures of the whole sign-off run::

    fail drop/VDD: 6.9896 % (at most 2.25), 48.9 mV at u_refine_1 (335.532, 75.6)
    fail drop/VSS: 7.0517 % (at most 2.25), 49.4 mV at u_refine_0 (75.756, 75.6)
    note: static, with ideal supplies: VDD at the 192 points of power.sources;
          VSS at the 158 points of power.sources

1.1 Partitions
--------------

The four partitions draw 262 of the 296 mW, 94 mA each. The top's analysis sees a
partition as its abstract, so each partition's current enters at the middle of each of
its 49 M5 pins per rail (y = 73.44 um in the partition), and the pins, 0.12 um wide
and 142.6 um long, are wires of the top's grid. The top reached them through M6 straps
10.8 um apart, fed by M7 straps 21.6 um apart. The drops at the partitions were 43.4
to 48.9 mV on VDD and 45.6 to 49.4 mV on VSS.

The following table gives where the grid lost its power, from the current of each
segment in the check's current files and the sheet and cut resistances that the check
uses. Since the partitions carry most of the current, the shares are also roughly those
of a partition's drop. The cuts of V1 to V4, V7 and V8 are not resolved in these files and
are left out. The resolved losses add up to 9% more than the loads' current times their
drop, which is the accuracy of the split.

=============================== ======== ========
Layer                           VDD      VSS
=============================== ======== ========
M5 (partition pins, top straps) 46%      44%
V5                              8%       8%
M6                              14%      14%
V6                              2%       2%
M7                              10%      5%
M8                              10%      11%
M9                              11%      16%
=============================== ======== ========

Along one VDD pin of ``u_refine_0`` (x = 71.48 um), 1.46 mA ran 4.56 um up the pin to
the M6 strap at y = 80.16 um and 1.15 mA ran 6.24 um down to the one at y = 69.36 um,
26 and 28 mV on 0.12 um of M5. The two-cut via at the upper strap carried 1.22 mA, a
further 7 mV. Along the M6 strap the current from each M7 strap fell from 2.9 mA to
nothing at mid-span, 15 mV from end to middle. The drop was therefore made in the
partitions' own pins and the sparse M6 and M7 over them, with M8 and M9 a fifth to a
quarter of it.

1.2 Partition edges
-------------------

pdngen printed 96 warnings of the following form, all on VSS, at y = 4.30 to 4.32 um
along the lower edge of ``u_refine_0`` and ``u_refine_1``::

    [WARNING PDN-0110] No via inserted between M5 and M6 at (5.7600, 4.3120) - (5.8800, 4.3200) on VSS

The top's lowest M6 VSS strap (y = 4.032 to 4.320 um) overlaps the ends of the VSS
pins, which start at y = 4.298 or 4.312 um, by 8 to 22 nm, and no cut fits there.
Each of those pins still had vias at the other 13 M6 VSS straps, so the warnings cost
nothing measurable.

1.3 Bumps and memories
----------------------

Six VSS bumps on the notch's west edge (x = 200 um, y = 200 to 450 um) land 6.7 um of
their 16 um pads on the west leg, but had no feed point: the feed loop left out every
bump centred in the notch, and no VSS M9 strap lay under the part on the die. The CTU
buffer SRAMs were the next worst places (28 to 37 mV). Their M4 supply bars were
reached by one top M5 strap of each net, fed by an M6 strap 8.8 um from the nearest
M7.

2 Grid
======

The grid keeps the feed model at the bump footprints and changes the layers where the
drop was made. The straps are given in the following table.

=========== ====== ======================= ===============================================
Region      Layer  Before                  After
=========== ====== ======================= ===============================================
Core        M5     0.120 um, 10.8 um pitch unchanged
Core        M6     0.288 um, 10.8 um       unchanged
Core        M7     0.544 um, 21.6 um       0.288 um, 10.8 um
Core        M8/M9  1.600 um, 10.0 um       1.600 um, 5.6 um, 1.2 um spacing
Partitions  M6     core straps             0.544 um, 2.16 um, a pair on the pin middle
Partitions  M7     core straps             0.544 um, 2.16 um
SRAMs       M5     core straps             0.120 um, 2.16 um, 0.64 um in from the edges
SRAMs       M6/M7  core straps             0.544 um, 4.32 um
=========== ====== ======================= ===============================================

Over the partitions M6 and M7 are a grid of their own, since no signal crosses a
partition. Every pin is then within 1.08 um of an M6 strap, and the VDD and VSS M6
straps nearest the pin middle stand 36 nm either side of it. No partition M6 strap
overlaps a pin end by less than a cut, so the warnings of section 1.2 no longer occur. The
vias under the 0.544 um M6 have 16 cuts, and those between M6 and M7 have 49 at the
0.078 um cut pitch that the kit's deck needs. Each SRAM gets its own M5 to M7, and the
core M7 stands at the M6 pitch, which halves the longest M6 run to a via up.

M8 and M9 carry only supply. At a 5.6 um pitch every 16 um pad covers two or three M9
straps of its net, each of which becomes a supply pin with feed points about 4 um
apart. Every bump whose pad lands on the die feeds it, including the six on the notch's
edge and the 18 VSS bumps centred on the die's west and south edges (x = 0 or
y = 0). The feed points are given in the following table.

====== ============================ ==================== ====================
Rail   Bump centres (um)            Before               After
====== ============================ ==================== ====================
VDD    x = 25 + 50i, y = 25 + 50j   48 bumps, 192 points 48 bumps, 564 points
VSS    x = 50i, y = 50j             42 bumps, 158 points 66 bumps, 539 points
====== ============================ ==================== ====================

3 Candidates
============

The grid was reached in three steps, each run through the ir check, as given in the
following table. The step that added the SRAM grid was also run with M7 at 4.32 um over
the partitions, which left the worst place unchanged but raised the partitions' drop
by about 2 mV, so 2.16 um was kept.

============================================= ======= ======= ================================
Grid                                          VDD     VSS     Worst place
============================================= ======= ======= ================================
First grid                                    6.99%   7.05%   partitions
Partition grid, M8/M9 at 5.6 um, all bumps    3.67%   3.86%   CTU buffer SRAMs
Above, with the SRAM grid                     1.83%   1.78%   hub registers beside the CTU buffer
Above, with the core M7 at 10.8 um (final)    1.51%   1.49%   hub registers beside the CTU buffer
============================================= ======= ======= ================================

4 Results
=========

The final script gave the following lines from the ir check::

    pass drop/VDD: 1.51 % (at most 2.25), 10.6 mV at _29619_ (175.257, 277.83)
    pass drop/VSS: 1.4914 % (at most 2.25), 10.4 mV at
         u_pixel_hub.g_leg[2].u_return.data_out[58]_reg (174.717, 276.48)
    fail pending/*: nothing fails under the pending row fme_top:ir: remove the row

The worst places are a dense group of return-station registers in the hub, between the
core M5 strap at x = 165.9 um and the row ends beside the CTU buffer at x = 175.3 um.
About 4.6 mV of the 10.6 mV is in the 0.018 um cell rails over those 9.4 um, which a
core M5 strap nearer the CTU buffer's halo would shorten. The
figures before and after are given in the following table. Routing shares count the
supply straps with their spacing to the next track, outside the partitions over the
36,311 um2 of core that the partitions leave.

=========================================== ========================= =========================
Figure                                      Before                    After (estimate)
=========================================== ========================= =========================
Static drop, VDD                            6.99% (48.9 mV)           1.51% (10.6 mV)
Static drop, VSS                            7.05% (49.4 mV)           1.49% (10.4 mV)
Worst place, VDD                            ``u_refine_1`` (335.5,    hub register (175.3,
                                            75.6)                     277.8)
Worst place, VSS                            ``u_refine_0`` (75.8,     hub register (174.7,
                                            75.6)                     276.5)
Partitions, VDD / VSS                       43.4-48.9 / 45.6-49.4 mV  4.4-6.9 / 6.1-7.7 mV
SRAMs, VDD / VSS                            11.8-29.2 / 11.5-36.6 mV  1.6-2.2 / 1.4-3.0 mV
Power lost in the grid, VDD / VSS           17.9 / 18.6 mW            2.1 / 2.8 mW
M5 supply share outside the partitions      3.1%                      4.5%
M6 supply share outside the partitions      6.4%                      8.0%
M7 supply share outside the partitions      5.0%                      8.5%
M6 / M7 supply share over the partitions    6.5% / 5.7%               55.1% / 55.4%
M5-M6 warnings (PDN-0110)                   96                        0
Grid stage run time                         78 to 120 s (8 threads)   176 to 198 s (4 threads)
=========================================== ========================= =========================

The top's global-route stage (``flow/top/grt.tcl``, 4 threads, 906 s) was run on the
clock-tree database of the first full pass with its grid replaced in the same way. Its
first route reported no overflow, and its second route, after repair, ended without
error and wrote no congestion report. The derated resources and the usage of the first
route are given in the following table, against the stage's log of the first full
pass.

====== ======================= ======================= =============== ===============
Layer  Resources before        Resources after         Usage before    Usage after
====== ======================= ======================= =============== ===============
M5     990,501                 979,016                 21.27%          21.54%
M6     1,406,800               907,011                 2.48%           3.79%
M7     2,189,009               1,398,151               3.12%           4.75%
====== ======================= ======================= =============== ===============

The stage's timing at SS after repair was -68.2 ps of setup (TNS -1.03 ns) and -32.0 ps
of hold, against -69.7 ps and -32.9 ps in the first full pass.

Without the 18 die-edge VSS bumps, a further ir run read 1.49% on VSS at the same place
and 6.6 to 8.2 mV at the partitions, so the verdict does not rest on those bumps.

5 What was not run
==================

The grid stage was run with the flow's own command line, from the top's floorplan
database into a scratch level folder, in 176 s, and ``flow/top/power_sources.py``
wrote its 564 VDD and 539 VSS points into a scratch copy of the configuration. The
build folder and the configuration's own feed-point block were not rewritten here, so
``make top-pdn`` itself was not run. Placement, clock tree, detailed routing and the
final stage were not run on the new grid. The router's checker, the kit's DRC deck and
LVS have not seen it, in particular the 0.544 um M6 and M7 straps at 0.072 um spacing,
the 1.2 um spacing on M8 and M9 and the number of V6 and V8 cuts, which grows from
about 0.5 to about 3.3 million. The power used is the old workload's on the old
netlist. The partitions' figures depend on where the analysis loads a hardened block,
at the middle of each pin, where the M6 pair now stands. A partition's own current
enters its pins along their whole length, and for that load the 2.16 um pitch, not the
pair's place, sets the drop. The row ``fme_top:ir`` in ``signoff/pending`` now fails the check and must be
removed once a routed database with this grid has been judged.
