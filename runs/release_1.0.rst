===========
Release 1.0
===========

Release 1.0 is the design at commit 458c1a5, built whole from a clean checkout of that
commit by the sign-off target and judged by the sign-off command at both levels.
The partition ``fme_refine`` gives SIGNOFF PASS. The top ``fme_top`` does not, so
release 1.0 is not signed off. Every timing figure rests on the SRAMs' typical-only
views, so it is an estimate.

1 Run
=====

The run was made on the 15-core machine in a fresh clone of commit 458c1a5, outside
the working checkout, with an empty ``build/``. It started at 12:22 UTC on
2026-12-21. The commands were::

    make -k -j5 THREADS=8 signoff
    make -k THREADS=8 handoff bus-plan port-budgets glsim-workload

The times of the steps are given in the following table (UTC, 2026-12-21).

=========================================== ===========================================
Step                                        Ended
=========================================== ===========================================
``fme_refine`` to GDS, with its ECO stage   14:34 (2 h 12 min)
``fme_refine`` views, one corner a session  14:41
``fme_top`` to GDS                          16:25 (1 h 44 min from the views)
``fme_refine`` sign-off                     15:27, beside the top's flow (46 min)
Own checks and their bad inputs             16:37
Scan simulations                            16:39
Flat timing, four sessions side by side     16:51 (26 min)
``make signoff`` as a whole                 18:50 (6 h 28 min), exit 2
``fme_top`` sign-off                        18:50 (2 h 25 min)
=========================================== ===========================================

The partition's flow shared the machine with CI runs of the same tree for most of its
first 47 minutes. ``make bus-plan port-budgets``, ``make handoff`` and ``make
glsim-workload`` were run in the same clone while the top's sign-off run was still in
its drc check, which at four windows at a time looked unlikely to end in time
(section 3). The second command, started once the first had ended, was stopped, since
its outputs had been written. The flat timing step failed, as it should, but the target's step list lacks its status
file: the recipe shell stops on the first failing command (``-e``), so the status was
never written. The target now catches each step's status before it is written.

The clone has no locked copy of the limits beside it, so the sign-off command's
``lock`` check reads N/A at both levels in this run. The limits in ``signoff/`` were
compared with the locked copy by ``signoff lock`` in the working checkout at the same
commit, which passed.

2 Partition
===========

The partition's run (``signoff run --record -j 4 signoff/fme_refine.toml``) gave::

    SIGNOFF PASS fme_refine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are those of the closure run, since the partition's flow and RTL did not
change: setup +27.0 ps at SS, hold +6.0 ps at FF, port skew 21.7 ps, clock slew 35.1 ps
at TT, static IR drop 0.55% (VSS), 65.6 mW at TT on the workload, 65,691 synthesized
cells and a die of 21,605 um2. The run took 2,763 s beside the top's flow. One control
mutant survives in the draw (``state == STATE_START`` inverted in the search's
``delta_y`` logic), within the specification's bar of 14 of 20.

3 Top
=====

The top's flow differs from the closure run's in five places, each at a cause that the
closure run's sign-off showed (Timing closure, section 8):

* the M5 straps stand at 5.4 um instead of 10.8 um, since a third of the drop at the
  hub's dense register blocks lay in the cell rails between two straps;
* flops more than 50 um from their clock leaf get a buffer of their own (3 leaves, 5
  flops), for the clock slew of 93.4 ps at TT;
* each partition's clock pin is balanced again on global-route parasitics, one BUFx12
  at a time (``7_grt_partition_balance.txt``: one buffer taken off instances 1 and 3,
  one added at instance 2);
* repair splits nets at 80 um with a 30% slew margin, and keeps 30 ps of setup margin;
* a session after global route repairs shift hold on the AXI inputs at SS.

The top reached global route with no overflow and setup -23.3 ps at SS, and detailed
routing ended with no violation after 52 minutes. The stage figures are in the run
table (``runs/README.rst``). The top's run
(``signoff run --record -j 4 signoff/fme_top.toml``) took 2 hours 25 minutes, most of
it in drc, which ran the deck on 395 of the die's 1,974 windows four at a time. It
gave::

    SIGNOFF FAIL fme_top (not signed off): 24 passed; failed: ir, clocks; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.017825 ns (at least 0), u_cost_rank.lane_tag[5]_reg/QN to u_cost_rank.g_sum[0].g_half[1].sum_q[39]_reg/D; 14 of 21323 endpoints miss, by 0.08956 ns in all
    fail hold/func/FF: -0.017247 ns (at least 0), u_cost_rank.g_sum[0].g_half[0].sum_q[7]_reg/QN to u_cost_rank.picked_sum[7]_reg/D; 112 of 21321 endpoints miss, by 0.8411 ns in all
    fail slew/func/SS: 20 pins over; worst wire21189/A 0.4618 ns (at most 0.32), wire21155/A 0.4614 ns (at most 0.32)

drc, lvs, equiv, structure, gatesim, crossings, routing, grid, macros, power, sdc,
constrained, levels, goals and the function checks pass. The top's run had 4 cores and
ran beside the flat timing, checks and scan simulations (52 minutes in the closure
pass, alone). The sign-off target now gives it 12 cores, since the top's flow has
ended before it starts.

The ``clocks`` and ``ir`` checks fail only on their pending rows, which no longer have
anything under them: the clock slew at TT is 44.5 ps at worst (limit 60 ps), the port
registers stand within 40.1 ps of their mean (limit 50 ps), and the static drop is
1.07% on VDD and 1.10% on VSS at 297.5 mW, with each partition at the power of
its own run, against the top's 2.25%. Both rows were removed from ``signoff/pending``
after the run. The misses that remain are:

* setup -17.8 ps at SS on 14 endpoints, from ``u_cost_rank.lane_tag`` into the
  cost-rank sums;
* hold -17.2 ps at FF on 112 endpoints inside ``u_cost_rank``, where the tree clocks
  ``picked_sum`` 90 ps after the sums that feed it (363.5 ps against 453.5 ps);
* hold -0.3 ps at SS on one endpoint, ``u_decision.res_last_q`` into the decision
  state's scan input;
* the maximum slew on 20 pins (461.8 ps at ``wire21189/A``, limit 320 ps), on chains of
  wire buffers from the AXI input ports and to the output-port buffers, where a BUFx10
  of a later repair is driven by a BUFx3 of an earlier one over the same span.

Shift hold on the AXI inputs, -18.6 ps at the closure run, passes.

4 Flat timing
=============

``make flat-timing`` timed both levels flat from their final netlists and SPEF, every
partition copy by its own path, in four sessions side by side (25 to 26 minutes each,
2 threads). It ended in FLAT TIMING FAIL. The worst slack of each mode and corner is
given in the following table (ps).

====== ====== ========= ========= ==============================================
Mode   Corner Setup     Hold      Worst hold context
====== ====== ========= ========= ==============================================
func   SS     -17.8     -14.7     outputs of ``u_refine_1`` (28 endpoints)
func   FF     +191.6    -17.2     the top alone (112), outputs of ``u_refine_0``
                                  -16.0 (60)
shift  SS     +438.4    -14.7     outputs of ``u_refine_1`` (28)
shift  FF     +471.2    -17.2     the top alone (112)
====== ====== ========= ========= ==============================================

Every path into a partition and every path inside one meets setup and hold in all four
contexts. The setup miss is the top's own (section 3). The hold misses out of the
partitions run from their output registers into the top's capture registers at
instances 0, 1 and 3. The boundary skew at SS is within the 60 ps bar at every
instance (section 5), so these paths lack delay rather than balance.

5 Own checks and scan simulations
=================================

``make -k checks checks-bad`` passed, and each check failed on its bad input. The
figures are given in the following table.

======================================== ============================================
Check                                    Result
======================================== ============================================
Four-state reset, ``fme_refine``         3 control outputs known in reset and after
Four-state reset, ``fme_top``            12 control outputs known in reset and after
SLVT share, both levels                  0.00% (limit 25%)
Utilization, ``fme_refine``              58.0% routed (limit 70%)
Utilization, ``fme_top``                 35.0% (limit 70%)
Channels between partitions              10.8 um (5.0 to 12.0 um)
Boundary skew at SS, instances 0 to 3    21.5, 27.7, 41.8 and 28.2 ps (limit 60 ps)
======================================== ============================================

The boundary skew was 48.4, 70.9, 28.4 and 57.3 ps at the closure run. The scan
simulations passed on the partition's 4 chains (8,120 shift cycles) and on the top's 20
chains with the partitions' joins (10,160 cycles), and the swapped, open and bypassed
chains of ``scan-sim-refine-bad`` were caught::

    SCAN PASS fme_refine: every chain shifted with its reported length
    SCAN FAULT DETECTED on scan_in[0, 1, 3], every other chain passed
    SCAN PASS fme_top: every chain shifted with its reported length

6 Bus plan, budgets, hand-off and gate-level workload
=====================================================

``make bus-plan`` on the release top (``runs/bus_plan_release.txt``) gives each bus's
routed wire, its cells and the worst slack of its segments in the flat run. Every
forward bus meets setup and hold, and every return bus meets setup. The return buses of
instances 0, 1 and 3 miss hold from the partition's output registers into the return
station by 16.0, 6.6 and 11.5 ps at FF, with 361, 365 and 384 hold buffers on them
already, and skew within 13 ps at the pins. ``make port-budgets``
(``runs/port_budgets_release.txt``) ended with::

    PORT BUDGETS FAIL: 56 margins below zero

against 68 at the closure run. The misses are the minimum output delay at FF (down to
-43.2 ps on instance 0), the minimum input delay on instance 2's jobs (-5.6 ps), the
scan ports' maximum budgets, and the slew and load that the top's drivers and wires
give at the pins against the budgets' BUFx2 driver and 5 fF load. They stand in
``signoff/pending`` under ``port_budgets``.

``make handoff`` collected 13 files (435,962,170 bytes) into ``build/handoff`` and
checked them against their SHA-256 sums: the top's GDS with the partition's GDS merged
(213,134,842 bytes, the SRAMs as the kit gives them), the partition's LEF abstract, its
Liberty at SS, TT and FF, and the netlists, SPEF and SDC of both levels. The manifest
names six kit files by path and checksum without copying them, and records the
partition's verdict (PASS) and the top's as "no report", since the top's run had not
then ended. The partition's netlist is the closure run's (sha256 9f95be20b3d6).

``make glsim-workload`` ran the testbench's workload on both final netlists (top
sha256 6b7562ee2e4e, partition 9f95be20b3d6) beside the RTL run and ended with::

    glsim: GLSIM PASS

Both runs gave 1,222, 10,076, 5, 0 and 5 cycles (32x32 CU, CTU, pixel beat to SRAM
write, its spread, last result to ``res_``) over 30,917 cycles. The gate bench took
1,481 s to build and 84.8 s to run. The two runs count 3,194 RAM writes each, but the
gate run counts 4 register-file writes and 10 reads more than the RTL run (42,248 and
480,552). This was not examined.

7 Against the closure run
=========================

The top's figures of release 1.0 against those of the closure run (top at 02cb8fd,
partition at ce27c78) are given in the following table.

=================================== ======================== ========================
Figure                              Closure run              Release 1.0
=================================== ======================== ========================
Setup at SS (sign-off)              -13.6 ps, 27 endpoints   -17.8 ps, 14 endpoints
Hold at FF (sign-off)               -9.4 ps, 51 endpoints    -17.2 ps, 112 endpoints
Hold in shift at SS (sign-off)      -18.6 ps, 11 endpoints   -0.3 ps, 1 endpoint
Maximum slew over 320 ps            43 pins, 535.5 ps        20 pins, 461.8 ps
Clock slew at TT over 60 ps         2 pins, 93.4 ps          none
Static IR drop, VDD and VSS         2.45% and 1.91%          1.07% and 1.10%
Boundary skew at SS                 28.4 to 70.9 ps          21.5 to 41.8 ps
Flat setup, worst context           -25.2 ps (instance 2)    -17.8 ps (top)
Flat hold, worst context            -16.1 ps (top, shift)    -17.2 ps (top, FF)
Port budget margins below zero      68                       56
=================================== ======================== ========================

The grid, the clock leaves, the clock-pin balance at global route and the shift repair
did what they were for. The hold at FF inside the cost rank got worse: the tree clocks
``picked_sum`` 90 ps after the sums that feed it. The top's hold at FF read -3.8 ps
after the repairs at global route and -17.2 ps once routed and extracted. The top's ECO stage, which
would mend such misses on the routed database, still stops in detailed route with
DRT-1231 and stays out of the chain. The long-net repair halved the slew misses but
left chains in which a large buffer is driven by a small one over the same span.

8 Not done in this run
======================

* ``make bus-plan port-budgets``, ``make handoff`` and ``make glsim-workload`` ran
  beside the top's sign-off run, not after it as the release commands give, and the
  second command was stopped.
* The lock check reads N/A in a clone without the locked copy beside it.
