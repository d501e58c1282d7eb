=================
Fanlight-FME runs
=================

Every run that decided something is recorded here, failed ones too. The table below
lists them, newest last. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and the uncertainties of the specification, and hold at the fast corner. Figures that
rest on the SRAMs' typical-only views are estimates.

The columns are: the run, the commit it was made from, the level, the stage reached,
worst setup slack (WNS), total negative setup slack (TNS), worst hold slack, global
routing overflow, DRC count, and area (cell area, and core area).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - first placement
     - 2741fb3
     - fme_refine
     - detailed placement
     - -128.6
     - -29.6
     - -15.1
     - 
     - 
     - 11,407 / 20,031
   * - trial netlist
     - c692fa1
     - fme_refine
     - detailed placement
     - +37.5
     - 0
     - -15.9
     - 
     - 
     - 11,067 / 20,354
   * - trial netlist
     - c692fa1
     - fme_top
     - detailed placement
     - -53.6
     - -0.22
     - 
     - 
     - 
     - 5,833 / 125,377 (L)

   * - scan pins moved
     - 726bf59
     - fme_top
     - detailed placement
     - -2.2
     - -0.002
     - 
     - 
     - 
     - 5,833 / 125,377 (L)
   * - tree, nearest leaf
     - 0e9e797
     - fme_refine
     - clock tree (scratch)
     - 
     - 
     - -403.5
     - 
     - 
     - 11,872 / 20,354
   * - tree, own SRAM buffers
     - 0e9e797
     - fme_refine
     - clock tree
     - +26.7
     - 0
     - +11.9
     - 
     - 
     - 11,872 / 20,354
   * - first global route
     - 0e9e797
     - fme_refine
     - global route (failed)
     - 
     - 
     - 
     - 6
     - 
     - 11,872 / 20,354
   * - tree, HB hold, scan_en
     - 0e9e797
     - fme_refine
     - clock tree
     - -36.1
     - -0.13
     - +11.9
     - 
     - 
     - 11,924 / 20,354
   * - global route
     - 52aafaf
     - fme_refine
     - global route
     - -5.7
     - -0.01
     - -5.2
     - 0
     - 
     - 11,937 / 20,354
   * - detailed route
     - fd6cb3c
     - fme_refine
     - detailed route
     - 
     - 
     - 
     - 0
     - 0
     - 11,937 / 20,354
   * - final, extracted
     - 4dd2a88
     - fme_refine
     - GDS
     - +23.3
     - 0
     - -19.8
     - 0
     - 0
     - 11,937 / 20,354
   * - hold ECO
     - b3539ea
     - fme_refine
     - ECO route (failed)
     - 
     - 
     - 
     - 0
     - 2
     - 11,951 / 20,354
   * - tree
     - 7224561
     - fme_top
     - clock tree
     - -101.4
     - -1.94
     - -39.0
     - 
     - 
     - 
   * - global route
     - 76806a4
     - fme_top
     - global route
     - -65.9
     - -1.35
     - -24.9
     - 0
     - 
     - 
   * - final, extracted
     - 76806a4
     - fme_top
     - GDS
     - -29.7
     - -0.19
     - -43.6
     - 0
     - 0
     - 7,870 / 125,377 (L)
   * - closure, tree
     - 02cb8fd
     - fme_top
     - clock tree
     - +9.4
     - 0
     - -26.2
     - 
     - 
     - 
   * - closure, global route
     - 02cb8fd
     - fme_top
     - global route
     - -23.2
     - -0.40
     - -0.5
     - 0
     - 
     - 
   * - closure, final
     - 02cb8fd
     - fme_top
     - GDS
     - -8.6
     - -0.03
     - -12.3
     - 0
     - 0
     - 
   * - closure, final
     - 02cb8fd
     - fme_refine
     - GDS, after ECO
     - +27.0
     - 0
     - +6.0
     - 0
     - 0
     - 
   * - release 1.0, tree
     - 458c1a5
     - fme_top
     - clock tree
     - +16.4
     - 0
     - -37.4
     - 
     - 
     - 
   * - release 1.0, global route
     - 458c1a5
     - fme_top
     - global route
     - -23.3
     - -0.09
     - -3.8
     - 0
     - 
     - 
   * - release 1.0, final
     - 458c1a5
     - fme_top
     - GDS
     - -17.8
     - -0.09
     - -17.2
     - 0
     - 0
     - 8,102 / 125,377 (L)
   * - release 1.0, final
     - 458c1a5
     - fme_refine
     - GDS, after ECO
     - +27.0
     - 0
     - +6.0
     - 0
     - 0
     - 10,033 / 20,354
   * - top ECO, E1
     - uncommitted
     - fme_top
     - GDS, after ECO
     - +0.4
     - 0
     - -3.4
     - 
     - 0
     - 
   * - top ECO, E2
     - 4c26fd4
     - fme_top
     - GDS, after ECO
     - +0.6
     - 0
     - -3.4
     - 
     - 0
     - 
   * - top ECO, E3
     - 85cda68
     - fme_top
     - GDS, after ECO
     - +0.6
     - 0
     - -3.4
     - 
     - 0
     - 8,148 / 125,377 (L)
   * - port budgets, attempt 2
     - uncommitted (1051e92)
     - fme_top
     - GDS, after ECO
     - +0.6
     - 0
     - -3.0
     - 
     - 0
     - 
   * - port budgets, attempt 3
     - uncommitted (1051e92)
     - fme_refine
     - sign-off
     - -10.6
     - -0.011
     - +6.0
     - 
     - 
     - 10,047 / 20,354
   * - release 1.2, ECO
     - cb07ec9
     - fme_top
     - ECO, route stopped
     - -14.8
     - -0.041
     - -9.5
     - 
     - 1,136
     - 
   * - release 1.3
     - ea4246a
     - fme_top
     - sign-off
     - +3.0
     - 0
     - +6.0
     - 
     - 0
     - 7,980 / 188,310
   * - release 1.4
     - ccc9684
     - fme_top
     - sign-off
     - +6.7
     - 0
     - +6.8
     - 
     - 0
     - 7,948 / 188,305
   * - release 1.6
     - d869b8f
     - fme_top
     - sign-off
     - +8.1
     - 0
     - -2.2
     - 
     - 0
     - 8,279 / 188,305
   * - release 1.7 (T3)
     - 201394b
     - fme_top
     - sign-off
     - +2.1
     - 0
     - +9.0
     - 
     - 0
     - 8,331 / 188,305
   * - release 1.8 (U1)
     - cd2cc33
     - fme_top
     - sign-off
     - +7.5
     - 0
     - +2.2
     - 
     - 0
     - 8,328 / 188,305

Overflow and DRC are empty until the first routing. Hold of the top is not reported
before its clock tree. The partition's final row is OpenROAD's, with SS and FF in one
session; sign-off reads setup -8.9 ps and hold +2.5 ps there. The top's rows count its
own registers, with the partitions by their views. The records are ``first_synthesis.rst`` (cell counts and the
sizing parameter), ``trial_placement.rst`` (both levels placed), ``mutants.rst`` and
``first_full_pass.rst`` (clock trees, routing, ECO and sign-off of both levels),
``closure.rst``, ``refine_closure.rst``, ``rtl_closure.rst``, ``top_grid.rst`` and
``gate_level_workload.rst`` (the closure pass), and ``release_1.0.rst`` (release 1.0,
built whole from a clean checkout), and ``top_eco.rst`` (the top's ECO stage on the
release 1.0 route), and ``port_budgets_attempts.rst`` (three attempts at the port
budgets, none in the chain), and ``release_1.1.rst`` (the clean-checkout run of 1051e92,
resumed at 3fa150d), and ``release_1.2.rst`` (the run of cb07ec9 with the middle
partition's scan ports moved, whose top ECO route ended with violations; its row gives
the ECO's figures on extracted parasitics before its changes, and the violations left), and ``release_1.3.rst`` (the run of ea4246a from an empty ``build/``, with SIGNOFF
PASS at both levels; its row gives the top's sign-off figures), and ``release_1.4.rst`` (one
``make signoff`` in a fresh clone of ccc9684, with SIGNOFF PASS at both levels; its row
gives the top's sign-off figures), and ``top_placement_repeat.rst`` (where the top's
placement parts between runs at a fixed thread count, the fix and two equal top runs), and
``port_budgets_restated.rst`` (the restated partition budgets and their trials, with
the cause of the return buses' hold buffers), and ``release_1.5.rst`` (one ``make
signoff`` in a fresh clone of 9ff5700 on the restated budgets, with the partition signed
off, the top not, and two equal top runs), and ``release_1.6.rst`` (the top with the
ten-entry start-vector buffer, under the specification's cell limits), and
``release_1.7.rst`` (the partitions' clock fed from the register tree's root chain and
balanced at SS and FF, which mends release 1.6's hold misses), and ``release_1.8.rst``
(the partition feeds built before the gated-branch balance and a far register leaf
driven higher up its branch, which mends release 1.7's port skew). The closure rows give the top's hold at the worse of SS and FF.
The top ECO rows are the flow's own final reports, whose hold at FF counts the input
budgets from a mean clock arrival taken before the parasitics are read: sign-off
found no hold miss on E1 (+2.0 ps at FF) and E2.

Releases
========

Every release is built whole by ``make signoff`` and judged by the sign-off command at
both levels. The releases, the top's ECO run on release 1.0's route and the first
build on the restated port budgets are given in the following table, with flat setup
and hold worst slack in ps.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - How it was run
     - ``fme_refine``
     - ``fme_top``
     - Flat timing
     - Record
   * - 1.0
     - 458c1a5
     - fresh clone, one ``make signoff``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF FAIL: setup -17.8 ps (SS), hold -17.2 ps (FF), slew on 20 pins
     - FAIL, -17.8 / -17.2
     - ``release_1.0.rst``
   * - Top ECO
     - 85cda68
     - the top's ECO stage on release 1.0's route, whose earlier stages did not change
     - release 1.0's
     - SIGNOFF PASS, 29 checks: setup +0.6 ps, hold +1.9 ps, IR drop 1.10%
     - PASS, +0.6 / +1.9
     - ``top_eco.rst``
   * - 1.1
     - 1051e92, resumed at 3fa150d
     - fresh clone; the ECO stopped on a router error, was mended and resumed
     - SIGNOFF PASS, 27 checks, the same layout
     - no verdict (run killed for lack of memory); placement differed by one flop's
       orientation
     - FAIL, -16.5 ps setup on a scan input into instance 3
     - ``release_1.1.rst``
   * - 1.2
     - cb07ec9
     - scan ports of ``u_refine_3`` moved beside its scan pins
     - SIGNOFF PASS, 28 checks
     - no result: the ECO route retry ended with 1,136 violations
     - not run
     - ``release_1.2.rst``
   * - 1.3
     - ea4246a
     - empty ``build/``, steps started one by one in the working checkout
     - SIGNOFF PASS, 28 checks, the same netlist
     - SIGNOFF PASS, 29 checks: setup +3.0 ps, hold +6.0 ps, IR drop 1.14%
     - PASS, +3.0 / +1.4
     - ``release_1.3.rst``
   * - 1.4
     - ccc9684
     - fresh clone, one ``make -k -j5 THREADS=8 signoff``, exit 0 after 5 h 11 min
     - SIGNOFF PASS, 27 checks (``lock`` not applicable), the same layout
     - SIGNOFF PASS, 28 checks (``lock`` not applicable): setup +6.7 ps, hold +6.8 ps,
       IR drop 1.13%
     - PASS, +6.7 / +6.0
     - ``release_1.4.rst``
   * - restated budgets
     - 7d5af47, resumed at 2bf02c2
     - fresh clone, ``make -k -j5 THREADS=8 signoff``; the partition's ECO crashed and
       was mended and resumed
     - SIGNOFF FAIL, 27 passed: slew 320.6 ps on 2 pins (mended in 744b022)
     - SIGNOFF FAIL, 27 passed: clock slew 93.5 ps at TT on one register, and
       ``levels``; setup +5.9 ps, hold +3.5 ps in the flow's final report
     - FAIL, hold -19.0 ps (FF) and -25.4 ps (SS) at the partitions' outputs, from
       views that put them late (fixed in aaa4329)
     - ``port_budgets_restated.rst``
   * - 1.5
     - 9ff5700
     - fresh clone, one ``make -k -j5 THREADS=8 signoff``, stopped once by the
       out-of-memory killer and started again in the same clone
     - SIGNOFF PASS, 28 checks: setup +22.1 ps, hold +6.1 ps
     - SIGNOFF FAIL, 27 passed: 7 partition inputs over their FF slew limits (up to
       4.5 ps), port skew 50.9 ps against 50; setup +11.0 ps, hold +4.9 ps, IR drop
       1.12%; a second top run gave equal databases
     - PASS, +11.0 / +6.2
     - ``release_1.5.rst``
   * - 1.6
     - d869b8f
     - clone of d869b8f; the partition's stages and the top's up to placement taken
       over by content stamps from a build of 259d121 and 7c6c67e with the same inputs
     - SIGNOFF OPEN, 27 passed, ``size`` open (62,621 cells against 26,000): setup
       +22.1 ps, hold +6.1 ps
     - SIGNOFF FAIL, 24 passed: hold -2.2 ps in ``shift`` at FF, three stale pending
       rows, ``size`` and ``levels`` open; setup +8.1 ps, port skew 39.5 ps, IR drop 1.10%
     - FAIL, setup +8.1 ps, hold -8.6 ps (FF) at the inputs of ``u_refine_3``
     - ``release_1.6.rst``
   * - 1.7
     - 201394b
     - working checkout's build; the top from its tree stage (T1, 0f3f7ab), its ECO
       again on T1's route (T3, 201394b), then the top's sign-off run, flat timing,
       checks, scan, budgets, gate-level workload and hand-off
     - SIGNOFF OPEN, 27 passed, ``size`` open: setup +22.1 ps, hold +6.1 ps (run at
       0f3f7ab)
     - SIGNOFF FAIL, 25 passed: port skew 52.9 ps against 50, a stale pending row,
       ``size`` and ``levels`` open; setup +2.1 ps, hold +9.0 ps, IR drop 1.10%
     - PASS, setup +4.0 ps, hold +6.2 ps (FF)
     - ``release_1.7.rst``
   * - 1.8
     - cd2cc33
     - working checkout's build; the top from its tree stage (U1), then the top's
       sign-off run (bce889c), flat timing, checks, scan, budgets, gate-level workload
       and hand-off
     - SIGNOFF OPEN, 27 passed, ``size`` open (release 1.7's run, the partition
       unchanged)
     - SIGNOFF OPEN, 27 passed: ``size`` and ``levels`` open; setup +7.5 ps, hold
       +2.2 ps, port skew 49.0 ps, IR drop 1.10%
     - PASS, setup +7.5 ps, hold +2.2 ps (FF)
     - ``release_1.8.rst``

Release 1.3 was the first run of the whole chain from an empty ``build/`` to give
SIGNOFF PASS at the top, and release 1.4 the first in which one ``make signoff`` from a
clean checkout gives SIGNOFF PASS at both levels with flat timing, the own checks and
the scan simulations passing. Release 1.5, the first on the restated
port budgets, signs off the partition but not the top. From release 1.6 on, the locked
limits carry the specification's cell counts, which both levels miss, so neither level
can be signed off. The port budgets missed at 56
margins in release 1.0, at 54 on the top ECO's result and in releases 1.3 and 1.4, and
at 1 in release 1.5, at 5 in release 1.6 and at 1 in releases 1.7 and 1.8, and they stand in ``signoff/pending``. Three attempts to close them are recorded in
``port_budgets_attempts.rst``.

Figures of earlier runs
=======================

The integration notes and the instance bus plan give the figures of the latest
release. The figures of earlier runs that they used to quote beside it, and that no
other record holds, are kept here.

The clock figures of release 1.0 (top at 458c1a5) are given in the following table.
The insertion means are those of the top's sign-off timing in ``func`` (9,866 sinks of
``clk``, 184 of ``clk_axi``). The balance columns are the clock-tree stage's buffers in
front of each partition's clock pin, the change at global route and the pin's arrival
at SS on placement parasitics. The extracted arrivals, the skew and the register means
come from the flat skew check of ``make checks``.

==================================== =============================================
Figure                               Release 1.0
==================================== =============================================
Top insertion, ``clk`` (SS/TT/FF)    679.2 / 499.3 / 398.4 ps
Top insertion, ``clk_axi``           662.9 / 484.4 / 384.3 ps
Buffers at CTS, instances 0 to 3     3, 4, 3, 4
Change at global route               0, -1, +1, -1
Clock pin at SS, placement           350.3, 360.4, 343.8, 355.0 ps
Clock pin at SS and FF, extracted    322.1 / 189.7, 330.7 / 207.6, 348.6 / 208.9,
                                     323.4 / 194.7 ps
Ports from their stations' mean      8.6, 12.2, 10.5, 3.4 ps after the second route
Partition register means at SS       660.2, 674.6, 686.5, 661.2 ps against 687.7 ps
                                     at the top's registers
Worst VDD node of the top            ``clkbuf_leaf_51_clk_regs`` at (175.1, 309.2)
==================================== =============================================

The boundary skew at SS was 70 to 131 ps in the first full pass, 48.4 to 70.9 ps at
the closure run and 21.5 to 41.8 ps in release 1.0. The closure run's top sign-off
(02cb8fd) had its port registers within 38.1 ps of their mean and a clock slew of
93.4 ps on 2 register pins.

The instance buses compare as follows. The bus tables of release 1.0 are kept in
``bus_plan_release.txt``, those on the top ECO's result in ``bus_plan_eco.txt``, and
those of release 1.3 in ``bus_plan_release_1.3.txt``.

* First full pass (top at 76806a4). The last forward segment of ``u_refine_2`` missed
  setup by 158.8 ps, the two buses of ``u_refine_2`` ran over ``u_refine_3`` for
  1,122 um, the return buses needed 2,665 hold buffers and the forward buses 9, the
  buses carried 222,772 um of wire forward and 61,746 um back, the skew at the
  partitions' pins at SS was -23.9 to -76.4 ps forward and +63.4 to +116.9 ps on the
  return buses, and a station's valid flops stood up to 166 um from its data flops.
* Closure run (top at 02cb8fd). Hold missed on the last forward segment of
  ``u_refine_1`` and on the return-to-decision segments of ``u_refine_1`` and
  ``u_refine_3``. The skew at the pins at SS was +10.7 to +51.8 ps forward and -7.0 to
  -50.2 ps back. The near-to-far segments carried about one repeater a bit, and the
  hub-to-near segments 135, 135, 88 and 33 repeaters.
* Release 1.0. Every segment met setup (worst 112.7 ps, hub to near of ``u_refine_2``).
  Hold missed at FF from the partition into the return station of ``u_refine_0``,
  ``u_refine_1`` and ``u_refine_3`` (-16.0, -6.6 and -11.5 ps, and -9.2, -14.7 and
  -7.2 ps at SS in the flat summary), with skew of -11.8 to +4.2 ps on those paths and
  only 7 hold buffers on them. The return buses held 1,306 hold buffers and the
  forward buses one, the buses carried 182,130 um forward and 34,094 um back, and the
  ports stood within 12.2 ps of their stations' mean after the second route.
* Top ECO (85cda68). On its result every bus segment met setup and hold, the
  partition-to-return segments keeping 10.3, 13.9 and 9.9 ps at FF at ``u_refine_0``,
  ``u_refine_1`` and ``u_refine_3``.
