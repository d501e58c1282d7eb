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

Every figure in this plan comes from release 1.5 (commit 9ff5700, record "Release
1.5"), built in a fresh clone of that commit with the RTL of 3ec8532, with the
partition's database of the same run in its four places, and names its run of
section 6. The flow places every station whole, found by name, with the far station
held just outside the partition's pin edge (section 2). It delays each partition's
clock pin in clock tree synthesis until the partition's port registers stand on the
mean clock arrival of its far and return stations (Timing closure, sections 1 and 3),
and balances each clock pin again after the first global route, one BUFx12 at a time
(section 3.2).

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
tenths of the way from that point to decision. The points of run T1
(``build/fme_top/reports/bus_stations.txt``) are given in the following table, in um
from the die's lower-left corner. Detailed placement then
legalizes each block around its point, and the cell centres that result are those of the
bus tables of section 3.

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

In the routed netlist every far-station flop drives one INVx1 from synthesis, and repair
has buffered the last segment behind that inverter on the way to the partition's pin
(section 3.2). The return segment of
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
so on some segments it reads less hold slack than the tables here (15.4 ps against
22.3 ps from the hub to the near station of ``u_refine_0``).

3.2 Summary
-----------

The headline figures of the eight buses (runs R1 and R2) are given in the following
table: the routed wire of all segments, the cells on it, the hold
buffers among them, the worst slack of the bus with its segment, and the skew of the
segment at the partition's pins (ps).

========== ======= ========= ===== ==== ========================== ========================== ======= =======
Instance   Bus     Wire (um) Cells Hold Worst setup, SS            Worst hold, FF             Skew SS Skew FF
========== ======= ========= ===== ==== ========================== ========================== ======= =======
u_refine_0 forward 51,090    948   0    171.6 (hub to near)        22.3 (hub to near)         -3.9    -6.0
u_refine_0 return  7,630     589   481  436.3 (return to decision) 17.3 (partition to return) -6.3    -2.4
u_refine_1 forward 63,915    1026  0    177.2 (hub to near)        12.3 (hub to near)         4.2     -0.1
u_refine_1 return  6,782     600   494  366.4 (return to decision) 21.9 (return to decision)  9.1     15.0
u_refine_2 forward 36,338    546   0    98.4 (hub to near)         7.8 (far to partition)     29.1    23.5
u_refine_2 return  12,977    507   302  268.0 (return to decision) 15.8 (return to decision)  -1.6    -4.1
u_refine_3 forward 29,120    405   31   144.8 (hub to near)        10.2 (far to partition)    16.0    24.4
u_refine_3 return  7,685     514   414  301.9 (return to decision) 15.3 (return to decision)  -3.6    -14.3
========== ======= ========= ===== ==== ========================== ========================== ======= =======

Every segment of every bus meets setup at SS and hold at FF. The worst setup keeps
98.4 ps, from the hub to the near station of ``u_refine_2``, and the worst hold keeps
7.8 ps, from the far station into the partition's pins of ``u_refine_2``. The four
segments from the partition into the return station keep 17.3, 29.5, 22.8 and 23.9 ps
of hold at FF at ``u_refine_0`` to ``u_refine_3``. The top's ECO stage puts hold cells
in front of the return stations, and it still holds every endpoint whose path starts at
a partition's output to a margin of 31 ps at FF and 46 ps at SS (record "Top ECO",
section 2). That margin was set when the partition's timing views put its outputs
later than its netlist does. The views of release 1.5 no longer do, so some of the
hold cells on the return buses pay for a margin that is no longer needed. The bus
tables count these cells among the hold buffers (142, 290, 39 and 82 on the segments
into the return stations).

The partition clock pins are delayed onto their stations in clock tree synthesis and
balanced again after the first global route. That second step took one BUFx12 off the
pin of ``u_refine_3`` and left the others, and after the second route every partition's
port registers stand within 13.3 ps of the mean arrival of its stations
(``build/fme_top/reports/7_grt_partition_balance.txt``). At SS the skew at the
partitions' pins is -3.9 to +29.1 ps on the forward buses, the largest at
``u_refine_2``, and -6.3 to +9.1 ps on the return buses. The first return segments
keep at least 557.5 ps of setup, and the skew of their worst hold path is -13.4 to
+16.4 ps at FF.

The return buses carry 481, 494, 302 and 414 hold buffers at ``u_refine_0`` to
``u_refine_3``, against 371, 298, 374 and 428 in release 1.4. Of these 1,691 buffers,
553 stand on the segments from the partition into the return station and 1,138 on the
short segments from the return station into decision (spans of 4.8 to 19.2 um). The
forward buses carry 31, all on the last segment of ``u_refine_3``. Repair put about two
repeaters on every bit of the segments between the near and the far station of
``u_refine_0`` and ``u_refine_1`` (396 and 488 over spans of 114.9 and 162.1 um, from
placement and long-wire buffering), and none on those of ``u_refine_2`` and
``u_refine_3`` (about 35 um). The segments from the hub to the near stations carry 268,
268, 146 and 54 repeaters, and the last forward segments carry 83, 69, 199 and 119
behind the inverters from synthesis. The buses carry 180,463 um of routed wire forward
and 35,074 um back. Most of it runs on M3 and M5. M6 carries at most 7% of a segment's
wire, except that the last two forward segments of ``u_refine_1``, on the south leg,
have 17% and 29% and the first return segment of ``u_refine_3`` has 10%. M7 carries at
most 14%, except for 23% on the first return segment of ``u_refine_2``. Because every
station is placed whole, its valid flops stand within 7.5 um of its data flops' centre
in either direction.

3.3 Instance 0
--------------

The forward bus of ``u_refine_0`` (runs R1 and R2) is given in the following table.

=========================== =========== ============ =========== =========== ================
Figure                      Hub to near Near station Near to far Far station Far to partition
=========================== =========== ============ =========== =========== ================
Edge holding the beat                   2                        3
Flops, data + valid                     197 + 2                  197 + 2
Data flops, centre (um)                 161.4, 201.6             157.7, 90.3
Data flops, extent (um)                 14.1 x 13.0              12.4 x 13.0
Valid flops, centre (um)                155.4, 194.9             152.3, 83.7
Valid flops, extent (um)                2.0 x 0.3                0.4 x 0.3
Span (um)                   77.8                     114.9                   20.6
Routed wire (um)            20,558                   23,539                  6,993
Wire per bit (um)           103.3                    118.3                   35.1
M2 share (%)                2                        2                       13
M3 share (%)                28                       42                      67
M4 share (%)                10                       3                       16
M5 share (%)                44                       49                      4
M6 share (%)                6                        0                       0
M7 share (%)                10                       5                       0
Over own partition (um)     0.0                      0.0                     2.4
Over other partitions (um)  0.0                      0.0                     0.0
Pins of other partitions    0                        0                       0
Cells on the wire           268                      398                     282
Cells from synthesis        0                        2                       199
Repeaters from repair       268                      396                     83
Hold buffers                0                        0                       0
Cell types                  BUFx5 131                BUFx3 199               INVx1 199
                            BUFx12 71                BUFx6f 193              BUFx2 39
                            BUFx10 54                BUFx2 2                 BUFx3 20
                            BUFx3 6                  INVx1 2                 BUFx5 19
                            BUFx6f 5                 BUFx12 1                BUFx6f 5
                            BUFx4f 1                 BUFx5 1
Setup slack, SS (ps)        171.6                    661.9                   435.6
Hold slack, FF (ps)         22.3                     23.7                    28.3
Launch clock, SS (ps)       709.3                    685.7                   699.3
Capture clock, SS (ps)      685.8                    699.3                   695.4
Skew of the means, SS (ps)  -23.5                    13.6                    -3.9
Skew, worst setup path (ps) -16.2                    15.1                    -0.1
Launch clock, FF (ps)       422.5                    402.7                   415.9
Capture clock, FF (ps)      402.8                    415.9                   409.9
Skew of the means, FF (ps)  -19.7                    13.2                    -6.0
Skew, worst hold path (ps)  -14.6                    17.7                    -6.6
=========================== =========== ============ =========== =========== ================

The return bus of ``u_refine_0`` (runs R1 and R2) is given in the following table.

=========================== =================== ============== ==================
Figure                      Partition to return Return station Return to decision
=========================== =================== ============== ==================
Edge holding the beat                           1
Flops, data + valid                             96 + 3
Data flops, centre (um)                         175.9, 56.2
Data flops, extent (um)                         10.2 x 8.9
Valid flops, centre (um)                        172.8, 51.9
Valid flops, extent (um)                        4.0 x 0.3
Span (um)                   49.9                               4.8
Routed wire (um)            5,413                              2,217
Wire per bit (um)           54.7                               22.4
M2 share (%)                31                                 17
M3 share (%)                25                                 50
M4 share (%)                21                                 19
M5 share (%)                21                                 13
M6 share (%)                1                                  0
M7 share (%)                1                                  0
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           240                                349
Cells from synthesis        96                                 0
Repeaters from repair       2                                  10
Hold buffers                142                                339
Cell types                  INVx1 96                           BUFx2 342
                            HB3xp67 43                         BUFx3 4
                            BUFx2 40                           BUFx6f 3
                            HB4xp67 28
                            HB1xp67 23
                            HB2xp67 10
Setup slack, SS (ps)        601.9                              436.3
Hold slack, FF (ps)         17.3                               24.3
Launch clock, SS (ps)       700.6                              694.4
Capture clock, SS (ps)      694.3                              671.5
Skew of the means, SS (ps)  -6.3                               -22.9
Skew, worst setup path (ps) 6.2                                -17.8
Launch clock, FF (ps)       413.9                              411.8
Capture clock, FF (ps)      411.5                              391.7
Skew of the means, FF (ps)  -2.4                               -20.1
Skew, worst hold path (ps)  -7.1                               -29.6
=========================== =================== ============== ==================

3.4 Instance 1
--------------

The forward bus of ``u_refine_1`` (runs R1 and R2) is given in the following table.

=========================== =========== ============ =========== =========== ================
Figure                      Hub to near Near station Near to far Far station Far to partition
=========================== =========== ============ =========== =========== ================
Edge holding the beat                   2                        3
Flops, data + valid                     197 + 2                  197 + 2
Data flops, centre (um)                 182.2, 188.6             241.4, 85.6
Data flops, extent (um)                 14.2 x 13.5              29.4 x 18.9
Valid flops, centre (um)                176.2, 182.0             233.9, 79.0
Valid flops, extent (um)                2.0 x 0.3                0.0 x 1.1
Span (um)                   98.5                     162.1                   37.8
Routed wire (um)            21,264                   32,687                  9,964
Wire per bit (um)           106.9                    164.3                   50.1
M2 share (%)                2                        6                       8
M3 share (%)                27                       24                      39
M4 share (%)                11                       14                      8
M5 share (%)                44                       38                      15
M6 share (%)                7                        17                      29
M7 share (%)                10                       2                       2
Over own partition (um)     0.0                      0.0                     2.4
Over other partitions (um)  0.0                      0.0                     0.0
Pins of other partitions    0                        0                       0
Cells on the wire           268                      490                     268
Cells from synthesis        0                        2                       199
Repeaters from repair       268                      488                     69
Hold buffers                0                        0                       0
Cell types                  BUFx5 131                BUFx3 353               INVx1 199
                            BUFx12 71                BUFx6f 122              BUFx2 36
                            BUFx10 54                BUFx4f 10               BUFx5 20
                            BUFx3 6                  BUFx2 3                 BUFx6f 7
                            BUFx6f 5                 INVx1 2                 BUFx3 6
                            BUFx2 1
Setup slack, SS (ps)        177.2                    600.1                   421.9
Hold slack, FF (ps)         12.3                     75.1                    26.4
Launch clock, SS (ps)       709.6                    707.3                   710.8
Capture clock, SS (ps)      707.4                    710.7                   715.0
Skew of the means, SS (ps)  -2.2                     3.4                     4.2
Skew, worst setup path (ps) 8.9                      -0.4                    12.4
Launch clock, FF (ps)       423.7                    420.8                   422.5
Capture clock, FF (ps)      420.8                    422.4                   422.4
Skew of the means, FF (ps)  -2.9                     1.6                     -0.1
Skew, worst hold path (ps)  9.1                      7.5                     -4.5
=========================== =========== ============ =========== =========== ================

The return bus of ``u_refine_1`` (runs R1 and R2) is given in the following table.

=========================== =================== ============== ==================
Figure                      Partition to return Return station Return to decision
=========================== =================== ============== ==================
Edge holding the beat                           1
Flops, data + valid                             96 + 3
Data flops, centre (um)                         243.7, 56.3
Data flops, extent (um)                         10.0 x 8.9
Valid flops, centre (um)                        240.7, 52.0
Valid flops, extent (um)                        4.0 x 0.0
Span (um)                   42.0                               6.4
Routed wire (um)            4,812                              1,970
Wire per bit (um)           48.6                               19.9
M2 share (%)                29                                 16
M3 share (%)                43                                 40
M4 share (%)                17                                 24
M5 share (%)                12                                 15
M6 share (%)                0                                  3
M7 share (%)                0                                  2
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           386                                214
Cells from synthesis        96                                 0
Repeaters from repair       0                                  10
Hold buffers                290                                204
Cell types                  BUFx2 182                          BUFx2 204
                            INVx1 96                           BUFx3 5
                            HB4xp67 83                         BUFx6f 3
                            HB3xp67 13                         BUFx4f 1
                            HB1xp67 12                         BUFx5 1
Setup slack, SS (ps)        558.8                              366.4
Hold slack, FF (ps)         29.5                               21.9
Launch clock, SS (ps)       720.3                              729.6
Capture clock, SS (ps)      729.4                              693.3
Skew of the means, SS (ps)  9.1                                -36.3
Skew, worst setup path (ps) 8.5                                -
Launch clock, FF (ps)       426.6                              441.6
Capture clock, FF (ps)      441.6                              404.0
Skew of the means, FF (ps)  15.0                               -37.6
Skew, worst hold path (ps)  16.4                               -31.3
=========================== =================== ============== ==================

3.5 Instance 2
--------------

The forward bus of ``u_refine_2`` (runs R1 and R2) is given in the following table.

=========================== =========== ============ =========== ============ ================
Figure                      Hub to near Near station Near to far Far station  Far to partition
=========================== =========== ============ =========== ============ ================
Edge holding the beat                   2                        3
Flops, data + valid                     197 + 2                  197 + 2
Data flops, centre (um)                 161.9, 344.1             158.6, 376.0
Data flops, extent (um)                 14.0 x 13.0              13.4 x 13.0
Valid flops, centre (um)                155.8, 337.6             152.8, 369.5
Valid flops, extent (um)                2.0 x 0.0                1.4 x 0.0
Span (um)                   65.9                     35.2                     51.1
Routed wire (um)            18,019                   7,566                    10,753
Wire per bit (um)           90.5                     38.0                     54.0
M2 share (%)                2                        12                       11
M3 share (%)                23                       85                       75
M4 share (%)                6                        2                        10
M5 share (%)                53                       2                        4
M6 share (%)                2                        0                        0
M7 share (%)                14                       0                        0
Over own partition (um)     0.0                      0.0                      2.4
Over other partitions (um)  0.0                      0.0                      0.0
Pins of other partitions    0                        0                        0
Cells on the wire           146                      2                        398
Cells from synthesis        0                        2                        199
Repeaters from repair       146                      0                        199
Hold buffers                0                        0                        0
Cell types                  BUFx3 92                 INVx1 2                  INVx1 199
                            BUFx2 28                                          BUFx2 130
                            BUFx6f 21                                         BUFx5 37
                            BUFx5 4                                           BUFx3 20
                            BUFx12 1                                          BUFx6f 12
Setup slack, SS (ps)        98.4                     772.6                    474.1
Hold slack, FF (ps)         35.4                     18.2                     7.8
Launch clock, SS (ps)       708.9                    685.8                    681.3
Capture clock, SS (ps)      685.8                    681.2                    710.4
Skew of the means, SS (ps)  -23.1                    -4.6                     29.1
Skew, worst setup path (ps) -12.0                    -6.1                     36.3
Launch clock, FF (ps)       422.9                    404.6                    402.4
Capture clock, FF (ps)      404.6                    402.4                    425.9
Skew of the means, FF (ps)  -18.3                    -2.2                     23.5
Skew, worst hold path (ps)  -14.2                    3.9                      17.2
=========================== =========== ============ =========== ============ ================

The return bus of ``u_refine_2`` (runs R1 and R2) is given in the following table.

=========================== =================== ============== ==================
Figure                      Partition to return Return station Return to decision
=========================== =================== ============== ==================
Edge holding the beat                           1
Flops, data + valid                             96 + 3
Data flops, centre (um)                         171.2, 276.0
Data flops, extent (um)                         8.3 x 8.9
Valid flops, centre (um)                        168.5, 271.8
Valid flops, extent (um)                        4.0 x 0.0
Span (um)                   94.3                               19.2
Routed wire (um)            9,458                              3,519
Wire per bit (um)           95.5                               35.5
M2 share (%)                6                                  14
M3 share (%)                22                                 70
M4 share (%)                14                                 6
M5 share (%)                31                                 10
M6 share (%)                4                                  0
M7 share (%)                23                                 0
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           236                                271
Cells from synthesis        96                                 0
Repeaters from repair       101                                8
Hold buffers                39                                 263
Cell types                  INVx1 96                           BUFx2 264
                            BUFx3 47                           BUFx3 5
                            BUFx2 39                           BUFx6f 2
                            HB1xp67 33
                            BUFx6f 15
                            HB2xp67 5
                            HB3xp67 1
Setup slack, SS (ps)        557.5                              268.0
Hold slack, FF (ps)         22.8                               15.8
Launch clock, SS (ps)       715.8                              713.7
Capture clock, SS (ps)      714.2                              726.1
Skew of the means, SS (ps)  -1.6                               12.4
Skew, worst setup path (ps) 7.3                                16.9
Launch clock, FF (ps)       430.1                              426.2
Capture clock, FF (ps)      426.0                              422.2
Skew of the means, FF (ps)  -4.1                               -4.0
Skew, worst hold path (ps)  -2.9                               -3.9
=========================== =================== ============== ==================

3.6 Instance 3
--------------

The forward bus of ``u_refine_3`` (runs R1 and R2) is given in the following table.

=========================== =========== ============ =========== ============ ================
Figure                      Hub to near Near station Near to far Far station  Far to partition
=========================== =========== ============ =========== ============ ================
Edge holding the beat                   2                        3
Flops, data + valid                     197 + 2                  197 + 2
Data flops, centre (um)                 161.9, 280.4             158.6, 248.0
Data flops, extent (um)                 14.0 x 13.0              13.4 x 13.0
Valid flops, centre (um)                155.8, 273.9             152.8, 241.5
Valid flops, extent (um)                2.0 x 0.0                1.4 x 0.0
Span (um)                   5.0                      35.7                     21.4
Routed wire (um)            14,304                   7,632                    7,184
Wire per bit (um)           71.9                     38.4                     36.1
M2 share (%)                2                        8                        14
M3 share (%)                24                       77                       62
M4 share (%)                8                        4                        17
M5 share (%)                58                       11                       7
M6 share (%)                2                        0                        0
M7 share (%)                6                        0                        0
Over own partition (um)     0.0                      0.0                      2.4
Over other partitions (um)  0.0                      0.0                      0.0
Pins of other partitions    0                        0                        0
Cells on the wire           54                       2                        349
Cells from synthesis        0                        2                        199
Repeaters from repair       54                       0                        119
Hold buffers                0                        0                        31
Cell types                  BUFx2 28                 INVx1 2                  INVx1 199
                            BUFx3 24                                          BUFx2 87
                            BUFx12 1                                          BUFx3 30
                            BUFx6f 1                                          BUFx5 29
                                                                              BUFx6f 4
Setup slack, SS (ps)        144.8                    712.9                    448.9
Hold slack, FF (ps)         17.0                     25.4                     10.2
Launch clock, SS (ps)       709.2                    703.8                    683.2
Capture clock, SS (ps)      703.6                    683.3                    699.2
Skew of the means, SS (ps)  -5.6                     -20.5                    16.0
Skew, worst setup path (ps) -1.4                     -22.3                    23.0
Launch clock, FF (ps)       422.5                    416.6                    401.7
Capture clock, FF (ps)      416.6                    401.7                    426.1
Skew of the means, FF (ps)  -5.9                     -14.9                    24.4
Skew, worst hold path (ps)  8.0                      -4.5                     21.9
=========================== =========== ============ =========== ============ ================

The return bus of ``u_refine_3`` (runs R1 and R2) is given in the following table.

=========================== =================== ============== ==================
Figure                      Partition to return Return station Return to decision
=========================== =================== ============== ==================
Edge holding the beat                           1
Flops, data + valid                             96 + 3
Data flops, centre (um)                         175.9, 167.0
Data flops, extent (um)                         10.1 x 8.9
Valid flops, centre (um)                        172.8, 162.7
Valid flops, extent (um)                        4.0 x 0.0
Span (um)                   50.3                               7.1
Routed wire (um)            5,055                              2,630
Wire per bit (um)           51.1                               26.6
M2 share (%)                10                                 18
M3 share (%)                38                                 57
M4 share (%)                31                                 13
M5 share (%)                10                                 8
M6 share (%)                10                                 1
M7 share (%)                1                                  3
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           178                                336
Cells from synthesis        96                                 0
Repeaters from repair       0                                  4
Hold buffers                82                                 332
Cell types                  INVx1 96                           BUFx2 334
                            HB1xp67 42                         BUFx3 1
                            BUFx2 35                           BUFx6f 1
                            HB2xp67 5
Setup slack, SS (ps)        623.6                              301.9
Hold slack, FF (ps)         23.9                               15.3
Launch clock, SS (ps)       704.6                              701.1
Capture clock, SS (ps)      701.0                              710.8
Skew of the means, SS (ps)  -3.6                               9.7
Skew, worst setup path (ps) 3.5                                7.9
Launch clock, FF (ps)       430.3                              416.0
Capture clock, FF (ps)      416.0                              412.7
Skew of the means, FF (ps)  -14.3                              -3.3
Skew, worst hold path (ps)  -13.4                              -5.7
=========================== =================== ============== ==================

4 Feedthroughs
==============

The partition has no feedthrough, and none is needed. Every partition turns its pin edge
toward the top's own logic: the three in the west leg face the hub strip and the fourth
faces the inner corner (Fanlight-FME design plan, section 7.2). No bus has to pass
through another partition to reach its own, and run R1 finds no bus net on a pin of any
partition but its own.

The partition's abstract blocks M1 to M5, so top wire may pass over a partition on M6
and M7. In run R1 no bus wire lies over another partition. Inside its own partition's
outline every last forward segment has 2.4 um of wire and every first return segment
1.2 um, at the pins. The top's detailed route and its ECO route in run T1 ended with no
violation (``build/fme_top/reports/8_route_drc.rpt`` and ``8_eco_drc.rpt`` are empty),
and the drc check of the top's sign-off run passes (record "Release 1.5").

5 Partition port budgets
========================

5.1 Budgets
-----------

One set of port budgets serves all four instances. Release 1.5 is built on the
restated set, which the partition's constraints carry
(``constraints/fme_refine.func.sdc`` and ``fme_refine.shift.sdc``), and this section
measures it. The derivation of each budget is given in the integration notes
(Fanlight-FME integration notes, section 8.2). The set, as run R3 reads it from the
partition's constraints, is given in the following table.

===== ======== === ===== ============== ============== ====== =========
Mode  Group    Dir Ports Delay max (ps) Delay min (ps) Driver Load (fF)
===== ======== === ===== ============== ============== ====== =========
func  wr       in  132   600.0          -20.0          BUFx2  -
func  job      in  66    600.0          -20.0          BUFx2  -
func  rst_n    in  1     600.0          -20.0          BUFx2  -
func  scan_in  in  4     650.0          -20.0          BUFx2  -
func  out      out 97    600.0          -50.0          -      20.00
func  buf      out 2     600.0          -50.0          -      20.00
func  scan_out out 4     650.0          -50.0          -      20.00
shift wr       in  132   600.0          -20.0          BUFx2  -
shift job      in  66    600.0          -20.0          BUFx2  -
shift rst_n    in  1     600.0          -20.0          BUFx2  -
shift scan_in  in  4     5500.0         -20.0          BUFx2  -
shift out      out 97    600.0          -50.0          -      20.00
shift buf      out 2     600.0          -50.0          -      20.00
shift scan_out out 4     5500.0         -50.0          -      20.00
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
contexts in func in release 1.5 (runs R2 and R3) are given in the following table
(ps).

========== ======== === ======== ====== ====== ======== ====== ======
Instance   Group    Dir Limit SS Top SS Margin Limit FF Top FF Margin
========== ======== === ======== ====== ====== ======== ====== ======
u_refine_0 wr       in  600.0    277.3  322.7  -20.0    20.9   40.9
u_refine_0 job      in  600.0    202.4  397.6  -20.0    19.7   39.7
u_refine_0 rst_n    in  600.0    146.5  453.5  -20.0    24.5   44.5
u_refine_0 scan_in  in  650.0    544.6  105.4  -20.0    15.3   35.3
u_refine_0 out      out 400.0    730.7  330.7  50.0     8.6    41.4
u_refine_0 buf      out 400.0    842.6  442.6  50.0     23.3   26.7
u_refine_0 scan_out out 350.0    569.8  219.8  50.0     -28.5  78.5
u_refine_1 wr       in  600.0    306.4  293.6  -20.0    22.1   42.1
u_refine_1 job      in  600.0    232.5  367.5  -20.0    19.0   39.0
u_refine_1 rst_n    in  600.0    155.2  444.8  -20.0    21.4   41.4
u_refine_1 scan_in  in  650.0    610.6  39.4   -20.0    45.4   65.4
u_refine_1 out      out 400.0    704.4  304.4  50.0     -0.6   50.6
u_refine_1 buf      out 400.0    808.0  408.0  50.0     10.8   39.2
u_refine_1 scan_out out 350.0    509.6  159.6  50.0     -54.4  104.4
u_refine_2 wr       in  600.0    248.8  351.2  -20.0    8.0    28.0
u_refine_2 job      in  600.0    162.7  437.3  -20.0    -9.2   10.8
u_refine_2 rst_n    in  600.0    141.5  458.5  -20.0    9.1    29.1
u_refine_2 scan_in  in  650.0    707.7  -57.7  -20.0    75.6   95.6
u_refine_2 out      out 400.0    719.5  319.5  50.0     6.2    43.8
u_refine_2 buf      out 400.0    829.5  429.5  50.0     7.0    43.0
u_refine_2 scan_out out 350.0    409.7  59.7   50.0     -103.5 153.5
u_refine_3 wr       in  600.0    259.7  340.3  -20.0    -2.9   17.1
u_refine_3 job      in  600.0    180.5  419.5  -20.0    -9.3   10.7
u_refine_3 rst_n    in  600.0    149.0  451.0  -20.0    6.4    26.4
u_refine_3 scan_in  in  650.0    551.0  99.0   -20.0    11.3   31.3
u_refine_3 out      out 400.0    763.5  363.5  50.0     9.0    41.0
u_refine_3 buf      out 400.0    853.9  453.9  50.0     14.4   35.6
u_refine_3 scan_out out 350.0    553.5  203.5  50.0     -50.2  100.2
========== ======== === ======== ====== ====== ======== ====== ======

The four contexts in shift in release 1.5 (runs R2 and R3) are given in the following
table (ps).

========== ======== === ======== ====== ====== ======== ====== ======
Instance   Group    Dir Limit SS Top SS Margin Limit FF Top FF Margin
========== ======== === ======== ====== ====== ======== ====== ======
u_refine_0 wr       in  600.0    277.3  322.7  -20.0    20.9   40.9
u_refine_0 job      in  600.0    202.4  397.6  -20.0    19.7   39.7
u_refine_0 rst_n    in  600.0    146.5  453.5  -20.0    24.5   44.5
u_refine_0 scan_in  in  5500.0   5142.9 357.1  -20.0    15.5   35.5
u_refine_0 out      out 9400.0   9730.7 330.7  50.0     8.6    41.4
u_refine_0 buf      out 9400.0   9842.6 442.6  50.0     23.3   26.7
u_refine_0 scan_out out 4500.0   4968.1 468.1  50.0     -28.3  78.3
u_refine_1 wr       in  600.0    306.4  293.6  -20.0    22.1   42.1
u_refine_1 job      in  600.0    232.5  367.5  -20.0    19.0   39.0
u_refine_1 rst_n    in  600.0    155.2  444.8  -20.0    21.4   41.4
u_refine_1 scan_in  in  5500.0   5208.9 291.1  -20.0    45.6   65.6
u_refine_1 out      out 9400.0   9704.4 304.4  50.0     -0.6   50.6
u_refine_1 buf      out 9400.0   9808.0 408.0  50.0     10.8   39.2
u_refine_1 scan_out out 4500.0   4907.9 407.9  50.0     -54.2  104.2
u_refine_2 wr       in  600.0    248.8  351.2  -20.0    8.0    28.0
u_refine_2 job      in  600.0    162.7  437.3  -20.0    -9.2   10.8
u_refine_2 rst_n    in  600.0    141.5  458.5  -20.0    9.1    29.1
u_refine_2 scan_in  in  5500.0   5306.0 194.0  -20.0    75.8   95.8
u_refine_2 out      out 9400.0   9719.5 319.5  50.0     6.2    43.8
u_refine_2 buf      out 9400.0   9829.5 429.5  50.0     7.0    43.0
u_refine_2 scan_out out 4500.0   4808.0 308.0  50.0     -103.3 153.3
u_refine_3 wr       in  600.0    259.7  340.3  -20.0    -2.9   17.1
u_refine_3 job      in  600.0    180.5  419.5  -20.0    -9.3   10.7
u_refine_3 rst_n    in  600.0    149.0  451.0  -20.0    6.4    26.4
u_refine_3 scan_in  in  5500.0   5149.3 350.7  -20.0    11.5   31.5
u_refine_3 out      out 9400.0   9763.5 363.5  50.0     9.0    41.0
u_refine_3 buf      out 9400.0   9853.9 453.9  50.0     14.4   35.6
u_refine_3 scan_out out 4500.0   4951.8 451.8  50.0     -50.0  100.0
========== ======== === ======== ====== ====== ======== ====== ======

Every functional input and output group meets its setup budget, with at least 293.6 ps
to spare (``wr_`` of ``u_refine_1``). Every port meets its hold budget at FF in both
modes, ``job_`` of ``u_refine_3`` by the least (10.7 ps). The outputs that launch into
the return stations keep at least 26.7 ps (``buf_`` of ``u_refine_0``).

One margin of the four contexts is below zero. ``scan_in`` of ``u_refine_2`` misses
its setup budget in func by 57.7 ps at SS. The top's scan ports of that partition stand
on the north edge and its scan pins at the south end of its east edge, so the top's
wire runs about 150 um down the hub strip and takes about 300 ps against the 250 ps
share of the func split. Every other scan port keeps at least 39.4 ps in func
(``scan_in`` of ``u_refine_1``). In shift the top's scan wiring has a share of 500 ps,
and every scan port meets its budget with at least 194.0 ps to spare.

Note that the port table in the summary of ``make flat-timing`` of release 1.5 still
compares every port with the first set of budgets (600 ps, and 5,000 ps for the shift
scan ports, with a hold budget of 0 ps). The ports that it lists as over budget, among
them every shift scan input, have not missed a budget of the restated set, and the
margins of this section are the ones to use. Commit 1d17576 drops those budgets from
the summary's table.

5.3 Driver and load
-------------------

The budget's driver is a BUFx2 with a sharp input edge that drives 15 fF of the top's
wire, and the budget's load is 20 fF.
The partition's stand-alone session in run R3 gives the slew that the budget's driver
produces at the first cell behind each input pin, and its own share of each output's
load. Run R2 gives the same slew with the top's real driver, and the whole load of each
output's driver, from which the top's share follows. The worst pin of each group at SS
in release 1.5 (runs R2 and R3) is given in the following table (slew in ps, load in
fF).

========== ======== === ========= ====== ====== ====== ============
Instance   Group    Dir Top cells Budget Top    Margin Worst pin
========== ======== === ========= ====== ====== ====== ============
u_refine_0 wr       in  INVx1 83  124.60 63.20  61.40  wr_data[17]
                        BUFx2 32
                        BUFx5 13
                        BUFx3 4
u_refine_0 job      in  INVx1 42  126.30 46.60  79.70  job_data[26]
                        BUFx3 16
                        BUFx2 7
                        BUFx5 1
u_refine_0 rst_n    in  INVx1 1   123.80 43.40  80.40  rst_n
u_refine_0 scan_in  in  BUFx2 2   198.70 106.10 92.60  scan_in[0]
                        BUFx6f 2
u_refine_0 out      out INVx1 64  20.00  9.87   10.13  out_data[91]
                        BUFx2 32
                        AND2x2 1
u_refine_0 buf      out AND2x2 2  20.00  8.68   11.32  buf_free
u_refine_0 scan_out out BUFx2 4   20.00  4.91   15.09  scan_out[2]
u_refine_1 wr       in  INVx1 81  124.00 66.30  57.70  wr_data[21]
                        BUFx2 26
                        BUFx5 15
                        BUFx3 6
                        BUFx6f 4
u_refine_1 job      in  INVx1 56  126.30 56.10  70.20  job_data[26]
                        BUFx2 10
u_refine_1 rst_n    in  INVx1 1   123.80 34.70  89.10  rst_n
u_refine_1 scan_in  in  BUFx6f 4  190.10 50.30  139.80 scan_in[1]
u_refine_1 out      out BUFx2 94  20.00  8.06   11.94  out_data[89]
                        INVx1 3
u_refine_1 buf      out AND2x2 2  20.00  7.34   12.66  buf_free
u_refine_1 scan_out out BUFx3 3   20.00  9.93   10.07  scan_out[3]
                        BUFx2 1
u_refine_2 wr       in  BUFx2 80  125.30 63.10  62.20  wr_data[121]
                        BUFx5 24
                        INVx1 22
                        BUFx3 6
u_refine_2 job      in  INVx1 49  124.00 64.50  59.50  job_data[18]
                        BUFx2 14
                        BUFx3 3
u_refine_2 rst_n    in  INVx1 1   123.80 43.80  80.00  rst_n
u_refine_2 scan_in  in  BUFx2 4   198.70 101.50 97.20  scan_in[0]
u_refine_2 out      out INVx1 91  20.00  13.14  6.86   out_data[65]
                        BUFx2 5
                        BUFx3 1
u_refine_2 buf      out AND2x2 2  20.00  14.40  5.60   buf_busy
u_refine_2 scan_out out BUFx6f 2  20.00  8.20   11.80  scan_out[0]
                        BUFx12f 1
                        BUFx3 1
u_refine_3 wr       in  INVx1 59  124.50 67.60  56.90  wr_data[49]
                        BUFx2 43
                        BUFx5 18
                        BUFx3 12
u_refine_3 job      in  INVx1 31  129.30 49.10  80.20  job_data[54]
                        BUFx3 18
                        BUFx2 14
                        BUFx5 3
u_refine_3 rst_n    in  INVx1 1   123.80 33.30  90.50  rst_n
u_refine_3 scan_in  in  BUFx6f 4  190.10 50.30  139.80 scan_in[1]
u_refine_3 out      out INVx1 69  20.00  10.82  9.18   out_valid
                        BUFx2 27
                        AND2x2 1
u_refine_3 buf      out AND2x2 2  20.00  5.55   14.45  buf_busy
u_refine_3 scan_out out BUFx2 4   20.00  9.74   10.26  scan_out[1]
========== ======== === ========= ====== ====== ====== ============

Every group of every instance meets its driver and load budget at SS. With the
repeaters that repair put behind the far station's inverters (section 3.2), the
functional inputs see 33.3 to 67.6 ps (the worst at ``wr_`` of ``u_refine_3``), where
the budget's driver gives 123.8 to 129.3 ps. ``scan_in`` reaches 106.1 ps at
``u_refine_0`` against 198.7 ps. The top loads ``out_`` with up to 13.1 fF, ``buf_``
with up to 14.4 fF and ``scan_out`` with up to 9.9 fF. ``scan_en`` has no budget and is
left out of the table.

The table covers SS only. The top's sign-off run checks the same pin limits at every
corner, and at FF it finds 7 ``wr_data`` pins over their limit in both modes, by up to
4.5 ps (``wr_data[21]`` of ``u_refine_1``, 49.1 ps against 44.6 ps).

6 Runs
======

The figures of this plan come from the runs of release 1.5 in the following table. The
bus tables combine R1 and R2, and the budget tables R2 and R3. The runs were made in a
fresh clone of commit 9ff5700 on the final databases of both levels that release built
with the RTL of 3ec8532, by ``make -k -j5 THREADS=8 signoff`` and then ``make -k
THREADS=4 bus-plan port-budgets glsim-workload`` (record "Release 1.5").

==== ============================= ===================== ================================================
Run  Command                       Commit of the run     Inputs
==== ============================= ===================== ================================================
T1   top flow to GDS, part of      9ff5700               the RTL of 3ec8532 and the partition's views of
     ``make signoff``                                    the same run
R1   ``make bus-plan``             9ff5700               ``fme_top`` final database of T1 (sha256
                                                         6a6e03e186a0), and R2
R2   ``make flat-timing``          9ff5700               final netlist and SPEF of the top of T1
                                                         (sha256 26b13d534af2, 5b13cba4b703) and of the
                                                         partition in the same run (824581ff3c7c,
                                                         323952388cc0)
R3   ``make port-budgets``         9ff5700               the partition's netlist and SPEF of R2, its
                                                         restated constraints, and R2
==== ============================= ===================== ================================================

``make bus-plan`` runs ``make bus-routes`` first and writes
``build/flat/bus_plan.txt``. ``make port-budgets`` writes ``build/flat/port_budgets.txt``
and ends with ``PORT BUDGETS FAIL`` while any margin is negative, as it does in run R3
(one margin below zero, section 5.2). Both read the sessions of ``make flat-timing`` and
refuse any that are older than their inputs, so ``make flat-timing`` must run first. A
``FLAT TIMING FAIL`` does not stop them. R2 times one corner and mode a session, in 684
to 690 s each, and ends with ``FLAT TIMING PASS``. The outputs of R1 and R3 are kept as
``runs/bus_plan_release_1.5.txt`` and ``runs/port_budgets_release_1.5.txt``, each with
its commit and the checksums of its inputs. R2's summary is ``build/flat/summary.txt``
of release 1.5, and the worst paths of each context that R2 wrote are kept as
``runs/flat_worst_paths.txt``.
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
(interface, section 12.4) and 5 in the top. In release 1.5 the workload test reports
``pixel_latency_cycles`` 5, ``pixel_latency_spread_cycles`` 0 and
``result_latency_cycles`` 5 on the RTL in the top's sign-off run. It reports the same
three figures and passes with four seeds on the final netlist of the top flattened with
the partition's, in that run's gate-level simulations
(``build/signoff/fme_top/gatesim/final``).
