The targets of the specification and the figures of release 1.8 are given in the
following table (record "Release 1.8", ``runs/release_1.8.rst``). The partition's
figures come from its sign-off run of release 1.7 (commit 0f3f7ab), since the partition
did not change. The top's come from run U1 (commit cd2cc33) and its sign-off run at
commit bce889c, with ``make flat-timing``, the own checks, ``make port-budgets`` and
``make glsim-workload``. Both sign-off runs are the ones recorded in
``runs/signoff.csv``. The Run column names the step that gave each figure. Every
timing, power and IR figure rests on the SRAMs' typical-only views, so it is an
estimate.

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
     - equal: 1,222, 10,076, 5, 0 and 5 (GLSIM PASS)
     - ``make glsim-workload`` on the final netlists of both levels
   * - ``fme_refine`` cells
     - 26,000
     - 62,621, buffers and ties aside (65,691 synthesized), missed
     - partition sign-off, size
   * - ``fme_top`` own cells
     - 15,000
     - 31,040, buffers and ties aside (33,209 synthesized), missed
     - top sign-off, size
   * - Engine cells (four partitions and the top)
     - about 119,000
     - 281,524, buffers and ties aside (about 296,000 synthesized), missed
     - both sign-off runs, size
   * - ``fme_refine`` sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN, 27 checks passed, ``size`` open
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
     - SIGNOFF OPEN, 27 checks passed, open ``size`` and ``levels``
     - top sign-off
   * - ``fme_top`` maximum slew, routed
     - at most 320 ps
     - no pin over 320 ps, and no partition input over its views' limits
     - top sign-off, electrical, all corners
   * - ``fme_top`` setup slack, routed
     - 0 ps or more
     - +7.5 ps
     - top sign-off, slack, ``func`` at SS
   * - ``fme_top`` hold slack, routed
     - 0 ps or more
     - +2.2 ps (both modes)
     - top sign-off, slack, FF
   * - ``fme_top`` static IR drop
     - at most 2.25%
     - 1.10% at 298.67 mW
     - top sign-off, ir, with the partitions' power
   * - ``fme_top`` clock slew at TT
     - at most 60 ps
     - 40.5 ps
     - top sign-off, clocks
   * - ``fme_top`` port registers from their mean clock arrival
     - at most 50 ps
     - 49.0 ps at SS (``res_data[120]_reg``)
     - top sign-off, clocks
   * - Flat setup and hold, all contexts, both modes
     - 0 ps or more
     - FLAT TIMING PASS, setup +7.5 ps (SS), hold +2.2 ps (FF)
     - ``make flat-timing``, by context in the table below
   * - Clock skew across levels, boundary registers
     - at most 60 ps
     - 21.7 to 47.2 ps
     - ``make check-clock-skew``, SS
   * - Partition port budgets
     - no margin below zero
     - PORT BUDGETS FAIL, 1 margin below zero, -54.7 ps (``scan_in`` of ``u_refine_2``, open item)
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

The worst flat setup and hold slack of each instance in release 1.8 (run F1) is given in
the following table, in ps, as setup / hold. An instance's figure is the worst of its
three contexts: the paths into its pins, the paths out of its pins and the paths inside
it. The last row is the top's own context, whose paths start and end in the top. The
clock period is 1 ns in ``func`` and 10 ns in ``shift``. The worst paths of every
context are listed in ``runs/flat_worst_paths.txt``.

.. list-table::
   :header-rows: 1

   * - Context
     - ``func``, SS
     - ``func``, FF
     - ``shift``, SS
     - ``shift``, FF
   * - ``u_refine_0``
     - +32.2 / +21.1
     - +403.8 / +6.2
     - +4,667.8 / +22.1
     - +4,804.9 / +6.2
   * - ``u_refine_1``
     - +32.2 / +23.7
     - +353.2 / +6.2
     - +4,607.4 / +23.7
     - +4,754.3 / +6.2
   * - ``u_refine_2``
     - +32.2 / +23.7
     - +299.1 / +6.2
     - +4,505.1 / +23.7
     - +4,700.3 / +6.2
   * - ``u_refine_3``
     - +32.2 / +23.7
     - +376.6 / +6.2
     - +4,663.9 / +23.7
     - +4,777.7 / +6.2
   * - top's own logic
     - +7.5 / +14.7
     - +194.9 / +2.2
     - +446.1 / +14.7
     - +475.1 / +2.2

The least setup slack of every partition lies inside it (+32.2 ps at SS), and the worst
setup of the whole block is the top's own (+7.5 ps at SS). Inside every partition the
least hold at FF is +6.2 ps, as in the partition's own sign-off run, and the paths into
the partitions keep 15.0 ps or more at FF. The least hold of the whole block is the
top's own, +2.2 ps at FF.
