The targets of the specification and the figures of release 1.5 are given in the
following table. Release 1.5 is one ``make -k -j5 THREADS=8 signoff`` in a fresh clone
of commit 9ff5700, followed in the same clone by ``make bus-plan port-budgets
glsim-workload`` and ``make handoff`` (record "Release 1.5", ``runs/release_1.5.rst``).
Its sign-off runs of both levels are the ones recorded in ``runs/signoff.csv``. The Run
column names the step of release 1.5 that gave each figure. Every timing, power and IR
figure rests on the SRAMs' typical-only views, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Run
   * - 32x32 CU, four shapes (cycles)
     - at most 1,900
     - 1,222
     - top sign-off, bench
   * - 64x64 CTU (cycles)
     - at most 16,000
     - 10,076
     - top sign-off, bench
   * - Pixel beat to SRAM write (cycles)
     - at most 5
     - 5
     - top sign-off, bench
   * - Pixel latency spread (cycles)
     - 0
     - 0
     - top sign-off, bench
   * - Last result to port (cycles)
     - at most 6
     - 5
     - top sign-off, bench
   * - Same five figures on the gate-level netlists
     - equal to RTL
     - equal (1,222 / 10,076 / 5 / 0 / 5)
     - ``make glsim-workload`` on the final netlists of both levels
   * - ``fme_refine`` cells
     - 26,000
     - 65,691 synthesized, missed
     - partition sign-off, size
   * - ``fme_top`` own cells
     - 15,000
     - 32,025 synthesized, 30,026 logic, missed
     - top sign-off, size
   * - Engine cells (four partitions and the top)
     - about 119,000
     - about 295,000 synthesized, missed
     - both sign-off runs, size
   * - ``fme_refine`` sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks passed
     - partition sign-off
   * - ``fme_refine`` setup and hold slack, routed
     - 0 ps or more
     - +22.1 ps (SS), +6.1 ps (FF)
     - partition sign-off, slack
   * - ``fme_refine`` static IR drop
     - at most 0.75%
     - 0.51% (VSS)
     - partition sign-off, ir
   * - ``fme_refine`` power, workload
     - none given
     - 65.6 mW
     - partition sign-off, power, TT
   * - ``fme_refine`` die area
     - at most 21,610 um2
     - 21,605.5 um2
     - partition sign-off, goals
   * - ``fme_top`` sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL, 27 checks passed, failed ``clocks`` and ``electrical`` (open items)
     - top sign-off
   * - ``fme_top`` maximum slew, routed
     - at most 320 ps
     - no pin over 320 ps; 7 partition inputs over their views' FF limits, worst 49.05 ps against 44.59 ps (open item)
     - top sign-off, electrical, all corners
   * - ``fme_top`` setup slack, routed
     - 0 ps or more
     - +11.0 ps
     - top sign-off, slack, ``func`` at SS
   * - ``fme_top`` hold slack, routed
     - 0 ps or more
     - +8.9 ps (``func``), +4.9 ps (``shift``)
     - top sign-off, slack, FF
   * - ``fme_top`` static IR drop
     - at most 2.25%
     - 1.12% (VSS) at 297.8 mW
     - top sign-off, ir, with the partitions' power
   * - ``fme_top`` clock slew at TT
     - at most 60 ps
     - 46.8 ps
     - top sign-off, clocks
   * - ``fme_top`` port registers from their mean clock arrival
     - at most 50 ps
     - 50.9 ps at SS, 2 of 990 registers over (open item)
     - top sign-off, clocks
   * - Flat setup and hold, all contexts, both modes
     - 0 ps or more
     - FLAT TIMING PASS, setup +11.0 ps (SS), hold +6.2 ps (FF)
     - ``make flat-timing``, by context in the table below
   * - Clock skew across levels, boundary registers
     - at most 60 ps
     - 19.2 to 42.6 ps
     - ``make check-clock-skew``, SS
   * - Partition port budgets
     - no margin below zero
     - PORT BUDGETS FAIL, 1 margin below zero, -57.7 ps (open item)
     - ``make port-budgets``
   * - ``fme_refine`` utilization
     - 52% at floorplan
     - 51.8% at floorplan, 58.0% routed
     - partition floorplan report, ``make check-utilization``
   * - ``fme_top`` notch share
     - about a third
     - 34.7%
     - top floorplan report
   * - Channels between partitions
     - at most 12 um
     - 10.8 um
     - ``make check-channels``
   * - Mutants caught, all and control (top)
     - 26 of 30, 14 of 20
     - 28 of 30 (one set aside), 17 of 20
     - top sign-off, mutants
   * - Mutants caught in the partition's draw
     - 26 of 30, 14 of 20
     - 30 of 30, 19 of 20
     - partition sign-off, mutants
   * - Coverage, lines and branches, top
     - 90%, 90%
     - 99.5%, 98.8%
     - top sign-off, coverage
   * - Coverage, lines and branches, partition
     - 90%, 90%
     - 100%, 99.2%
     - partition sign-off, coverage

The worst flat setup and hold slack of each instance in release 1.5 is given in the
following table, in ps, as setup / hold. An instance's figure is the worst of its three
contexts: the paths into its pins, the paths out of its pins and the paths inside it.
The last row is the top's own context, whose paths start and end in the top. The clock
period is 1 ns in ``func`` and 10 ns in ``shift``. The worst paths of every context are
listed in ``runs/flat_worst_paths.txt``.

.. list-table::
   :header-rows: 1

   * - Context
     - ``func``, SS
     - ``func``, FF
     - ``shift``, SS
     - ``shift``, FF
   * - ``u_refine_0``
     - +32.2 / +23.7
     - +383.1 / +6.2
     - +4,673.8 / +23.7
     - +4,784.8 / +6.2
   * - ``u_refine_1``
     - +32.2 / +23.7
     - +345.6 / +6.2
     - +4,606.7 / +23.7
     - +4,747.4 / +6.2
   * - ``u_refine_2``
     - +32.2 / +23.7
     - +300.3 / +6.2
     - +4,502.6 / +23.7
     - +4,702.1 / +6.2
   * - ``u_refine_3``
     - +32.2 / +23.7
     - +394.4 / +6.2
     - +4,669.6 / +23.7
     - +4,796.1 / +6.2
   * - top's own logic
     - +11.0 / +13.6
     - +192.7 / +8.9
     - +436.4 / +17.0
     - +470.7 / +6.7

The least setup slack of every partition lies inside it (+32.2 ps at SS), and so does
the least hold slack (+6.2 ps at FF). The worst setup of the whole block is the top's
own, inside ``u_cost_rank`` at SS, and the worst hold lies inside the partitions at FF.
