========================================
First synthesis and the sizing parameter
========================================

Run: ``make refine-synth`` and ``make top-synth`` on the first complete RTL (commit
2741fb3 for the partition, c86e5f5 for the testbench), and the same partition with
``PIXELS_PER_CYCLE`` set to 8 in a scratch copy. Synthesis maps to the SS LVT cells
with DFFHQNx1 flops and Kogge-Stone carry chains. The testbench figures come from
``signoff run signoff/fme_top.toml --only bench`` on each variant.

Cell counts
===========

The counts of the two levels are given in the following table. The partition's count
is per copy, and the engine holds four copies.

================================ ========= ========== ===================== ========
Level                            Cells     Flip-flops Plan and ceiling      Area
================================ ========= ========== ===================== ========
``fme_refine``, 16 pixels/cycle  65,867    7,733      26,000 and 52,000     8,606 um2
``fme_refine``, 8 pixels/cycle   37,003    4,714      26,000 and 52,000     6,514 um2
``fme_top`` own logic            29,137    9,398      15,000 and 30,000     4,617 um2
================================ ========= ========== ===================== ========

The partition's cells are mostly in its datapath. Block syntheses of earlier versions
gave about 22,000 cells for the vertical filter, 13,000 for the horizontal filter and
12,000 for the SATD tree. The kit's scan flop has only an inverted output, so most
flip-flops also cost an inverter. In the top, about 10,000 flip-flops are set by the
architecture: the bus stations (2,000), the job table (1,900), the transposer (1,000),
the ranking sums (800) and the result queues (800).

Choice of the sizing parameter
==============================

The throughput of both variants is given in the following table, from the testbench's
workload run.

=================== ============= ============= ========
Figure              16 pixels     8 pixels      Goal
=================== ============= ============= ========
``cu32_cycles``     1,222         2,041         1,900
``ctu_cycles``      10,076        17,369        16,000
=================== ============= ============= ========

Eight pixels per cycle comes nearer the planned 26,000 cells, but misses both
throughput goals, and the CTU figure is the 4Kp30 rate of the engine. The parameter
therefore stays at 16. A lane count of 12 was not tried, because the 16-pixel-wide PUs
would then need two passes, as at 8.

At 16 pixels per cycle the partition is 27% over the specification's ceiling of 52,000
cells, and the top's own logic is just under its ceiling of 30,000. Both lie within the
sign-off size bar of 1.5 times the ceiling. The partition's excess is listed as an open
item, and the engine as a whole has about 293,000 cells against the plan's 119,000.
