===============================
Gate-level testbench workload
===============================

The top-level testbench's workload run (``+test=workload``, case ``workload``, three
CTUs and 60 CUs) was run on the final netlists of both levels by
``make glsim-workload``. The top's netlist holds the four partition instances as black
boxes, and each is filled by the partition's final netlist. The SRAMs are the
project's models in ``sim/macros``, and ``scan_en`` and ``scan_in`` are held at 0 by the
testbench. The same script then builds the same testbench on the RTL of the checkout,
with the same simulator options and start state, and compares the five figures.

1 Simulator and cell models
===========================

The run is a zero-delay simulation in Verilator 5.046. Verilator was chosen because it
already builds this testbench for the RTL and because the netlists run the workload in
under a minute once built. Icarus was not run on the netlists.

The cell models are read from the kit's Verilog under ``$FLOW_HOME/platforms/asap7``
at run time and written into the build folder, with each module renamed for the
threshold voltage that the netlist uses (the kit ships the RVT models only). The 84
cells of the two netlists take their models as given in the following table.

=============================== ===== ===============================================
Source                          Cells Cells of the netlists
=============================== ===== ===============================================
Kit, AO, OA, SIMPLE and INVBUF  80    every combinational cell, tie cells included
Kit, SEQ                        1     ``ICGx1`` (latch UDP)
Platform ``dff.v``              2     ``DFFHQNx1`` and ``DFFHQNx3`` (reset synchronizers)
``scripts/glsim/scan_flops.v``  1     ``SDFHx1``
=============================== ===== ===============================================

The kit's library models build their flip-flops on a sequential UDP, which Verilator
updates at once instead of in the nonblocking region. On a zero-delay clock tree a
flop on a deeper branch then takes its driver's new value. In a probe of four flops on
clock branches of different depth, one of them behind the kit's clock gate, the kit's
``SDFHx1`` was wrong in 58 of 200 random cycles. The project's model (``QN`` takes the
inverse of ``SI`` or ``D`` on the rising edge) was never wrong, with the kit's own
clock gate model in the same probe. The script stops when a netlist uses any other
flop built on such a UDP.

2 Results
=========

The target was run twice, because a new partition netlist was written during the
first run. The runs and their netlists are given in the following table. The top's
netlist and the first partition netlist were written before any RTL commit after
aa660fc. Each RTL run used the checkout's RTL, which adds the five closure changes up
to 3ec8532.

===== ========== =================================== ================= ================
Run   Checkout   Netlist                             Written           SHA-256 (start)
===== ========== =================================== ================= ================
1     fb528fc    ``build/fme_top/9_final.v``         2026-12-21 02:32  2e536908fb2737a6
1     fb528fc    ``build/fme_refine/9_final.v``      2026-12-21 00:07  3f5e6b231ae45f95
2     100b0c8    ``build/fme_top/9_final.v``         2026-12-21 02:32  2e536908fb2737a6
2     100b0c8    ``build/fme_refine/9_final.v``      2026-12-21 07:55  3b9ac78d422adec2
===== ========== =================================== ================= ================

The testbench's own checks passed on the netlists in both runs (``BENCH PASS``, no
error line), and both runs gave the same figures and memory call counts. The figures
are given in the following table, in ``clk`` cycles, with the specification's upper
limits as goals.

=============================== ======= ======= =======
Figure                          RTL     Gate    Goal
=============================== ======= ======= =======
cu32_cycles                     1,222   1,222   1,900
ctu_cycles                      10,076  10,076  16,000
pixel_latency_cycles            5       5       5
pixel_latency_spread_cycles     0       0       0
result_latency_cycles           5       5       6
Cycles of the run               30,917  30,917
=============================== ======= ======= =======

The script's summary ends as follows::

    rtl bench    PASS
    gate bench   PASS
    verdict      PASS
    glsim: GLSIM PASS

The gate and RTL runs start from random flop and memory contents
(``+verilator+rand+reset+2``, seed 1). The netlists made 10 register-file writes, 40
register-file reads and one RAM write more than the RTL of the sign-off command's bench
run, which starts from zeros. On the netlists of run 1, a copy of the SRAM models that
printed each call showed all of the extra calls on the first five ``clk`` edges, before
the core reset reaches the partitions, and the counts after them equal the RTL's
(42,240, 480,532 and 3,192). The netlists of run 1 also passed from all-zero flops and
from seed 7, with the same five figures.

3 Run time
==========

A short case was run first on the netlists of run 1 to estimate the workload. The run
times are given in the following table, on 3 threads for the build and one for the
simulation, while other flows ran on the machine.

=============================== ========== ========= ==================
Step                            Cycles     Time      Peak memory
=============================== ========== ========= ==================
Build of the gate-level bench              923-972 s 3.4 GB (Verilator)
Short case (``bottom_row``)     12,869     18.1 s
Workload, estimated from it     30,917     44 s
Workload, measured              30,917     43-52 s
RTL build and workload          30,917     89-92 s
``make glsim-workload``                    18-19 min
=============================== ========== ========= ==================

4 What was not run
==================

Only the workload and ``bottom_row`` runs were made on the netlists. The other eight
runs of the testbench (the resets, the register port, stalls, jitter, shapes, merge
rate and start vectors) were not. The simulation has no delays, so it says nothing
about timing, and Verilator has two states, so an unknown value cannot show. Scan was
held off throughout, and the scan path of each flop was only the inactive leg of its
multiplexer. The sign-off command's gate-level check was not run. The top's netlist of
both runs predates the closure changes of the top's RTL, so the run must be repeated
once the top's new final netlist is written.

The run was repeated on the closure netlists (top at 02cb8fd with the RTL of 3ec8532,
partition after its ECO), with the RTL bench of the same checkout beside it::

    rtl bench    PASS
    gate bench   PASS
    verdict      PASS
    glsim: GLSIM PASS

Both gave 1,222, 10,076, 5, 0 and 5 cycles, and the gate run took 46.8 s.

5 Releases 1.6 to 1.8
=====================

``make glsim-workload`` was run on the final netlists of release 1.6 (in that
release's clone, after its record was written, 6 threads), of release 1.7 (run T3
of record "Release 1.7", 4 threads, beside the top's sign-off run) and of release 1.8
(run G1 of record "Release 1.8", commit cd2cc33, 4 threads, beside the top's sign-off
run and flat timing). Every run started from random flop and memory contents (seed 1),
and the RTL bench of the same checkout ran beside each.

=========== ===================== ===================== ======= ======= =============
Release     Top netlist (sha256)  Partition (sha256)    Build   Run     Verdict
=========== ===================== ===================== ======= ======= =============
1.6         2fe21c16f1c7          824581ff3c7c          1,818 s 146.2 s GLSIM PASS
1.7         a4e6952c74c7          824581ff3c7c          2,257 s 141.9 s GLSIM PASS
1.8         3e13e72bf792          824581ff3c7c          2,221 s 127.1 s GLSIM PASS
=========== ===================== ===================== ======= ======= =============

All three gave 1,222, 10,076, 5, 0 and 5 cycles on the netlists, equal to the RTL,
over 30,917 cycles. The memory calls after the first reset equal the RTL's (42,240,
480,532 and 3,192), as in section 2. The limits of section 4 hold for these runs too.
