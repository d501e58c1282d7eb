=============================
Fanlight-FME design review
=============================

The plan was reviewed before design work began, from the requirements and the plan
alone. Each finding was worked through as a concrete failing case and the plan was
then fixed. A second round of cases followed once the interface was written. The
findings are given in the following table, with the test or run that covers each.
A cover named as a testbench run is a run of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - O1
     - Ranking picks start vector (-17, +6) for 2NxnU PU1, but nothing tells the
       integer search, so the PU1 window is cut around another vector and every SATD
       of that PU reads wrong pixels.
     - high
     - Start-vector link ``sv_`` with one beat per CU, sent once the quadrant is
       ranked. Windows are cut around the vectors it names.
     - The testbench's integer-search model cuts windows only from ``sv_`` in every
       run. Run ``pu_vectors`` has different start vectors for PU0 and PU1 of every
       shape.
   * - O2
     - Left neighbours of a CTU come from mode decision, which finishes them only
       after the last result of that CTU, so each CTU waits for mode decision and
       takes about 20,000 cycles.
     - high
     - ``nbr_`` carries only the CTU row above. Left candidates are the engine's own
       decisions for the left CTU.
     - Run ``workload`` (three CTUs in a row, ``ctu_cycles``), with neighbour beats
       that stand for the row above.
   * - O3
     - The next CTU's refill arrives after CU 1's windows while quadrant 0 still holds
       CUs 2 to 4. ``pix_ready`` falls, CU 2's windows never arrive, and the copy that
       would free the quadrant never happens.
     - high
     - ``pix_ready`` is withheld only for conditions that clear without further pixel
       beats, and the refill of a quadrant follows the last window beat of the last
       present CU of that quadrant (interface section 3.2).
     - Every testbench run sends beats as early as the order allows. Run ``jitter``
       adds random gaps.
   * - O4
     - A merge candidate (95, -33) from a (0, 0) predictor is charged 28 bins of
       vector difference instead of at most 5, so it loses to worse AMVP positions.
     - medium
     - Merge candidates cost the merge flag and the truncated-unary index. The result
       reports merge flag and index per PU.
     - Run ``merge_rate``, whose case holds a PU that wins only under the merge rate
       (the case generator checks it).
   * - L1
     - As O1, reached from a ranked vector at the window's edge.
     - high
     - As O1. A merge candidate is inside when the integer part of its offset is -1
       or 0 in both directions.
     - As O1, and the cases' merge candidates at offsets -1 and 0.
   * - L2
     - Instance 0 finishes CU k and the next CU while instance 3 is still on CU k, so
       the single decision slot for shape 0 is overwritten.
     - high
     - Two-entry result queue per instance at decision and credit-based job issue.
     - Run ``res_stall`` (``res_ready`` low for 2,200 cycles in mid-CTU) and run
       ``shapes``.
   * - L3
     - The SoC's divide-by-two can be a ``clk`` period off the engine's, and a divider
       flop without a clear is unknown in a four-state run.
     - high
     - ``clk_axi`` is a clock gate on ``clk`` whose enable is ``axi_phase``, so it
       holds no state. Both reset synchronizers are clocked by ``clk``.
     - Every testbench run drives ``axi_phase`` from its own divider and clocks its
       AXI master from that divider. A four-state simulation of the reset is planned
       with the first full pass.
   * - L4
     - At 2160 lines each bottom-row CTU has 14 CUs, not 20. Fewer beats stop the
       engine and padded beats give results for uncoded CUs.
     - medium
     - 20-bit CU-present mask in the CTU header beat. Absent CUs have no beats, jobs
       or results.
     - Run ``bottom_row`` (two consecutive bottom-row CTUs, mask ``0x31BFF``).
   * - L5
     - ``rst_n`` falls between edges, ``pix_ready`` stays high until the next edge, and
       a beat counted by the integer search is dropped.
     - medium
     - Superseded by R4 below. The reset is synchronized on both edges, and every
       ready and valid output comes from a flip-flop of its domain, low from the edge
       on which the domain enters reset. A beat taken before that edge is taken by
       logic that is not yet in reset, and the interface states the edge.
     - Runs ``reset_core`` and ``reset_axi``.
   * - B1
     - In the wrong phase an AXI input launched at 2 ns arrives at 3.1 ns against a
       3.0 ns capture while the constraints report slack.
     - high
     - As L3, and ``axi_phase`` has its own budget against ``clk``.
     - Sign-off timing of the AXI ports against ``clk_axi`` (first full pass).
   * - B2
     - With two partitions per leg, four partitions need at least 106,000 um2 of
       bounding box, and no arrangement fits 75,000.
     - high
     - Three partitions in the west leg facing a hub strip, the fourth at the east end
       of the south leg. The outline is derived from the first synthesis.
     - The top's floorplan check (notch share, channels, orientations).
   * - B3
     - One feed point per bump gives 2.7% of drop in the top alone.
     - high
     - The top grid is fed over each bump's footprint on the M9 straps, and the limit
       is shared as 0.75% in ``fme_refine`` and 2.25% in ``fme_top``.
     - Sign-off static IR drop at both levels (first full pass).
   * - B4
     - A 9,000 um2 partition cannot hold 26,000 cells and six macros at 52%.
     - medium
     - The outline is sized from the first synthesis.
     - The partition's floorplan check (utilization).
   * - B5
     - With pins on a horizontal edge the south-leg copies face the notch or the outer
       edge.
     - medium
     - Pins on the east edge, west-leg copies in R0 or MX, the south-leg copy in MY.
     - The top's floorplan check (orientations, pin edges).
   * - R1
     - ``axi_phase`` high in the cycle that ends on a register-clock edge and
       registered once makes the gated clock rise one ``clk`` period after the SoC's,
       in antiphase, while the constraints assume an in-phase clock.
     - high
     - ``axi_phase`` is high in the ``clk`` cycle that begins on a rising edge of the
       SoC's register clock (interface section 8). The testbench's master runs on its
       own divider.
     - Run ``axi`` and every run that writes registers.
   * - R2
     - In a bottom-row CTU the refill of quadrants 2 and 3 would follow CUs 14 and 19,
       which are absent, so a sender that waits never sends it and one that does not
       wait blocks the link.
     - high
     - A quadrant's refill follows the last present CU of that quadrant, and a
       quadrant without present CUs releases nothing (interface section 3.2).
     - Run ``bottom_row`` with two consecutive bottom-row CTUs.
   * - R3
     - Neighbours inside the current CTU had no defined source, so readers derive
       different predictors and merge indices, and an intra neighbour makes the
       reported index select another vector.
     - medium
     - Every neighbour position has a source and a CU size (interface section 11.1).
       The result carries both final vectors, and mode decision derives merge
       validity and index again from its final neighbours.
     - Every testbench run compares the results with the reference model, which
       implements the same rules.
   * - R4
     - An asynchronously asserted reset changes ``pix_ready`` and ``res_valid`` inside
       the neighbours' setup windows and reaches synchronous-reset flops in different
       cycles.
     - high
     - Both edges of each reset are synchronized, with no asynchronous clear, and the
       register domain's last stage is on ``clk_axi``. Minimum reset width is stated.
     - Runs ``reset_core`` and ``reset_axi`` assert each reset between edges in
       mid-traffic.
   * - R5
     - ``buf_free`` read as a level is stale for several cycles, so the hub overwrites
       a window buffer that a CU is still reading.
     - high
     - ``buf_free`` is a one-cycle pulse per released buffer. The hub starts with two
       credits per instance and spends one before the first beat of each CU, and
       ``wr_buf`` names the buffer of every beat.
     - Every testbench run checks the results against the model, so an overwritten
       window shows as a wrong SATD. Runs ``jitter`` and ``res_stall`` vary the
       timing of the buffers.
   * - R6
     - The eight integer vectors never reach the engine, so jobs cannot carry real
       start vectors, and the mask has no room in a cost beat.
     - high
     - The cost link has a header beat per CTU with the mask and two vector beats per
       CU (interface section 5.1). A quadrant needs at most 138 words of a cost
       buffer.
     - Every testbench run sends these beats from the model's cases.
