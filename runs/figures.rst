The targets of the specification and the figures of release 1.4 are given in the
following table. Release 1.4 is one ``make -k -j5 THREADS=8 signoff`` in a fresh clone
of commit ccc9684, followed in the same clone by ``make bus-plan port-budgets
glsim-workload`` and ``make handoff`` (record "Release 1.4", ``runs/release_1.4.rst``).
Its sign-off runs of both levels are the ones recorded in ``runs/signoff.csv``. The Run
column names the step of release 1.4 that gave each figure. Every timing, power and IR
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
     - 66,000, ceiling 132,000
     - 65,691 synthesized
     - partition sign-off, size
   * - ``fme_top`` own cells
     - 30,000, ceiling 60,000
     - 32,025 synthesized, 30,026 logic
     - top sign-off, size
   * - ``fme_refine`` sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks passed (``lock`` not applicable in a clone)
     - partition sign-off
   * - ``fme_refine`` setup and hold slack, routed
     - 0 ps or more
     - +27.0 ps (SS), +6.0 ps (FF)
     - partition sign-off, slack
   * - ``fme_refine`` static IR drop
     - at most 0.75%
     - 0.55% (VSS)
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
     - SIGNOFF PASS, 28 checks passed (``lock`` not applicable in a clone)
     - top sign-off
   * - ``fme_top`` maximum slew, routed
     - at most 320 ps
     - no pin over the limit, worst 271.8 ps
     - top sign-off, electrical, all corners
   * - ``fme_top`` setup slack, routed
     - 0 ps or more
     - +6.7 ps
     - top sign-off, slack, ``func`` at SS
   * - ``fme_top`` hold slack, routed
     - 0 ps or more
     - +6.8 ps
     - top sign-off, slack, ``func`` at FF
   * - ``fme_top`` static IR drop
     - at most 2.25%
     - 1.13% (VDD) at 297.5 mW
     - top sign-off, ir, with the partitions' power
   * - ``fme_top`` clock slew at TT
     - at most 60 ps
     - 54.6 ps
     - top sign-off, clocks
   * - Flat setup and hold, all contexts, both modes
     - 0 ps or more
     - FLAT TIMING PASS, setup +6.7 ps (SS), hold +6.0 ps (FF)
     - ``make flat-timing``, by context in the table below
   * - Clock skew across levels, boundary registers
     - at most 60 ps
     - 23.7 to 36.4 ps
     - ``make check-clock-skew``, SS
   * - Partition port budgets
     - no margin below zero
     - PORT BUDGETS FAIL, 54 margins below zero (open item)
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

The worst flat setup and hold slack of each instance in release 1.4 is given in the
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
     - +32.1 / +25.8
     - +292.9 / +6.1
     - +4,656.1 / +25.8
     - +4,795.6 / +6.1
   * - ``u_refine_1``
     - +32.1 / +21.4
     - +267.3 / +6.0
     - +4,590.9 / +21.4
     - +4,770.1 / +6.0
   * - ``u_refine_2``
     - +19.1 / +25.8
     - +207.3 / +6.1
     - +4,518.6 / +25.8
     - +4,710.0 / +6.1
   * - ``u_refine_3``
     - +32.1 / +24.4
     - +261.6 / +6.1
     - +4,597.1 / +24.4
     - +4,764.3 / +6.1
   * - top's own logic
     - +6.7 / +26.1
     - +192.7 / +6.8
     - +443.5 / +26.1
     - +472.6 / +6.8

The least setup slack of a partition lies on a scan input (``scan_in[10]`` into
``u_refine_2``, +19.1 ps at SS), and the least hold slack lies inside the partitions at
FF. The worst setup of the whole block is the top's own, inside ``u_cost_rank``.
