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
