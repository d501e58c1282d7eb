===========
Release 1.7
===========

Release 1.7 mends the hold misses at FF that release 1.6's top layout brought: flat
timing at the inputs of ``u_refine_2`` and ``u_refine_3`` and inside ``u_refine_2``,
and the top's hold in ``shift`` at one AXI input. The RTL is that of release 1.6. The
partition did not change, and the top was built again from its tree stage. Every
timing figure rests on the SRAMs' typical-only views, so it is an estimate. The
locked cell limits still leave ``size`` open at both levels, so neither level can be
signed off.

1 Cause
=======

Release 1.6's tree stage left the four partitions on the tree builder's macro tree,
beside the clock gates. That tree reached ``u_refine_2`` and ``u_refine_3`` through
nets of 165 and 89 um from a single buffer (``clkbuf_1_1_0_clk``, ``clkbuf_leaf_0_clk``)
and ``u_refine_0`` and ``u_refine_1`` through nets of 157 um before their three delay
buffers. On release 1.6's final database with its SPEF, at FF (probe runs on
``9_final.odb``, one corner loaded):

* The clock reached ``u_refine_3/clk`` with 146.4 ps of slew, after 47.1 ps of wire
  from its leaf buffer. Flat timing put the partition's first buffer inside at 77.3 ps.
  A view's insertion holds for a sharp edge at the pin.
* At SS every partition's port registers stood 2.3 to 9.2 ps before the mean of its
  stations, as the tree stage had balanced them. At FF they stood 4.3 to 28.4 ps after
  it, the most at
  ``u_refine_2`` (+28.4) and ``u_refine_3`` (+27.8). Long wires keep their delay from
  SS to FF while cells lose about 40% of theirs, so a balance at SS alone leaves the
  wire-fed partitions late at FF, where a late partition costs hold on its inputs.
* The flat run's mean register arrival at FF was 400.5 ps in the top and 400.5, 407.3,
  428.1 and 422.0 ps in ``u_refine_0`` to ``u_refine_3``.
* Through the views, the top read the worst hold at the inputs of ``u_refine_0`` to
  ``u_refine_3`` as 18.4, 18.5, 21.1 and 16.3 ps. Flat timing read 13.9, 7.7, -4.3 and
  -8.6 ps. Where a delay buffer stood beside the pin (``u_refine_0`` and
  ``u_refine_1``) the views were 4.5 and 10.8 ps better than flat; where the slow edge
  reached the pin, 25.4 and 24.9 ps.
* Inside the partitions, flat hold was 6.2 ps in ``u_refine_0`` and ``u_refine_1``, as
  in the partition's own sign-off run, and -1.0 and +0.2 ps in ``u_refine_2`` and
  ``u_refine_3``, whose pins saw the slow edge.

The AXI miss in ``shift`` has a cause of its own: the ECO looked for hold with the
``func`` SDC alone, and the shift reference of the AXI inputs, which the global-route
stage adds for its shift repair, was missing there.

2 Changes since release 1.6
===========================

* Tree stage (0f3f7ab). Each partition's clock pin is taken off the macro tree and fed
  from the root chain of the register tree (the delay buffers between ``clk`` and the
  register tree's first buffer) through BUFx12 repeaters at most 30 um apart and one
  buffer beside the pin. The tap is the latest net of the chain that still leaves the
  partition early at SS. A session of its own with SS and FF loaded together
  (``cts_partitions.tcl``) then sets the delay buffers in front of each pin so that the
  port registers stand closest to the stations' mean at the worse of the two corners.
  It repairs nothing, since OpenSTA mixes the corners in ``clk_axi``'s latency; the
  repair after the tree moved unchanged into ``cts_repair.tcl`` with SS alone.
* Global-route stage (0f3f7ab). It corrects only the drift at SS from the tree stage's
  balance, one BUFx12 for each whole step.
* ECO (0f3f7ab). Endpoints at partition inputs keep 21 ps of hold: the margin of 9 ps
  and 12 ps more, above the 10.8 ps by which the views read a sharp-edged partition's
  inputs better than flat timing in release 1.6. Both ECO sessions add the AXI inputs'
  shift reference before they look for hold.
* ECO (86a7bcd, 201394b). Paths from top input ports keep 24 ps of hold (section 4).
  86a7bcd's test for a port startpoint never held; 201394b reads the startpoint's
  ``is_port`` property first.

No ECO script or metal patch became obsolete: the mend is in the flow's own stages.

3 Runs
======

All runs were made in the working checkout's ``build/``, which held release 1.6's
build (its content stamps kept every stage whose inputs had not changed).

========= ========= ================================================================
Run       Commit    What
========= ========= ================================================================
T1        0f3f7ab   ``make -k -j5 THREADS=8 signoff``: the partition's sign-off run
                    and the top from its tree stage to GDS; flat timing of that top.
                    The top's sign-off run and the scan simulations were stopped
                    once the top's final report showed the input-port hold miss of
                    section 4; flat timing and the checks ran to their end.
T2        86a7bcd   ``make top-gds``: the ECO again on T1's route. It gave the same
                    hold cells as T1 and was stopped in its final stage.
T3        201394b   ``make top-gds``: the ECO again on T1's route, then the top's
                    sign-off run, flat timing, the checks, the scan simulations,
                    ``bus-plan``, ``port-budgets``, ``glsim-workload`` and
                    ``handoff`` (section 6)
========= ========= ================================================================

4 Top
=====

T1's tree stage took the four partitions off the macro tree and fed them as follows
(``6_cts_partition_feeds.txt``, SS on placement parasitics).

=========== ====================== ============ ======= =========== ============
Partition   Tap                    Tap at SS    Cells   Feed length Target at SS
=========== ====================== ============ ======= =========== ============
u_refine_0  ``delaynet_75_clk``    170.3 ps     8       213.1 um    375.5 ps
u_refine_1  ``clk`` (the port)     84.6 ps      9       249.3 um    367.3 ps
u_refine_2  ``delaynet_76_clk``    196.1 ps     6       176.1 um    358.1 ps
u_refine_3  ``delaynet_80_clk``    299.1 ps     1       18.1 um     357.8 ps
=========== ====================== ============ ======= =========== ============

The target is the stations' mean less the view's port insertion. The two-corner
balance then put two delay buffers in front of ``u_refine_3`` and none elsewhere, and
left the port registers against their stations as follows
(``6_cts_partition_balance.txt``, placement parasitics), with the global-route
stage's drift (``7_grt_partition_balance.txt``), which changed no buffer.

=========== ============ ============ ==================== =====================
Partition   Tree, SS     Tree, FF     Global route, SS     After second route, SS
=========== ============ ============ ==================== =====================
u_refine_0  +4.2 ps      +2.5 ps      +3.3 ps              +6.3 ps
u_refine_1  -3.5 ps      +2.5 ps      -4.0 ps              -0.9 ps
u_refine_2  -1.1 ps      -0.1 ps      -1.9 ps              -2.3 ps
u_refine_3  +2.6 ps      +1.0 ps      -1.4 ps              -0.4 ps
=========== ============ ============ ==================== =====================

The stages read as follows, against release 1.6. The final rows are the flow's own
report (``9_final_timing_*.txt``). T1, T2 and T3 share the route.

=============================== ============= ============= =============
Top                             Release 1.6   T1            T3
=============================== ============= ============= =============
Global route, setup at SS       -27.6 ps      -25.5 ps      (T1's)
Global route, hold at FF        -24.7 ps      -35.8 ps      (T1's)
ECO, setup at SS after swaps    +8.6 ps       +5.4 ps       +5.4 ps
ECO, hold at FF, before route   not given     +9.0 ps       +9.0 ps
ECO hold cells                  429           651           771
Final, setup at SS              +8.1 ps       +6.0 ps       +6.1 ps
Final, hold at FF               +0.4 ps       -2.0 ps       +8.6 ps
=============================== ============= ============= =============

The global-route hold at FF is a ``clk_axi`` path inside ``u_registers`` on
global-route parasitics (``held_stall_reg`` to ``write_data[4]_reg``), which the ECO
mends on extracted parasitics as in release 1.6.

T1's final report missed hold at FF on eight ``pix_data`` inputs, by up to 2.0 ps
(``pix_data[54]`` to ``input_data[54]_reg``), which the ECO had left at 9 ps or more.
The port's input delay counts from the register that the SDC picks nearest the mean
clock arrival, and each session picks it again on its own parasitics. On the route's
extraction the ECO's pick (``u_cost_rank.g_sum[2].g_half[0].sum_q[24]_reg``) stood at
372.0 ps at FF, and the final stage's at 358.9 ps, so every input-port hold path lost
13.1 ps between them. ``pix_data[54]`` read +11.6 ps in the ECO's session and was not
touched. The ECO of T3 keeps 24 ps on paths from input ports. It put in 120 more hold
cells, changed 888 cells, routed 1,529 nets again, and its route ended with no
violation. One input stayed inside that margin, ``nbr_vector[2]_reg/D`` at 21.7 ps,
because its setup slack at SS (19.5 ps) could not pay a cell. The ECO of T3 also
swapped 104 cells at SS, made 120 driver changes for slew at SS on 21 nets and 22 for
the partitions' pin limits at FF.

At the top's final database of T3 the partitions' pins and port registers stand as
follows against the top's registers (``9_final_clock_SS.txt``, ``9_final_clock_FF.txt``,
extracted parasitics, nominal insertion of the views).

=========== ========== ============= ============= ========== ============= =============
Partition   Pin, SS    Ports - mean  Release 1.6   Pin, FF    Ports - mean  Release 1.6
=========== ========== ============= ============= ========== ============= =============
u_refine_0  369.1 ps   +15.6 ps      -13.5 ps      204.0 ps   +8.0 ps       +0.7 ps
u_refine_1  356.8 ps   +3.3 ps       -14.4 ps      199.2 ps   +3.3 ps       +7.7 ps
u_refine_2  340.1 ps   -13.4 ps      -27.6 ps      185.7 ps   -10.3 ps      +16.7 ps
u_refine_3  346.1 ps   -7.4 ps       -33.5 ps      186.8 ps   -9.2 ps       +11.1 ps
=========== ========== ============= ============= ========== ============= =============

"Ports - mean" is the partition's port registers (pin plus the view's port insertion)
less the mean of the top's 10,124 registers (684.3 ps at SS, 397.3 ps at FF). The
partitions now stand within 15.6 ps of the top's registers at both corners, where
release 1.6 spread them from -33.5 ps at SS to +16.7 ps at FF.

5 Flat timing
=============

``make flat-timing`` times both levels flat from their final netlists and SPEF
(top ``9_final.v`` sha256 a4e6952c74c7, partition 824581ff3c7c), each instance by its
own path, both modes at SS and FF. T1 and T3 both ended ``FLAT TIMING PASS: no
negative slack and no unconstrained endpoint in any context``. The worst hold at FF in
``func`` by context is given in the following table.

=========================== ============= ============= =============
Context, hold at FF         Release 1.6   T1            T3
=========================== ============= ============= =============
``u_refine_0`` inputs       +13.9 ps      +15.1 ps      +14.9 ps
``u_refine_1`` inputs       +7.7 ps       +17.0 ps      +17.0 ps
``u_refine_2`` inputs       -4.3 ps       +46.2 ps      +46.6 ps
``u_refine_3`` inputs       -8.6 ps       +28.4 ps      +28.2 ps
Inside ``u_refine_0`` to 1  +6.2 ps       +6.2 ps       +6.2 ps
Inside ``u_refine_2``       -1.0 ps       +6.2 ps       +6.2 ps
Inside ``u_refine_3``       +0.2 ps       +6.2 ps       +6.2 ps
Partition outputs (worst)   +13.4 ps      +15.7 ps      +15.4 ps
Top                         +8.1 ps       +9.0 ps       +9.0 ps
=========================== ============= ============= =============

In ``shift`` at FF the worst is +6.2 ps (inside every partition), the top's own logic
+9.0 ps (release 1.6: -0.2 ps). Setup passes in every context, +4.0 ps at worst
(``func``, SS, the top's own logic; the flow's final report reads +6.1 ps). Every
partition now reads the same internal hold, 6.2 ps, as the partition's own sign-off
run's 6.1 ps, so the clock edge at each pin no longer moves the paths inside.

6 Sign-off, budgets and gate level
==================================

The partition's sign-off run of T1 (``signoff run --record -j 4
signoff/fme_refine.toml``, 23:53 to 00:53 UTC) gave the figures of release 1.6: setup
+22.1 ps at SS, hold +6.1 ps at FF, ``gatesim`` 20 of 20, and::

    SIGNOFF OPEN fme_refine (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's sign-off run of T3 (``signoff run --record -j 10 signoff/fme_top.toml``,
from 04:00 UTC, with ``signoff/pending`` as it stood before this release's changes to
it) gave::

    OPEN  size         1 of 2 items passed, 52 s
            fail cells: 31040 cells (at most 22500), buffers and ties aside; 15000 planned [open: 31,040 cells of the top's own logic, buffers and ties aside ...
    FAIL  slack        36 of 37 items passed, 1093 s
            fail pending/hold/shift/FF: nothing fails under the pending row fme_top:slack:hold/shift/FF: remove the row
    FAIL  clocks       15 of 16 items passed, 1992 s
            fail port_skew/func/SS/clk: 0.052875 ns (at most 0.05), axi_phase_q_reg/CLK at 0.7372, mean 0.6843; 1 of 1239 port registers over
    PASS  drc          3 of 3 items passed, 4471 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail fme_refine: build/signoff/fme_refine/report.json says OPEN [open: listed at the block's level]
    SIGNOFF FAIL fme_top (not signed off): 25 passed; failed: slack, clocks; open: size, levels; not applicable: frozen, antenna, rebuilt, faults, record

The other checks passed. Its figures are setup +2.1 ps (``func``, SS), hold +9.0 ps at FF, clock
slew 44.7 ps at TT, static drop 1.10% on VSS (7.73 mV, at ``u_refine_1``) and 0.99% on
VDD (6.91 mV), 298.65 mW with the partitions' power, ``gatesim`` 22 of 22, the
mutants check 28 of 30 and 17 of 20, and coverage 99.5% of lines and 98.8% of branches.

Its slack check failed only because nothing failed under the pending row
``fme_top:slack:hold/shift/FF`` any more, so the row is removed. ``signoff run --only
slack -j 4 --out build/signoff_slack signoff/fme_top.toml`` with the row removed then
gave ``PASS slack 36 of 36 items passed``, with setup +2.1 ps at SS and hold +9.0 ps at
FF. The clocks check fails on one port register, ``axi_phase_q_reg``, 52.9 ps after
the mean of the top's registers at SS against 50 ps (release 1.6: 39.5 ps at most).
This miss is new in this layout and stands in ``signoff/pending``. Its likely cause,
not traced further: the tree stage takes the partitions off the macro tree after it has
balanced the gated branches on that tree, so the clock gates lose the partitions' load
and long wires after their balance. The earliest of the top's registers at SS moved
from 652.9 to 620.2 ps and their mean from 692.3 to 684.3 ps (``9_final_clock_SS.txt``),
while ``axi_phase_q_reg``, on the ungated tree, moved from at most 731.8 to 737.2 ps.

``make port-budgets`` (``runs/port_budgets_release_1.7.txt``) ended ``PORT BUDGETS
FAIL: 1 margins below zero``: ``scan_in`` of ``u_refine_2`` in ``func`` at SS,
-53.9 ps (release 1.6: -37.2 ps). Every job input keeps its margin at FF now (22.0 ps
at ``u_refine_0`` the least, against -0.8 and -0.1 ps at ``u_refine_2`` and
``u_refine_3`` in release 1.6). ``make bus-plan`` wrote ``runs/bus_plan_release_1.7.txt``.
The own checks passed and rejected every bad input; the clock skew between the levels
at SS is 22.3 to 33.1 ps at the boundaries, against 60 ps. The scan simulations passed
on both levels.

``make glsim-workload`` on T3's netlists (top sha256 a4e6952c74c7) gave GLSIM PASS,
with 1,222, 10,076, 5, 0 and 5 cycles on both the netlists and the RTL (record
"Gate-level testbench workload", section 5). The same target on release 1.6's netlists,
run after that release's record was written, also gave GLSIM PASS with the same
figures. ``make handoff`` ended at 05:15 UTC with the manifest of 13 files checked
(``build/handoff/manifest.json``).

CI (``bash .ci/run`` on a fresh clone with an empty ``HOME``) ended ``13 passed, 0
failed`` in 1,954 s on 0f3f7ab, beside T1's route. On 0b21c55, the first
commit of this record, it ended ``13 passed, 0 failed`` in 1,712 s, beside the top's
sign-off run. Later commits change only text.

7 Not run or open
=================

* ``size`` at both levels: 62,621 and 31,040 cells, buffers and ties aside, against
  the specification's 26,000 and 15,000 (bars 39,000 and 22,500).
* The top's port skew at SS, 52.9 ps at ``axi_phase_q_reg`` against 50 ps (section 6).
  Mending it needs the top again from its tree stage, with the feeds built before the
  gated branches are balanced.
* ``make port-budgets``: ``scan_in`` of ``u_refine_2`` in ``func`` at SS, -53.9 ps. Its
  scan ports stand on the north edge and its scan pins at the south end of its east
  edge; moving the ports is outside this release.
* The top's setup slack at SS is +2.1 ps at sign-off, against +8.1 ps in release 1.6;
  the flow's final report reads +6.1 ps and flat timing +4.0 ps.
* One top input, ``nbr_vector[2]_reg/D``, keeps 21.7 ps of hold in the ECO's session
  against the 24 ps margin of input ports, since its setup slack could not pay a cell.
* The partition's outputs were not measured without the top's hold cells.
* No second top run was made, so this layout's repeat is not shown. T1's top sign-off
  run was stopped, so T1 has flat timing but no sign-off figures.
* The mutants check passed with survivors named in its notes (as in release 1.6); they
  were not looked at in this release.
