=======
Top ECO
=======

This record describes the top's ECO stage (``flow/top/eco.tcl``, ``make top-eco``),
which mends what routing leaves on the routed top and now stands in the chain between
detailed route and the final stage. It was run three times on the routed top of
release 1.0 (``build/fme_top/8_route_unfilled.odb`` of that run, commit 458c1a5), whose
earlier stages did not change. Every timing figure rests on the SRAMs' typical-only
views, so it is an estimate.

1 Causes
========

Release 1.0 (record "Release 1.0", section 3) left the top with setup -17.8 ps at SS
on 14 endpoints, hold -17.2 ps at FF on 112 endpoints, hold -0.3 ps at SS on one, and
20 pins over the 320 ps slew limit. Flat timing added hold misses of up to -16.0 ps at
FF and -14.7 ps at SS on the partitions' outputs into the return stations. The routed
database and sign-off's reports of that run were read as follows.

* Setup and hold in ``u_cost_rank``. The launch and capture clock paths of the failing
  pairs part at the clock port: the gated branches (through ``clkbuf_0_clk`` and the
  delay chain ``delaybuf_79`` to ``delaybuf_88``) and the register tree (through the
  chain ``delaybuf_90`` to ``delaybuf_102`` in front of ``clkbuf_regs_0_clk``) share
  nothing but the port, so the clock reconvergence credit is 0 and the 5% derates act
  on the whole insertion of about 680 ps at SS. The nominal skew between the cost-rank
  sums (668 to 688 ps at SS) and the register leaves that feed and read them (704 to
  706 ps) is about 35 ps. The derates make 106 ps of it at SS and 90 ps at FF. The
  tree is left as it is in this stage, and the timing is mended at the paths.
* Slew. The 20 nets run from one channel of the west leg to the next, past a whole
  partition (about 152 um), where no cell can stand. The router ran them on M3 in the
  2.16 um die margin beside the partition. net6292 reads 5.6 kohm and 34.5 fF, which is
  36 ohm/um, the M3 figure of the kit's RC table (M7: 12.5 ohm/um). A repeater put
  halfway is legalised into a channel again, as the second repair's buffer was.
* Flat hold out of the partitions. The partition's timing view gives its outputs a
  later clock-to-output than its netlist does: at FF the view reads 268 ps at 0.72 fF
  for ``out_data[12]``, against 266.6 ps of the timer's own path at 5.19 fF in the
  same session. The top read +5.2 ps through the view at FF where flat timing read
  -16.0 ps (instance 0), and +22.0 ps at SS where flat timing read -14.7 ps (instance
  1). Writing the view with the derates unset gave the same tables, so the derates are
  not the cause. The cause inside ``write_timing_model`` was not found.

2 The stage
===========

The stage runs two sessions on the unfilled route, one corner each.

The SS session extracts the route and:

* swaps every cell on a path with less than 5 ps of setup slack to the next faster Vt
  of the same cell (RVT to LVT, LVT to SLVT), which keeps outlines and wires;
* steps up the driver of every pin within 5% of the slew limit, a buffer to the next
  larger buffer and any other cell to its faster Vt, in up to six rounds;
* lists the endpoints inside their hold margin at SS, and the setup slack of every
  endpoint.

The FF session replays those changes, and:

* closes the die margin beside each partition, and 1 um into the partition (whose own
  obstructions start 0.42 um inside its edge), to M2 to M5 by routing obstructions.
  It routes again the slow nets and every net whose route guide runs there, so that
  they take M6 and M7 over the partition;
* puts one LVT hold cell (HB1 to HB4) in front of every endpoint inside its margin at
  FF, and in the first round at SS too. The margin is 9 ps, and an endpoint whose path
  starts at a partition output keeps 31 ps at FF and 46 ps at SS, the flat-timing
  difference of section 1 on top of it. A cell is put only where the endpoint's setup
  slack at SS keeps 10 ps after it, or else the smallest cell that brings the endpoint
  above 0 ps if 2 ps are kept;
* puts a buffer at each switching input port that meets logic bare (``scan_en`` here);
* places the new and resized cells with every other cell locked, routes the changed
  nets incrementally and in detail, and fills.

A detailed route that stops on a pin without an access point (DRT-1231) would have
that pin's net routed again, up to five times. None of the runs below met DRT-1231, so
that path has not run in them. In release 1.2 it ran and the route after the retry
settled on 1,136 violations, which routing the report's nets again in the same session
did not change (record "Release 1.2"). Since then the FF session writes
``8_eco_reroute.odb`` when violations are left, and ``flow/top/eco_reroute.tcl``, in a
process of its own, routes the nets that the violation report names again, up to
three rounds, and fills.

3 Runs
======

The three runs are given in the following table. E1 was made from a state of the
stage that was not committed: hold margin 6 ps, partition margins 28 and 43 ps,
setup swapped only below 0 ps, and a capacity adjustment of the global router in the
margins instead of obstructions. Its sign-off figures come from ``signoff run
signoff/fme_top.toml --only slack,electrical,clocks`` on its database. E2 is commit
4c26fd4, judged by a whole sign-off run that was stopped in its drc check once E3
had ended. E3 is commit 85cda68.

=============================== ============= ============= =============
Figure                          E1            E2 (4c26fd4)  E3 (85cda68)
=============================== ============= ============= =============
Vt swaps for setup              93            105           105
Slow-net drivers changed        111 (20 nets) 111 (20 nets) 111 (20 nets)
Hold cells                      530           663           663
Nets routed again               1,045         1,319         1,319
Detailed route, first pass      1,499 viol.   10,006 viol.  18,144 viol.
Detailed route, end             0             0             0
ECO hold session (s)            2,046         2,358         2,707
Setup at SS, flow               +0.4 ps       +0.6 ps       +0.6 ps
Hold at SS, flow                +7.2 ps       +6.5 ps       +6.5 ps
Hold at FF, flow                -3.4 ps       -3.4 ps       -3.4 ps
Slew over 320 ps, flow          4 (393.8 ps)  1 (381.2 ps)  0
Setup at SS, sign-off           +0.4 ps       passes        (section 4)
Hold at FF, sign-off            +2.0 ps       passes        (section 4)
Slew over 320 ps, sign-off      4 (393.8 ps)  1 (381.2 ps)  (section 4)
=============================== ============= ============= =============

The capacity adjustment of E1 left the slow nets on M3: the margin is narrower than a
routing cell. In E2 the obstructions stopped at the partition's edge, and
``wire21155/A`` stayed on M3 in the 0.42 um inside it: its net (net21151) read 5.3
kohm in E2, and 3.1 kohm and 30.6 fF in E3. net6292 reads 3.1 kohm and 35.0 fF in E3,
against 5.6 kohm and 34.6 fF in release 1.0.

The flow's own report reads hold -3.4 ps at FF on two paths from ``nbr_data[10]`` into
``nbr_vector``, where sign-off read +2.0 ps as the worst hold at FF of E1. The flow's
final sessions read the SDC before the parasitics, so the input budgets count from a
mean clock arrival taken without them, while sign-off takes it on extracted
parasitics. This was not changed, since it changes no database.

Five endpoints in ``u_cost_rank`` and two in ``u_decision`` stayed inside their margin
at FF without a cell, since their setup slack could not pay it (the stage's log lists
them, all above 0 ps before routing).

4 Sign-off of E3
================

The top's run on E3 (``signoff run --record -j 10 signoff/fme_top.toml``, 85cda68,
with the pending rows ``fme_top:slack`` and ``fme_top:electrical`` removed) took
about 1 hour 17 minutes, 4,352 s of it in drc, beside flat timing, the checks and a CI run.
It gave::

    SIGNOFF PASS fme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures, recorded in ``runs/signoff.csv``, are given in the following table beside
those of release 1.0.

=================================== ================ ================
Figure                              Release 1.0 (T2) E3 (S3)
=================================== ================ ================
Setup slack, worst of all contexts  -17.8 ps         +0.6 ps (func SS)
Hold slack, worst of all contexts   -17.2 ps (FF)    +1.9 ps (FF)
Hold slack at SS                    -0.3 ps          +22.9 ps
Pins over the 320 ps slew limit     20 (461.8 ps)    0
Clock slew at TT                    44.5 ps          44.5 ps
Port registers from their mean      40.1 ps          42.9 ps
Static IR drop, worse net           1.10%            1.10%
Power on the workload               297.5 mW         297.5 mW
Cell area of the top's own cells    7,928.8 um2      7,974.6 um2
=================================== ================ ================

drc, lvs, equiv, rtl, structure, gatesim, routing, grid, levels, goals and the function
checks pass as in release 1.0. The partition's run of release 1.0 (SIGNOFF PASS
fme_refine) is the one that ``levels`` reads, and its layout and RTL are unchanged.

5 Flat timing, budgets, checks and scan
=======================================

``make flat-timing`` on the partition of release 1.0 and the top of E3 (four sessions
side by side, 24 to 25 minutes each) ended with::

    FLAT TIMING PASS: no negative slack and no unconstrained endpoint in any context

The worst slack of each mode and corner is given in the following table (ps).

====== ====== ========= ========= ============================================
Mode   Corner Setup     Hold      Worst hold out of a partition
====== ====== ========= ========= ============================================
func   SS     +0.6      +10.3     +22.1 (instance 1)
func   FF     +191.1    +1.9      +9.9 (instance 3)
shift  SS     +438.4    +16.4     +22.1 (instance 1)
shift  FF     +471.2    +1.9      +9.9 (instance 3)
====== ====== ========= ========= ============================================

Release 1.0 read setup -17.8 ps, hold -17.2 ps in the top and down to -16.0 ps out of
the partitions there (record "Release 1.0", section 4). Every path into and inside
the partitions keeps what it had: hold 6.0 ps at FF and setup 32.1 ps at SS inside.

``make port-budgets`` on the same layout (``runs/port_budgets_eco.txt``) ended with
``PORT BUDGETS FAIL: 54 margins below zero``, against 56 in release 1.0. The minimum
output delay at FF is now -27.7 ps at worst (instance 0, -43.2 ps before). The other
misses are those of release 1.0: the minimum input delay on instance 2's jobs, the
scan ports' maximum budgets, and the slew and load at the pins. The item stays in
``signoff/pending``.

``make -k checks checks-bad`` passed, and each check failed on its bad input. The SLVT
share of the top is 0.18% (limit 25%), its utilization 35.1%, and the boundary skew
at SS 21.5, 27.7, 41.8 and 28.0 ps at instances 0 to 3 (limit 60 ps). ``make
scan-sim-top`` ended with ``SCAN PASS fme_top: every chain shifted with its reported
length``.

``make glsim-workload`` ran the testbench's workload on the top's final netlist of E3
(sha256 2504e61922f5) and the partition's of release 1.0 (9f95be20b3d6) beside the
RTL run and ended with ``glsim: GLSIM PASS``: the five figures equal the RTL's (1,222,
10,076, 5, 0 and 5 cycles). The gate run counts 4 more register-file writes and 10
more reads than the RTL run, as in release 1.0; this was not examined.

``make handoff`` collected 13 files (437,543,070 bytes) into ``build/handoff`` and
checked them against their SHA-256 sums. The manifest names commit 85cda68 and the
documents that were then uncommitted (this record among them).
