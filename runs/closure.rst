==============
Timing closure
==============

The first full pass ended with the partition OPEN on one setup miss and the top FAIL
on six checks (record "First full pass to GDS"). This record gives the closure pass by
class of violation, each with the tool's lines, the cause, the fix and the figures
before and after. The partition's own closure is in "Partition closure"
(``runs/refine_closure.rst``), the grid in "Top power grid" (``runs/top_grid.rst``)
and the RTL changes that a sign-off report asked for in "Top-level RTL closure"
(``runs/rtl_closure.rst``). The closure run of the top was made at commit 02cb8fd with
the RTL of 3ec8532, from floorplan to GDS in 65 minutes on 8 threads. Figures from
OpenROAD are on extracted parasitics unless said, and every timing figure rests on the
SRAMs' typical-only views, so it is an estimate.

1 Clock balance across the levels
=================================

The top's tree put every partition's registers 90 to 140 ps ahead of its own at SS.
The partitions hang on the tree builder's macro tree, whose balancing did not reach
the partitions' own insertion: their clock pins stood at 313 to 364 ps, while the top's
registers had a mean of 797 ps. The same cause gave flat hold of -57.5 ps into
instance 1's return station, -158.8 ps of setup on instance 2's forward bus and hold
of -43.6 ps at FF on 620 endpoints from partition outputs.

The partition's views now carry the insertion from its clock pin to its port registers
per corner (``fme_refine_insertion.json``, 335.2 ps mean at SS in the views that the closure run
read, 336.3 ps in the signed-off partition's). After the tree,
``flow/top/cts.tcl`` puts delay buffers in front of each partition's clock pin, one a
round, until its port registers stand on the mean arrival of its far and return
stations. The stage's own report (``6_cts_partition_balance.txt``, SS, placement
parasitics) is given in the following table.

=========== ================ ================ ================ =========
Instance    Ports before     Ports after      Stations         Buffers
=========== ================ ================ ================ =========
u_refine_0  623.1 ps         707.4 ps         699.7 ps         4
u_refine_1  613.8 ps         717.8 ps         708.1 ps         5
u_refine_2  626.6 ps         679.1 ps         683.0 ps         3
u_refine_3  633.1 ps         690.1 ps         687.5 ps         4
=========== ================ ================ ================ =========

The gated branches of the top are balanced as before: each branch that is early
against the mean of all flops gets buffers in front of its gate. A trial that brought
every branch onto the latest one (the ungated tree delayed by 84 ps at its root) took
as much from every clock-gate enable launched from ungated flops and left setup at
-176 ps after repair, so late branches stay where the tree builder put them.

2 Cloned clock gates
====================

The tree builder clones a few clock gates next to some of their flops. The first pass
merged each clone's flops back onto the original gate's output, which left 44 flops on
one long wire at 202 ps of clock slew (sign-off, TT) and up to 280 ps behind the rest
(``u_cost_rank.best_index``, hold -65.2 ps at SS). A clone now becomes a clock buffer on
the original gate's output, so that its branch stays buffered where it stands. The
closure run's tree made no clone, and its best-sum registers no longer have gates
(section 4).

3 Bus stations
==============

The placement script found a station through the data path of the partition's pins,
so the control flops, whose inputs pass a reset gate, stayed where global placement
left them, 85 to 160 um from their data flops. The stations are now found by name in
the kept station module, data and control flops together, and held at their points
through global placement, so that their reset gates and repeaters gather round them.
The far station stands 15 um of path before a point 8 um outside the partition's pin
edge, the near one half way from the hub, and the hub's 272 steering registers form
one block beside the CTU buffer at (165.6, 312.6) um. The places are in ``build/fme_top/reports/bus_stations.txt``
and the bus plan.

4 Clock-gate enables and counters
=================================

A clock gate's enable must settle ahead of the gate's own clock, which stands about
200 ps ahead of its flops. Three groups of gates missed that check, and each was
changed in the RTL with the report as its reason:

- the start-vector and job-table gates behind ``sv_ready`` (-37.0 ps in the first
  pass's sign-off): a two-entry buffer on the link,
- the eight best-sum gates behind a 22-bit compare (-65.9 ps at global route; -78.1 ps
  with one compare per PU): a plain enable,
- the twelve neighbour-entry gates behind ``nbr_valid``, which arrives at 500 ps (-34.6
  ps at global route): a plain enable.

The register counters, stepped by core-clock events half a register cycle before the
edge, missed setup by 36 ps at global route behind a 32-bit adder. The RTL now forms
both sums from the count and lets the step select one, but synthesis merged the two
adders back into one behind the step, and the closure run read -28.5 ps on these paths
at global route. After detailed routing they close (section 7).

5 Ports and scan enable
=======================

``buffer_ports`` puts a buffer at every switching port at placement, where 53 ports
met logic directly. ``scan_en`` is freed from its case analysis while ``repair_design``
runs after the tree, so that its 10,093 loads get a buffer tree, as in the partition.
The output-port buffers that ``buffer_ports`` added far from their drivers were not
buffered again by ``repair_design`` at placement, and their inputs read up to 536 ps of
slew at SS (section 7).

6 Hold buffers
==============

Hold is repaired at FF in a session with that corner alone, with a margin of 15 ps.
The count of hold buffers, and of those that feed only scan inputs, on each final
database is given in the following table.

=============================== =========== =================
Database                        All         Scan inputs only
=============================== =========== =================
First pass (76806a4)            23,381      18,692
Closure run (02cb8fd)           18,959      14,982
=============================== =========== =================

Most of what is left sits on scan hops: with a 15 ps margin, a hop between two flops
on one leaf still needs a cell at FF, and a hop between gated branches needs more. The
chains were not reordered after the tree; that remains open.

7 Closure run of the top
========================

Global route had no overflow (12.8% of the resources; M6 3.1% and M7 1.5%), and
detailed routing ended with 0 violations in 40 minutes on 8 threads. The stage
figures are given in the following table.

======================= =========== =========== =========== ===========
Stage                   Setup SS    Hold SS     Hold FF     Parasitics
======================= =========== =========== =========== ===========
Tree, after repair      +9.4 ps     -14.0 ps    -26.2 ps    placement
Global route            -23.2 ps    -0.5 ps     -0.5 ps     global route
Final                   -8.6 ps     -12.3 ps    -9.4 ps     extracted
======================= =========== =========== =========== ===========

The last setup misses are the decision's shape costs (``head_bins`` to ``shape_cost``)
and the cost-rank sums, by up to 8.6 ps. The hold misses are ``pix_valid`` into the
hub's ready register at SS and cost-rank data into the decision queues at FF.
The top's ECO stage (``flow/top/eco.tcl``, target ``top-eco``), the partition's ECO
carried to the top's unfilled route, swapped 47 cells to a faster flavour in its SS
session but could not move setup (-9.4 ps, the paths are LVT already), put 336 hold
cells in its FF session, and stopped in detailed route on a flop pin without an access
point::

    [ERROR DRT-1231] Pin u_cost_rank.g_sum\[4\].g_half\[1\].sum_q\[70\]_reg/D does not have access point

It stays out of the chain, and the final stage reads the route.

8 Sign-off of both levels
=========================

Both levels were run whole with ``--record`` on their closure databases, the partition
first (flow at ce27c78), and the top three minutes later (flow at 02cb8fd). The
partition's run gave::

    SIGNOFF PASS fme_refine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +27.0 ps at SS, hold +6.0 ps, port skew 21.7 ps, clock slew 35.1 ps, IR drop
0.55% and 65.6 mW. The top's run gave::

    SIGNOFF FAIL fme_top (not signed off): 24 passed; failed: ir, clocks, levels; open: slack, electrical
    fail drop/VDD: 2.442 % (at most 2.25), 17.1 mV at hold13974 (174.987, 310.23)
    fail slew/func/TT: 93.374 ps (at most 60), u_decision.res_last_q_reg/CLK; 2 of 10050 pins over
    fail fme_refine: no run of its own has judged this GDS; see 'signoff help levels'
    fail setup/func/SS: -0.013586 ns (at least 0), cost_valid to u_cost_rank.buffer_present[5]_reg/D; 27 of 21323 endpoints miss
    fail hold/func/FF: -0.009353 ns (at least 0), u_cost_rank.rank_data_q[48]_reg/QN to u_decision.g_queue[3].head_bins_q[2]_reg/SI; 51 of 21321 endpoints miss
    fail hold/shift/SS: -0.018612 ns (at least 0), s_axi_bready to u_registers.bvalid_q_reg/D; 11 of 21321 endpoints miss
    fail slew/func/SS: 43 pins over; worst output5775/A 0.5355 ns (at most 0.32)

The levels check of the top is judged when the run starts, and the partition's run had
not yet written its report then. Run again alone once the partition's run had ended
(``--only levels``), it passed (1 of 1). The top's power and ir checks of the same run
also found no report of the partition and counted the four partitions at 0 W (35.1 mW
in all). Run again once the partition's run had ended (``--only power,ir``), each
partition counted with the 65.6 mW of its own run, 297.4 mW in all, and the drop read
2.451% on VDD at the same place (17.2 mV) and 1.908% on VSS::

    fail drop/VDD: 2.4511 % (at most 2.25), 17.2 mV at hold13974 (174.987, 310.23)

drc, lvs, equiv, structure, gatesim, crossings, routing, grid, macros, power, sdc,
constrained, goals (die 192,081 um2 against 192,100) and the function checks pass at
the top. The checks that the first pass failed and
this pass mends are given in the following table.

=============== ============================================= ==============================
Check           First pass (76806a4)                          Closure run (02cb8fd)
=============== ============================================= ==============================
structure       5 constant outputs, 64 unread inputs          pass
gatesim         stops on the partition's credit assertion     pass, 20 of 20
electrical      scan_en unbuffered (442 ns), 53 bare ports    43 pins over slew, ports pass
clocks          202 ps clock slew on 44 pins, port skew 75 ps 93.4 ps on 2 pins, port skew 38.1
ir              7.0% VDD, 7.1% VSS                            2.45% VDD, 1.91% VSS
slack           setup -37.0 ps, hold -65.2 ps (SS)            setup -13.6 ps, hold -18.6 ps
=============== ============================================= ==============================

9 Flat timing, own checks and simulations
=========================================

``make flat-timing`` on both closure netlists with their SPEF, every partition copy by
its own path, one corner a session, ended in FLAT TIMING FAIL. The worst figure of each
context class is given in the following table, against the first pass.

=========================== ======================= =======================
Context (func)              First pass (76806a4)    Closure run (02cb8fd)
=========================== ======================= =======================
Setup at SS, into instances -158.8 ps (instance 2)  -25.2 ps (instance 2)
Setup at SS, inside         +22.1 ps                +32.1 ps
Setup at SS, top alone      -29.7 ps                -23.8 ps
Hold at FF, into instances  +4.0 ps                 -6.9 ps (instance 1, 10 ends)
Hold at FF, out of them     -47.8 ps (instance 1)   +14.4 ps
Hold at FF, inside          +2.0 ps                 +6.0 ps
Hold at FF, top alone       -43.3 ps                -9.4 ps
=========================== ======================= =======================

In shift the worst are hold -16.1 ps at SS on the top alone and -6.9 ps at FF into
instance 1. The top's own setup reads 10 ps worse flat than sign-off with the partition
views, because sign-off times the partitions by their Liberty as given.

The own checks on the closure databases: four-state reset (3 and 12 control outputs
known), SLVT share 0% at both levels, utilization 58.0% and 34.4%, channels 10.8 um pass;
the skew across levels fails on instance 1 (boundary 70.9 ps at SS against 60 ps;
instances 0, 2 and 3 at 48.4, 28.4 and 57.3 ps). The scan shift simulation passes on
the partition's four chains and the top's 20 chains. The testbench's workload on the
closure netlists of both levels (``make glsim-workload``) passes with the RTL's five
figures (1,222, 10,076, 5, 0 and 5 cycles).

10 Bus plan and budgets on the closure run
==========================================

``make bus-plan`` and ``make port-budgets`` read the closure run's routed top and flat
run; their outputs are kept as ``runs/bus_plan_closure.txt`` and
``runs/port_budgets_closure.txt`` (each names the commit and the inputs' checksums).
The port-budget table ends in PORT BUDGETS FAIL with 68 margins below zero, among them
the scan ports and the slew and load of the drivers and loads that the top gives at the
partition's pins. ``doc/bus_plan.rst`` and ``doc/integration.rst`` still carry the
first pass's figures.
