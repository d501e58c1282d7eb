=========================
Port budgets: three tries
=========================

``make port-budgets`` compares the partition's port budgets (its constraints) with the
top side of every port in the four contexts of flat timing. On the top's ECO layout
(run E3, record "Top ECO") it ended with ``PORT BUDGETS FAIL: 54 margins below zero``
while flat timing of the same layout passed in every context. This record gives the
causes and three attempts to close the item, measured on the existing layouts of E3
(the top) and release 1.0 (the partition), and for the third on a partition built
again with the revised budgets. None of them was put into the chain,
since each changes the partition's constraints or the top's ECO, and so the layouts
that the sign-off runs judge. Every figure rests on the SRAMs' typical-only views and
is an estimate. The item stays in ``signoff/pending``.

1 Causes
========

The 54 margins fall into five classes. The figures are those of
``runs/port_budgets_eco.txt`` (ps, fF).

==================================== ============ =====================================================
Class                                Margins      Cause
==================================== ============ =====================================================
Scan inputs, max delay (func, shift) 8, worst     The partition's scan pins connect straight to the top's
                                     -226.3       scan ports. The top's scan ports keep 500 ps (func) and
                                                  5,000 ps (shift, the tester's half period) outside, and
                                                  the partition's budget was 600 and 5,000 ps, so the top's
                                                  wire between them (113 to 226 ps) had no share.
Scan outputs, max delay              6, worst     The same double booking on the way out.
                                     -180.4
Outputs, min delay at FF             12, worst    The budget of 0 ps promises no hold at all, while the
                                     -27.7        top's capture registers stand up to 28 ps (derates and
                                                  uncertainty included) after the partition's mean. The
                                                  partition's own outputs hold 44.3 ps beyond its 0 ps
                                                  budget at FF, so flat timing passes.
Jobs, min delay at FF                2, -5.6      Instance 2's job bits arrive 5.6 ps before the mean.
Input slew and output load           26, worst    The budgets assume a BUFx2 right at each input pin and
                                     -202.6 ps    5 fF on each output. The top drives the inputs from
                                     and -9.0 fF  INVx1 cells up to 80 um away, slew up to 216.6 ps
                                                  at SS, and loads the outputs with up to 14.0 fF.
==================================== ============ =====================================================

2 Attempts
==========

2.1 Attempt 1: budgets from the top's figures
---------------------------------------------

The partition's budgets were set from what the top gives and what the partition's
layout holds, in both modes: the scan inputs' max delay 720 ps in func (the top's 500
ps and its wire) and 5,500 ps in shift, the scan outputs' 700 ps in func and 5,500 ps
in shift, a min delay of -35 ps on ``out_*`` and ``buf_*`` (the partition keeps its
outputs 35 ps past its mean), -6 ps on ``rst_n``, ``wr_*`` and ``job_*``, and 15 fF on
every output. The drivers stayed BUFx2, since the sign-off command's port entries name
a driving cell and no driving cell stands for 80 um of wire.

* ``make port-budgets`` on E3 with these constraints: ``PORT BUDGETS FAIL: 16 margins
  below zero``, all of them input slew (``wr`` -179.0 to -202.6 ps, ``job`` -67.6 to
  -116.8 ps, ``rst_n`` -27.9 to -59.0 ps, ``scan_in`` -8.8 to -66.3 ps). Every delay
  and load margin passed; the least were +0.4 ps (instance 2's jobs at FF) and +0.9 ps
  (instance 3's scan inputs at SS).
* The partition's release 1.0 layout against the same constraints (an OpenSTA session
  on its final netlist and SPEF with the clock propagated, worst slack per port group
  and mode at SS and FF): every group passed except the func scan inputs at SS, -1.7
  ps (the path from ``scan_in`` through the port buffer to the first flop of the chain,
  about 250 ps). The least of the others were +0.2 ps (jobs, min at FF), +2.4 ps
  (``wr``, min at FF) and +20.4 ps (outputs, min at FF, at 15 fF).

Not closed: the slew at the pins is the top's, and no budget driver covers it.

2.2 Attempt 2: a buffer at every partition input
-------------------------------------------------

The top's ECO stage was run again on release 1.0's routed top with one step more
before its hold cells: every switching input pin of every instance (812 pins; not
``clk``, whose tree ends there, nor ``scan_en``, constant in each mode) got a
BUFx4f (LVT) of its own, put 1 um outside the pin's edge and legalised with every
other cell locked, and a hold cell for such a pin went in front of that buffer. The
stage put in 663 hold cells, changed 1,598 cells, routed 2,943 nets again and ended
with no violation after detailed route. The flow's final report read setup +0.6 ps at
SS and hold -3.0 ps at FF (the two ``nbr_data`` input paths that the flow reads before
the parasitics, as in E3).

* Placement: the buffers of instances 0, 2 and 3 stand within 4.6 um of their pins.
  Instance 1 faces the second cost RAM (x 241.06 to 257.78 um) across a 4.44 um
  channel in which legalisation found no site, so all but a few of its 203 buffers
  were placed west of the RAM, up to 37.7 um from their pins.
* Flat timing: ``FLAT TIMING FAIL``, func SS into instance 3, setup -4.5 ps. The
  added buffer costs 25 ps on the scan input ``scan_in[14]`` to the first flop of a
  chain inside the partition (49.7 ps for the buffer and its wire); E3 kept +23.0 ps
  there. Hold into the partitions at FF rose to 15.7 to 39.6 ps (7.2 to 28.2 ps in
  E3).
* ``make port-budgets`` against the partition's own budgets: ``PORT BUDGETS FAIL: 43
  margins below zero``. Input slew passes except at instance 1's displaced buffers
  (``wr`` -27.6 ps, ``job`` -16.8 ps, ``rst_n`` -9.5 ps) and within 3.7 ps elsewhere;
  instance 2's jobs now keep +4.5 ps at FF. The scan budgets, the outputs' min delay
  and the output loads miss as before, and the scan inputs by 25 to 30 ps more.

Not closed, and flat timing lost 4.5 ps on a scan input.

2.3 Attempt 3: both
-------------------

Attempt 1's budgets with the func scan inputs at 750 ps (the top's scan ports plus
250 ps of wire, since attempt 2 adds about 29 ps) and the inputs' min delay left at 0
ps (attempt 2's buffers give instance 2's jobs +4.5 ps), against attempt 2's layout.

* ``make port-budgets``: ``PORT BUDGETS FAIL: 7 margins below zero``, all input slew:
  instance 1's ``wr`` -27.6 ps, ``job`` -16.8 ps and ``rst_n`` -9.5 ps (the displaced
  buffers), and ``wr`` -2.4, -3.7 and -3.1 ps and ``job`` -0.1 ps at instances 0, 2
  and 3. Every delay and load margin passed; the least was +1.9 ps (instance 3's scan
  inputs at SS).
* The partition's release 1.0 layout misses the 750 ps scan-input budget by about 32 ps
  (attempt 1's probe read -1.7 ps at 720 ps), so the partition was built again with
  these constraints and the matching port entries of its sign-off configuration (scan
  ports 0.75 and 0.70 ns in func, 5.5 ns in shift, 15 fF), from its synthesis netlist
  with the same flow on 8 threads. The flow's own final report read setup -10.6 ps at
  SS and hold +6.0 ps at FF. Its sign-off run (``signoff run -j 4`` with its own
  output folder) failed slack: ``fail setup/func/SS: -0.010554 ns (at least 0),
  scan_in[0] to u_vfilter.g_lane[1].times_58[20]_reg/SI; 1 of 16502 endpoints miss``.
  The flow's repair did not bring the path from the scan pin to the first flop of the
  chain within the tighter budget.
* Attempt 2's flat-timing miss of -4.5 ps stays.

Not closed: 7 slew margins, the partition's own sign-off misses setup by 10.6 ps on a
scan input, and flat timing misses by 4.5 ps on another.

3 What stays open
=================

The best figure is attempt 3's, 7 margins, worst -27.6 ps of input slew at instance 1,
on a layout that is not the signed-off one. The signed-off layout keeps 54 margins.
What each remaining class needs, from these runs:

* Instance 1's inputs: a row within a few um of its pins, which the floorplan does not
  leave between the second cost RAM and the partition; or a budget that admits a stub
  of about 40 um from a strong buffer.
* The scan inputs: a buffer at the pin without an extra stage (the last repeater of
  each scan route moved to the pin), or a faster scan route in the top.
* The partition's scan inputs: a repeater or a placement of the first flop of each
  chain near its pin, so that the path meets a budget that leaves the top its wire;
  then the top on the new views, and the whole sign-off.

The constraints and the ECO step of these attempts were run from copies of the
repository at 1051e92 and are not in the repository; the values above are all of
their changes. The verdicts and misses of each attempt, with the commit and the
checksums of the layouts they read, are in ``runs/port_budgets_attempts.txt``.
