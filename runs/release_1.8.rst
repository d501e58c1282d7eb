===========
Release 1.8
===========

Release 1.8 mends the top's port skew at SS that release 1.7's layout brought:
``axi_phase_q_reg`` stood 52.9 ps after the mean of the top's registers, against
50 ps. The RTL and the partition are those of release 1.7, and the top was built again
from its tree stage. Every timing figure rests on the SRAMs' typical-only views, so it
is an estimate. The locked cell limits still leave ``size`` open at both levels, so
neither level can be signed off.

1 Cause
=======

Release 1.7's record named a likely cause that was not traced: the tree stage took the
partitions off the macro tree after it had balanced the gated branches on it. Probes
of that release's databases show that this was not the cause of the miss.

* On the final database with its SPEF, at SS (probe run on ``9_final.odb``, one
  corner loaded), ``axi_phase_q_reg`` stands at the west edge, at (4.1, 311.6) um,
  beside the ``axi_phase`` port in the channel between ``u_refine_2`` and
  ``u_refine_3``. Its leaf buffer, ``clkbuf_leaf_567_clk_regs``, stands beside it and
  was driven from ``clkbuf_6_34__f_clk_regs`` in the hub strip, about 180 um away. The
  repair after the tree had put a BUFx24 on that wire at its driver. The BUFx24 and
  the leaf took 29.9 and 59.6 ps, where the eight levels above them took 29.1 to
  42.0 ps each.
* On the tree stage's database after the post-tree repair (``6_cts_legal.odb``, SS,
  placement parasitics), ``axi_phase_q_reg`` stood 75.2 ps after the mean of the
  top's 10,124 registers, and no other port register more than 25.7 ps.
* Building the feeds before the gated branches are balanced (section 2) left the tree
  stage's port registers and ``axi_phase_q_reg`` where they were. On the databases
  after the partition balance (``6_cts_balanced.odb``) of release 1.7 and of a tree
  with only that change, the port registers' mean was 722.1 ps in both, and
  ``axi_phase_q_reg`` stood 66.0 and 65.9 ps after it.

So the miss came from one long leaf wire, which the tree builder drew from the hub
strip along the channel to the three registers at the west edge. Release 1.6's
sign-off read 39.5 ps of port skew; its tree was not probed for this leaf.

2 Changes since release 1.7
===========================

Both are in the top's tree stage (``flow/top/cts.tcl``, commit cd2cc33).

* Far register leaves. A leaf buffer that drives only flops and whose input wire is
  longer than 100 um is driven from one level higher up its branch while its flops
  stand more than 20 ps after the mean of their branch (the ungated tree, or one clock
  gate's branch) at SS on placement parasitics, at most three levels, and only while
  each level brings them nearer that mean. The stage writes
  ``6_cts_far_leaves.txt``.
* The partitions' feeds are built before the gated branches are balanced, so that the
  balance sees the macro tree without the partitions' pins and wires. In release 1.7
  the feeds came after the balance.

No ECO script or metal patch became obsolete: the mend is in the flow's own stage.

3 Runs
======

All runs were made in the working checkout's ``build/``, which held release 1.7's
build; its content stamps kept the partition and the top's stages up to placement.

========= ========= ================================================================
Run       Commit    What
========= ========= ================================================================
U1        cd2cc33   ``make THREADS=8 top-gds``: the top from its tree stage to GDS,
                    started on the working changes that were then committed
                    unchanged as cd2cc33, ended 08:31 UTC. Two earlier starts were
                    stopped in the tree stages: the first with the feeds moved alone,
                    whose tree put ``axi_phase_q_reg`` where release 1.7's had
                    (section 1); the second with the far-leaf step before its undo
                    rule, which moved ``clksplit_1_buf`` one level up, from +23.7 to
                    -31.4 ps against its branch.
S1        bce889c   ``signoff run --record -j 10 signoff/fme_top.toml`` on U1, with
                    the port-skew row taken out of ``signoff/pending``
F1        cd2cc33   ``make flat-timing`` on U1 and the partition of release 1.7
C1        cd2cc33   ``make -k checks checks-bad`` and ``make -k scan-sim-refine
                    scan-sim-refine-bad scan-sim-top``
G1        cd2cc33   ``make glsim-workload`` on U1's netlists
B1        cd2cc33   ``make bus-plan`` once F1 had ended
P1        cd2cc33   ``make port-budgets`` once F1 had ended
H1        bce889c   ``make -k THREADS=8 handoff`` once S1 had ended
========= ========= ================================================================

4 Top
=====

U1's tree stage (``6_cts_far_leaves.txt``, SS on placement parasitics) moved one far
leaf and left the other:

============================ =================================== ========= ========= ======
Leaf                         Branch                              Before    After     Levels
============================ =================================== ========= ========= ======
``clkbuf_leaf_567_clk_regs`` ungated                             +60.5 ps  -2.5 ps   2
``clksplit_1_buf``           ``u_decision.u_output_gate.u_icg``  +23.7 ps  +23.7 ps  0
============================ =================================== ========= ========= ======

One level up put ``clksplit_1_buf``'s three flops 31.4 ps before their branch's mean,
further than before, so the level was undone. With the feeds built first, the gated
branch balance (``6_cts_gate_delays.txt``) aimed at a mean of all flops of 761.1 ps at
SS (release 1.7: 749.7 ps) and put 32 delay buffers in front of 12 clock gates
(release 1.7: 22 in front of 10). The feeds took the taps and lengths of release 1.7,
and the two-corner balance again put two delay buffers in front of ``u_refine_3``
and none elsewhere. The partitions' port registers stood +4.2, -3.5, -5.0 and +2.6 ps
from their stations at SS and +2.5, +2.5, -2.5 and +1.0 ps at FF; at global route the
drift at SS was -1.0, -1.2, -2.9 and -3.9 ps, and no buffer changed.

On the tree stage's database after the post-tree repair (``6_cts_legal.odb``, probe
at SS on placement parasitics), the top's 1,239 port registers stood from -29.8 to
+24.1 ps against the mean of its 10,124 registers, where release 1.7's stood from
-23.9 to +75.2 ps.

The stages read as follows, against release 1.7's T1 and T3. The final rows are the
flow's own report (``9_final_timing_*.txt``).

=============================== ============= =============
Top                             Release 1.7   U1
=============================== ============= =============
Global route, setup at SS       -25.5 ps      -19.4 ps
Global route, hold at FF        -35.8 ps      -34.5 ps
ECO, setup at SS after swaps    +5.4 ps       +6.7 ps
ECO, hold at FF, before route   +9.0 ps       +9.0 ps
ECO hold cells                  771           618
Final, setup at SS              +6.1 ps       +7.5 ps
Final, hold at FF               +8.6 ps       +2.2 ps
=============================== ============= =============

The ECO of U1 swapped 179 cells to a faster Vt and changed or resized 190 at SS, made
120 driver changes for slew on 21 nets and 23 for the partitions' pin limits at FF, and
put in 618 hold cells in three rounds, after which no endpoint stood inside its margin
(release 1.7 left ``nbr_vector[2]_reg/D`` at 21.7 ps against 24). It changed 822
cells, routed 1,252 nets again, and its route ended with no violation. The final hold
at FF, +2.2 ps, is on three paths from the transposer's column registers into the
pixel hub's ``steer_data`` registers, whose clocks stand 364 and 429 ps at FF; the ECO
had left them at 9 ps or more on the ECO's own extraction.

At the top's final database (``9_final_clock_SS.txt``, ``9_final_clock_FF.txt``,
extracted parasitics, nominal insertion of the views), the top's registers arrive from
637.3 to 763.4 ps at SS, mean 686.3 ps (release 1.7: 620.2, 684.3), and from 371.9 to
448.4 ps at FF, mean 398.8 ps. The partitions' port registers stand +11.3, -1.4,
-18.4 and -11.4 ps from that mean at SS and +6.0, +1.2, -12.6 and -11.0 ps at FF
(release 1.7: +15.6, +3.3, -13.4, -7.4 at SS and +8.0, +3.3, -10.3, -9.2 at FF).

A probe of the final database with its SPEF at SS (one corner, the ``func`` SDC) put
the port registers from -49.0 to +28.0 ps against the mean. The earliest are the
result registers ``res_data[*]_reg`` behind ``u_decision.u_output_gate``, at -49.0 ps,
1.0 ps inside the limit. On the tree stage's placement parasitics they had stood
within 27.7 ps of the mean. ``report_checks`` puts the clock of ``res_data[120]_reg``
at 746.0 ps on placement parasitics and at 679.6 ps extracted (late, derated), 66.4 ps
apart, while the mean of the top's registers (probe, the middle of early and late)
moved 38.9 ps, from 725.2 to 686.3 ps. The clock port's net, common to every register,
accounts for 28.6 ps of the path's change (28.1 fF on placement parasitics, 21.1 fF
extracted) and for about as much of the mean's. Beyond it the path to ``res_data[120]_reg`` loses 37.8 ps, most on the macro tree's
nets in front of the gate: those that ``clkbuf_1_0_0_clk``, ``delaybuf_73_clk`` and
``clkbuf_leaf_7_clk`` drive carry 28.8, 12.8 and 7.4 fF on placement parasitics and
18.3, 8.2 and 5.2 fF extracted. The tree stage balances the gated branches on
placement parasitics only, and no later stage measures them again.

5 Flat timing
=============

``make flat-timing`` times both levels flat from their final netlists and SPEF (top
``9_final.v`` sha256 3e13e72bf792, partition 824581ff3c7c, that of release 1.7), each
instance by its own path, both modes at SS and FF. F1 ended ``FLAT TIMING PASS: no
negative slack and no unconstrained endpoint in any context``. Its report names commit
bce889c, which followed cd2cc33 while it ran. The worst hold at FF in ``func`` by
context is given in the following table.

=========================== ============= =============
Context, hold at FF         Release 1.7   F1
=========================== ============= =============
``u_refine_0`` inputs       +14.9 ps      +15.0 ps
``u_refine_1`` inputs       +17.0 ps      +17.4 ps
``u_refine_2`` inputs       +46.6 ps      +45.5 ps
``u_refine_3`` inputs       +28.2 ps      +28.1 ps
Inside every partition      +6.2 ps       +6.2 ps
Partition outputs (worst)   +15.4 ps      +17.3 ps
Top                         +9.0 ps       +2.2 ps
=========================== ============= =============

In ``shift`` at FF the worst is again +2.2 ps, on the same paths in the top's own
logic (section 4); the partitions' inputs keep at least 16.6 ps. Setup passes in every
context, +7.5 ps at worst (``func``, SS, ``u_cost_rank.rank_data_q[65]_reg`` to
``u_cost_rank.g_sum[4].g_half[1].sum_q[21]_reg``; release 1.7: +4.0 ps). Hold at SS
keeps at least 14.7 ps. ``runs/flat_worst_paths.txt`` keeps the worst paths of every
context.

6 Sign-off, budgets and gate level
==================================

The partition was not signed off again: its sign-off run of release 1.7 (commit
0f3f7ab) stands, SIGNOFF OPEN with ``size`` open, setup +22.1 ps at SS and hold
+6.1 ps at FF. The top's sign-off run S1 (08:37 to 09:48 UTC, with ``signoff/pending``
as committed in bce889c) gave::

    OPEN  size         1 of 2 items passed, 73 s
            fail cells: 31040 cells (at most 22500), buffers and ties aside; 15000 planned [open: ...]
    PASS  slack        36 of 36 items passed, 1178 s
    PASS  clocks       16 of 16 items passed, 1905 s
    PASS  drc          3 of 3 items passed, 4177 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail fme_refine: build/signoff/fme_refine/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN fme_top (not signed off): 27 passed; open: size, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check that ran passed but ``size`` and ``levels``. The clocks check's items at
SS, against release 1.7, are given in the following table.

=========================== ===================================== =====================================
Item                        Release 1.7                           S1
=========================== ===================================== =====================================
``port_skew/func/SS/clk``   52.9 ps, ``axi_phase_q_reg``, FAIL    49.0 ps, ``res_data[120]_reg``, pass
Mean of the top's registers 684.3 ps                              686.3 ps
``port_skew/func/FF/clk``   40.5 ps, ``axi_phase_q_reg``          27.0 ps, ``res_data[120]_reg``
Clock slew at TT            44.7 ps                               40.5 ps
=========================== ===================================== =====================================

The port skew now passes at its earliest register, 1.0 ps inside the limit. The latest
port register stands 28.0 ps after the mean (probe, section 4). The other figures are setup +7.5 ps (``func``, SS)
and hold +2.2 ps at FF in both modes (release 1.7: +2.1 and +9.0 ps), static drop 1.10%
on VSS (7.73 mV, at ``u_refine_1``) and 0.99% on VDD, 298.67 mW with the partitions'
power, ``gatesim`` 22 of 22, the mutants check 28 of 30 and 17 of 20, coverage 99.5% of
lines and 98.8% of branches, and ``drc`` with no violation on 395 of the die's 1,974
windows. The run wrote its 18 figures to ``runs/signoff.csv``.

``make port-budgets`` (P1, ``runs/port_budgets_release_1.8.txt``) ended ``PORT BUDGETS
FAIL: 1 margins below zero``: ``scan_in`` of ``u_refine_2`` in ``func`` at SS,
-54.7 ps (release 1.7: -53.9 ps). Every job input keeps its margin at FF, 23.3 ps at
``u_refine_0`` the least. ``make bus-plan`` (B1) wrote ``runs/bus_plan_release_1.8.txt``.
The reports of F1, B1 and P1 name commit bce889c, which followed cd2cc33 while they
ran. The own checks (C1) passed and rejected every bad input. The clock skew between the
levels at their boundary registers is 21.7 to 47.2 ps at SS against 60 ps (release 1.7:
22.3 to 33.1 ps), the most at ``u_refine_2``, whose port registers stand 18.4 ps before
the top's mean. The scan simulations passed on both levels, with 8,120 and 10,416 shift
cycles.

``make glsim-workload`` (G1) on U1's netlists (top sha256 3e13e72bf792) gave GLSIM
PASS, with 1,222, 10,076, 5, 0 and 5 cycles on both the netlists and the RTL (record
"Gate-level testbench workload", section 5). ``make handoff`` (H1) ended
with exit 0 and its manifest of 13 files (444,884,476 bytes) checked. The manifest
names commit bce889c with uncommitted changes in the checkout, which were text only.

CI (``bash .ci/run`` on a fresh clone with an empty ``HOME``) ended ``13 passed, 0
failed`` in 1,418 s on cd2cc33, beside U1's route, and in 1,751 s on 996f1fc, the last
commit of the documents, whose first ten minutes shared the machine with an earlier CI
run that had been stopped. Later commits change only text.

7 Not run or open
=================

* ``size`` at both levels: 62,621 and 31,040 cells, buffers and ties aside, against
  the specification's 26,000 and 15,000 (bars 39,000 and 22,500). The top's ``levels``
  check is open because the partition's verdict is.
* ``make port-budgets``: ``scan_in`` of ``u_refine_2`` in ``func`` at SS, -54.7 ps. Its
  scan ports stand on the north edge and its scan pins at the south end of its east
  edge. Moving the ports is outside this release.
* The port skew at SS passes by 1.0 ps. Its earliest registers, ``res_data[*]_reg``
  behind ``u_decision.u_output_gate``, lost at least 21 ps against the mean from the
  tree stage to the final database (section 4). The tree stage balances the gated
  branches on placement parasitics only, and no later stage measures them again. A
  correction at global route, like the one the partitions' pins get, has not been
  built.
* The top's hold at FF is +2.2 ps, in S1 and in F1, on three paths from the
  transposer's column registers into the pixel hub's ``steer_data`` registers, which
  the ECO had left at 9 ps or more on its own extraction.
* The boundary skew at ``u_refine_2`` rose to 47.2 ps against 60 ps.
* The partition was not run again, and no second top run was made, so this layout's
  repeat is not shown.
* The mutants check passed with survivors named in its notes, as in release 1.7; they
  were not looked at in this release.
