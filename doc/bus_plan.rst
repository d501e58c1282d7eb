==================================
Fanlight-FME instance bus plan
==================================

1 Buses
=======

The distribution hub (``u_pixel_hub``) drives each partition instance through a forward
bus and takes a return bus back from it, so the four instances have eight buses. Each
bus has a few valid bits and a wide data part. Pixel writes, jobs and the partition
reset share the forward bus. The result, the buffer credit (``buf_free``) and the busy
flag (``buf_busy``) share the return bus. Start vectors and neighbour candidates travel
inside the job beats, and the 4x4 costs never leave the top, so neither has a bus of its
own. The buses of one instance are given in the following table.

======== ======== ================================================= ===== ========
Bus      Part     Signals                                           Bits  Stations
======== ======== ================================================= ===== ========
Forward  valid    ``wr_valid``, ``job_valid``                       2     2
Forward  data     ``wr_data``, ``wr_buf``, ``wr_first``,            197   2
                  ``wr_kind``, ``job_data``, ``job_last``,
                  ``rst_n``
Return   valid    ``out_valid``, ``buf_free``, ``buf_busy``         3     1
Return   data     ``out_data``                                      96    1
======== ======== ================================================= ===== ========

The four instances have 4 x (199 + 99) = 1,192 bus bits in all.

Every figure in this plan is measured on the top's closure run, built by the flow at
commit 02cb8fd with the RTL of 3ec8532, with the partition's closure database (flow at
ce27c78) in its four places (section 6). The closure pass placed every station whole,
found by name, with the far station held just outside the partition's pin edge
(section 2), and it delayed each partition's clock pin until the partition's port
registers stood on the mean clock arrival of its far and return stations (Timing
closure, sections 1 and 3).

2 Stations
==========

A station (``fme_bus_station``) is one register stage. Its valid bits are reset and its
data bits are not. The data bits are held inverted because the kit's scan flop has only
an inverted output, so two stations in a row need no inverter between them. The
partition reset travels as a data bit of the forward bus, so that it reaches every
instance on the same edge as the buses. The stations of instance k are given in the
following table, with the edge on which each holds a window beat that ``pix_`` accepted
on edge 0, or a result that left the partition's output register on edge 0.

==================================== ======== ======= ====
Station                              Bus      Flops   Edge
==================================== ======== ======= ====
``u_pixel_hub.g_leg[k].u_station_1`` forward  197 + 2 2
``u_pixel_hub.g_leg[k].u_station_2`` forward  197 + 2 3
``u_pixel_hub.g_leg[k].u_return``    return   96 + 3  1
==================================== ======== ======= ====

The top's global placement finds the flops of each station by name in the kept station
module, data and valid flops together, and holds them as one block at a point on the
bus's path, so that their reset gates and repeaters gather round them. The far station
stands 15 um along the path before a point 8 um out of the partition's pin edge, the
near station half way from the hub to the far station, and the return station three
tenths of the way from that point to decision. The points of the closure run
(``build/fme_top/reports/bus_stations.txt``) are given in the following table, in um
from the die's lower-left corner. Detailed placement then legalizes each block around
its point, and the cell centres that result are those of the bus tables of section 3.

========== ================ ================ ================
Instance   Near station     Far station      Return station
========== ================ ================ ================
u_refine_0 161.7, 201.6     157.8, 90.6      176.2, 56.5
u_refine_1 182.5, 188.7     243.8, 86.4      244.1, 56.5
u_refine_2 162.2, 344.3     158.8, 376.0     171.8, 276.5
u_refine_3 162.2, 280.4     158.8, 248.2     176.2, 166.9
========== ================ ================ ================

The hub's 272 steering registers start every forward bus and are held likewise as one
block at (165.6, 312.6), beside the CTU buffer.

Run R1 counts the flops between ``pix_data`` (``pix_valid`` for the valid bits) and each
forward station, and between the partition's ``out_data`` (``out_valid``) and the return
station, in the routed netlist. It finds the edges of the table in all four instances,
for data and valid bits alike, as the RTL has them.

In the routed netlist every far-station flop drives one INVx1 from synthesis, and that
inverter drives the whole last segment into the partition's pin. The return segment of
every instance likewise holds one inverter from synthesis per data bit. The RTL needs
neither. Between the near and the far station the data bits have no inverter, as
intended.

3 Bus figures
=============

3.1 Measurement
---------------

Run R1 reads the top's routed database, and run R2 times both levels flat with
extracted parasitics (section 6). A segment runs from the flops of one stage to the
inputs of the next, through every buffer and inverter on its nets. The first segment
starts at the cells that drive the near station: the hub's steering registers for
writes, the job builder's output multiplexers for jobs and the core reset synchronizer
for ``rst_n``. The steering register of a pair (instances 0 and 1, or 2 and 3) drives
the near stations of both, so that part of the wire is counted in both instances. The
figures of the bus tables are defined as follows.

- Centre and extent are those of the flops' cell centres, in um from the die's
  lower-left corner. The valid flops are given apart from the data flops because
  placement treats them apart.
- Span is the Manhattan distance between the centres of the segment's two ends. The
  routed wire is the whole wire of the segment's nets, by layer. A station's output net
  also carries one scan hop, whose short wire is counted, but a buffer that feeds only
  scan inputs is left out.
- Cells on the wire are counted by origin: cells from synthesis (the inverters of
  section 2), repeaters from repair (long-wire and placement buffering) and hold
  buffers.
- Wire over a partition is routed wire inside that partition's outline. Pins of other
  partitions counts the bus nets that reach a partition other than their own.
- Slack is the worst over the segment's functional endpoints in func, setup at SS and
  hold at FF. Scan inputs are left out, because a scan hop belongs to its chain and not
  to the bus.
- The clock arrival of a register is its latency midway between early and late. Launch
  and capture are the means over the registers of every endpoint's worst path, and the
  skew is capture less launch, so a negative skew costs setup and a positive one costs
  hold. The skew of the segment's worst path is given as well.

The segment slack in the summary of ``make flat-timing`` counts the scan inputs as well,
so on some segments it reads less hold slack than the tables here (3.5 ps against
11.6 ps from the return station of ``u_refine_0`` into decision).

3.2 Summary
-----------

The headline figures of the eight buses on the top's closure run (flow at 02cb8fd with
the RTL of 3ec8532, partition closure database with its flow at ce27c78, ``make
bus-plan`` as run R1 and ``make flat-timing`` as run R2) are given in the following
table: the routed wire of all segments, the cells on it, the hold buffers among them,
the worst slack of the bus with its segment, and the skew of the segment at the
partition's pins (ps).

========== ======= ========= ===== ==== ========================== ========================= ======= =======
Instance   Bus     Wire (um) Cells Hold Worst setup, SS            Worst hold, FF            Skew SS Skew FF
========== ======= ========= ===== ==== ========================== ========================= ======= =======
u_refine_0 forward 50,857    535   0    174.9 (hub to near)        13.5 (near to far)        16.6    14.0
u_refine_0 return  6,699     362   261  489.8 (return to decision) 11.6 (return to decision) -37.7   -30.8
u_refine_1 forward 65,239    535   0    162.3 (hub to near)        -6.9 (far to partition)   51.8    49.5
u_refine_1 return  6,370     360   259  405.0 (return to decision) -7.8 (return to decision) -50.2   -46.7
u_refine_2 forward 36,275    318   0    144.1 (hub to near)        10.3 (far to partition)   10.7    16.8
u_refine_2 return  13,053    387   230  289.6 (return to decision) 1.8 (return to decision)  -7.0    -18.6
u_refine_3 forward 29,084    234   0    159.4 (hub to near)        11.6 (far to partition)   23.2    25.8
u_refine_3 return  7,535     356   257  461.8 (return to decision) -7.2 (return to decision) -34.4   -34.0
========== ======= ========= ===== ==== ========================== ========================= ======= =======

The first-pass figures quoted below for comparison are those of this plan on the first
full pass (top at commit 76806a4, record "First full pass to GDS").

Every segment meets setup at SS. The worst keeps 144.1 ps, from the hub to the near
station of ``u_refine_2``, on the bus whose last segment missed by 158.8 ps in the first
full pass. Hold at FF misses on three segments, by up to 7.8 ps: the last forward
segment of ``u_refine_1`` (-6.9 ps into the partition) and the segments from the return
station into decision of ``u_refine_1`` (-7.8 ps) and ``u_refine_3`` (-7.2 ps). Every
other segment keeps at least 1.8 ps of hold slack.

With the partition clock pins delayed onto their stations, the skew at the partitions'
pins has changed sign. At SS it is +10.7 to +51.8 ps on the forward buses and -7.0 to
-50.2 ps on the return buses, where the first pass had -23.9 to -76.4 ps and +63.4 to
+116.9 ps. The forward buses therefore pay a little hold at the pins and the return
buses a little setup, of which they keep at least 594.6 ps. ``u_refine_1`` is the
latest (+51.8 ps at SS and +49.5 ps at FF on its forward bus), because its clock-pin
delay was set on placement parasitics and its long clock route reads later once
extracted (item ``clock_skew_levels`` of ``signoff/pending``), and it carries the hold
miss into the partition.

The return buses hold 1,007 hold buffers, all on the short segments from the return
station into decision (spans of 4.3 to 19.2 um), and the forward buses none, where the
first pass needed 2,665 on the return buses and 9 on the forward ones. Repair put one
repeater on every bit of the segments between the near and the far station of
``u_refine_0`` and ``u_refine_1`` (spans of 114.9 and 161.7 um), and none on those of
``u_refine_2`` and ``u_refine_3`` (about 35 um). The buses carry 181,455 um of routed
wire forward and 33,657 um back, against 222,772 um and 61,746 um in the first pass.
Most of it runs on M3 and M5. M6 carries at most 4% of a segment's wire and M7 at most
21%, except on the south leg, where the last two segments of ``u_refine_1`` have 17% and
32% on M6. Because every station is placed whole, its valid flops stand within 6.6 um
of its data flops' centre, where the first pass had them up to 166 um apart.

3.3 Instance 0
--------------

The forward bus of ``u_refine_0`` on the closure run (runs R1 and R2, top at 02cb8fd,
partition at ce27c78) is given in the following table.

=========================== =========== ============ =========== =========== ================
Figure                      Hub to near Near station Near to far Far station Far to partition
=========================== =========== ============ =========== =========== ================
Edge holding the beat                   2                        3
Flops, data + valid                     197 + 2                  197 + 2
Data flops, centre (um)                 161.4, 201.6             157.7, 90.3
Data flops, extent (um)                 14.3 x 13.5              12.4 x 13.0
Valid flops, centre (um)                155.4, 195.1             152.3, 83.7
Valid flops, extent (um)                2.0 x 0.0                0.4 x 0.3
Span (um)                   77.7                     114.9                   20.6
Routed wire (um)            20,372                   23,522                  6,963
Wire per bit (um)           102.4                    118.2                   35.0
M2 share (%)                2                        1                       10
M3 share (%)                24                       24                      70
M4 share (%)                12                       3                       19
M5 share (%)                46                       67                      2
M6 share (%)                3                        0                       0
M7 share (%)                12                       4                       0
Over own partition (um)     0.0                      0.0                     2.4
Over other partitions (um)  0.0                      0.0                     0.0
Pins of other partitions    0                        0                       0
Cells on the wire           135                      201                     199
Cells from synthesis        0                        2                       199
Repeaters from repair       135                      199                     0
Hold buffers                0                        0                       0
Cell types                  BUFx5 128                BUFx3 196               INVx1 199
                            BUFx3 6                  BUFx2 2
                            BUFx6f 1                 INVx1 2
                                                     BUFx5 1
Setup slack, SS (ps)        174.9                    687.8                   525.4
Hold slack, FF (ps)         14.0                     13.5                    20.9
Launch clock, SS (ps)       706.2                    688.5                   704.2
Capture clock, SS (ps)      688.6                    704.2                   720.8
Skew of the means, SS (ps)  -17.6                    15.7                    16.6
Skew, worst setup path (ps) -9.5                     -10.9                   21.9
Launch clock, FF (ps)       409.8                    396.5                   410.1
Capture clock, FF (ps)      396.6                    410.2                   424.1
Skew of the means, FF (ps)  -13.2                    13.7                    14.0
Skew, worst hold path (ps)  19.3                     21.7                    16.3
=========================== =========== ============ =========== =========== ================

The return bus of ``u_refine_0`` on the closure run (runs R1 and R2, top at 02cb8fd,
partition at ce27c78) is given in the following table.

=========================== =================== ============== ==================
Figure                      Partition to return Return station Return to decision
=========================== =================== ============== ==================
Edge holding the beat                           1
Flops, data + valid                             96 + 3
Data flops, centre (um)                         175.9, 56.2
Data flops, extent (um)                         10.0 x 8.9
Valid flops, centre (um)                        172.8, 51.9
Valid flops, extent (um)                        4.0 x 0.3
Span (um)                   49.9                               4.3
Routed wire (um)            4,903                              1,796
Wire per bit (um)           49.5                               18.1
M2 share (%)                23                                 16
M3 share (%)                37                                 49
M4 share (%)                30                                 21
M5 share (%)                11                                 13
M6 share (%)                0                                  0
M7 share (%)                0                                  0
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           97                                 265
Cells from synthesis        96                                 0
Repeaters from repair       1                                  4
Hold buffers                0                                  261
Cell types                  INVx1 96                           BUFx2 264
                            BUFx2 1                            BUFx3 1
Setup slack, SS (ps)        624.3                              489.8
Hold slack, FF (ps)         14.4                               11.6
Launch clock, SS (ps)       733.1                              695.6
Capture clock, SS (ps)      695.4                              672.8
Skew of the means, SS (ps)  -37.7                              -22.8
Skew, worst setup path (ps) -24.5                              -24.9
Launch clock, FF (ps)       434.7                              404.0
Capture clock, FF (ps)      403.9                              392.5
Skew of the means, FF (ps)  -30.8                              -11.5
Skew, worst hold path (ps)  -32.2                              -8.9
=========================== =================== ============== ==================

3.4 Instance 1
--------------

The forward bus of ``u_refine_1`` on the closure run (runs R1 and R2, top at 02cb8fd,
partition at ce27c78) is given in the following table.

=========================== =========== ============ =========== =========== ================
Figure                      Hub to near Near station Near to far Far station Far to partition
=========================== =========== ============ =========== =========== ================
Edge holding the beat                   2                        3
Flops, data + valid                     197 + 2                  197 + 2
Data flops, centre (um)                 182.2, 188.5             238.8, 83.5
Data flops, extent (um)                 14.0 x 13.8              26.0 x 35.9
Valid flops, centre (um)                176.2, 182.1             237.4, 79.5
Valid flops, extent (um)                2.0 x 0.0                1.7 x 0.0
Span (um)                   98.3                     161.7                   42.5
Routed wire (um)            21,048                   32,663                  11,528
Wire per bit (um)           105.8                    164.1                   57.9
M2 share (%)                2                        4                       6
M3 share (%)                23                       21                      27
M4 share (%)                14                       14                      9
M5 share (%)                44                       42                      23
M6 share (%)                4                        17                      32
M7 share (%)                13                       2                       3
Over own partition (um)     0.0                      0.0                     2.4
Over other partitions (um)  0.0                      0.0                     0.0
Pins of other partitions    0                        0                       0
Cells on the wire           135                      201                     199
Cells from synthesis        0                        2                       199
Repeaters from repair       135                      199                     0
Hold buffers                0                        0                       0
Cell types                  BUFx5 128                BUFx3 196               INVx1 199
                            BUFx3 5                  BUFx2 3
                            BUFx2 1                  INVx1 2
                            BUFx6f 1
Setup slack, SS (ps)        162.3                    553.6                   488.4
Hold slack, FF (ps)         17.2                     67.8                    -6.9
Launch clock, SS (ps)       706.4                    704.8                   705.1
Capture clock, SS (ps)      704.8                    705.1                   756.9
Skew of the means, SS (ps)  -1.6                     0.3                     51.8
Skew, worst setup path (ps) 6.5                      -5.0                    36.4
Launch clock, FF (ps)       410.7                    409.6                   410.5
Capture clock, FF (ps)      409.6                    410.5                   460.0
Skew of the means, FF (ps)  -1.1                     0.9                     49.5
Skew, worst hold path (ps)  10.4                     -3.8                    52.7
=========================== =========== ============ =========== =========== ================

The return bus of ``u_refine_1`` on the closure run (runs R1 and R2, top at 02cb8fd,
partition at ce27c78) is given in the following table.

=========================== =================== ============== ==================
Figure                      Partition to return Return station Return to decision
=========================== =================== ============== ==================
Edge holding the beat                           1
Flops, data + valid                             96 + 3
Data flops, centre (um)                         243.7, 56.3
Data flops, extent (um)                         10.2 x 8.6
Valid flops, centre (um)                        240.7, 52.0
Valid flops, extent (um)                        4.0 x 0.0
Span (um)                   42.0                               6.8
Routed wire (um)            4,203                              2,167
Wire per bit (um)           42.5                               21.9
M2 share (%)                10                                 19
M3 share (%)                41                                 42
M4 share (%)                35                                 24
M5 share (%)                14                                 13
M6 share (%)                0                                  2
M7 share (%)                0                                  0
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           96                                 264
Cells from synthesis        96                                 0
Repeaters from repair       0                                  5
Hold buffers                0                                  259
Cell types                  INVx1 96                           BUFx2 259
                                                               BUFx3 4
                                                               BUFx5 1
Setup slack, SS (ps)        606.6                              405.0
Hold slack, FF (ps)         20.8                               -7.8
Launch clock, SS (ps)       768.5                              718.0
Capture clock, SS (ps)      718.3                              705.0
Skew of the means, SS (ps)  -50.2                              -13.0
Skew, worst setup path (ps) -38.6                              -
Launch clock, FF (ps)       468.9                              421.9
Capture clock, FF (ps)      422.2                              413.0
Skew of the means, FF (ps)  -46.7                              -8.9
Skew, worst hold path (ps)  -43.2                              8.2
=========================== =================== ============== ==================

3.5 Instance 2
--------------

The forward bus of ``u_refine_2`` on the closure run (runs R1 and R2, top at 02cb8fd,
partition at ce27c78) is given in the following table.

=========================== =========== ============ =========== ============ ================
Figure                      Hub to near Near station Near to far Far station  Far to partition
=========================== =========== ============ =========== ============ ================
Edge holding the beat                   2                        3
Flops, data + valid                     197 + 2                  197 + 2
Data flops, centre (um)                 161.9, 344.1             158.6, 376.0
Data flops, extent (um)                 14.0 x 13.0              13.4 x 13.0
Valid flops, centre (um)                155.8, 337.6             152.8, 369.5
Valid flops, extent (um)                2.0 x 0.0                1.4 x 0.0
Span (um)                   66.4                     35.2                     51.1
Routed wire (um)            18,028                   7,590                    10,657
Wire per bit (um)           90.6                     38.1                     53.6
M2 share (%)                1                        12                       7
M3 share (%)                22                       85                       79
M4 share (%)                6                        1                        13
M5 share (%)                48                       1                        2
M6 share (%)                2                        0                        0
M7 share (%)                21                       0                        0
Over own partition (um)     0.0                      0.0                      2.4
Over other partitions (um)  0.0                      0.0                      0.0
Pins of other partitions    0                        0                        0
Cells on the wire           88                       2                        228
Cells from synthesis        0                        2                        199
Repeaters from repair       88                       0                        29
Hold buffers                0                        0                        0
Cell types                  BUFx3 57                 INVx1 2                  INVx1 199
                            BUFx2 28                                          BUFx2 29
                            BUFx5 2
                            BUFx6f 1
Setup slack, SS (ps)        144.1                    772.6                    515.8
Hold slack, FF (ps)         27.6                     23.1                     10.3
Launch clock, SS (ps)       706.3                    695.5                    688.5
Capture clock, SS (ps)      695.5                    688.5                    699.2
Skew of the means, SS (ps)  -10.8                    -7.0                     10.7
Skew, worst setup path (ps) 1.2                      -8.1                     12.0
Launch clock, FF (ps)       410.4                    403.7                    399.1
Capture clock, FF (ps)      403.6                    399.1                    415.9
Skew of the means, FF (ps)  -6.8                     -4.6                     16.8
Skew, worst hold path (ps)  -11.0                    -2.2                     14.1
=========================== =========== ============ =========== ============ ================

The return bus of ``u_refine_2`` on the closure run (runs R1 and R2, top at 02cb8fd,
partition at ce27c78) is given in the following table.

=========================== =================== ============== ==================
Figure                      Partition to return Return station Return to decision
=========================== =================== ============== ==================
Edge holding the beat                           1
Flops, data + valid                             96 + 3
Data flops, centre (um)                         171.2, 276.1
Data flops, extent (um)                         8.3 x 8.9
Valid flops, centre (um)                        168.5, 271.8
Valid flops, extent (um)                        4.0 x 0.0
Span (um)                   94.2                               19.2
Routed wire (um)            9,356                              3,697
Wire per bit (um)           94.5                               37.3
M2 share (%)                8                                  13
M3 share (%)                21                                 69
M4 share (%)                15                                 5
M5 share (%)                36                                 12
M6 share (%)                1                                  0
M7 share (%)                19                                 0
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           154                                233
Cells from synthesis        96                                 0
Repeaters from repair       58                                 3
Hold buffers                0                                  230
Cell types                  INVx1 96                           BUFx2 231
                            BUFx2 38                           BUFx3 2
                            BUFx3 20
Setup slack, SS (ps)        597.1                              289.6
Hold slack, FF (ps)         18.0                               1.8
Launch clock, SS (ps)       711.7                              704.4
Capture clock, SS (ps)      704.7                              710.4
Skew of the means, SS (ps)  -7.0                               6.0
Skew, worst setup path (ps) -12.7                              15.5
Launch clock, FF (ps)       426.7                              408.2
Capture clock, FF (ps)      408.1                              407.9
Skew of the means, FF (ps)  -18.6                              -0.3
Skew, worst hold path (ps)  -15.1                              11.5
=========================== =================== ============== ==================

3.6 Instance 3
--------------

The forward bus of ``u_refine_3`` on the closure run (runs R1 and R2, top at 02cb8fd,
partition at ce27c78) is given in the following table.

=========================== =========== ============ =========== ============ ================
Figure                      Hub to near Near station Near to far Far station  Far to partition
=========================== =========== ============ =========== ============ ================
Edge holding the beat                   2                        3
Flops, data + valid                     197 + 2                  197 + 2
Data flops, centre (um)                 161.9, 280.4             158.6, 248.0
Data flops, extent (um)                 14.2 x 13.0              13.4 x 13.0
Valid flops, centre (um)                155.8, 273.9             152.8, 241.5
Valid flops, extent (um)                2.0 x 0.0                1.4 x 0.0
Span (um)                   5.4                      35.7                     21.4
Routed wire (um)            14,289                   7,645                    7,150
Wire per bit (um)           71.8                     38.4                     35.9
M2 share (%)                2                        8                        14
M3 share (%)                28                       78                       58
M4 share (%)                8                        5                        17
M5 share (%)                58                       9                        12
M6 share (%)                1                        0                        0
M7 share (%)                3                        0                        0
Over own partition (um)     0.0                      0.0                      2.4
Over other partitions (um)  0.0                      0.0                      0.0
Pins of other partitions    0                        0                        0
Cells on the wire           33                       2                        199
Cells from synthesis        0                        2                        199
Repeaters from repair       33                       0                        0
Hold buffers                0                        0                        0
Cell types                  BUFx2 31                 INVx1 2                  INVx1 199
                            BUFx5 1
                            BUFx6f 1
Setup slack, SS (ps)        159.4                    737.5                    549.6
Hold slack, FF (ps)         25.6                     17.4                     11.6
Launch clock, SS (ps)       706.7                    705.8                    699.7
Capture clock, SS (ps)      705.8                    699.7                    722.9
Skew of the means, SS (ps)  -0.9                     -6.1                     23.2
Skew, worst setup path (ps) 14.1                     -0.2                     26.4
Launch clock, FF (ps)       410.1                    409.6                    404.7
Capture clock, FF (ps)      409.6                    404.7                    430.5
Skew of the means, FF (ps)  -0.5                     -4.9                     25.8
Skew, worst hold path (ps)  5.4                      -1.5                     25.7
=========================== =========== ============ =========== ============ ================

The return bus of ``u_refine_3`` on the closure run (runs R1 and R2, top at 02cb8fd,
partition at ce27c78) is given in the following table.

=========================== =================== ============== ==================
Figure                      Partition to return Return station Return to decision
=========================== =================== ============== ==================
Edge holding the beat                           1
Flops, data + valid                             96 + 3
Data flops, centre (um)                         175.9, 166.9
Data flops, extent (um)                         10.0 x 8.9
Valid flops, centre (um)                        172.8, 162.9
Valid flops, extent (um)                        4.0 x 0.3
Span (um)                   50.3                               10.0
Routed wire (um)            4,897                              2,638
Wire per bit (um)           49.5                               26.6
M2 share (%)                8                                  15
M3 share (%)                33                                 66
M4 share (%)                42                                 8
M5 share (%)                16                                 11
M6 share (%)                2                                  0
M7 share (%)                0                                  0
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           96                                 260
Cells from synthesis        96                                 0
Repeaters from repair       0                                  3
Hold buffers                0                                  257
Cell types                  INVx1 96                           BUFx2 259
                                                               BUFx3 1
Setup slack, SS (ps)        594.6                              461.8
Hold slack, FF (ps)         16.8                               -7.2
Launch clock, SS (ps)       735.3                              701.1
Capture clock, SS (ps)      700.9                              713.0
Skew of the means, SS (ps)  -34.4                              11.9
Skew, worst setup path (ps) -53.7                              3.8
Launch clock, FF (ps)       441.2                              407.1
Capture clock, FF (ps)      407.2                              410.4
Skew of the means, FF (ps)  -34.0                              3.3
Skew, worst hold path (ps)  -29.4                              2.3
=========================== =================== ============== ==================

4 Feedthroughs
==============

The partition has no feedthrough, and none is needed. Every partition turns its pin edge
toward the top's own logic: the three in the west leg face the hub strip and the fourth
faces the inner corner (Fanlight-FME design plan, section 7.2). No bus has to pass
through another partition to reach its own, and run R1 finds no bus net on a pin of any
partition but its own.

The partition's abstract blocks M1 to M5, so top wire may pass over a partition on M6
and M7. In run R1 no bus wire lies over another partition, where the first pass ran the
two buses of ``u_refine_2`` over ``u_refine_3`` for 1,122 um. Inside its own partition's
outline every last forward segment has 2.4 um of wire and every first return segment
1.2 um, at the pins. The top's detailed route of the closure run ended with no
violation, and the top's sign-off DRC passes (Timing closure, sections 7 and 8).

5 Partition port budgets
========================

5.1 Budgets
-----------

One set of port budgets serves all four instances. The budgets as the partition's
constraints set them (run R3) are given in the following table.

===== ======== === ===== ============== ============== ====== =========
Mode  Group    Dir Ports Delay max (ps) Delay min (ps) Driver Load (fF)
===== ======== === ===== ============== ============== ====== =========
func  wr       in  132   600.0          0.0            BUFx2  -
func  job      in  66    600.0          0.0            BUFx2  -
func  rst_n    in  1     600.0          0.0            BUFx2  -
func  scan_in  in  4     600.0          0.0            BUFx2  -
func  out      out 97    600.0          0.0            -      5.00
func  buf      out 2     600.0          0.0            -      5.00
func  scan_out out 4     600.0          0.0            -      5.00
shift wr       in  132   600.0          0.0            BUFx2  -
shift job      in  66    600.0          0.0            BUFx2  -
shift rst_n    in  1     600.0          0.0            BUFx2  -
shift scan_in  in  4     5000.0         0.0            BUFx2  -
shift out      out 97    600.0          0.0            -      5.00
shift buf      out 2     600.0          0.0            -      5.00
shift scan_out out 4     5000.0         0.0            -      5.00
===== ======== === ===== ============== ============== ====== =========

``scan_en`` is held by case analysis in both modes (0 in func, 1 in shift) and has no
budget. Delays count from the mean clock arrival at the partition's registers.

5.2 Arrival and required times
------------------------------

Run R2 gives the top side of every port in each of the four contexts. An input's arrival
is taken at the first cell behind its pin and an output's required time at the
partition's last cell, so the short wire inside the partition is charged to the top.
This is conservative for setup and optimistic for hold by the delay of that wire. Both
count from the mean clock arrival at the instance's own registers, as the budgets do,
and the top's required time carries the top's own uncertainty (30 ps setup, 10 ps
hold).

The limit of an input is the latest arrival (its max delay) at SS and the earliest
arrival (its min delay) at FF. The limit of an output is the earliest required time
(the period less its max delay) at SS and the latest hold requirement (its min delay,
negated) at FF. A negative margin is a budget that the context does not meet. The four
contexts in func on the closure run (runs R2 and R3, top at 02cb8fd, partition at
ce27c78) are given in the following table (ps).

========== ======== === ======== ====== ====== ======== ====== ======
Instance   Group    Dir Limit SS Top SS Margin Limit FF Top FF Margin
========== ======== === ======== ====== ====== ======== ====== ======
u_refine_0 wr       in  600.0    204.8  395.2  0.0      1.1    1.1
u_refine_0 job      in  600.0    156.9  443.1  0.0      1.0    1.0
u_refine_0 rst_n    in  600.0    127.7  472.3  0.0      4.8    4.8
u_refine_0 scan_in  in  600.0    605.6  -5.6   0.0      -8.4   -8.4
u_refine_0 out      out 400.0    799.7  399.7  0.0      12.7   -12.7
u_refine_0 buf      out 400.0    820.1  420.1  0.0      -18.5  18.5
u_refine_0 scan_out out 400.0    463.2  63.2   0.0      -35.6  35.6
u_refine_1 wr       in  600.0    240.6  359.4  0.0      -21.5  -21.5
u_refine_1 job      in  600.0    153.5  446.5  0.0      -25.4  -25.4
u_refine_1 rst_n    in  600.0    115.1  484.9  0.0      -20.0  -20.0
u_refine_1 scan_in  in  600.0    601.0  -1.0   0.0      -25.9  -25.9
u_refine_1 out      out 400.0    800.9  400.9  0.0      1.9    -1.9
u_refine_1 buf      out 400.0    807.3  407.3  0.0      -20.6  20.6
u_refine_1 scan_out out 400.0    405.8  5.8    0.0      -80.9  80.9
u_refine_2 wr       in  600.0    238.7  361.3  0.0      11.2   11.2
u_refine_2 job      in  600.0    173.3  426.7  0.0      -1.7   -1.7
u_refine_2 rst_n    in  600.0    166.8  433.2  0.0      17.7   17.7
u_refine_2 scan_in  in  600.0    711.9  -111.9 0.0      52.9   52.9
u_refine_2 out      out 400.0    758.9  358.9  0.0      18.2   -18.2
u_refine_2 buf      out 400.0    840.8  440.8  0.0      -4.6   4.6
u_refine_2 scan_out out 400.0    354.4  -45.6  0.0      -69.2  69.2
u_refine_3 wr       in  600.0    208.5  391.5  0.0      -10.0  -10.0
u_refine_3 job      in  600.0    165.3  434.7  0.0      -10.2  -10.2
u_refine_3 rst_n    in  600.0    127.0  473.0  0.0      -3.7   -3.7
u_refine_3 scan_in  in  600.0    703.9  -103.9 0.0      40.4   40.4
u_refine_3 out      out 400.0    779.3  379.3  0.0      5.9    -5.9
u_refine_3 buf      out 400.0    833.3  433.3  0.0      0.5    -0.5
u_refine_3 scan_out out 400.0    317.7  -82.3  0.0      -114.3 114.3
========== ======== === ======== ====== ====== ======== ====== ======

The four contexts in shift on the closure run (runs R2 and R3, top at 02cb8fd,
partition at ce27c78) are given in the following table (ps).

========== ======== === ======== ====== ====== ======== ====== ======
Instance   Group    Dir Limit SS Top SS Margin Limit FF Top FF Margin
========== ======== === ======== ====== ====== ======== ====== ======
u_refine_0 wr       in  600.0    204.8  395.2  0.0      1.1    1.1
u_refine_0 job      in  600.0    156.9  443.1  0.0      1.0    1.0
u_refine_0 rst_n    in  600.0    127.7  472.3  0.0      4.8    4.8
u_refine_0 scan_in  in  5000.0   5099.1 -99.1  0.0      -15.7  -15.7
u_refine_0 out      out 9400.0   9799.7 399.7  0.0      12.7   -12.7
u_refine_0 buf      out 9400.0   9820.1 420.1  0.0      -18.5  18.5
u_refine_0 scan_out out 5000.0   4956.7 -43.3  0.0      -43.0  43.0
u_refine_1 wr       in  600.0    240.6  359.4  0.0      -21.5  -21.5
u_refine_1 job      in  600.0    153.5  446.5  0.0      -25.4  -25.4
u_refine_1 rst_n    in  600.0    115.1  484.9  0.0      -20.0  -20.0
u_refine_1 scan_in  in  5000.0   5094.5 -94.5  0.0      -33.2  -33.2
u_refine_1 out      out 9400.0   9800.9 400.9  0.0      1.9    -1.9
u_refine_1 buf      out 9400.0   9807.3 407.3  0.0      -20.6  20.6
u_refine_1 scan_out out 5000.0   4899.3 -100.7 0.0      -88.2  88.2
u_refine_2 wr       in  600.0    238.7  361.3  0.0      11.2   11.2
u_refine_2 job      in  600.0    173.3  426.7  0.0      -1.7   -1.7
u_refine_2 rst_n    in  600.0    166.8  433.2  0.0      17.7   17.7
u_refine_2 scan_in  in  5000.0   5205.4 -205.4 0.0      45.6   45.6
u_refine_2 out      out 9400.0   9758.9 358.9  0.0      18.2   -18.2
u_refine_2 buf      out 9400.0   9840.8 440.8  0.0      -4.6   4.6
u_refine_2 scan_out out 5000.0   4847.9 -152.1 0.0      -76.5  76.5
u_refine_3 wr       in  600.0    208.5  391.5  0.0      -10.0  -10.0
u_refine_3 job      in  600.0    165.3  434.7  0.0      -10.2  -10.2
u_refine_3 rst_n    in  600.0    127.0  473.0  0.0      -3.7   -3.7
u_refine_3 scan_in  in  5000.0   5197.4 -197.4 0.0      33.1   33.1
u_refine_3 out      out 9400.0   9779.3 379.3  0.0      5.9    -5.9
u_refine_3 buf      out 9400.0   9833.3 433.3  0.0      0.5    -0.5
u_refine_3 scan_out out 5000.0   4811.3 -188.7 0.0      -121.7 121.7
========== ======== === ======== ====== ====== ======== ====== ======

Every functional input and output group meets its setup budget, with at least 358.9 ps
to spare (``out_`` of ``u_refine_2``), where the first pass missed on ``job_`` of
``u_refine_2`` by 97.5 ps. The functional groups now miss on hold. The inputs miss their
minimum delay at FF at ``u_refine_1`` (``wr_``, ``job_`` and ``rst_n``, down to
-25.4 ps), at ``u_refine_3`` (down to -10.2 ps) and on ``job_`` of ``u_refine_2``
(-1.7 ps), where the partitions' registers stand after their far stations
(section 3.2). ``out_`` misses its hold budget at every instance, by up to 18.2 ps, and
``buf_`` at ``u_refine_3`` by 0.5 ps. ``scan_in`` misses its setup budget at every
instance in both modes (down to -111.9 ps in func and -205.4 ps in shift) and its hold
budget at ``u_refine_0`` and ``u_refine_1``, since the top's chains enter each partition
straight from the ``scan_in`` ports, whose own budgets (500 ps in func, 5,000 ps in
shift) leave 100 ps and nothing for the wire across the top. ``scan_out`` misses setup
at ``u_refine_2`` and ``u_refine_3`` in func and at every instance in shift, by up to
188.7 ps.

5.3 Driver and load
-------------------

The budget's driver is a BUFx2 with a sharp input edge, and the budget's load is 5 fF.
The partition's stand-alone session in run R3 gives the slew that the budget's driver
produces at the first cell behind each input pin, and its own share of each output's
load. Run R2 gives the same slew with the top's real driver, and the whole load of each
output's driver, from which the top's share follows. The worst pin of each group at SS
on the closure run (runs R2 and R3, top at 02cb8fd, partition at ce27c78) is given in
the following table (slew in ps, load in fF).

========== ======== === ========= ====== ====== ======= ============
Instance   Group    Dir Top cells Budget Top    Margin  Worst pin
========== ======== === ========= ====== ====== ======= ============
u_refine_0 wr       in  INVx1 132 14.90  211.90 -197.00 wr_kind
u_refine_0 job      in  INVx1 66  15.40  94.90  -79.50  job_data[50]
u_refine_0 rst_n    in  INVx1 1   15.00  37.20  -22.20  rst_n
u_refine_0 scan_in  in  BUFx2 4   13.30  21.00  -7.70   scan_in[3]
u_refine_0 out      out INVx1 95  5.00   9.41   -4.41   out_data[82]
                        AND2x2 1
                        BUFx2 1
u_refine_0 buf      out AND2x2 2  5.00   11.33  -6.33   buf_busy
u_refine_0 scan_out out BUFx2 4   5.00   4.16   0.84    scan_out[0]
u_refine_1 wr       in  INVx1 132 15.10  309.30 -294.20 wr_valid
u_refine_1 job      in  INVx1 66  14.20  100.10 -85.90  job_data[19]
u_refine_1 rst_n    in  INVx1 1   15.00  72.90  -57.90  rst_n
u_refine_1 scan_in  in  BUFx2 4   13.80  136.00 -122.20 scan_in[2]
u_refine_1 out      out INVx1 96  5.00   12.47  -7.47   out_data[84]
                        AND2x2 1
u_refine_1 buf      out AND2x2 2  5.00   9.00   -4.00   buf_free
u_refine_1 scan_out out BUFx2 4   5.00   10.01  -5.01   scan_out[0]
u_refine_2 wr       in  INVx1 132 15.30  228.20 -212.90 wr_data[39]
u_refine_2 job      in  INVx1 66  14.00  91.30  -77.30  job_valid
u_refine_2 rst_n    in  INVx1 1   15.00  48.20  -33.20  rst_n
u_refine_2 scan_in  in  BUFx3 3   14.60  326.30 -311.70 scan_in[0]
                        BUFx12 1
u_refine_2 out      out INVx1 94  5.00   13.80  -8.80   out_data[83]
                        BUFx2 2
                        BUFx3 1
u_refine_2 buf      out AND2x2 2  5.00   14.13  -9.13   buf_free
u_refine_2 scan_out out BUFx3 2   5.00   21.58  -16.58  scan_out[3]
                        BUFx12f 1
                        BUFx2 1
u_refine_3 wr       in  INVx1 132 13.80  189.20 -175.40 wr_data[18]
u_refine_3 job      in  INVx1 66  12.90  135.20 -122.30 job_data[53]
u_refine_3 rst_n    in  INVx1 1   15.00  43.80  -28.80  rst_n
u_refine_3 scan_in  in  BUFx12 2  13.80  243.20 -229.40 scan_in[2]
                        BUFx3 2
u_refine_3 out      out INVx1 96  5.00   11.96  -6.96   out_valid
                        AND2x2 1
u_refine_3 buf      out AND2x2 2  5.00   1.11   3.89    buf_busy
u_refine_3 scan_out out BUFx3 2   5.00   14.74  -9.74   scan_out[3]
                        BUFx12f 1
                        BUFx16f 1
========== ======== === ========= ====== ====== ======= ============

No instance meets the driver budget on any input group. The far station's INVx1 of
section 2 drives each functional input over the whole last segment, which gives up to
309.3 ps (``wr_`` of ``u_refine_1``) where the budget's driver gives 13 to 15 ps, and
``scan_in`` reaches 326.3 ps at ``u_refine_2``. The top loads ``out_`` with 9.4 to
13.8 fF, ``buf_`` with up to 14.1 fF and ``scan_out``, whose wires run to the top's
ports, with up to 21.6 fF. Only ``scan_out`` of ``u_refine_0`` and ``buf_`` of
``u_refine_3`` keep within 5 fF. ``scan_en`` has no budget and is left out of the table.
The closure run gives it a buffer tree (Timing closure, section 5), and none of its pins
is among those over the slew limit in the top's sign-off run.

6 Runs
======

The figures of this plan come from the runs in the following table. The bus tables
combine R1 and R2, and the budget tables R2 and R3. Each run was made on the closure
databases of both levels: the top's built by the flow at 02cb8fd with the RTL of
3ec8532, and the partition's built by the flow at ce27c78.

==== ======================= ===================== ================================================
Run  Command                 Commit of the run     Inputs
==== ======================= ===================== ================================================
R1   ``make bus-plan``       fe4b965               ``fme_top`` final database of the closure run
                                                   (sha256 1d1afe18ea92), and R2
R2   ``make flat-timing``    9d6f18c, with local   final netlist and SPEF of the top's closure run
                             changes               (sha256 e1b433bbf280, 858e00296f46) and of the
                                                   partition's closure database (9f95be20b3d6,
                                                   81bafededa31)
R3   ``make port-budgets``   fe4b965               the partition's netlist and SPEF of R2, its
                                                   constraints, and R2
==== ======================= ===================== ================================================

``make bus-plan`` runs ``make bus-routes`` first and writes ``build/flat/bus_plan.txt``.
``make port-budgets`` writes ``build/flat/port_budgets.txt`` and ends with ``PORT BUDGETS
FAIL`` while any margin is negative, as it does in run R3 (68 margins below zero). Both
read the sessions of ``make flat-timing`` and refuse any that are older than their
inputs, so ``make flat-timing`` must run first. Its own ``FLAT TIMING FAIL``, which R2
ends with, does not stop them. R2 times one corner and mode a session, in 746 to
1,288 s each. The outputs of R1 and R3 are kept as ``runs/bus_plan_closure.txt`` and
``runs/port_budgets_closure.txt``, each with its commit and the checksums of its inputs.
Every figure rests on the SRAMs' typical-only views, so all timing here is an estimate.

7 Fixed latencies
=================

The stations set two fixed latencies, given in the following table with the register
that holds the beat or result after each edge.

==== ============================================ ============================================
Edge Window beat accepted at ``pix_`` on edge 0   Result leaving its partition on edge 0
==== ============================================ ============================================
0    hub input register                           partition output register
1    hub steering register                        return station
2    near station                                 decision input
3    far station                                  cost sum
4    partition input register                     compare
5    written into the window memory               output register, result at ``res_``
==== ============================================ ============================================

A window beat is therefore written into its memory on edge 5 in all four instances, and
a result is at ``res_`` after edge 5 (Fanlight-FME interface, sections 3.3 and 7). The
top-level testbench (module ``fme_tb``) measures both. At the end of every run its task
``check_pixel_latency`` times each window beat by the edge on which the SRAM models
(through ``fme_mem_log_pkg``) see both of its 8-pixel groups written, and fails unless
that edge is the fifth in every instance. In every run that holds ``res_ready`` high its
task ``check_result_latency`` requires the last result of a case at ``res_`` exactly 13
edges after the last read of any partition memory, 8 of them in the partition
(interface, section 12.4) and 5 in the top. The workload run reports
``pixel_latency_cycles`` 5, ``pixel_latency_spread_cycles`` 0 and
``result_latency_cycles`` 5, on the RTL and on the closure netlists of both levels
(Gate-level testbench workload, section 4).
