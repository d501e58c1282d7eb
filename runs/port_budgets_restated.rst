=======================
Port budgets restated
=======================

Release 1.4 missed the partition's first set of port budgets at 54 margins in four
classes (record "Release 1.4", section 6). This record restates each class from what the
top can guarantee, and gives the trials that judged the new set before a full build.
The set itself is given in the integration notes (Fanlight-FME integration notes,
section 8.2). Every timing figure rests on the SRAMs' typical-only views and is an
estimate. The item stays in ``signoff/pending`` until a release measures the new set.

1 Changes
=========

The following table gives each class, its first budget and the restated one.

=============================== ================================ =========================================
Class                           First set                        Restated
=============================== ================================ =========================================
Scan ports, func                600 ps, top ports 500 ps         650 ps; top ports 400 ps, wiring 250 ps
Scan ports, shift               5,000 ps, top ports 5,000 ps     5,500 ps; top ports 5,000 ps, wiring 500 ps
Output minimum                  0 ps                             -50 ps (held 50 ps after the mean clock)
Input minimum                   0 ps                             -20 ps
Input drive                     BUFx2 at the pin                 BUFx2 through 15 fF of top wire
Output load                     5 fF                             20 fF
=============================== ================================ =========================================

The partition's views now carry the drive and load as pin limits: ``abstract.tcl``
measures the slew that the budget's driver gives at each input at each corner (up to
98 ps at SS, 66 ps at TT and 48 ps at FF on release 1.4's layout) and
``insertion.py`` writes it as ``max_transition``, with ``max_capacitance`` of 20 fF on
each output. The top's floorplan moves both cost buffers 4.32 um west, which leaves a
channel of about 9 um between the east one and ``u_refine_1``'s pin edge, where the
first had 4.4 um and no row.

2 Trials
========

* Repair against the limits. ``repair_design -max_wire_length 80 -slew_margin 30`` on
  release 1.4's ``4_gpl.odb`` of the top, with views carrying 100 ps on every input:
  173 ``wr_`` pins were over 100 ps before (worst 220.9 ps) and none after (worst
  69.6 ps). So the top's own repair holds the pins to the views' limits.
* Sign-off form. ``signoff run --only sdc`` on the partition with an input transition
  in place of the driver failed (``no set_driving_cell for both edges, min and max``),
  so the budget keeps the BUFx2 and states the top's wire as a load on each input. With
  that, negative minimums and 20 fF, the check passed (20 of 20 items, func scan at
  700 ps).
* Partition, 8 threads, with func scan at 700 ps. Global route read setup -10.3 ps at SS
  (release 1.4: +11.3 ps), and the ECO's setup session -2.3 ps after its Vt swaps, on
  ``scan_in[2]`` to the first flop of a chain: the port's net carries 27.5 fF (the
  budget's 15 fF and 12.5 fF of wire to the first repeater) and its BUFx2 takes 110 ps.
  The tree stage put in 4,494 hold buffers (release 1.4: 4,525). The func scan split was
  then moved to 400, 250 and 350 ps (650 ps at the partition), which is not yet built.
* The same partition's ECO route stopped on a pin without an access point
  (``u_vfilter.g_lane[15].times_10[3]_reg/SE``, DRT-1231). The partition's ``eco.tcl``
  now clears the wires of the nets around such a pin and routes again, up to five
  times, as the top's does. Run again on the same database, it cleared 71 nets and
  routed past the pin, but settled on 36 violations from the fourth iteration on, the
  case that ``eco_reroute.tcl`` answers at the top (release 1.2). The partition now has
  the same step (commit 734e6d8). Run by hand on that failed database at 8 threads, it
  routed the 23 nets of the violation report again and ended with none (51, 1, 1 and 0
  violations over its iterations). It has not yet run inside make.
* Top to global route, 4 threads, on release 1.4's partition views with the pin
  limits, the moved cost buffers and 450 ps scan ports: setup -17.4 ps at SS and
  hold -1.5 ps at FF, with 63,030 instances and no overflow (the same stage of the top
  flow on release 1.4's inputs: -23.6 ps, -2.3 ps and 62,142). The picture
  ``runs/fme_top_place_restated.png`` shows this placement, with cells in the new
  channel beside ``u_refine_1``.

3 First build
=============

The restated set was first built by ``make -k -j5 THREADS=8 signoff`` in a fresh clone
of 7d5af47, with a copy of the locked limits beside it (17:41 UTC, 23 December). The
partition's ECO stopped in its first session with a crash of the timer::

    8_eco_setup_before SS: setup 22.1 ps, hold 18.2 ps, ...
    Signal 11 received
     2# sta::equivCellsArcs(sta::LibertyCell const*, sta::LibertyCell const*)
     3# sta::dbStaCbk::inDbInstSwapMasterBefore(odb::dbInst*, odb::dbMaster*)

The ECO's slew step had swapped an LVT AOI21x1 to its SLVT twin, whose LEF the flow
reads and whose Liberty it does not. Commit 2bf02c2 swaps only to a twin with a view,
as the top's ECO already did, and ``make`` was resumed in the same clone. The stages up
to the route were not run again, because their inputs had not changed. Against release
1.4 the partition read as follows.

=============================== ==================== ====================
Partition stage                 Release 1.4          Restated set
=============================== ==================== ====================
Placement, setup at SS          +37.5 ps             +14.4 ps
Global route, setup at SS       +11.3 ps             +9.2 ps
Global route, hold at FF        -5.3 ps              -1.8 ps
Final, setup at SS              +27.0 ps             +22.1 ps
Final, hold at FF               +6.0 ps              +6.1 ps
=============================== ==================== ====================

The ECO swapped one driver for slew and put in 35 hold cells and a port buffer on
``scan_en``. Its route stopped once on a pin without an access point
(``segment_select[142]_reg/SE``), cleared 72 nets around it and ended with no
violation, so the reroute step was not needed. The views carry ``max_transition`` of
80.2 to 155.0 ps at SS, 54.0 to 105.7 ps at TT and 39.7 to 76.9 ps at FF on the inputs
(the scan inputs highest, whose nets inside the partition carry the most wire), and
20 fF on every output.

The partition's sign-off run gave::

    FAIL  electrical   11 of 13 items passed, 1020 s
            fail slew/func/SS: 2 pins over; worst _087897_/B 0.3206 ns (at most 0.32), _088581_/B 0.3206 ns (at most 0.32)
    SIGNOFF FAIL fme_refine (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both pins lie on one net that the LVT AOI21x1 of the crash drives across about 80 um.
The ECO's timer had read 308 ps there, inside its 5% margin, and the cell has no
faster twin with a view. Commit 744b022 lets the ECO's SS session list such nets and
its FF session put a BUFx4 at the driver, placed and routed with the hold cells. Run on
a copy of the same routed database at 4 threads, the ECO buffered that one net and
routed clean, the final report read setup +22.1 ps at SS and hold +6.1 ps at FF, and
``signoff run --only electrical`` passed 13 of 13 items. The other checks of the full
run were not repeated on that copy.

The views of this build give every output a later clock-to-output than the
partition's own netlist does. Measured with the clock ideal at the ``clk`` port, no
derate, and the same output load on both sides, the difference is given in the
following table for a few outputs (late arrival, rising output, in ps).

====================== ======= ======= ============ ========== ==============
Output                 Corner  Load    Own netlist  View       View, fixed
====================== ======= ======= ============ ========== ==============
``out_data[12]``       FF      5 fF    260.6        309.1      260.4
``out_data[12]``       FF      20 fF   295.6        343.3      294.6
``out_valid``          FF      5 fF    274.0        299.5      273.3
``buf_busy``           FF      5 fF    283.2        311.5      283.0
``out_data[12]``       SS      5 fF    448.2        554.0      447.9
``out_data[12]``       SS      20 fF   524.7        629.9      523.8
``buf_free``           SS      20 fF   543.7        587.2      538.0
====================== ======= ======= ============ ========== ==============

``write_timing_model`` counts the SDC's output load twice: each entry of a table is
the netlist's arrival at 20 fF less the output inverter's delay into its own short
wire, plus the inverter's delay at the table's load. Written with the outputs at 5 fF
every entry falls by 35 ps at FF, and written with no load the model agrees with the
netlist. The derates play no part (the model written without them is the same file).
Release 1.4's views were written at 5 fF, so they carried a smaller offset of the same
kind, which the integration notes recorded as unexplained (record "Top ECO",
section 1). Commit aaa4329 writes the model from an SDC without driving cells and
without loads, and the pin limits in a session of their own, since loads given after
the first timing update were left out of the input slews (up to 69 ps low). On this
build's layout the fixed views agree with the netlist within 0.3 to 9.7 ps at 5 and
20 fF, at FF and at SS (last column), and the pin limits equal the earlier ones at all
three corners. A view has one table for each output, so its early arrival equals its
late one, and the top's hold at the partition's outputs still rests on flat timing.

Views that put the outputs late make the top's hold at the partition's outputs look
better than it is, so the top built on them cannot stand as a release. It was kept
running as the repeat pair of record "Top placement: repeats at 8 threads" (section 6
there), and its figures are given here as a trial of the restated set at the top.

=============================== ==================== ====================
Top stage                       Release 1.4          Restated set
=============================== ==================== ====================
Tree, setup at SS               +20.4 ps             -28.8 ps
Global route, setup at SS       -23.6 ps             -53.2 ps
Global route, setup TNS at SS   -0.06 ns             -5.78 ns
ECO, setup at SS after swaps    +7.2 ps              +6.2 ps (888 cells)
Final, setup at SS              +6.7 ps              +5.9 ps
Final, hold at FF               +6.8 ps              +3.5 ps
=============================== ==================== ====================

At global route 81 of the 91 failing endpoints were ``nbr_valid`` into
``nbr_vector[*]_reg``. The register that the top's port delays count from is clocked
at 783.7 ps there, against 749.7 ps in release 1.4, and the tree stage gives the
partitions' clock pins up to 372.0 ps against 329.9 ps. The cause of the later tree
was not traced. The ECO's Vt swaps closed it.

Flat timing (``make flat-timing``, in the same run) failed on hold at the partitions'
outputs, where the late views had hidden the need::

    FLAT TIMING FAIL:
      func FF u_refine_0_out hold -12.2 ps
      func FF u_refine_1_out hold -11.1 ps
      func FF u_refine_3_out hold -19.0 ps
      func SS u_refine_3_out hold -25.4 ps

Every one of these paths runs from a partition's ``out_data`` register to its return
station (``u_refine_3/out_data[*]_reg`` to ``u_pixel_hub.g_leg[3].u_return``). The
flat summary's port table read, in ``func``, hold of -9.6 to -37.8 ps on the outputs
and -15.0 to -30.6 ps on ``buf_*``, and setup of -102.7 ps and -3.2 ps on ``scan_in``
of instances 2 and 3, and in ``shift`` -132.5 to -299.6 ps on the scan inputs and
-34.2 to -184.1 ps on the scan outputs. That table compared the top's delays with the
first set of budgets (600 ps, 5,000 ps for the scan ports in ``shift``) and its holds
with a 0 ps minimum, so these are not margins against the restated set. Against it the
``shift`` figures are the top's wire delays, 132.5 to 299.6 ps, inside the 500 ps share,
and ``make port-budgets`` of release 1.5 finds them passing (record "Release 1.5",
section 8). Commit 1d17576 drops the first set's figures from that table.
The own checks and the scan simulations passed. The top's sign-off run failed its
clock slew check at one register (``slew/func/TT: 93.476 ps (at most 60),
u_cost_rank.pu_sum_vector[2]_reg/CLK``), a sink of a BUFx12 leaf buffer whose 13
sinks spread over 44 by 30 um beside the moved cost buffers. It ended::

    SIGNOFF FAIL fme_top (not signed off): 27 passed; failed: clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` failed because the partition's run had failed, and ``drc`` passed after
61 minutes. ``make signoff`` ended with exit 2 at 23:36 UTC, and ``make port-budgets``
was not run on this build.

4 Return buses
==============

The return buses carried 371, 298, 374 and 428 hold buffers in release 1.4. They sit on
the segment from the return station to the decision's queue registers, in chains of 3
to 5 BUFx2 per station flop, put in by the tree stage's hold repair (326, 242, 168 and
330) and the global-route stage's (42, 53, 184 and 90). The return stations hang on the
register tree, and the queue registers lie behind the queue's clock gate and the tree
stage's gate-delay buffers, so the two clock paths part at the ``clk`` port and carry
about 400 ps each without common credit. The 5% derates then cost about 39 ps of hold
on a path of about 5 um. In release 1.4's flat run at FF the worst of these paths would
read -26.7, -33.1, -59.6 and -50.8 ps without the buffers, so they are needed there.
The skew of the means that the bus plan gives (-17 ps) is nominal and leaves out the
derate. The boundary skew between the levels is not the cause, and on the partition to
return segment it helps on the mean.

Clocking each leg's return station and queue gate from one branch would give back most
of the derate; an estimate from the same paths is about 4, 27, 134 and 169 buffers. It
changes the top's tree, so it was not made: the top's global route on the restated
views has to show first that the flat run still holds. The bus plan now counts the
ECO's hold cells (``eco_hold_*``) as hold cells; release 1.4's table counted them as
repair, and they were 65, 24, 0 and 32 on the partition to return segments.

5 Open
======

* No top has been built to GDS on the fixed views, and ``make port-budgets`` has not
  run on the restated set. The next release builds both levels with commits aaa4329
  and 744b022. A trial of the top to global route at 4 threads (commit 744b022, on the
  partition of the slew trial with views written by aaa4329) read setup +14.4 ps at
  the tree stage, and -27.4 ps (TNS -0.18 ns) at SS and hold +1.2 ps at FF at global
  route, against -28.8 ps, -53.2 ps (TNS -5.78 ns) and the figures of release 1.4
  above. Its worst paths are again in ``u_decision`` and ``u_cost_rank``, as in
  release 1.4. Figures at 4 threads serve only to judge.
* The top's clock slew at ``u_cost_rank.pu_sum_vector[2]_reg`` (93.5 ps at TT) and the
  later tree of the restated build are not yet traced.
* The ``shift`` scan figures above were read against the first set of budgets; against
  the restated set they pass (section 3).
* The 650 ps func scan split holds at the partition. Its worst path at SS runs from
  ``wr_kind`` (+22.1 ps), and the worst from a scan input keeps +29.3 ps
  (``scan_in[2]``, whose port net carries 27.1 fF).
* The partition's reroute step has still run only by hand. The ECO of this build did
  not need it.
* The estimates of section 4 assume 13 ps a BUFx2 and ignore load changes.

Release 1.5 (record "Release 1.5") is the first release on the restated set, built
with commits aaa4329 and 744b022. ``make port-budgets`` there leaves one margin below
zero, ``scan_in`` of ``u_refine_2`` in ``func`` at -57.7 ps.
