The targets of the specification and the measured figures are given in the following
table. Bench figures come from ``signoff run signoff/fme_top.toml --only bench`` at
commit c692fa1 (workload run). Layout figures come from ``make top-place`` at the same
commit (the trial netlist), and the top's slack from the run after its scan pins moved.
They are at SS with estimated parasitics and ideal clocks, and rest on typical-only SRAM
views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Run
   * - 32x32 CU, four shapes (cycles)
     - at most 1,900
     - 1,222
     - bench, workload
   * - 64x64 CTU (cycles)
     - at most 16,000
     - 10,076
     - bench, workload
   * - Pixel beat to SRAM write (cycles)
     - at most 5
     - 5
     - bench, workload
   * - Pixel latency spread (cycles)
     - 0
     - 0
     - bench, workload
   * - Last result to port (cycles)
     - at most 6
     - 5
     - bench, workload
   * - ``fme_refine`` cells
     - 26,000, ceiling 52,000
     - 65,697
     - ``make refine-synth``
   * - ``fme_top`` own cells
     - 15,000, ceiling 30,000
     - 30,040
     - ``make top-synth``
   * - ``fme_refine`` setup slack, placed
     - 0 ps or more
     - +37.5 ps
     - trial netlist
   * - ``fme_top`` setup slack, placed
     - 0 ps or more
     - -2.2 ps
     - ``make top-place`` at 726bf59
   * - ``fme_refine`` utilization at floorplan
     - 52%
     - 51.8% (147.1 x 146.9 um)
     - trial netlist
   * - ``fme_top`` notch share
     - about a third
     - 34.7%
     - trial netlist
   * - Channels between partitions
     - at most 12 um
     - 10.8 um
     - trial netlist
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 27 of 30, 17 of 20
     - ``--only mutants``, top
   * - Mutants caught in the partition's draw
     - 26 of 30, 14 of 20
     - 30 of 30, 19 of 20
     - ``--only mutants``, partition, at 8cbaa0c
   * - Coverage, lines and branches
     - 90%, 90%
     - 99.5%, 98.9%
     - ``--only coverage``, top, at 8cbaa0c
