==================================
Fanlight-FME integration notes
==================================

1 Placement in the SoC
======================

The engine is an L-shaped block. The integer search fills the notch at the block's
north-east corner, which is a placement and routing blockage on every layer of the
engine. The pixel link (``pix_``) and the start-vector link (``sv_``) have their pins on
the notch's west inner edge, and the cost link (``cost_``) on its south inner edge, so
that the integer search reaches them without crossing the engine. The result and
neighbour links (``res_``, ``nbr_``) are on the south outer edge toward mode decision,
and the register port (``s_axi_``, ``axi_phase``) is on the west edge. The engine's
signals use M1 to M7. M8 and M9 carry power only.

2 Obligations of the neighbouring units
=======================================

The integer search must do the following.

- Cut every reference window around the start vector that the engine sent for that PU
  on ``sv_``, and transpose the windows of instances 2 and 3.
- Send units on the pixel link in the order of the interface's section 3.2, in
  particular each quadrant's refill right after the last window beat of the last
  present CU of that quadrant.
- Drive the cost link independently of the pixel link, and send a CTU's header beat
  without waiting for any pixel beat of that CTU to be taken.

Mode decision must do the following.

- Send the six neighbour beats of each CTU, with vectors of the CTU row above.
- Derive merge validity and index again from the neighbours that it finally codes. The
  engine's merge flag and index refer to its provisional candidate list, and the result
  carries both final vectors for this purpose.

The SoC must drive ``axi_phase`` high in exactly the ``clk`` cycle that begins on a
rising edge of its 500 MHz register clock, and clock the AXI master with that register
clock. Each reset must be held for at least four register-clock cycles.

3 Partition budgets
===================

Every port of ``fme_refine`` is registered at its pin. The partition's constraints give
0.6 ns of the 1.0 ns period to the top in both directions, one set for all four
placements. The top meets them with two bus stations on every write, job and reset bus
and one on every return bus, placed along each bus's path by the top's placement
script. How much of the 0.6 ns each of the four placements uses is reported by the
top's placement stage (``build/fme_top/reports/5_place_to_u_refine_N.txt`` and
``5_place_from_u_refine_N.txt``), with the partition's timing view, not yet with
extracted parasitics across both levels.

4 Views
=======

The partition's LEF abstract and its Liberty views at SS, TT and FF are written by
``make refine-abstract``, each corner in a session of its own and from constraints
without a driving cell on the clock port. They are written from the placed partition
with an ideal clock, so they are estimates until the partition has its clock tree and
routing. The top's own hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) are
not built yet, because the top has not been routed.
