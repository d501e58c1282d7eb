===========
Release 1.4
===========

Release 1.4 is one run of ``make signoff`` in a fresh clone of commit ccc9684, on an
empty ``build/``. Against release 1.3 (commit ea4246a) the commit changes only
documents and records. The top's placement still differs from run to run, so the top
stages of this run differ from release 1.3's (record "Top placement: repeats at 8
threads"). Every timing figure rests on the SRAMs' typical-only views, so it is an
estimate.

1 Run
=====

The release commands of the README were run in the clone on the 15-core machine::

    make -k -j5 THREADS=8 signoff                              # 01:53 to 07:04 (UTC, 23 December)
    make -k THREADS=4 bus-plan port-budgets glsim-workload     # from 06:40, beside the top's sign-off run
    make -k THREADS=8 handoff                                  # 07:08

The second command was started once flat timing had ended, so that it ran beside the
top's drc check. ``handoff`` was run last, because its manifest reads both levels'
verdicts. CI (``bash .ci/run`` on a fresh clone of d0bdee6 with an empty ``HOME``) ran
beside the top's detailed route and ended ``13 passed, 0 failed`` in 26 min. It shared
the machine, so that time is not a measure of CI. A second CI run, on a fresh clone of d90c4de (this
record's first commit) on the otherwise idle machine, ended ``13 passed, 0 failed`` in
18 min 38 s.

``make signoff`` ended with exit 0 after 5 h 11 min::

    step refine: exit 0
    step top: exit 0
    step flat: exit 0
    step checks: exit 0
    step scan: exit 0

This is the first release in which one ``make signoff`` from a clean checkout gives
SIGNOFF PASS at both levels, flat timing, own checks and scan simulations that pass.

2 Partition
===========

Every database of the partition equals release 1.3's byte for byte, from the floorplan
to ``9_final.odb``, and so do its netlist (sha256 9f95be20b3d6), its abstract and its
three timing views. Its flow took 1 h 56 min. Its sign-off run (``signoff run --record
-j 4 signoff/fme_refine.toml``) gave::

    SIGNOFF PASS fme_refine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with setup +27.0 ps, hold +6.0 ps and 65,691 cells. ``lock`` is not applicable in the
clone, since there is no locked copy beside it (release 1.3, in the working checkout,
passed it, so 28 checks passed there).

3 Top
=====

The top's floorplan, grid and global placement equal release 1.3's. The place stage
differs in the orientation of one flop, so every later top stage differs. The
global-route stage read setup -23.6 ps at SS, hold -2.9 ps at FF and +23.7 ps at SS
(release 1.3: -21.8 ps, -7.8 ps and +10.1 ps). Detailed route took 54 minutes, 8
threads beside CI.

The ECO's SS session read setup -9.4 ps (TNS -46.9 ps) on extracted parasitics. It
swapped 208 cells to a faster Vt (setup +7.2 ps) and made 118 driver changes for slew
on 20 nets. The FF session read hold -7.3 ps at FF (TNS -34.2 ps) before its cells and
+8.7 ps after them. It put in 418 hold cells in four rounds (378, 30, 7 and 3), changed
644 cells and routed 824 nets again (release 1.3: 1,166 hold cells, 2,275 nets).
Detailed route went from 6,113 violations to 214, 100, 7, 7 and none, with no stop on
a pin without an access point. So ``eco_reroute.tcl`` did not run in this release
either. The final stage read, on extracted parasitics::

    setup wns SS (ps)      6.7
    hold wns SS (ps)       16.4
    hold wns FF (ps)       6.8

The top's flow took 2 h 19 min.

The top's sign-off run (``signoff run --record -j 12 signoff/fme_top.toml``, 06:05 to
07:04, beside flat timing, the own checks and the scan simulations) gave::

    PASS  slack        36 of 36 items passed, 1028 s
    PASS  electrical   13 of 13 items passed, 1021 s
    PASS  clocks       16 of 16 items passed, 1638 s
    PASS  ir           2 of 2 items passed, 1592 s
    PASS  drc          3 of 3 items passed, 3323 s
    SIGNOFF PASS fme_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The figures are: setup +6.7 ps (func, SS, inside ``u_cost_rank``), hold +6.8 ps, no pin
over the slew limit (worst 271.8 ps against 320), static IR drop 1.13% (7.9 mV) on VDD
and 1.10% on VSS, clock slew 54.6 ps at TT, port skew 46.4 ps at SS (limit 50), and
297.5 mW with the partitions' power. ``runs/signoff.csv`` now holds this run's
figures. ``lock`` is not applicable in the clone, as for the partition. The layout
picture is ``runs/fme_top_final.png``.

4 Flat timing
=============

``make flat-timing`` on the two levels' final netlists and SPEF (top netlist sha256
5403a27d1077, partition 9f95be20b3d6) ended::

    FLAT TIMING PASS: no negative slack and no unconstrained endpoint in any context

Worst slack by mode and corner over every context (ps)::

    mode   corner  setup   hold
    func   SS      6.7     21.4
    func   FF      192.7   6.0
    shift  SS      443.5   21.4
    shift  FF      472.6   6.0

The worst setup lies in the top's own registers, and the worst hold lies inside the
partitions (``u_refine_1_inside`` at FF). The summary's commit line reads "ccc96842a492
with local changes", although no file of the clone differed from the commit then. The
grid stage had rewritten ``signoff/fme_top.toml`` (03:54) and the partition's
``--record`` run ``runs/signoff.csv`` with equal text, and ``git diff-index``
compares dates. Commit 55fcc6e makes the summary compare contents. (The top's
``--record`` run later changed ``runs/signoff.csv`` itself, at 07:04.)

The worst paths of every context were written after the release, once
``scripts/flat/flat_summary.py`` lists them. The script was run on a copy of this run's
``build/flat`` with the run's four inputs and wrote ``runs/flat_worst_paths.txt``. Its
input checksums are those of this run's summary, and its worst slack of every context
equals the summary's. Its commit line reads "unknown", because it ran outside the
clone. The sessions were not run again.

5 Own checks and scan
=====================

``make checks checks-bad`` (the ``signoff-checks`` step) passed every check on both
levels: reset known on 3 control outputs of the partition and 12 of the top, SLVT
share 0.00% and 0.36%, utilization 58.0% and 35.1%, and two channels of 10.8 um. The
skew between the levels at SS is 23.7 to 36.4 ps at the boundary registers (limit
60 ps). Every bad case was rejected.

The scan simulations (the ``signoff-scan`` step) passed::

    SCAN PASS fme_refine: every chain shifted with its reported length
    SCAN FAULT DETECTED on scan_in[0, 1, 3], every other chain passed
    SCAN PASS fme_top: every chain shifted with its reported length

with 4 chains and 8,120 shift cycles in the partition, and 20 chains with the
partitions' chains joined and 10,160 cycles at the top. The second line is the bad
case, which must be caught.

6 Bus plan, budgets, gate-level workload and hand-off
=====================================================

``make bus-plan`` (``runs/bus_plan_release_1.4.txt``) finds setup and hold of 0 ps or more on every forward and return bus
in the flat run. The worst hold is +7.2 ps at FF (instance 3, partition to return
station) and the worst setup +89.3 ps at SS (instance 2, hub to near station). The
return buses hold 371, 298, 374 and 428 hold buffers.

``make port-budgets`` (``runs/port_budgets_release_1.4.txt``) ended::

    PORT BUDGETS FAIL: 54 margins below zero

with the same count and classes as release 1.3: the minimum output delay at FF (down
to -30.6 ps at instance 0), the scan ports' maximum budgets, and the slew and load
that the top's drivers and wires give at the pins (worst 194.2 ps over the budget's
slew on instance 2's ``wr_data[47]``). It stays in ``signoff/pending``.

``make glsim-workload`` ran the testbench's workload on both final netlists (top
sha256 5403a27d1077, partition 9f95be20b3d6) beside the RTL run and ended::

    glsim: GLSIM PASS

Both gave 1,222, 10,076, 5, 0 and 5 cycles (32x32 CU, CTU, pixel beat to SRAM write,
its spread, last result to port) over 30,917 cycles. The gate run again counts 4
register-file writes and 10 reads more than the RTL run. The bench of commit b586c45
prints the counts at the end of the first reset (cycle 25). On release 1.3's netlists,
the RTL run had made 4 writes, 10 reads and 2 RAM writes by then, and the gate run 8,
20 and 2. After that point both runs give 42,240 writes, 480,532 reads and 3,192 RAM
writes. So the difference comes from the registers' random start values during reset.
This release's clone has the earlier bench, which prints the totals only.

``make handoff`` collected 13 files (437,674,316 bytes) into ``build/handoff`` and
checked them against their SHA-256 sums. Its manifest records both levels' verdicts as
PASS and ``port_budgets`` as the open item. It also notes one uncommitted change in the
tree: ``runs/signoff.csv``, which the ``--record`` runs rewrite and which is committed
with this record.

7 What stays open
=================

* The port budgets (``signoff/pending``), unchanged.
* The top's placement does not repeat at a fixed thread count. The cause is found and
  the fix is not applied (record "Top placement: repeats at 8 threads").
* ``eco_reroute.tcl`` has not yet met the case that it was written for.
