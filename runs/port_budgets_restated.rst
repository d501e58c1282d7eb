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

3 Return buses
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

4 Open
======

* The restated set has not been built through both levels, and ``make port-budgets``
  has not run on it.
* The partition trial missed its own setup by 2.3 ps at 700 ps. The 650 ps split that
  answers it has not been run.
* The partition's reroute step has run only by hand, on one database.
* The estimates of section 3 assume 13 ps a BUFx2 and ignore load changes.
