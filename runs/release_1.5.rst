===========
Release 1.5
===========

Release 1.5 is one run of ``make signoff`` in a fresh clone of commit 9ff5700, on an
empty ``build/``, with a copy of the locked limits beside the clone. It is the first
release built on the restated port budgets (record "Port budgets restated"), with the
top's mirroring in sessions of its own (record "Top placement: repeats at 8 threads"),
the partition's timing views written without port loads, and the two changes of
section 2. The RTL is that of 3ec8532 and the locked limits are unchanged. Every
timing figure rests on the SRAMs' typical-only views, so it is an estimate.

1 Run
=====

The release commands of the README were run in the clone on the 15-core machine::

    make -k -j5 THREADS=8 signoff                              # 01:27 to 04:09 (UTC, 24 December)
    make -k THREADS=4 bus-plan port-budgets glsim-workload     # from 04:10
    make -k THREADS=8 handoff                                  # 04:16, beside the gate-level run

The first command stopped once, at 02:00, when the kernel's out-of-memory killer
ended the partition's detailed route (exit 137). A build of the previous commit in
another clone was running its top's sign-off run and flat timing beside it at the time,
with about 35 GB in use. That build's sign-off run was stopped, a swap file was added
to the machine, and the same command was run again in the same clone at 02:05. Every
stage before the route had kept its stamp, so ``make`` started again at the route;
no file of the clone had changed. The partition's databases of this run equal those
of the other clone's build of 3265887, which ran without a stop (section 3).

CI (``bash .ci/run`` on a fresh clone of d1520ca, this record's first commit, with an
empty ``HOME``) ended ``13 passed, 0 failed`` in 715 s on the otherwise idle machine.

``make signoff`` ended with exit 2 at 04:09, 2 h 42 min after the clone (2 h 4 min from
the second start)::

    step refine: exit 0
    step top: exit 1
    step flat: exit 0
    step checks: exit 0
    step scan: exit 0

The partition is signed off, flat timing passes in every context, and the own checks
and scan simulations pass. The top's sign-off run failed on two checks, so the top is
not signed off in this release (section 4).

2 Changes since release 1.4
===========================

* The top's place and tree stages run ``optimize_mirroring`` in a session of their own
  (505e35a, record "Top placement: repeats at 8 threads"), and so does the partition
  (3921b26).
* The partition's port budgets are restated class by class, its views carry the drive
  and load as pin limits, and the top's cost buffers stand 4.32 um further west
  (554639a, record "Port budgets restated", section 1).
* The partition's ECO swaps a slew driver only to a twin with a Liberty view (2bf02c2)
  and puts a BUFx4 at an LVT driver whose net is within 5% of the slew limit (744b022).
  Its timing model is written from an SDC without driving cells and loads, and its pin
  limits in a session of their own (aaa4329), so its outputs' clock-to-output agrees
  with the netlist (record "Port budgets restated", section 3).
* The top's tree stage (9ff5700) takes the registers off every net of the tree's upper
  levels that also drives clock buffers, onto a leaf buffer of their own, and gives
  each SRAM a buffer of its own beside its clock pin. The first build on the restated
  budgets had failed its clock slew check at 13 flops on such a net (93.5 ps at TT
  against 60 ps). In a build of 3265887, one register on such a net read 56.8 ps at TT
  on placement parasitics after the tree stage, and the leaf that carried an SRAM's
  25 fF clock pin 44.2 ps, against about 15 ps on other leaves. Run from that build's
  placement with 9ff5700, the worst register or SRAM clock pin read 46.5 ps (flops of
  a gated branch in ``u_decision``, untouched by the change), with setup +14.4 ps at
  SS after the tree stage as before. That build's routed top, without the change, read
  51.6 ps at its worst at TT on extracted parasitics, at the SRAM's leaf.

3 Partition
===========

Every database of the partition equals that of the other clone's uninterrupted build of
3265887 (``scripts/repeat/compare_builds.py``, ``BUILDS EQUAL: 18 files`` from
``2_floorplan.odb`` to ``9_final.gds``), so the stop and the second start changed
nothing. Its netlist is sha256 824581ff3c7c. Against release 1.4 it read as follows.

=============================== ==================== ====================
Partition                       Release 1.4          Release 1.5
=============================== ==================== ====================
Placement, setup at SS          +37.5 ps             +14.4 ps
Global route, setup at SS       +11.3 ps             +9.2 ps
Global route, hold at FF        -5.3 ps              -1.8 ps
Final, setup at SS              +27.0 ps             +22.1 ps
Final, hold at FF               +6.0 ps              +6.1 ps
=============================== ==================== ====================

The ECO swapped one driver to a faster Vt for slew, put a BUFx4 at the LVT driver of
the one net within 5% of the slew limit (``_032709_``), and put in 35 hold cells and a
port buffer. Its route stopped once on a pin without an access point
(``segment_select[142]_reg/SE``), routed the 72 nets around it again and ended with no
violation. The partition's sign-off run (``signoff run --record -j 4
signoff/fme_refine.toml``) gave::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    SIGNOFF PASS fme_refine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +22.1 ps, hold +6.1 ps, 65,691 cells, a static drop of 0.51% (VSS),
65.6 mW and a clock slew of 32.2 ps at TT. ``lock`` passed, with the locked limits
beside the clone.

4 Top
=====

The top's flow took 64 minutes, from 02:40 to 03:44. Its tree stage took two registers
off trunk nets (``u_registers.event_ctu_reg`` and ``u_cost_rank.pu_sum_vector[20]_reg``)
and put the four SRAMs on buffers of their own. The stages read as follows, against
release 1.4.

=============================== ==================== ====================
Top                             Release 1.4          Release 1.5
=============================== ==================== ====================
Tree, setup at SS               +20.4 ps             +14.4 ps
Global route, setup at SS       -23.6 ps             -9.0 ps
Global route, hold at FF        -2.9 ps              +1.3 ps
ECO, setup at SS before swaps   -9.4 ps              -19.7 ps
ECO, setup at SS after swaps    +7.2 ps              +8.9 ps
Final, setup at SS              +6.7 ps              +11.0 ps
Final, hold at FF               +6.8 ps              +8.9 ps
=============================== ==================== ====================

The ECO swapped 99 cells to a faster Vt, made 128 driver changes for slew on 23 nets,
put in 419 hold cells in three rounds (384, 33 and 2), changed 542 cells and routed
857 nets again, and its route ended with no violation. On the ECO's extracted
parasitics the worst register or SRAM clock pin read 49.1 ps at TT (the clock gates of
``u_cost_rank.g_job_table``), against 51.6 ps in the build of 3265887 without the tree
change. The top's sign-off run (``signoff run --record -j 12 signoff/fme_top.toml``)
gave::

    FAIL  electrical   11 of 13 items passed, 409 s
            fail slew/func/FF: 7 pins over; worst u_refine_1/wr_data[21] 0.04905 ns (at most 0.04459), u_refine_1/wr_data[7] 0.04926 ns (at most 0.04513)
            fail slew/shift/FF: 7 pins over; worst u_refine_1/wr_data[21] 0.04905 ns (at most 0.04459), u_refine_1/wr_data[7] 0.04926 ns (at most 0.04513)
    PASS  slack        36 of 36 items passed, 412 s
    FAIL  clocks       15 of 16 items passed, 714 s
            fail port_skew/func/SS/clk: 0.050901 ns (at most 0.05), u_cost_rank.sv_entry[29]_reg/CLK at 0.7606, mean 0.7097; 2 of 990 port registers over
    PASS  ir           2 of 2 items passed, 811 s
    PASS  drc          3 of 3 items passed, 1502 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL fme_top (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The other figures are setup +11.0 ps (``func``, SS, inside ``u_cost_rank``), hold
+8.9 ps in ``func`` and +4.9 ps in ``shift`` at FF, clock slew 46.8 ps at TT, static
drop 1.12% (7.86 mV) on VSS and 1.05% on VDD, and 297.8 mW with the partitions' power.

Both failures are new against release 1.4. The seven pins are ``wr_data`` inputs of
``u_refine_1`` (six) and ``u_refine_0`` (one), which the restated views limit to what a
BUFx2 through 15 fF of wire gives at each corner, 44.5 to 45.2 ps at FF for these pins.
They are driven by BUFx5 repeaters of the top's repair and read 45.3 to 49.3 ps. The
ECO checks slew at SS only, where the same pins keep their margin. The port skew comes
from the gated branch of ``u_cost_rank.g_sv_entry[1]``, whose registers stand 50.9 ps
after the mean arrival of the port registers at SS (release 1.4 read 46.4 ps at its
worst). The tree stage buffers branches that are early and leaves late ones alone, and on
this run's tree-stage database the branch already stood 71.9 ps after the mean of the
top's registers at SS on placement parasitics (853.1 against 781.2 ps).
Both are open in ``signoff/pending``.

5 Two top runs
==============

A second top was built beside this one, in a fresh clone of 9ff5700 with a copy of
this run's partition folder and an empty top folder (``make THREADS=8 top-gds``, 02:41
to 03:46). ``scripts/repeat/compare_builds.py`` gave::

    file                   A              B              verdict
    2_floorplan.odb        a8da339c3a0d   a8da339c3a0d   equal
    5_place.odb            3342ec3d14cd   3342ec3d14cd   equal
    6_cts.odb              1af0a65ad57f   1af0a65ad57f   equal
    7_grt.odb              341a184a487d   341a184a487d   equal
    8_route.odb            f76e25509138   f76e25509138   equal
    8_eco.odb              a9114ca70b4c   a9114ca70b4c   equal
    9_final.odb            a9114ca70b4c   a9114ca70b4c   equal
    9_final.v              42eacca91005   42eacca91005   equal
    9_final.spef           632b8b718e6b   632b8b718e6b   equal
    9_final.gds            03358e3862d9   03358e3862d9   equal
    BUILDS EQUAL: 19 files

(the list is shortened here; the intermediate databases were equal too). The release's
top databases and the second run's are equal.

6 Flat timing
=============

``make flat-timing`` on the final netlists and SPEF (top netlist sha256 26b13d534af2,
partition 824581ff3c7c) ended::

    FLAT TIMING PASS: no negative slack and no unconstrained endpoint in any context

Worst slack by mode and corner over every context (ps)::

    mode   corner  setup   hold
    func   SS      11.0    13.6
    func   FF      192.7   6.2
    shift  SS      436.4   17.0
    shift  FF      470.7   6.2

The partitions' outputs into the return stations keep 17.3 to 29.5 ps of hold at FF,
where the first build on the restated budgets read -11.1 to -19.0 ps on its late views.
The worst paths of every context are in ``runs/flat_worst_paths.txt``, which this run
wrote. Its port table still compared the top's delays with the first set of budgets
(600 ps, and 5,000 ps for the scan ports in ``shift``), so it listed the scan ports as
over; commit 1d17576 drops those columns, and ``make port-budgets`` (section 8) judges
the ports against the partition's constraints.

7 Own checks and scan
=====================

``make checks checks-bad`` passed every check on both levels: reset known on 3 control
outputs of the partition and 12 of the top, SLVT share 0.00% and 0.17%, utilization
58.0% and 35.4%, two channels of 10.8 um, and a skew between the levels of 19.2 to
42.6 ps at the boundary registers at SS (limit 60 ps). Every bad case was rejected.
The scan simulations passed::

    SCAN PASS fme_refine: every chain shifted with its reported length
    SCAN FAULT DETECTED on scan_in[0, 1, 3], every other chain passed
    SCAN PASS fme_top: every chain shifted with its reported length

with 4 chains and 8,120 shift cycles in the partition and 20 chains and 10,160 cycles at
the top. The second line is the bad case, which must be caught.

8 Bus plan, budgets, gate-level workload and hand-off
=====================================================

``make bus-plan`` (``runs/bus_plan_release_1.5.txt``) finds setup and hold of 0 ps or
more on every forward and return bus in the flat run. The return buses carry 481, 494,
302 and 414 hold buffers (release 1.4: 371, 298, 374 and 428). The top's ECO still
holds every endpoint that starts at a partition's output to 31 ps at FF and 46 ps at SS,
a margin that made up for views that put the outputs late. The views now agree with
the netlist, and the flat run leaves those segments 17.3 to 29.5 ps of hold at FF, so
part of these cells pays a margin that is no longer needed. The return stations'
clocking was not changed (record "Port budgets restated", section 4).

``make port-budgets`` (``runs/port_budgets_release_1.5.txt``) ended::

    PORT BUDGETS FAIL: 1 margins below zero
      func u_refine_2 scan_in max at SS: -57.7 ps

Every other margin passes in all four contexts, the minimums, the drive and load at SS
and the ``shift`` scan split among them (the top's scan wire takes 143 to 306 ps of its
500 ps share). The top's scan ports of ``u_refine_2`` stand on the north edge and the
partition's scan pins at the south end of its east edge, so the wire runs about 150 um
down the hub strip and takes about 308 ps of the 250 ps share in ``func``.

``make handoff`` collected 13 files (439.0 MB) into ``build/handoff`` and checked their
SHA-256 sums. Its manifest records verdict PASS for ``fme_refine`` and FAIL for
``fme_top``, with no input changed since either sign-off run, and lists the open items
of ``signoff/pending``. It names the tree as changed in ``runs/flat_worst_paths.txt``
and ``runs/signoff.csv``, which the run itself wrote and which are committed with this
record.

``make glsim-workload`` ran the testbench's workload on both final netlists and on the
RTL and ended ``GLSIM PASS``, with the five figures equal (1,222, 10,076, 5, 0 and 5
cycles) and the memory calls after reset equal. The three ``make`` targets ended with
exit 2, from ``port-budgets`` alone.

9 Open
======

* The top's sign-off fails on the partitions' FF pin slew and on one port register
  branch (section 4). Commit 10bb729 lets the ECO's FF session resize the drivers of
  partition pins within 5% of their FF limits. Run as the ECO stage on a copy of this
  release's routed top at 8 threads, it made 31 driver changes in four rounds, routed
  with no violation and read setup +11.1 ps at SS and hold +8.9 ps at FF, and
  ``signoff run --only electrical,clocks,slack`` passed ``electrical`` (13 of 13) and
  ``slack`` (36 of 36) and failed ``clocks`` on the same port skew. The other checks
  were not run on that copy, and no release has measured the change. The late branch of
  ``u_cost_rank.g_sv_entry[1]`` has no fix yet. A trial of the tree stage on this
  release's placement, which moved the gate of every branch whose latest register
  stood more than 40 ps after the mean one buffer up its feeding chain, right after the
  early branches are delayed, did not list this branch (it moved 12 gates of
  ``u_job_builder`` and the output gate of ``u_decision``), while the stage's own
  database puts it 71.9 ps late. A later step of the stage makes it late, and that step
  is not yet traced. The trial was stopped after the tree stage and its change was not
  kept.
* The ``func`` scan split of ``u_refine_2`` (section 8).
* The ECO's hold margin for paths from the partitions' outputs can come down to the
  common margin now that the views are fixed.
* The worst register clock pin at TT is now a leaf of a gated branch (46.5 ps on
  placement parasitics, 46.8 ps at sign-off), which the tree change does not touch.
