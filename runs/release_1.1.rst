===========
Release 1.1
===========

Release 1.1 is the whole ``make signoff`` run from a clean checkout of commit 1051e92,
the first such run with the top's ECO stage in the chain. It stopped in that stage on
a router error that the stage's retry could not read. The stage was mended (commit
3fa150d, which changes only ``flow/top/eco.tcl``), pulled into the same clone, and the
target run again, so that only the stages from the top's ECO on were built again.
Every timing figure rests on the SRAMs' typical-only views, so it is an estimate.

1 Run
=====

The run was made on the 15-core machine in a fresh clone of commit 1051e92 outside the
working checkout, with an empty ``build/``, by::

    make -k -j5 THREADS=8 signoff

The times of the steps are given in the following table (UTC, 2026-12-22).

=========================================== ===========================================
Step                                        Ended
=========================================== ===========================================
Start                                       01:35
``fme_refine`` to GDS, with its ECO stage   03:35 (2 h 00 min)
``fme_refine`` views, one corner a session  03:41
``fme_refine`` sign-off                     04:31 (50 min, beside the top's flow)
``fme_top`` to detailed route               05:28
``fme_top`` ECO stage                       stopped on DRT-1231, ``make signoff`` exit 2
                                            at 05:42 (4 h 07 min)
Resumed at 3fa150d                          06:28
``fme_top`` ECO stage, final stage, GDS     07:22 (route stopped once, then 0 violations)
``fme_refine`` sign-off, again              07:19
Own checks, scan simulations                about 07:40
Flat timing, four sessions side by side     07:48
``fme_top`` sign-off                        killed by the kernel (out of memory) after
                                            about 20 min, ``make signoff`` exit 2 at 07:48
=========================================== ===========================================

The top's ECO stage stopped in detailed route::

    [ERROR DRT-1231] Pin lambda\[7\]_reg/SE does not have access point
    Error: eco.tcl, 574 eco: detailed route stopped (attempt 1): DRT-1231

The stage's retry was written for this error but had never run: the error that
reaches Tcl holds only ``DRT-1231``, so its pattern for the pin never matched. No new
cell of the ECO stood within 2 um of that flop and its ``SE`` net kept its wire (read
from the database written just before detailed route, in a copy). Commit 3fa150d keeps
the route's output in a string as well, reads the pin from it, and clears the wires of
every net on the cells within 1 um of the pin's cell before the next attempt. On the
copy, attempt 1 stopped on the same pin and attempt 2 routed past it.

The clone was brought to 3fa150d by a fast-forward pull and ``make -k -j5 THREADS=8
signoff`` run again in it. The stages decide on their inputs' content, and no input of
the partition's stages or of the top's stages up to detailed route differs between
1051e92 and 3fa150d, so those stages were kept and the top's ECO, final stage and GDS,
both sign-off runs (the partition's again, since the target always runs it), flat
timing, the checks and the scan simulations ran. The clone has no locked copy of the
limits beside it, so the sign-off command's ``lock`` check reads N/A at both levels.

2 Reproduction
==============

The partition gave the same result as in release 1.0 (commit 458c1a5, same flow, 8
threads). The synthesis netlist and the databases of floorplan, grid, global
placement, placement, clock tree, detailed route, ECO and final stage have the same
SHA-256 as there, and so do the final netlist (9f95be20b3d6), DEF, LEF and Liberty
views. The final SPEF differs only in its ``*DATE`` line, and the GDS in 608 bytes,
which were not examined (the format carries dates in its headers). The three
databases of the global-route stage differ in content and size, yet the detailed
route read from them is the same; this was not examined either. The partition's
sign-off figures are those of release 1.0.

The top's synthesis, floorplan, grid and global placement gave the same databases as
in release 1.0. Its placement stage did not: one flop,
``u_pixel_hub.g_leg[2].u_station_2.data_out[21]_reg``, stands in orientation N where
release 1.0 had FN, after ``optimize_mirroring`` on the same input, and every later
stage of the top differs from then on. Its route is therefore not the one that the
top's ECO runs E1 to E3 (record "Top ECO") mended, and the figures below are this
route's. The cause of the different orientation was not found.

3 Partition
===========

Both of the partition's sign-off runs (``signoff run --record -j 4
signoff/fme_refine.toml``, at 1051e92 and again at 3fa150d) gave::

    SIGNOFF PASS fme_refine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with setup +27.0 ps at SS, hold +6.0 ps at FF, 65.6 mW at TT on the workload, 65,691
synthesized cells and a die of 21,605 um2, as in release 1.0.

4 Top
=====

The top's ECO stage on this route swapped 60 cells at SS (setup -8.0 ps to +5.8 ps
before its hold cells), put in 632 hold cells, stopped once in detailed route on
DRT-1231 and ended the second attempt with no violation. The flow's final reports read
setup +1.3 ps at SS, hold +9.7 ps at SS and hold -5.8 ps at FF on input-port paths
(``cost_data[104]``, ``nbr_data[10]``), the class that the flow reads before the
parasitics and sign-off has passed so far.

The top's sign-off run (``signoff run --record -j 12 signoff/fme_top.toml``) did not
end: the kernel killed it for lack of memory while a gate-level workload build, started
beside it by hand, and the four flat-timing sessions (4.7 GB each) shared the 47 GB
machine. It had passed 15 checks when it was killed, among them ``slack`` (36 of 36
items), ``electrical`` (13 of 13), ``gatesim``, ``equiv``, ``grid`` and ``corners``;
``drc``, ``lvs``, ``ir``, ``clocks`` and the rest had not ended, and it wrote no verdict.
The top is therefore not signed off in this run. The run must be repeated with nothing
but the sign-off target on the machine.

5 Flat timing
=============

``make flat-timing`` ended in ``FLAT TIMING FAIL``: setup -16.5 ps at SS in func on one
endpoint into instance 3 (context ``u_refine_3_in``), from a top scan input to the
first flop of a chain inside the partition, the path class that the port budgets'
scan-input class describes (record "Port budgets: three tries"). On this route the
top's scan wire to instance 3 is slower than on E3's, where the same context kept
+23.0 ps. Every other context passed: setup +1.3 ps in the top, hold +4.7 ps at FF and
+9.1 ps at SS at worst, shift setup +437.8 ps at SS.

6 Checks, scan and gate-level workload
======================================

``make -k checks checks-bad`` passed, and each check failed on its bad input. The scan
simulations passed (``SCAN PASS fme_refine``, the bad chains caught, ``SCAN PASS
fme_top``). ``make glsim-workload`` on this run's final netlists ended ``glsim: GLSIM
PASS`` with 1,222 and 10,076 cycles for the CU and the CTU, equal to the RTL run.
``make handoff``, ``make bus-plan`` and ``make port-budgets`` were not run on this
layout.

7 What stays open
=================

* The top's sign-off run on this layout, which was killed before its verdict.
* Flat setup -16.5 ps on a scan input into instance 3. The top's ECO does not look at
  flat timing, and the top's own timing through the partition's view passed the same
  path; a fix belongs with the scan budgets and routes of section 3 of the port-budget
  record.
* The top's placement does not repeat exactly at a fixed thread count (section 2).
