===========
Release 1.6
===========

Release 1.6 is the first layout of the top with the ten-entry start-vector buffer, in
which the ranking never waits for ``sv_ready``. It is one ``make signoff`` of commit
d869b8f in a clone of its own. The partition's inputs did not change, so its stages
were taken over by content stamps from an earlier clone's build of 259d121, whose
netlist equals that of release 1.5. The locked limits now carry the specification's
cell counts, so ``size`` is open at both levels and neither level can be signed off.
Every timing figure rests on the SRAMs' typical-only views, so it is an estimate.

1 Changes since release 1.5
===========================

* ``fme_cost_rank`` (780730c). With an integer search that takes each ``sv_`` beat
  only when its pixel sender reaches the CU's first window, the two-entry buffer in
  front of the port filled, the ranking waited at ``RANK_EMIT``, the cost buffer of
  the quadrant being ranked was never released, and the cost, pixel and start-vector
  links deadlocked at the first CTU boundary. The buffer now has ten entries with
  one-hot selects and plain enables, and the emit no longer looks at it. At most the
  ten CUs of the two job-table slots have beats that are not yet taken, because a slot
  is released only after its jobs and a CU's windows follow its beat. A simulation
  assertion states the bound (d869b8f arms it only after a reset, section 3).
* The testbench's new run ``sv_on_demand`` takes each ``sv_`` beat only when its
  integer-search model waits to send the CU's first window, over the workload case's
  three CTUs with all 20 CUs. On the RTL of 259d121 it hangs (watchdog at
  cycle 9,873, 5 of 60 ``sv_`` beats, cost beat 415 of 1,659); on 780730c it passes.
* The locked limits give 26,000 cells for the partition and 15,000 for the top's own
  logic (7c6c67e), and ``signoff/pending`` lists the two size items.
* The top's tree stage hangs a long leaf's split buffer beside its leaf buffer
  (3dda77d, section 5).
* The top's ECO resizes the drivers of partition inputs within 5% of their FF slew
  limit (10bb729, measured on a copy of release 1.5's route only until now).

2 Run
=====

The partition was built by ``make -k THREADS=8 refine-gds refine-abstract`` in a fresh
clone of 259d121 (15:32 to 17:52 UTC, 24 December). That clone was then moved to
7c6c67e and started ``make -k -j5 THREADS=8 signoff`` at 17:52 (run A). Its partition
sign-off run failed ``gatesim`` (section 3), and a stage of its top's tree was found to
put three port registers late (section 5), so run A was stopped in its top's route.

Release 1.6 is run B, in a fresh clone of d869b8f with a copy of the locked limits
beside it. Its ``build/`` was filled with run A's platform, partition and top stages
up to placement, and ``make`` redid each stage whose inputs had changed in content::

    make -k -j5 THREADS=8 signoff                              # 19:05 to 22:42 (top's sign-off run)
    make -k THREADS=4 bus-plan port-budgets glsim-workload     # after flat timing
    make -k THREADS=8 handoff                                  # after the sign-off runs

The top's synthesis ran again on the new RTL and gave the same netlist (sha256
76699fd6553a), so its floorplan, grid and placement kept their stamps, and the top was
built from its tree stage on. The partition's stages all kept their stamps, and its
sign-off run was made anew on d869b8f.

``make signoff`` ended with exit 2 at 22:42::

    step refine: exit 0
    step top: exit 1
    step flat: exit 2
    step checks: exit 0
    step scan: exit 0
    failed: top flat

The partition's run ended open on ``size`` alone, the top's failed (section 4), flat
timing failed on hold at FF (section 7), and the own checks and scan simulations
passed.

CI (``bash .ci/run`` on a fresh clone of d869b8f with an empty ``HOME``) ended
``13 passed, 0 failed`` in 1,914 s, beside run B's top route and partition sign-off.

3 Partition
===========

The partition's netlist is sha256 824581ff3c7c, as in releases 1.3 to 1.5. Its flow's
stages read as in release 1.5 (global route: hold -1.8 ps at FF; final: hold +6.1 ps at
FF). Run A's sign-off run of 7c6c67e failed ``gatesim`` in all 20 items::

    FAIL  gatesim      0 of 20 items passed, 2913 s
            fail synth/test=workload: fails from seed2, seed3: %Error: fme_cost_rank.sv:809:
            Assertion failed in fme_tb.dut.u_cost_rank: fme_cost_rank: start-vector entry
            still full on an emit

The gate-level runs start from random state, and the assertion fired on the first
``clk`` edge (1 ns), before the testbench's reset, because the select and valid
registers held arbitrary values while ``reset_n`` read high. d869b8f arms the check by
a reset of five edges or more, as the partition's own buffer check is armed. An RTL
build of the testbench with random start values (``+verilator+rand+reset+2``, seeds 2
and 3) then passed ``workload``, ``sv_on_demand`` and ``reset_core``. The check is
outside synthesis, so the netlists did not change. Run B's sign-off run gave::

    OPEN  size         1 of 2 items passed, 50 s
            fail cells: 62621 cells (at most 39000), buffers and ties aside; 26000 planned
    PASS  gatesim      20 of 20 items passed, 2997 s
    SIGNOFF OPEN fme_refine (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, with setup +22.1 ps at SS and hold +6.1 ps at FF.

4 Top
=====

The top was built from its tree stage in 2 h 31 min (19:05 to 21:36, with the
partition's sign-off run and a CI run beside it). The tree stage took one register off
a trunk net, split two long leaves and put the four SRAMs on buffers of their own. The
stages read as follows, against release 1.5.

=============================== ==================== ====================
Top                             Release 1.5          Release 1.6
=============================== ==================== ====================
Global route, setup at SS       -9.0 ps              -27.6 ps
Global route, hold at FF        +1.3 ps              -24.7 ps
ECO, setup at SS after swaps    +8.9 ps              +8.6 ps
Final, setup at SS              +11.0 ps             +8.1 ps
Final, hold at FF               +8.9 ps              +0.4 ps
=============================== ==================== ====================

The final rows are the flow's own report. The ECO swapped 223 cells to a faster Vt,
made 118 driver changes for slew at SS on 21 nets and 23 for the partitions' pin limits
at FF, put in 429 hold cells in two rounds (389 and 40), changed 673 cells, routed 894
nets again, and its route ended with no violation. The top's sign-off run
(``signoff run --record -j 12 signoff/fme_top.toml``) gave::

    OPEN  size         1 of 2 items passed, 65 s
            fail cells: 31040 cells (at most 22500), buffers and ties aside; 15000 planned
    FAIL  electrical   13 of 15 items passed, 1136 s
            fail pending/slew/func/FF: nothing fails under the pending row fme_top:electrical:slew/func/FF: remove the row
            fail pending/slew/shift/FF: nothing fails under the pending row fme_top:electrical:slew/shift/FF: remove the row
    FAIL  slack        35 of 36 items passed, 1151 s
            fail hold/shift/FF: -0.002225 ns (at least 0), s_axi_wdata[6] to u_registers.write_data[6]_reg/D; 1 of 21835 endpoints miss, by 0.002225 ns in all
    FAIL  clocks       16 of 17 items passed, 1843 s
            fail pending/port_skew/func/SS/clk: nothing fails under the pending row fme_top:clocks:port_skew/func/SS/clk: remove the row
    PASS  drc          3 of 3 items passed, 4164 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail fme_refine: build/signoff/fme_refine/report.json says OPEN [open: listed at the block's level]
    SIGNOFF FAIL fme_top (not signed off): 24 passed; failed: slack, clocks, electrical; open: size, levels; not applicable: frozen, antenna, rebuilt, faults, record

The other figures are setup +8.1 ps (``func``, SS), hold +8.8 ps in ``func`` and
-2.2 ps in ``shift`` at FF, port skew 39.5 ps at SS, clock slew 46.0 ps at TT, static
drop 1.10% (7.73 mV), and 298.5 mW with the partitions' power. The mutants check
caught 28 of 30 and 17 of 20, and coverage reached 99.5% of lines and 98.8% of
branches.

The slew items of release 1.5 are closed by the ECO's FF session (10bb729), and the
port skew item by the new buffer and 3dda77d, so their pending rows are removed. The
hold miss in ``shift`` at FF is new: one register-port input, 2.2 ps short, which the
ECO's hold repair left in place. It stands in ``signoff/pending``.

5 Port skew
===========

Release 1.5 left two port registers of the old buffer's gated branch
(``u_cost_rank.sv_entry[29]_reg``) 50.9 ps from the mean at SS. The new buffer's
registers take a plain enable on the ungated tree. The port registers' clock arrivals
were measured at SS on placement parasitics, each as the mean of its early and late
arrival, on the tree stage's database (``6_cts_legal.odb``) before and after 3dda77d,
from the same placement. Port registers here are the registers on a timed path from an
input port or to an output port (1,241, clock gates included), which is a wider set
than the sign-off check's.

=================================== =================== ===================
Latest port registers (ps - mean)   7c6c67e             3dda77d
=================================== =================== ===================
``axi_phase_q_reg``                 +82.5               +82.3
``res_data[2]_reg``                 +79.8               below the tenth
``res_data[1]_reg``                 +79.8               below the tenth
``ctx_mask[1]_reg``                 +44.7               +44.4
=================================== =================== ===================

Before 3dda77d the long-leaf split put three flops of ``u_decision``'s output branch
behind a BUFx4 below their leaf buffer, 75.7 ps of it at SS. Placement parasitics put
arrivals later than extraction does: in release 1.5 the old buffer's register read
+71.9 ps there and +50.9 ps at sign-off. On this layout the sign-off check finds every port register within
50 ps of the mean at SS.

6 Testbench and gate-level figures
==================================

The testbench's figures on the RTL, from the sign-off runs of both levels, are unchanged
by the new buffer: 1,222 cycles for a 32x32 CU, 10,076 for a CTU, a pixel latency of 5
cycles with a spread of 0, and a result latency of 5 cycles. The top's bench passed all
eleven runs, ``sv_on_demand`` among them, and its ``gatesim`` passed all 22 items on
the synthesized and final netlists. ``make glsim-workload`` on the final netlists of both levels
was still building its gate-level bench when this record was written, and the
hand-off (``make handoff``), which runs after it, had not started, so neither gives a
figure for this release.

7 Not run or open
=================

* ``size`` at both levels: 62,621 and 31,040 cells, buffers and ties aside, against
  the specification's 26,000 and 15,000 (bars 39,000 and 22,500). It needs a smaller
  datapath, which the throughput targets do not allow at 16 pixels per cycle.
* The top's hold in ``shift`` at FF, -2.2 ps at ``s_axi_wdata[6]``.
* Flat hold at FF, -8.6 ps at the inputs of ``u_refine_3`` (52 endpoints), -4.3 ps at
  those of ``u_refine_2`` (7), -1.0 ps inside ``u_refine_2`` (4) and -0.2 ps at one
  endpoint of the top in ``shift``. The tree stage of this layout gave ``u_refine_2``
  and ``u_refine_3`` no delay buffers in front of their clock pins, and
  ``u_refine_0`` and ``u_refine_1`` three each. The cause was not traced.
* ``make port-budgets``: 5 margins below zero, ``scan_in`` of ``u_refine_2`` in
  ``func`` at SS (-37.2 ps, release 1.5 -57.7 ps) and the job inputs' minimum of
  ``u_refine_2`` and ``u_refine_3`` at FF (-0.8 and -0.1 ps in both modes), the same
  paths as the flat hold miss.
* No second top run was made, so this release does not show that its top repeats.
* The partition's sign-off bench keeps its ten runs without ``sv_on_demand``, which
  exercises the top's logic only.
* Run A's top, stopped in its route, has no sign-off figures, so the effect of
  3dda77d on sign-off's port skew was not measured apart from the RTL change.
