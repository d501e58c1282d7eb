==========================
First full pass to GDS
==========================

The runs below took both levels from the placed databases of the trial netlist through
clock tree, routing and GDS. Timing in this record is at SS for setup and FF for hold,
with 5% OCV and the specification's uncertainties. Until extraction it rests on
estimated or global-route parasitics, and throughout on the SRAMs' typical-only views,
so every figure before the final stage is an estimate.

1 Partition clock tree
======================

1.1 Register files on a macro tree
----------------------------------

The tree builder puts every clock pin that is not a flop's on a tree of its own. In the
first run (``flow/refine/cts.tcl`` as in commit 0e9e797 without its macro buffers) the
register files' clock pins were taken off before the tree and joined the nearest leaf
net afterwards. The window banks stand at the die's east and west edges, up to 134 um
from the nearest leaf of the ungated tree, and each such leaf then drove two register
files over that distance::

    cts: g_window\[0\].u_bank.u_macro/rclk on clknet_leaf_27_clk_regs, 134.136 um from its driver
    SRAM g_window[0].u_bank.u_macro/rclk   722.3 ps      flops 384.5 to 486.9 ps, mean 433.3 ps
    [INFO RSZ-0046] Found 7659 endpoints with hold violations.   worst -403.5 ps at raddr_in[1]

Each register file now gets a BUFx12 of its own beside its clock pins, fed from the net
one, two or three levels above the nearest ungated leaf, whichever brings its clock
pins closest to that leaf's flops. The clock arrivals at SS on placement parasitics
are given in the following table.

=============================== ================= =================
Clock pins                      Nearest leaf      Own buffer
=============================== ================= =================
Flops (8,008)                   384.5 to 486.9    384.5 to 486.9
Current banks (2)               482.2 to 488.0    454.0 to 458.9
Window banks (4)                532.5 to 722.3    457.6 to 483.6
=============================== ================= =================

The tree builder stopped on its dummy loads (``CTS-0118``, no physical master for
INVx3 with several corners loaded), so the tree is built with ``-dont_use_dummy_load``.

1.2 Hold buffers and scan_en
----------------------------

With BUFx2 as the only hold buffer, hold repair after the tree inserted 7,762 buffers
for 4,183 endpoints, most of them scan inputs one flop apart on different gated
branches. Freeing the kit's HB cells for hold repair alone took that to 4,504 HB4xp67,
which are larger (11,924 against 11,872 um2 of cells) but fewer. Global route then
reported ``Net scan_en has a large fanout of 8024 terminals``: both modes hold scan_en
by case analysis, and repair_design leaves a constant net alone. The tree stage now
frees scan_en while repair_design runs, which gave it 729 buffers.

HB4xp67 gives about 40 ps at FF but 115 to 134 ps at SS, and hold repair ran with
``-allow_setup_violations``. Two of them in series left one path 36.1 ps short after
the tree, and three on input paths from ``wr_data`` left 40.5 ps after global route.
Later hold repair runs without that option, and setup is repaired once more after the
last global route.

2 Partition global route
========================

The first global route, on the tree with BUFx2 hold buffers and an unbuffered scan_en,
ended with six overflowing edges (``GRT-0116``), all vertical and all in the 2.7 um
strip between the east macro column and the core edge, at the south corner of the
north-east window bank (x 139.6 to 145.4 um, y 110 um)::

    M3   662193   269055   40.63%   0 / 1 / 2
    M5   481656    47782    9.92%   0 / 1 / 4

The edges carried scan_en, hold-buffer nets and the current banks' write data. After
the changes of section 1.2 the same floorplan routed with no overflow in 27 s::

    Total  2169450  590249  27.21%  0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 454978 um

Hold repair on global-route parasitics reroutes the nets of every buffer it inserts.
With 221 endpoints inside the 15 ps margin it had not ended after 15 minutes, in two
runs, so hold is repaired on placement parasitics and the route is run again. The
stage's slack is given in the following table.

=============================== ============ ============ ============
Point in the global-route stage Setup WNS    Setup TNS    Hold WNS
=============================== ============ ============ ============
After the tree (placement RC)   -36.1 ps     -0.13 ns     +11.9 ps
First route, before repair      -65.4 ps     -0.27 ns     -5.3 ps
Second route, before repair     -40.5 ps     -1.07 ns     +0.5 ps
End of stage                    -5.7 ps      -0.01 ns     -5.2 ps
=============================== ============ ============ ============

Detailed routing was started at -5.7 ps, and the last misses are left to the ECO stage
on the routed database (``flow/refine/eco.tcl``).

3 Partition detailed route
==========================

``make refine-route THREADS=8`` routed the partition on M2 to M5 in 21 minutes (17 of
them in the router's iterations, 10.9 GB at its peak). The violations fell from 1,562
after the first iteration to none after the sixth::

    [INFO DRT-0199]   Number of violations = 1562.     (first iteration)
    [INFO DRT-0199]   Number of violations = 946.
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 0.        (sixth iteration)
    Total wire length = 349494 um.
    Total number of vias = 685626.

4 Partition hold ECO
====================

Extraction of the routed partition gave setup +23.3 ps and hold -19.8 ps at FF, with
103 endpoints below zero (TNS -0.57 ns), most of them scan inputs one flop apart on
different gated branches. ``repair_timing -hold`` on the routed database legalized and
rerouted each buffer on its own, about one a minute, and was stopped. The ECO stage
(``flow/refine/eco.tcl``) instead puts one HB1xp67 in front of each endpoint inside
5 ps whose setup slack exceeds 80 ps, in rounds on the extracted parasitics::

    eco: hold round 1, 103 endpoints inside 5 ps, 103 buffers
    eco: hold round 2, 38 endpoints inside 5 ps, 38 buffers
    eco: hold round 3, 3 endpoints inside 5 ps, 3 buffers
    eco: hold round 4, 0 endpoints inside 5 ps, 0 buffers

The buffered design could not be routed clean. Rerouting only the 262 changed nets
against the old wires reached 1,179,281 violations in the router's first pass and was
stopped. Rerouting every signal net converged to two shorts in both runs, the second
with each buffer started at its load pin::

    violation type: Short
        srcs: inst:g_window\[0\].u_bank.u_macro net:net3237   on Layer M4
    violation type: Short
        srcs: inst:g_window\[0\].u_bank.u_macro net:net3297   on Layer M4

Both nets reach the north-west window bank's pins, which the clean route of section 3
reached without a short. The cause is not found. The stage is kept but left out of the
chain, so the final stage reads the clean route, and the partition goes to sign-off
with the hold misses of its route. They are listed in ``signoff/pending``.

5 Partition sign-off
====================

``signoff run signoff/fme_refine.toml -j 4`` on the final partition (commit 4dd2a88)
took 32 minutes. It passed 25 checks, among them drc, lvs, routing, equiv, rtl,
gatesim, power, ir and clocks, and failed three::

    FAIL  structure    fail unread_input: 8 unread inputs not listed under [[allow]] ...
    FAIL  slack        fail setup/func/SS: -0.008856 ns (at least 0), wr_data[16] to
                       g_current[0].u_bank.write_data[16]_reg/D; 8 of 16502 endpoints miss
    ERROR record       runs/signoff.csv has no row for fme_refine

Bits 63:56 of ``job_data`` are used by no job beat, so they are now listed as unread
inputs with that reason. The setup misses are the input paths of section 1.2, which
carry HB4 buffers from the hold repair after the tree. They are listed in
``signoff/pending``. The main figures are given in the following table.

=============================== ==================
Figure                          Value
=============================== ==================
Synthesized cells               65,691
Cell area                       10,164 um2
Core area                       20,354 um2
Wire length                     349,490 um
Power (workload, TT)            65.5 mW
Setup slack (func, SS)          -8.9 ps
Hold slack                      +2.5 ps
=============================== ==================

Sign-off reads no hold miss where OpenROAD, with SS and FF loaded in one session,
read -19.8 ps at FF, so the hold ECO of section 4 was not needed.

6 Top clock tree and global route
=================================

The top was built on the partition's final views (commit 7224561 onward), whose clock
pin carries 15.4 fF. The placed views before them carried the whole unbuffered
partition clock net (696 fF), with which the tree builder clocked the partitions 1.1
to 1.7 ns late. From the tree on, setup is repaired in sessions that load SS alone and
hold in sessions that load FF alone, because with both loaded the timer mixed the
corners in ``clk_axi``'s latency (242 ps early against 478 ps late at the gate) and
repair inserted about 15,000 needless hold buffers.

Hold repair after the tree inserted 18,263 hold buffers at a 15 ps margin, most of them
on scan hops between flops on different gated branches, and 848 more after setup
repair. The incremental global route stopped inside setup repair twice::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (330, 320) usage=65535 limit=3300

and hold repair on global-route parasitics rerouted each buffer's nets on its own
(2,953 endpoints had not moved after five minutes). Both repairs after global route
therefore run on placement parasitics, and the route is done again after each. The
slack of the stages is given in the following table (SS setup, FF hold, the top's own
registers, the partitions by their views).

=============================== ============ ============ ============
Point                           Setup WNS    Setup TNS    Hold WNS
=============================== ============ ============ ============
After the tree and its repair   -101.4 ps    -1.94 ns     -39.0 ps
Global route, before repair     -75.3 ps     -2.06 ns     -33.4 ps
Global route, end of stage      -65.9 ps     -1.35 ns     -24.9 ps
=============================== ============ ============ ============

Detailed routing was started at -65.9 ps, further from closure than the partition, to
take the top through the whole pass in this session. The worst setup paths after
global route are inputs that reach a clock gate's enable or a ready register through
logic::

    sv_ready    -> u_cost_rank.u_sv_gate.u_icg (enable)           -65.9 ps
    scan_in[10] -> u_refine_2 (func, scan budget)                 -61.7 ps
    pix_dest[1] -> u_pixel_hub.ready_q_reg                        -41.0 ps
    sv_ready    -> u_cost_rank.g_job_table[3].u_gate.u_icg (enable) -36.8 ps

``sv_ready`` drives clock-gate enables through logic, and a gate's check is earlier
than the flops' mean arrival that the port budget counts from. Registering it before
the gates is an RTL change for the next pass.

Global route also reported ``Net scan_en has a large fanout of 10093 terminals``: the
top's tree stage does not yet free ``scan_en`` for repair_design as the partition's
does.

7 Top detailed route and final
==============================

``make top-gds THREADS=8`` routed the top on M2 to M7 in 40 minutes (13.7 GB at its
peak). The violations fell from 14,213 after the first iteration to none after the
eighth, with 576,519 um of wire. Fill, extraction and the GDS merge with the
partition's GDS followed; the three SRAM kinds have no layout in the kit and stay
empty cells. Extracted timing of the top's own registers, with the partitions by their
views, is given in the following table.

=============================== ============ ============ ============
Corner                          Setup WNS    Setup TNS    Hold WNS
=============================== ============ ============ ============
SS                              -29.7 ps     -0.19 ns     -65.2 ps
FF                              +217.0 ps    0            -43.6 ps
=============================== ============ ============ ============

8 Top sign-off
==============

``signoff run signoff/fme_top.toml --record -j 6`` ran on the top's final database at
commit 76806a4, after the partition's run, in 62 minutes (drc alone 57). It ended
``SIGNOFF FAIL fme_top (not signed off): 22 passed; failed: gatesim, structure, ir,
slack, clocks, electrical; open: levels``. Among the 22 are drc, lvs, routing, equiv,
rtl, mutants, coverage, bench, crossings, power (295.7 mW at TT), constrained and sdc;
levels is open because the partition's run is open. The run read ``signoff/pending``
before the top's rows were added, so it says FAIL where a run now would say OPEN. The
failures, each now in ``signoff/pending``, are::

    FAIL  structure    5 constant outputs and 64 unread inputs not listed under [[allow]]
    FAIL  electrical   slew/func/SS: 10313 pins over; worst u_cost_rank.best_index[12]_reg/SE 442.6 ns
                       port_buffers: 53 ports meet logic with no buffer or pad between
    FAIL  slack        setup/func/SS: -0.037029 ns, sv_ready to u_cost_rank.u_sv_gate.u_icg/ENA
                       hold/func/FF: -0.04358 ns, u_refine_1/out_data[93] to
                       u_pixel_hub.g_leg[1].u_return.data_out[93]_reg/D; 620 of 21276 endpoints miss
    FAIL  gatesim      fme_refine.sv:387: Assertion failed in fme_tb.dut.u_u_refine_0
    FAIL  clocks       slew/func/TT: 202.41 ps (at most 60), sv_data[16]_reg/CLK
    FAIL  ir           drop/VDD: 6.9896 % (at most 2.25), 48.9 mV at u_refine_1

The main causes are the unbuffered ``scan_en`` (the partition's fix is not yet in the
top's tree stage), the clock tree that leaves the partitions 90 to 140 ps ahead of the
top's registers (the own skew check reads the same, section 9), a grid too sparse over
the partitions for a feed at the bumps alone, and an assertion in the partition that
fires on random start states before the partition's reset arrives.

9 Own checks and flat timing
============================

The own checks on the final databases (``make checks`` at 76806a4) gave the following.

=============================== ===================================================
Check                           Result
=============================== ===================================================
Four-state reset                pass, 3 control outputs of the partition and 12 of
                                the top known in reset and after it
SLVT share                      pass, 0.0% at both levels
Utilization                     pass, partition 58.6%, top 34.3% of the L
Channels                        pass, 10.8 um between partitions
Skew across levels (SS)         fail, 70.1 to 130.5 ps at the boundary registers
                                against 60 ps; top registers 805.8 ps mean,
                                partitions 666.0 to 719.0 ps
Scan shift, partition final     pass, four chains of 2,002 flops
=============================== ===================================================

Flat timing (``make flat-timing THREADS=4`` at 76806a4) read both levels' final netlists
and SPEF, each partition copy by its own path, one corner a session, about 9 minutes a
session. Its worst paths are in ``flat_worst_paths_first_pass.txt``. In func at SS it
gave the following slack by context (ps).

=========== ============ ============ ============ ============
Instance    Into setup   Out setup    Inside setup Inside hold
=========== ============ ============ ============ ============
u_refine_0  +160.0       +263.1       +25.5        +27.4
u_refine_1  +83.7        +262.8       +25.0        +27.4
u_refine_2  -158.8       +218.1       +22.1        +26.4
u_refine_3  +114.8       +65.1        +24.4        +27.4
=========== ============ ============ ============ ============

The top's own registers read -29.7 ps of setup and -96.0 ps of hold in the same run.

The worst path runs from the second station of instance 2's forward bus into the
partition's job register (-158.8 ps, 26 endpoints): instance 2 stands at the top of the
west leg, and its last station is not yet placed within reach of the partition's pins.
Hold out of instance 1 into the return station misses by up to 57.5 ps at SS. Inside
the partitions flat timing agrees with the partition's own sign-off within a few
picoseconds.

In func at FF, setup holds everywhere (+200.6 ps at worst). Hold inside the partition
copies is +2.0 to +4.0 ps, within the 4 to 6 ps by which flat hold can fall below a
block's own, and it misses out of instance 1 (-47.8 ps, 95 endpoints), out of instance
2 (-7.1 ps, 2 endpoints) and in the top's own logic (-43.3 ps, 1,082 endpoints).
In shift at SS no endpoint is left unconstrained, setup holds (+471.2 ps at worst), and
hold misses out of instance 1 (-57.5 ps) and in the top's own logic (-78.8 ps, 45
endpoints), while inside the copies it is +26.4 to +27.4 ps. In shift at FF the hold
misses are those of func at FF, with the top's own logic at -55.2 ps on 580 endpoints.
All four sessions ran, so the flat run covers every context in both modes at both
corners; ``make flat-timing`` ends with ``FLAT TIMING FAIL`` on the misses above.
