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
placement parts between runs at a fixed thread count). The closure rows give the top's hold at the worse of SS and FF.
The top ECO rows are the flow's own final reports, whose hold at FF counts the input
budgets from a mean clock arrival taken before the parasitics are read: sign-off
found no hold miss on E1 (+2.0 ps at FF) and E2.
