=====================================
Trial netlist placed at both levels
=====================================

Runs: ``make top-place THREADS=8`` at commit c692fa1, which builds the partition
through detailed placement and its abstract views, then the top through detailed
placement with those views. Timing is at SS with estimated parasitics, 5% OCV and the
specification's uncertainties, with ideal clocks (no clock tree yet). Every figure
rests on the SRAMs' typical-only views and on a partition view written with an ideal
clock, so all are estimates.

Partition
=========

The first placement of the partition (commit 2741fb3, the first complete RTL) missed
setup by 128.6 ps with 683 failing endpoints. The report's worst paths all started at
the phase registers of the two filters::

    Startpoint: u_vfilter.multiple_vphase[0]_reg
    Endpoint:   u_vfilter.partial[2373]_reg
                -128.6   slack (VIOLATED)   24 cells, 8 of them buffers

One phase register drove every lane of a filter, so each path carried five to nine
buffers before about 15 levels of adders. The phases are now decoded a stage earlier
into one-hot selects, copied per lane group, and the vertical-filter registers are cut
to the range that 8-bit video can reach. The job-slot and candidate selects got
one-hot copies as well. The figures before and after are given in the following table.

=========================== ============== ==============
Figure                      2741fb3        c692fa1
=========================== ============== ==============
Synthesized cells           65,867         65,697
Setup WNS, placed (ps)      -128.6         +37.5
Setup TNS, placed (ns)      -29.6          0
Failing endpoints           683            0
Repair buffers              8,772          1,789
Hold WNS at FF (ps)         -15.1          -15.9
Cell area (um2)             11,407         11,067
=========================== ============== ==============

Hold is not repaired before the clock tree, and the worst hold paths go into the
register files' address pins, which need 50 ps of hold. Global placement reached a
weighted routing congestion of 1.42 at best, so routing on M1 to M5 is a risk for the
first full pass.

Top
===

The top was placed on the partition's real abstract (147.1 x 146.9 um). The L's
bounding rectangle is 411.7 x 466.6 um, the notch 213.0 x 313.2 um (34.7%), the
channels 10.8 um, and the top's own cells fill 18.8% of the free area of the L. The
placed worst paths are::

    Startpoint: u_refine_2 (scan chain output)   Endpoint: scan_out[9]    -53.6
    Startpoint: u_refine_2 (scan chain output)   Endpoint: scan_out[10]   -40.4
    Startpoint: core_reset_n_reg                 Endpoint: u_cost_rank.intake_beat[2]_reg  -7.5

The four failing scan outputs run from the top partition of the west leg to the
``scan_out`` pins on the south edge against the functional-mode scan budget of 0.5 ns.
The rest is the core reset's fan-out at a few picoseconds. The slack of the instance
buses, each between its last bus station or return station and the partition, is given
in the following table.

=========== ==================== ======================
Instance    Into the partition   Out of the partition
=========== ==================== ======================
u_refine_0  +707.1 ps            +568.8 ps
u_refine_1  +587.5 ps            +519.1 ps
u_refine_2  +405.1 ps            +536.7 ps
u_refine_3  +700.8 ps            +712.1 ps
=========== ==================== ======================

The scan pins of the partition at the top of the west leg were then moved to the
north edge above the hub strip, and the top was placed again (``make top-place
THREADS=6`` at commit 726bf59, the partition unchanged). The results are given in the
following table.

=========================== ============== ==============
Figure                      c692fa1        726bf59
=========================== ============== ==============
Setup WNS, placed (ps)      -53.6          -2.2
Setup TNS, placed (ps)      -221.6         -2.2
Into u_refine_2 (ps)        +405.1         +363.7
Out of u_refine_2 (ps)      +536.7         +540.1
=========================== ============== ==============

The worst of the remaining paths come from ``pix_dest`` into the hub's credit and
ready registers (+25 ps) and from the register counters. Open after these runs: the
top's cell count of 30,040 against its ceiling of 30,000, hold, and everything from the
clock tree on. Nothing was routed.
