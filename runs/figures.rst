The targets of the specification and the measured figures are given in the following
table. Bench, coverage and mutant figures come from the sign-off command's function
checks. The closure run is the partition's whole sign-off run with ``--record`` on its
closure database (flow at ce27c78) and the top's on its closure database (flow at
02cb8fd, RTL at 3ec8532), both with extracted parasitics and built trees; their figures
are in ``runs/signoff.csv`` and ``runs/closure.rst``. Every timing figure rests on the
SRAMs' typical-only views, so it is an estimate.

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
   * - Same five figures on the gate-level netlists
     - equal to RTL
     - equal (1,222 / 10,076 / 5 / 0 / 5)
     - ``make glsim-workload``, closure netlists of both levels
   * - ``fme_refine`` cells
     - 66,000, ceiling 132,000
     - 65,691
     - partition sign-off, size
   * - ``fme_top`` own cells
     - 30,000, ceiling 60,000
     - 32,025 synthesized, 30,026 logic
     - top sign-off, size, closure run
   * - ``fme_refine`` sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
     - partition sign-off, closure run
   * - ``fme_refine`` setup and hold slack, routed
     - 0 ps or more
     - +27.0 ps, +6.0 ps
     - partition sign-off, closure run
   * - ``fme_refine`` static IR drop
     - at most 0.75%
     - 0.55%
     - partition sign-off, closure run
   * - ``fme_refine`` power, workload
     - none given
     - 65.6 mW
     - partition sign-off, closure run, TT
   * - ``fme_refine`` die area
     - at most 21,610 um2
     - 21,605.5 um2
     - partition sign-off, closure run
   * - ``fme_top`` setup slack, routed
     - 0 ps or more
     - -13.6 ps (27 endpoints)
     - top sign-off, closure run, func at SS
   * - ``fme_top`` hold slack, routed
     - 0 ps or more
     - -9.4 ps at FF, -18.6 ps in shift
     - top sign-off, closure run
   * - ``fme_top`` static IR drop
     - at most 2.25%
     - 2.45% (VDD), VSS within
     - top sign-off, closure run, ``--only power,ir`` with the partitions' power
   * - ``fme_top`` clock slew at TT
     - at most 60 ps
     - 93.4 ps on 2 pins
     - top sign-off, closure run
   * - Flat setup and hold, all contexts, both modes
     - 0 ps or more
     - setup -25.2 ps (into instance 2), hold -16.1 ps (top, shift)
     - ``make flat-timing``, closure run
   * - Clock skew across levels, boundary registers
     - at most 60 ps
     - 28.4 to 70.9 ps
     - ``make check-clock-skew``, closure run, SS
   * - ``fme_refine`` utilization
     - 52% at floorplan
     - 51.8% at floorplan, 58.0% routed
     - ``make checks``, closure run
   * - ``fme_top`` notch share
     - about a third
     - 34.7%
     - trial netlist
   * - Channels between partitions
     - at most 12 um
     - 10.8 um
     - ``make check-channels``, closure run
   * - Mutants caught, all and control (top)
     - 26 of 30, 14 of 20
     - 28 of 30 (one set aside), 17 of 20
     - ``--only mutants``, top, at 3ec8532
   * - Mutants caught in the partition's draw
     - 26 of 30, 14 of 20
     - 30 of 30, 19 of 20
     - ``--only mutants``, partition, at 8cbaa0c
   * - Coverage, lines and branches, top
     - 90%, 90%
     - 99.5%, 98.9%
     - ``--only coverage``, top, at aa660fc
   * - Coverage, lines and branches, partition
     - 90%, 90%
     - 100%, 99.6%
     - ``--only coverage``, partition, at aa660fc
