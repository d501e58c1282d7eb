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

Overflow and DRC are empty until the first routing. Hold of the top is not reported
before its clock tree. The records are ``first_synthesis.rst`` (cell counts and the
sizing parameter), ``trial_placement.rst`` (both levels placed) and ``mutants.rst``.
