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
``fme_top`` sign-off                        not ended when this record was written
=========================================== ===========================================

The partition's flow shared the machine with CI runs of the same tree for most of its
first 47 minutes. ``make bus-plan port-budgets``, ``make handoff`` and ``make
glsim-workload`` were run in the same clone while the top's sign-off run was still in
its drc check, since that check would not have ended within the session (section 3).
The flat timing step failed, as it should, but the target's step list lacks its status
file: the recipe shell stops on the first failing command (``-e``), so the status was
never written. The target now catches each step's status before it is written.

The clone stands beside no ``../shared`` folder, so the sign-off command's ``lock``
check reads N/A at both levels in this run ("there is no ../shared/lock, so nothing
was compared"). The limits in ``signoff/`` were compared with the locked copy by
``signoff lock`` in the working checkout at the same commit, which passed.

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
(``signoff run --record -j 4 signoff/fme_top.toml``) had judged every check but drc
when this record was written, 1 hour 46 minutes in. Its drc check runs the deck on
395 windows of the top's GDS, four at a time, and had finished 200 of them, so the
run had not yet printed its verdict line. Its check lines were::

    PASS  size         2 of 2 items passed, 89 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  structure    7 of 7 items passed, 182 s
    PASS  crossings    3 of 3 items passed, 324 s
    PASS  equiv        6 of 6 items passed, 1144 s
    PASS  placement    4 of 4 items passed, 1174 s
    PASS  bench        13 of 13 items passed, 1180 s
    PASS  coverage     3 of 3 items passed, 1181 s
    PASS  grid         7 of 7 items passed, 1324 s
    PASS  rtl          6 of 6 items passed, 1472 s
    PASS  parasitics   3 of 3 items passed, 1539 s
    OPEN  electrical   7 of 13 items passed, 1540 s
    OPEN  slack        29 of 36 items passed, 1544 s
    PASS  corners      11 of 11 items passed, 1544 s
    PASS  power        3 of 3 items passed, 1577 s
    PASS  lvs          7 of 7 items passed, 1715 s
    PASS  macros       15 of 15 items passed, 2027 s
    PASS  exceptions   3 of 3 items passed, 2135 s
    PASS  constrained  19 of 19 items passed, 2136 s
    FAIL  clocks       16 of 17 items passed, 2136 s
    PASS  sdc          20 of 20 items passed, 2137 s
    PASS  gatesim      20 of 20 items passed, 2186 s
    FAIL  ir           2 of 3 items passed, 2367 s
    PASS  routing      6 of 6 items passed, 3181 s
    PASS  mutants      2 of 2 items passed, 5254 s

with lock, frozen, rebuilt and antenna not applicable. Whatever drc gives, the top's
verdict is FAIL, so release 1.0 is not signed off. The top's run took 52 minutes in
the closure pass, when it had the machine to itself; here the target gave it 4 cores,
and the flat timing, checks and scan simulations ran beside it. The sign-off target
now gives the top's run 12 cores, since the top's flow has ended before it starts.

The ``clocks`` and ``ir`` checks fail only on their pending rows, which no longer have
anything under them: the clock slew at TT is within 60 ps on every pin, and the static
drop is 1.07% on VDD and 1.10% on VSS at 297 mW, with each partition at the power of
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
ended. The partition's netlist is the closure run's (sha256 9f95be20b3d6).

``make glsim-workload`` (the testbench's workload on both final netlists, beside the
RTL run) was still building its gate-level bench when this record was first written;
its result is given below once it ended.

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

* The top's sign-off run had not printed its verdict when this record was written
  (section 3).
* ``make bus-plan port-budgets``, ``make handoff`` and ``make glsim-workload`` ran
  beside the top's sign-off run, not after it as the release commands give.
* The lock check reads N/A in a clone without the locked copy beside it.
