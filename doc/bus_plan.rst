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

Every figure in this plan comes from release 1.6 (commit d869b8f, record "Release
1.6"), with the partition's final database in its four places, and names its run of
section 6. The partition's netlist is that of release 1.5, and its layout was built at
commit 259d121 and taken over by the release's build through content stamps. The flow
places every station whole, found by name, with the far station held just outside the
partition's pin edge (section 2). It delays each partition's clock pin in clock tree
synthesis until the partition's port registers stand on the mean clock arrival of its
far and return stations (Timing closure, sections 1 and 3), and balances each clock pin
again after the first global route, one BUFx12 at a time (section 3.2).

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

Run R1 counts the flops between ``pix_data`` (``pix_valid`` for the valid bits) and
each forward station, and between the partition's ``out_data`` (``out_valid``) and the
return station, in the routed netlist. It finds the edges of the table in all four
instances, for data and valid bits alike, as the RTL has them.

In the routed netlist every far-station flop drives one INVx1 from synthesis, and
repair has buffered the last segment behind that inverter on the way to the partition's
pin (section 3.2). The return segment of every instance likewise holds one inverter
from synthesis per data bit. The RTL needs neither. Between the near and the far
station the data bits have no inverter, as intended.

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
so on some segments it reads less hold slack than the tables here.

3.2 Summary
-----------

The headline figures of the eight buses (runs R1 and R2) are given in the following
table: the routed wire of all segments, the cells on it, the hold buffers among them,
the worst slack of the bus with its segment, and the skew of the segment at the
partition's pins (ps).

========== ======= ========= ===== ==== ========================== ========================== ======= =======
Instance   Bus     Wire (um) Cells Hold Worst setup, SS            Worst hold, FF             Skew SS Skew FF
========== ======= ========= ===== ==== ========================== ========================== ======= =======
u_refine_0 forward 51,214    936   0    201.1 (hub to near)        11.3 (hub to near)         -3.9    6.0
u_refine_0 return  7,800     615   508  390.1 (return to decision) 13.4 (partition to return) 0.4     -4.6
u_refine_1 forward 63,709    1040  0    204.7 (hub to near)        7.7 (far to partition)     -0.4    16.2
u_refine_1 return  7,168     749   642  281.0 (return to decision) 16.4 (return to decision)  -5.8    -20.6
u_refine_2 forward 36,564    585   50   133.6 (hub to near)        -4.3 (far to partition)    25.0    46.0
u_refine_2 return  13,253    573   379  314.0 (return to decision) 9.2 (return to decision)   -13.0   -38.3
u_refine_3 forward 29,287    414   49   137.2 (hub to near)        -8.6 (far to partition)    23.1    45.0
u_refine_3 return  8,228     771   672  292.3 (return to decision) 15.5 (return to decision)  -10.9   -36.1
========== ======= ========= ===== ==== ========================== ========================== ======= =======

Every segment meets setup at SS, the worst with 133.6 ps from the hub to the near
station of ``u_refine_2``. Hold at FF is missed on two segments, both from the far
station into the partition's pins: by 8.6 ps at ``u_refine_3`` and by 4.3 ps at
``u_refine_2``. At FF the port registers of these two partitions are clocked 45.0 and
46.0 ps after their far stations, against 6.0 and 16.2 ps at ``u_refine_0`` and
``u_refine_1``, and a positive skew costs hold (section 3.1). The four segments from the partition into the return station
keep 13.4, 24.7, 46.2 and 43.0 ps of hold at FF at ``u_refine_0`` to ``u_refine_3``.
The top's ECO stage puts hold cells in front of the return stations, to a margin of
31 ps at FF and 46 ps at SS on every endpoint whose path starts at a partition's output
(record "Top ECO", section 2).

The partition clock pins are delayed onto their stations in clock tree synthesis and
balanced again after the first global route. In run T1 the clock tree stage put three
delay buffers in front of the clock pins of ``u_refine_0`` and ``u_refine_1`` and none
in front of those of ``u_refine_2`` and ``u_refine_3``, and the second step changed no
clock pin. After the second route every partition's port registers stand within
10.9 ps of the mean arrival of its stations
(``build/fme_top/reports/7_grt_partition_balance.txt``). On extracted parasitics at SS
the skew at the partitions' pins is -3.9 to +25.0 ps on the forward buses, the largest
at ``u_refine_2``, and -13.0 to +0.4 ps on the return buses. At FF the forward skew
grows to +45.0 and +46.0 ps at ``u_refine_3`` and ``u_refine_2``. The first return
segments keep at least 557.8 ps of setup, and the skew of their worst hold path is
-39.3 to -2.7 ps at FF.

The return buses carry 508, 642, 379 and 672 hold buffers at ``u_refine_0`` to
``u_refine_3``. Of these 2,201 buffers, 261 stand on the segments from the partition
into the return station and 1,940 on the short segments from the return station into
decision (spans of 4.5 to 22.3 um). The forward buses carry 99, all on the last
segments of ``u_refine_2`` (50) and ``u_refine_3`` (49). Repair put about two
repeaters on every bit of the segments between the near and the far station of
``u_refine_0`` and ``u_refine_1`` (396 and 504 over spans of 114.9 and 162.2 um), and
none on those of ``u_refine_2`` and ``u_refine_3`` (about 35 um). The segments from the
hub to the near stations carry 266, 268, 146 and 57 repeaters, and the last forward
segments carry 73, 67, 188 and 107 behind the inverters from synthesis. The buses carry
180,774 um of routed wire forward and 36,449 um back. Most of it runs on M3 and M5. M6
carries at most 6% of a segment's wire, except that the last two forward segments of
``u_refine_1``, on the south leg, have 17% and 29% and the first return segment of
``u_refine_3`` has 11%. M7 carries at most 15%, except for 22% on the first return
segment of ``u_refine_2``. Because every station is placed whole, its valid flops stand
within 7.7 um of its data flops' centre in either direction.

3.3 Instance 0
--------------

The forward bus of ``u_refine_0`` (runs R1 and R2) is given in the following table.

=========================== =========== ============ =========== =========== ================
Figure                      Hub to near Near station Near to far Far station Far to partition
=========================== =========== ============ =========== =========== ================
Edge holding the beat                   2                        3
Flops, data + valid                     197 + 2                  197 + 2
Data flops, centre (um)                 161.4, 201.6             157.7, 90.3
Data flops, extent (um)                 14.2 x 13.5              12.4 x 13.2
Valid flops, centre (um)                155.4, 195.1             152.3, 83.7
Valid flops, extent (um)                2.0 x 0.0                0.4 x 0.3
Span (um)                   77.3                     114.9                   20.6
Routed wire (um)            20,610                   23,594                  7,010
Wire per bit (um)           103.6                    118.6                   35.2
M2 share (%)                2                        2                       13
M3 share (%)                26                       44                      67
M4 share (%)                10                       3                       16
M5 share (%)                42                       41                      5
M6 share (%)                5                        0                       0
M7 share (%)                14                       10                      0
Over own partition (um)     0.0                      0.0                     2.4
Over other partitions (um)  0.0                      0.0                     0.0
Pins of other partitions    0                        0                       0
Cells on the wire           266                      398                     272
Cells from synthesis        0                        2                       199
Repeaters from repair       266                      396                     73
Hold buffers                0                        0                       0
Cell types                  BUFx5 129                BUFx3 205               INVx1 199
                            BUFx12 73                BUFx6f 187              BUFx2 34
                            BUFx10 54                BUFx2 2                 BUFx3 18
                            BUFx3 8                  INVx1 2                 BUFx5 16
                            BUFx6f 2                 BUFx12 1                BUFx6f 5
                                                     BUFx5 1
Setup slack, SS (ps)        201.1                    656.9                   453.2
Hold slack, FF (ps)         11.3                     30.7                    13.9
Launch clock, SS (ps)       685.4                    676.1                   685.2
Capture clock, SS (ps)      676.2                    685.2                   681.3
Skew of the means, SS (ps)  -9.2                     9.1                     -3.9
Skew, worst setup path (ps) -11.2                    9.3                     -1.6
Launch clock, FF (ps)       399.3                    389.3                   395.2
Capture clock, FF (ps)      389.4                    395.2                   401.2
Skew of the means, FF (ps)  -9.9                     5.9                     6.0
Skew, worst hold path (ps)  -4.0                     13.5                    10.4
=========================== =========== ============ =========== =========== ================

The return bus of ``u_refine_0`` (runs R1 and R2) is given in the following table.

=========================== =================== ============== ==================
Figure                      Partition to return Return station Return to decision
=========================== =================== ============== ==================
Edge holding the beat                           1
Flops, data + valid                             96 + 3
Data flops, centre (um)                         175.9, 56.2
Data flops, extent (um)                         10.1 x 8.6
Valid flops, centre (um)                        172.8, 51.8
Valid flops, extent (um)                        4.0 x 0.5
Span (um)                   49.9                               4.5
Routed wire (um)            5,533                              2,267
Wire per bit (um)           55.9                               22.9
M2 share (%)                32                                 20
M3 share (%)                22                                 44
M4 share (%)                21                                 20
M5 share (%)                20                                 11
M6 share (%)                2                                  1
M7 share (%)                3                                  4
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           235                                380
Cells from synthesis        96                                 0
Repeaters from repair       2                                  9
Hold buffers                137                                371
Cell types                  INVx1 96                           BUFx2 373
                            HB3xp67 40                         BUFx3 5
                            HB1xp67 34                         BUFx6f 2
                            BUFx2 33
                            HB2xp67 21
                            HB4xp67 11
Setup slack, SS (ps)        613.6                              390.1
Hold slack, FF (ps)         13.4                               17.1
Launch clock, SS (ps)       686.6                              686.8
Capture clock, SS (ps)      687.0                              687.0
Skew of the means, SS (ps)  0.4                                0.2
Skew, worst setup path (ps) -0.3                               9.7
Launch clock, FF (ps)       405.2                              400.6
Capture clock, FF (ps)      400.6                              395.8
Skew of the means, FF (ps)  -4.6                               -4.8
Skew, worst hold path (ps)  -2.7                               -7.3
=========================== =================== ============== ==================

3.4 Instance 1
--------------

The forward bus of ``u_refine_1`` (runs R1 and R2) is given in the following table.

=========================== =========== ============ =========== =========== ================
Figure                      Hub to near Near station Near to far Far station Far to partition
=========================== =========== ============ =========== =========== ================
Edge holding the beat                   2                        3
Flops, data + valid                     197 + 2                  197 + 2
Data flops, centre (um)                 182.2, 188.5             241.6, 85.7
Data flops, extent (um)                 14.0 x 13.2              28.2 x 17.0
Valid flops, centre (um)                176.2, 182.1             233.9, 79.1
Valid flops, extent (um)                2.0 x 0.0                0.0 x 0.8
Span (um)                   97.9                     162.2                   37.5
Routed wire (um)            21,084                   32,764                  9,861
Wire per bit (um)           106.0                    164.6                   49.6
M2 share (%)                2                        6                       9
M3 share (%)                25                       23                      37
M4 share (%)                11                       14                      7
M5 share (%)                42                       37                      16
M6 share (%)                6                        17                      29
M7 share (%)                14                       4                       2
Over own partition (um)     0.0                      0.0                     2.4
Over other partitions (um)  0.0                      0.0                     0.0
Pins of other partitions    0                        0                       0
Cells on the wire           268                      506                     266
Cells from synthesis        0                        2                       199
Repeaters from repair       268                      504                     67
Hold buffers                0                        0                       0
Cell types                  BUFx5 129                BUFx3 385               INVx1 199
                            BUFx12 73                BUFx6f 96               BUFx2 33
                            BUFx10 54                BUFx4f 21               BUFx6f 11
                            BUFx3 8                  INVx1 2                 BUFx5 10
                            BUFx6f 3                 BUFx12 1                BUFx3 9
                            BUFx2 1                  BUFx2 1                 BUFx12 3
                                                                             BUFx8 1
Setup slack, SS (ps)        204.7                    577.5                   402.2
Hold slack, FF (ps)         10.5                     67.3                    7.7
Launch clock, SS (ps)       685.5                    686.0                   680.5
Capture clock, SS (ps)      686.0                    680.5                   680.1
Skew of the means, SS (ps)  0.5                      -5.5                    -0.4
Skew, worst setup path (ps) 12.9                     -3.9                    3.7
Launch clock, FF (ps)       399.4                    395.4                   391.7
Capture clock, FF (ps)      395.4                    391.7                   407.9
Skew of the means, FF (ps)  -4.0                     -3.7                    16.2
Skew, worst hold path (ps)  2.8                      0.9                     16.4
=========================== =========== ============ =========== =========== ================

The return bus of ``u_refine_1`` (runs R1 and R2) is given in the following table.

=========================== =================== ============== ==================
Figure                      Partition to return Return station Return to decision
=========================== =================== ============== ==================
Edge holding the beat                           1
Flops, data + valid                             96 + 3
Data flops, centre (um)                         243.7, 56.3
Data flops, extent (um)                         10.0 x 8.6
Valid flops, centre (um)                        240.7, 52.0
Valid flops, extent (um)                        4.0 x 0.0
Span (um)                   42.0                               6.3
Routed wire (um)            4,508                              2,660
Wire per bit (um)           45.5                               26.9
M2 share (%)                12                                 23
M3 share (%)                32                                 43
M4 share (%)                33                                 23
M5 share (%)                22                                 6
M6 share (%)                1                                  2
M7 share (%)                0                                  4
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           181                                568
Cells from synthesis        96                                 0
Repeaters from repair       0                                  11
Hold buffers                85                                 557
Cell types                  INVx1 96                           BUFx2 557
                            HB1xp67 46                         BUFx3 5
                            HB2xp67 32                         BUFx6f 4
                            HB3xp67 7                          BUFx4f 1
                                                               BUFx5 1
Setup slack, SS (ps)        636.5                              281.0
Hold slack, FF (ps)         24.7                               16.4
Launch clock, SS (ps)       685.5                              679.8
Capture clock, SS (ps)      679.7                              689.3
Skew of the means, SS (ps)  -5.8                               9.5
Skew, worst setup path (ps) 3.6                                2.1
Launch clock, FF (ps)       412.0                              391.4
Capture clock, FF (ps)      391.4                              405.7
Skew of the means, FF (ps)  -20.6                              14.3
Skew, worst hold path (ps)  -20.7                              16.5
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
Data flops, extent (um)                 14.0 x 13.2              13.4 x 13.0
Valid flops, centre (um)                155.8, 337.6             152.8, 369.5
Valid flops, extent (um)                2.0 x 0.0                1.4 x 0.0
Span (um)                   67.3                     35.2                     51.1
Routed wire (um)            18,229                   7,570                    10,765
Wire per bit (um)           91.6                     38.0                     54.1
M2 share (%)                2                        12                       10
M3 share (%)                23                       85                       76
M4 share (%)                6                        1                        10
M5 share (%)                53                       2                        4
M6 share (%)                2                        0                        0
M7 share (%)                15                       0                        0
Over own partition (um)     0.0                      0.0                      2.4
Over other partitions (um)  0.0                      0.0                      0.0
Pins of other partitions    0                        0                        0
Cells on the wire           146                      2                        437
Cells from synthesis        0                        2                        199
Repeaters from repair       146                      0                        188
Hold buffers                0                        0                        50
Cell types                  BUFx3 82                 INVx1 2                  INVx1 199
                            BUFx6f 32                                         BUFx2 175
                            BUFx2 28                                          BUFx5 30
                            BUFx5 4                                           BUFx3 20
                                                                              BUFx6f 13
Setup slack, SS (ps)        133.6                    768.3                    466.7
Hold slack, FF (ps)         19.8                     18.1                     -4.3
Launch clock, SS (ps)       688.3                    674.1                    668.4
Capture clock, SS (ps)      674.1                    668.4                    693.4
Skew of the means, SS (ps)  -14.2                    -5.7                     25.0
Skew, worst setup path (ps) -7.2                     -10.8                    28.3
Launch clock, FF (ps)       399.7                    389.3                    386.2
Capture clock, FF (ps)      389.3                    386.2                    432.2
Skew of the means, FF (ps)  -10.4                    -3.1                     46.0
Skew, worst hold path (ps)  -0.7                     0.8                      43.2
=========================== =========== ============ =========== ============ ================

The return bus of ``u_refine_2`` (runs R1 and R2) is given in the following table.

=========================== =================== ============== ==================
Figure                      Partition to return Return station Return to decision
=========================== =================== ============== ==================
Edge holding the beat                           1
Flops, data + valid                             96 + 3
Data flops, centre (um)                         171.2, 276.1
Data flops, extent (um)                         8.5 x 9.2
Valid flops, centre (um)                        168.5, 271.8
Valid flops, extent (um)                        4.0 x 0.0
Span (um)                   94.2                               22.3
Routed wire (um)            9,361                              3,892
Wire per bit (um)           94.6                               39.3
M2 share (%)                6                                  12
M3 share (%)                26                                 69
M4 share (%)                16                                 7
M5 share (%)                28                                 11
M6 share (%)                2                                  0
M7 share (%)                22                                 1
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                35.7
Pins of other partitions    0                                  0
Cells on the wire           189                                384
Cells from synthesis        96                                 0
Repeaters from repair       93                                 5
Hold buffers                0                                  379
Cell types                  INVx1 96                           BUFx2 377
                            BUFx2 42                           BUFx3 3
                            BUFx3 42                           HB1xp67 3
                            BUFx6f 9                           BUFx6f 1
Setup slack, SS (ps)        557.8                              314.0
Hold slack, FF (ps)         46.2                               9.2
Launch clock, SS (ps)       695.6                              682.6
Capture clock, SS (ps)      682.6                              714.3
Skew of the means, SS (ps)  -13.0                              31.7
Skew, worst setup path (ps) -9.7                               34.1
Launch clock, FF (ps)       432.6                              394.1
Capture clock, FF (ps)      394.3                              413.9
Skew of the means, FF (ps)  -38.3                              19.8
Skew, worst hold path (ps)  -39.3                              25.6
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
Data flops, extent (um)                 14.0 x 13.2              13.4 x 13.0
Valid flops, centre (um)                155.8, 273.9             152.8, 241.5
Valid flops, extent (um)                2.0 x 0.0                1.4 x 0.0
Span (um)                   6.2                      35.7                     21.4
Routed wire (um)            14,465                   7,636                    7,186
Wire per bit (um)           72.7                     38.4                     36.1
M2 share (%)                2                        8                        15
M3 share (%)                29                       76                       59
M4 share (%)                7                        5                        16
M5 share (%)                55                       12                       10
M6 share (%)                2                        0                        0
M7 share (%)                5                        0                        0
Over own partition (um)     0.0                      0.0                      2.4
Over other partitions (um)  0.0                      0.0                      0.0
Pins of other partitions    0                        0                        0
Cells on the wire           57                       2                        355
Cells from synthesis        0                        2                        199
Repeaters from repair       57                       0                        107
Hold buffers                0                        0                        49
Cell types                  BUFx2 29                 INVx1 2                  INVx1 199
                            BUFx3 24                                          BUFx2 103
                            BUFx6f 4                                          BUFx5 27
                                                                              BUFx3 19
                                                                              BUFx6f 6
                                                                              BUFx10 1
Setup slack, SS (ps)        137.2                    709.2                    482.8
Hold slack, FF (ps)         33.4                     24.2                     -8.6
Launch clock, SS (ps)       688.4                    679.4                    663.3
Capture clock, SS (ps)      679.4                    663.2                    686.4
Skew of the means, SS (ps)  -9.0                     -16.2                    23.1
Skew, worst setup path (ps) 0.5                      -22.1                    34.0
Launch clock, FF (ps)       400.0                    392.5                    380.7
Capture clock, FF (ps)      392.5                    380.7                    425.7
Skew of the means, FF (ps)  -7.5                     -11.8                    45.0
Skew, worst hold path (ps)  2.3                      -5.7                     43.1
=========================== =========== ============ =========== ============ ================

The return bus of ``u_refine_3`` (runs R1 and R2) is given in the following table.

=========================== =================== ============== ==================
Figure                      Partition to return Return station Return to decision
=========================== =================== ============== ==================
Edge holding the beat                           1
Flops, data + valid                             96 + 3
Data flops, centre (um)                         175.9, 166.9
Data flops, extent (um)                         10.0 x 8.9
Valid flops, centre (um)                        172.8, 162.7
Valid flops, extent (um)                        4.0 x 0.0
Span (um)                   50.3                               8.6
Routed wire (um)            4,973                              3,255
Wire per bit (um)           50.2                               32.9
M2 share (%)                6                                  17
M3 share (%)                35                                 54
M4 share (%)                34                                 18
M5 share (%)                14                                 10
M6 share (%)                11                                 1
M7 share (%)                0                                  1
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           135                                636
Cells from synthesis        96                                 0
Repeaters from repair       0                                  3
Hold buffers                39                                 633
Cell types                  INVx1 96                           BUFx2 634
                            HB1xp67 22                         BUFx3 1
                            HB3xp67 10                         BUFx6f 1
                            HB2xp67 5
                            HB4xp67 2
Setup slack, SS (ps)        615.1                              292.3
Hold slack, FF (ps)         43.0                               15.5
Launch clock, SS (ps)       688.7                              677.8
Capture clock, SS (ps)      677.8                              721.8
Skew of the means, SS (ps)  -10.9                              44.0
Skew, worst setup path (ps) -4.0                               37.1
Launch clock, FF (ps)       426.5                              390.4
Capture clock, FF (ps)      390.4                              419.2
Skew of the means, FF (ps)  -36.1                              28.8
Skew, worst hold path (ps)  -35.5                              31.0
=========================== =================== ============== ==================

4 Feedthroughs
==============

The partition has no feedthrough, and none is needed. Every partition turns its pin edge
toward the top's own logic: the three in the west leg face the hub strip and the fourth
faces the inner corner (Fanlight-FME design plan, section 7.2). No bus has to pass
through another partition to reach its own, and run R1 finds no bus net on a pin of any
partition but its own.

The partition's abstract blocks M1 to M5, so top wire may pass over a partition on M6
and M7. In run R1 35.7 um of bus wire lies over another partition, all of it on the
segment from the return station of ``u_refine_2`` into decision. Inside its own
partition's outline every last forward segment has 2.4 um of wire and every first
return segment 1.2 um, at the pins. The top's detailed route and its ECO route in run
T1 ended with no violation (``build/fme_top/reports/8_route_drc.rpt`` and
``8_eco_drc.rpt`` are empty), and the drc check of the top's sign-off run passes.

5 Partition port budgets
========================

5.1 Budgets
-----------

One set of port budgets serves all four instances. Release 1.6 is built on the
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
contexts in func in release 1.6 (runs R2 and R3) are given in the following table
(ps).

========== ======== === ======== ====== ====== ======== ====== ======
Instance   Group    Dir Limit SS Top SS Margin Limit FF Top FF Margin
========== ======== === ======== ====== ====== ======== ====== ======
u_refine_0 wr       in  600.0    280.1  319.9  -20.0    5.3    25.3
u_refine_0 job      in  600.0    197.1  402.9  -20.0    6.8    26.8
u_refine_0 rst_n    in  600.0    142.2  457.8  -20.0    13.3   33.3
u_refine_0 scan_in  in  650.0    571.0  79.0   -20.0    17.8   37.8
u_refine_0 out      out 400.0    752.0  352.0  50.0     20.3   29.7
u_refine_0 buf      out 400.0    853.9  453.9  50.0     19.8   30.2
u_refine_0 scan_out out 350.0    563.5  213.5  50.0     -28.6  78.6
u_refine_1 wr       in  600.0    318.6  281.4  -20.0    4.7    24.7
u_refine_1 job      in  600.0    221.3  378.7  -20.0    -1.4   18.6
u_refine_1 rst_n    in  600.0    176.7  423.3  -20.0    17.5   37.5
u_refine_1 scan_in  in  650.0    621.2  28.8   -20.0    56.3   76.3
u_refine_1 out      out 400.0    795.4  395.4  50.0     8.3    41.7
u_refine_1 buf      out 400.0    854.5  454.5  50.0     2.6    47.4
u_refine_1 scan_out out 350.0    523.6  173.6  50.0     -47.7  97.7
u_refine_2 wr       in  600.0    247.5  352.5  -20.0    -11.4  8.6
u_refine_2 job      in  600.0    185.8  414.2  -20.0    -20.8  -0.8
u_refine_2 rst_n    in  600.0    144.2  455.8  -20.0    -9.9   10.1
u_refine_2 scan_in  in  650.0    687.2  -37.2  -20.0    54.2   74.2
u_refine_2 out      out 400.0    741.6  341.6  50.0     -17.3  67.3
u_refine_2 buf      out 400.0    824.1  424.1  50.0     -28.8  78.8
u_refine_2 scan_out out 350.0    392.9  42.9   50.0     -113.1 163.1
u_refine_3 wr       in  600.0    227.6  372.4  -20.0    -18.1  1.9
u_refine_3 job      in  600.0    174.1  425.9  -20.0    -20.1  -0.1
u_refine_3 rst_n    in  600.0    159.6  440.4  -20.0    -5.8   14.2
u_refine_3 scan_in  in  650.0    616.1  33.9   -20.0    10.4   30.4
u_refine_3 out      out 400.0    786.4  386.4  50.0     -12.1  62.1
u_refine_3 buf      out 400.0    848.3  448.3  50.0     -10.3  60.3
u_refine_3 scan_out out 350.0    551.4  201.4  50.0     -53.1  103.1
========== ======== === ======== ====== ====== ======== ====== ======

The four contexts in shift in release 1.6 (runs R2 and R3) are given in the following
table (ps).

========== ======== === ======== ====== ====== ======== ====== ======
Instance   Group    Dir Limit SS Top SS Margin Limit FF Top FF Margin
========== ======== === ======== ====== ====== ======== ====== ======
u_refine_0 wr       in  600.0    280.1  319.9  -20.0    5.3    25.3
u_refine_0 job      in  600.0    197.1  402.9  -20.0    6.8    26.8
u_refine_0 rst_n    in  600.0    142.2  457.8  -20.0    13.3   33.3
u_refine_0 scan_in  in  5500.0   5169.2 330.8  -20.0    11.0   31.0
u_refine_0 out      out 9400.0   9752.0 352.0  50.0     20.3   29.7
u_refine_0 buf      out 9400.0   9853.9 453.9  50.0     19.8   30.2
u_refine_0 scan_out out 4500.0   4961.7 461.7  50.0     -35.4  85.4
u_refine_1 wr       in  600.0    318.6  281.4  -20.0    4.7    24.7
u_refine_1 job      in  600.0    221.3  378.7  -20.0    -1.4   18.6
u_refine_1 rst_n    in  600.0    176.7  423.3  -20.0    17.5   37.5
u_refine_1 scan_in  in  5500.0   5219.5 280.5  -20.0    49.5   69.5
u_refine_1 out      out 9400.0   9795.4 395.4  50.0     8.3    41.7
u_refine_1 buf      out 9400.0   9854.5 454.5  50.0     2.6    47.4
u_refine_1 scan_out out 4500.0   4921.8 421.8  50.0     -54.6  104.6
u_refine_2 wr       in  600.0    247.5  352.5  -20.0    -11.4  8.6
u_refine_2 job      in  600.0    185.8  414.2  -20.0    -20.8  -0.8
u_refine_2 rst_n    in  600.0    144.2  455.8  -20.0    -9.9   10.1
u_refine_2 scan_in  in  5500.0   5285.4 214.6  -20.0    47.4   67.4
u_refine_2 out      out 9400.0   9741.6 341.6  50.0     -17.3  67.3
u_refine_2 buf      out 9400.0   9824.1 424.1  50.0     -28.8  78.8
u_refine_2 scan_out out 4500.0   4791.1 291.1  50.0     -119.9 169.9
u_refine_3 wr       in  600.0    227.6  372.4  -20.0    -18.1  1.9
u_refine_3 job      in  600.0    174.1  425.9  -20.0    -20.1  -0.1
u_refine_3 rst_n    in  600.0    159.6  440.4  -20.0    -5.8   14.2
u_refine_3 scan_in  in  5500.0   5214.3 285.7  -20.0    3.6    23.6
u_refine_3 out      out 9400.0   9786.4 386.4  50.0     -12.1  62.1
u_refine_3 buf      out 9400.0   9848.3 448.3  50.0     -10.3  60.3
u_refine_3 scan_out out 4500.0   4949.6 449.6  50.0     -59.9  109.9
========== ======== === ======== ====== ====== ======== ====== ======

Every functional input and output group meets its setup budget, with at least 281.4 ps
to spare (``wr_`` of ``u_refine_1``). Five margins of the four contexts are below zero
(``PORT BUDGETS FAIL: 5 margins below zero``).

- ``scan_in`` of ``u_refine_2`` misses its setup budget in func by 37.2 ps at SS. The
  top's scan ports of that partition stand on the north edge and its scan pins at the
  south end of its east edge, so the top's wire runs about 150 um down the hub strip
  against the 250 ps share of the func split. Every other scan port keeps at least
  28.8 ps in func (``scan_in`` of ``u_refine_1``). In shift the top's scan wiring has a
  share of 500 ps, and every scan port meets its budget with at least 214.6 ps to spare.
- ``job_`` of ``u_refine_2`` and ``u_refine_3`` misses its hold budget at FF by 0.8 and
  0.1 ps, in both modes. The same far-station segments miss hold in flat timing
  (section 3.2). The ``wr_`` inputs of these partitions keep only 8.6 and 1.9 ps.

The outputs that launch into the return stations keep at least 29.7 ps at FF (``out_``
of ``u_refine_0``).

5.3 Driver and load
-------------------

The budget's driver is a BUFx2 with a sharp input edge that drives 15 fF of the top's
wire, and the budget's load is 20 fF. The partition's stand-alone session in run R3
gives the slew that the budget's driver produces at the first cell behind each input
pin, and its own share of each output's load. Run R2 gives the same slew with the top's
real driver, and the whole load of each output's driver, from which the top's share
follows. The worst pin of each group at SS in release 1.6 (runs R2 and R3) is given in
the following table (slew in ps, load in fF).

========== ======== === ========= ====== ====== ====== ============
Instance   Group    Dir Top cells Budget Top    Margin Worst pin
========== ======== === ========= ====== ====== ====== ============
u_refine_0 wr       in  INVx1 89  129.00 69.80  59.20  wr_data[86]
                        BUFx2 24
                        BUFx5 11
                        BUFx3 5
                        BUFx6f 3
u_refine_0 job      in  INVx1 43  126.30 51.90  74.40  job_data[26]
                        BUFx3 13
                        BUFx2 10
u_refine_0 rst_n    in  INVx1 1   123.80 39.90  83.90  rst_n
u_refine_0 scan_in  in  BUFx2 2   198.70 106.40 92.30  scan_in[0]
                        BUFx6f 2
u_refine_0 out      out INVx1 63  20.00  9.45   10.55  out_data[91]
                        BUFx2 33
                        AND2x2 1
u_refine_0 buf      out AND2x2 2  20.00  8.12   11.88  buf_free
u_refine_0 scan_out out BUFx2 4   20.00  3.94   16.06  scan_out[3]
u_refine_1 wr       in  INVx1 75  126.50 64.60  61.90  wr_data[58]
                        BUFx2 27
                        BUFx6f 10
                        BUFx3 9
                        BUFx5 7
                        BUFx12 3
                        BUFx8 1
u_refine_1 job      in  INVx1 60  126.30 57.20  69.10  job_data[26]
                        BUFx2 6
u_refine_1 rst_n    in  INVx1 1   123.80 38.10  85.70  rst_n
u_refine_1 scan_in  in  BUFx6f 4  190.10 50.30  139.80 scan_in[1]
u_refine_1 out      out INVx1 96  20.00  11.66  8.34   out_data[89]
                        AND2x2 1
u_refine_1 buf      out AND2x2 2  20.00  6.26   13.74  buf_free
u_refine_1 scan_out out BUFx3 3   20.00  9.60   10.40  scan_out[3]
                        BUFx2 1
u_refine_2 wr       in  BUFx2 74  130.70 64.20  66.50  wr_data[96]
                        INVx1 31
                        BUFx5 18
                        BUFx3 7
                        BUFx6f 2
u_refine_2 job      in  INVx1 40  126.40 52.30  74.10  job_data[1]
                        BUFx2 24
                        BUFx3 2
u_refine_2 rst_n    in  INVx1 1   123.80 43.20  80.60  rst_n
u_refine_2 scan_in  in  BUFx2 3   190.10 104.30 85.80  scan_in[1]
                        BUFx6f 1
u_refine_2 out      out INVx1 96  20.00  16.83  3.17   out_data[78]
                        BUFx3 1
u_refine_2 buf      out AND2x2 2  20.00  14.29  5.71   buf_busy
u_refine_2 scan_out out BUFx3 2   20.00  9.24   10.76  scan_out[1]
                        BUFx6f 2
u_refine_3 wr       in  INVx1 58  123.20 63.00  60.20  wr_data[38]
                        BUFx2 45
                        BUFx5 16
                        BUFx3 11
                        BUFx10 1
                        BUFx6f 1
u_refine_3 job      in  INVx1 42  123.50 51.50  72.00  job_data[14]
                        BUFx2 14
                        BUFx3 8
                        BUFx5 2
u_refine_3 rst_n    in  INVx1 1   123.80 32.00  91.80  rst_n
u_refine_3 scan_in  in  BUFx6f 4  190.10 50.40  139.70 scan_in[1]
u_refine_3 out      out INVx1 96  20.00  16.75  3.25   out_data[11]
                        AND2x2 1
u_refine_3 buf      out AND2x2 2  20.00  1.15   18.85  buf_free
u_refine_3 scan_out out BUFx2 4   20.00  8.78   11.22  scan_out[2]
========== ======== === ========= ====== ====== ====== ============

Every group of every instance meets its driver and load budget at SS. The functional
inputs see 32.0 to 69.8 ps (the worst at ``wr_`` of ``u_refine_0``), where the
budget's driver gives 123.2 to 130.7 ps. ``scan_in`` reaches 106.4 ps at
``u_refine_0`` against 198.7 ps. The top loads ``out_`` with up to 16.8 fF, ``buf_``
with up to 14.3 fF and ``scan_out`` with up to 9.6 fF. ``scan_en`` has no budget and is
left out of the table.

The table covers SS only. The top's sign-off run checks the same pin limits at every
corner, and in release 1.6 it finds no input over its limit at FF.

6 Runs
======

The figures of this plan come from the runs of release 1.6 in the following table. The
bus tables combine R1 and R2, and the budget tables R2 and R3. The runs were made in a
clone of commit d869b8f by ``make -k -j5 THREADS=8 signoff`` and then ``make -k
THREADS=4 bus-plan port-budgets glsim-workload`` (record "Release 1.6"). The
partition's inputs are those of release 1.5, so its layout was built at commit 259d121
in another clone and taken over by the release's build through content stamps, and its
netlist equals that of release 1.5.

==== ============================= ===================== ================================================
Run  Command                       Commit of the run     Inputs
==== ============================= ===================== ================================================
T1   top flow to GDS, part of      d869b8f               the RTL of d869b8f and the partition's views,
     ``make signoff``                                    built at 259d121
R1   ``make bus-plan``             d869b8f               ``fme_top`` final database of T1 (sha256
                                                         3b7e40dc090b), and R2
R2   ``make flat-timing``          d869b8f               final netlist and SPEF of the top of T1
                                                         (sha256 2fe21c16f1c7, 4d6a2425ccd3) and of the
                                                         partition built at 259d121 (824581ff3c7c,
                                                         87431f2eca10)
R3   ``make port-budgets``         d869b8f               the partition's netlist and SPEF of R2, its
                                                         restated constraints, and R2
==== ============================= ===================== ================================================

``make bus-plan`` runs ``make bus-routes`` first and writes
``build/flat/bus_plan.txt``. ``make port-budgets`` writes
``build/flat/port_budgets.txt`` and ends with ``PORT BUDGETS FAIL`` while any margin is
negative. Both read the sessions of ``make flat-timing`` and refuse any that are older
than their inputs, so ``make flat-timing`` must run first. A ``FLAT TIMING FAIL`` does
not stop them. R2 times one corner and mode a session, in 1,763 to 1,853 s each, and
ends with ``FLAT TIMING FAIL`` (hold at FF, section 3.2). R3 ends with ``PORT BUDGETS
FAIL: 5 margins below zero`` (section 5.2). The outputs of R1 and R3 are kept as
``runs/bus_plan_release_1.6.txt`` and ``runs/port_budgets_release_1.6.txt``, each with
its commit and the checksums of its inputs. R2's summary is ``build/flat/summary.txt``
of release 1.6, and the worst paths of each context that R2 wrote are kept as
``runs/flat_worst_paths.txt``. Every figure rests on the SRAMs' typical-only views, so
all timing here is an estimate.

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
that edge is the fifth in every instance. In every run that holds ``res_ready`` high
its task ``check_result_latency`` requires the last result of a case at ``res_``
exactly 13 edges after the last read of any partition memory, 8 of them in the
partition (interface, section 12.4) and 5 in the top. In release 1.6 the partition's
sign-off run, which tests the partition through this testbench, reads
``pixel_latency_cycles`` 5, ``pixel_latency_spread_cycles`` 0 and
``result_latency_cycles`` 5 from the workload test on the RTL. Its gate-level
simulations, with the partition's final netlist in the top's RTL, report the same three
figures and pass from four start states (three seeds and all ones,
``build/signoff/fme_refine/gatesim/final``). The top's sign-off run reports the same
three figures on the RTL, and again in its gate-level simulations from the same four
start states on the top's final netlist flattened with the partition's
(``build/signoff/fme_top/gatesim/final``), which pass.
