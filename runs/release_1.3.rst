===========
Release 1.3
===========

Release 1.3 is the run of the chain at commit ea4246a on an empty ``build/`` on a
replaced machine, in the working checkout. Against release 1.2 (commit cb07ec9) it
changes only the top's ECO stage: when its detailed route settles on violations, the
FF session writes ``8_eco_reroute.odb`` and ``flow/top/eco_reroute.tcl`` routes the
nets of the violation report again in a process of its own (record "Release 1.2",
section 3). Every timing figure rests on the SRAMs' typical-only views, so it is an
estimate.

1 Run
=====

The stages were started by hand on the 15-core machine, 8 threads each::

    make THREADS=8 refine-gds refine-abstract      # 19:13 to 21:41 (UTC, 22 December)
    make THREADS=4 top-synth                       # beside it
    make THREADS=8 top-gds                         # 21:42 to 23:51
    make SIGNOFF_JOBS=4 signoff-refine             # beside the top's flow
    make -k THREADS=4 scan-sim-refine scan-sim-refine-bad   # beside the top's flow
    signoff run --record -j 12 signoff/fme_top.toml         # from 23:52
    make -k THREADS=2 checks checks-bad            # beside the top's sign-off run
    make flat-timing                               # beside it, from 00:17
    make -k THREADS=4 scan-sim-top                 # beside it, from 00:44

The steps are those of ``make signoff``, started one by one so that the top's sign-off
run did not share the machine with the partition's flow; flat timing ran beside it
with the free memory watched (lowest 8 GB available). CI (``bash .ci/run`` on a fresh
clone of ea4246a with an empty ``HOME``) ran beside the partition's flow and ended
``13 passed, 0 failed`` in 26 min 14 s; it shared the machine, so that time is not a
measure of CI.

2 Partition
===========

The partition gave the same final netlist as releases 1.0 to 1.2 (sha256
9f95be20b3d6), so its layout did not change. Its flow took 2 h 28 min, 26 minutes of
them beside CI. Its sign-off run (``signoff run --record -j 4
signoff/fme_refine.toml``) gave::

    SIGNOFF PASS fme_refine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +27.0 ps, hold +6.0 ps and 65,691 cells; the figures written to
``runs/signoff.csv`` equal release 1.2's. The scan simulation passed (``SCAN PASS
fme_refine: every chain shifted with its reported length``, 4 chains, 8,120 shift
cycles), and its bad case was caught (``SCAN FAULT DETECTED on scan_in[0, 1, 3], every
other chain passed``).

3 Top
=====

The top's placement and tree differ from release 1.2's although nothing before the ECO
changed (record "Release 1.1", section 2, found the same). The global-route stage read
setup -21.8 ps at SS, hold -7.8 ps at FF and +10.1 ps at SS (release 1.2: -23.6 ps,
-2.3 ps, +23.6 ps). Detailed route took 45 minutes. The ECO's SS session read setup
-12.8 ps (TNS -144.9 ps) on extracted parasitics, swapped 359 cells to a faster Vt
(setup +5.8 ps) and changed 118 drivers for slew on 20 nets. The FF session read hold
-15.9 ps at FF (TNS -986.5 ps) before its cells and +6.1 ps after them, put in 1,166
hold cells in two rounds (1,065 and 101; one endpoint was left at +6.1 ps, short of
its 9 ps margin, since a cell there would have cost setup), changed 1,530 cells and
routed 2,275 nets again. Detailed route went from 8,036 violations to 314, 201, 15 and
none, without a stop on a pin without an access point, so ``eco_reroute.tcl`` did not
run in this release and its first run on a real case is still to come. The final
stage read, on extracted parasitics::

    setup wns SS (ps)      3.0
    hold wns SS (ps)       14.9
    hold wns FF (ps)       6.0

The layout picture is ``runs/fme_top_final.png``.

The top's sign-off run (``signoff run --record -j 12 signoff/fme_top.toml``, 23:52 to
00:53, its drc check 57 minutes of it) gave::

    PASS  slack        36 of 36 items passed, 913 s
    PASS  electrical   13 of 13 items passed, 872 s
    PASS  clocks       16 of 16 items passed, 1507 s
    PASS  ir           2 of 2 items passed, 1656 s
    PASS  drc          3 of 3 items passed, 3442 s
    SIGNOFF PASS fme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +3.0 ps, hold +6.0 ps, static IR drop 1.14% (8.0 mV), clock slew 54.6 ps at
TT, 297.5 mW with the partitions' power and 32,025 synthesized cells. ``lock`` applies
in the working checkout and passed. This is the first run of the whole chain from an
empty ``build/`` that gives SIGNOFF PASS at the top; release 1.0's top passed only after
its ECO stage was run on its route (record "Top ECO").

4 Flat timing
=============

``make flat-timing`` on the two levels' final netlists and SPEF (top netlist sha256
35a300d71ddd, partition 9f95be20b3d6) ended::

    FLAT TIMING PASS: no negative slack and no unconstrained endpoint in any context

Worst slack by mode and corner over every context (ps)::

    mode   corner  setup   hold
    func   SS      3.0     14.2
    func   FF      210.2   1.4
    shift  SS      444.8   25.8
    shift  FF      473.2   6.0

The context of release 1.1's miss, ``u_refine_3_in`` at SS in ``func``, now keeps
+91.4 ps of setup (release 1.1: -16.5 ps), so moving that partition's scan ports beside
its scan pins (commit cb07ec9) closed it. The worst setup and hold both lie in the
top's own registers (context ``top``).

5 Own checks and scan
=====================

``make -k checks checks-bad`` passed every check on both levels (reset known on 3
control outputs of the partition and 12 of the top, SLVT share 0.00% and 0.60%,
utilization 58.0% and 35.2%, skew between the levels at SS within 60 ps at every
boundary, 26.6 to 39.9 ps, and two channels of 10.8 um) and every bad case was
rejected.

``make scan-sim-top`` shifted the top's 20 chains, with the partitions' chains joined,
over 10,160 cycles::

    SCAN PASS fme_top: every chain shifted with its reported length

6 Bus plan, budgets and hand-off
================================

``make -k THREADS=8 handoff bus-plan port-budgets glsim-workload`` was started at
00:55 on the same build, with the tree at 63abf38 (the bus plan and budget reports say
"with local changes": a paragraph of ``doc/integration.rst`` not yet committed).

``make handoff`` collected 13 files (438,798,470 bytes) into ``build/handoff`` and
checked them against their SHA-256 sums; its manifest records both levels' verdicts as
PASS with no input changed since their runs, six kit files by path and checksum, and
``port_budgets`` as the open item.

``make bus-plan`` (``runs/bus_plan_release_1.3.txt``) finds every segment of every
forward and return bus with setup and hold of 0 ps or more in the flat run: worst hold
+6.6 ps at FF (instance 3, partition to return station), worst setup +96.6 ps at SS
(instance 2, hub to near station). Release 1.0's return buses of instances 0, 1 and 3
had missed hold by 16.0, 6.6 and 11.5 ps (``runs/bus_plan_release.txt``).

``make port-budgets`` (``runs/port_budgets_release_1.3.txt``) ended::

    PORT BUDGETS FAIL: 54 margins below zero

the same count as run E3 of record "Top ECO", with the same classes: the minimum output
delay at FF (down to -22.6 ps at instance 0), the scan ports' maximum budgets, and the
slew and load that the top's drivers and wires give at the pins (worst 194.2 ps over
the budget's slew on instance 0's ``wr_data``). It stays in ``signoff/pending``.

``make glsim-workload`` ran the testbench's workload on both final netlists (top
sha256 35a300d71ddd, partition 9f95be20b3d6) beside the RTL run and ended::

    glsim: GLSIM PASS

Both gave 1,222, 10,076, 5, 0 and 5 cycles (32x32 CU, CTU, pixel beat to SRAM write,
its spread, last result to port) over 30,917 cycles. As in release 1.0, the gate run
counts 4 register-file writes and 10 reads more than the RTL run (42,248 and 480,552);
this was not examined. The make command ended with exit 2, from ``port-budgets``
alone.

7 What stays open
=================

* The port budgets (``signoff/pending``), unchanged.
* The top's placement does not repeat exactly at a fixed thread count (section 3); not
  examined.
* ``eco_reroute.tcl`` has not met the case that it was written for.
