The targets of the specification and the measured figures are given in the following
table. Bench, coverage and mutant figures come from the sign-off command's function
checks. Release 1.0 is the whole run of ``make signoff`` from a clean checkout of commit
458c1a5 (record "Release 1.0"), with both levels' sign-off runs recorded in
``runs/signoff.csv``. "Top ECO (85cda68)" is the top's ECO stage run on the release's
route, and the runs on its result (record "Top ECO"). Release 1.3 is the run of the
whole chain at commit ea4246a from an empty ``build/`` (record "Release 1.3"). Release
1.4 is one ``make signoff`` in a fresh clone of commit ccc9684 (record "Release 1.4"),
whose sign-off runs of both levels are the ones now recorded in ``runs/signoff.csv``. Every timing, power and IR figure rests on the SRAMs'
typical-only views, so it is an estimate.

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
     - ``make glsim-workload``, release 1.4 (ccc9684) netlists of both levels
   * - ``fme_refine`` cells
     - 66,000, ceiling 132,000
     - 65,691
     - partition sign-off, size
   * - ``fme_top`` own cells
     - 30,000, ceiling 60,000
     - 32,025 synthesized, 30,026 logic
     - top sign-off, size, release 1.0
   * - ``fme_refine`` sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks (lock N/A in a clone without the locked copy)
     - partition sign-off, release 1.0
   * - ``fme_refine`` setup and hold slack, routed
     - 0 ps or more
     - +27.0 ps, +6.0 ps
     - partition sign-off, release 1.0
   * - ``fme_refine`` static IR drop
     - at most 0.75%
     - 0.55%
     - partition sign-off, release 1.0
   * - ``fme_refine`` power, workload
     - none given
     - 65.6 mW
     - partition sign-off, release 1.0, TT
   * - ``fme_refine`` die area
     - at most 21,610 um2
     - 21,605.5 um2
     - partition sign-off, release 1.0
   * - ``fme_top`` sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks (lock N/A in a clone; release 1.3: 29 checks; release 1.0:
       SIGNOFF FAIL on slack and slew)
     - top sign-off, release 1.4 (ccc9684); before it release 1.3 (ea4246a)
   * - ``fme_top`` maximum slew, routed
     - at most 320 ps
     - no pin over the limit, worst 271.8 ps (release 1.0: 461.8 ps on 20 pins)
     - top sign-off, release 1.4 (ccc9684), all corners
   * - ``fme_top`` setup slack, routed
     - 0 ps or more
     - +6.7 ps (release 1.3: +3.0 ps; release 1.0: -17.8 ps)
     - top sign-off, release 1.4 (ccc9684), func at SS
   * - ``fme_top`` hold slack, routed
     - 0 ps or more
     - +6.8 ps (release 1.3: +6.0 ps; release 1.0: -17.2 ps)
     - top sign-off, release 1.4 (ccc9684)
   * - ``fme_top`` static IR drop
     - at most 2.25%
     - 1.13% at 297.5 mW
     - top sign-off, release 1.4 (ccc9684), with the partitions' power
   * - ``fme_top`` clock slew at TT
     - at most 60 ps
     - 54.6 ps
     - top sign-off, release 1.4 (ccc9684)
   * - Flat setup and hold, all contexts, both modes
     - 0 ps or more
     - FLAT TIMING PASS: setup +6.7 ps (SS), hold +6.0 ps (FF); release 1.3 read +3.0 ps
       and +1.4 ps, release 1.1 -16.5 ps, release 1.0 -17.8 ps and -17.2 ps
     - ``make flat-timing``, release 1.4 (ccc9684)
   * - Clock skew across levels, boundary registers
     - at most 60 ps
     - 23.7 to 36.4 ps
     - ``make check-clock-skew``, release 1.4 (ccc9684), SS
   * - ``fme_refine`` utilization
     - 52% at floorplan
     - 51.8% at floorplan, 58.0% routed
     - ``make checks``, release 1.0
   * - ``fme_top`` notch share
     - about a third
     - 34.7%
     - trial netlist
   * - Channels between partitions
     - at most 12 um
     - 10.8 um
     - ``make check-channels``, release 1.0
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
