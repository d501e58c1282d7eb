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

Every figure in this plan comes from release 1.4 (commit ccc9684, record "Release
1.4"), built in a fresh clone of that commit with the RTL of 3ec8532, with the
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
so on some segments it reads less hold slack than the tables here (9.9 ps against
21.6 ps from the hub to the near station of ``u_refine_0``).

3.2 Summary
-----------

The headline figures of the eight buses (runs R1 and R2) are given in the following
table: the routed wire of all segments, the cells on it, the hold
buffers among them, the worst slack of the bus with its segment, and the skew of the
segment at the partition's pins (ps).

========== ======= ========= ===== ==== ========================== ========================== ======= =======
Instance   Bus     Wire (um) Cells Hold Worst setup, SS            Worst hold, FF             Skew SS Skew FF
========== ======= ========= ===== ==== ========================== ========================== ======= =======
u_refine_0 forward 50,921    863   0    151.3 (hub to near)        20.3 (near to far)         5.5     1.0
u_refine_0 return  7,143     545   371  373.2 (return to decision) 8.8 (partition to return)  -19.2   -12.1
u_refine_1 forward 65,564    961   0    163.8 (hub to near)        14.6 (hub to near)         16.9    20.1
u_refine_1 return  6,470     428   298  348.7 (return to decision) 11.5 (partition to return) -24.1   -25.9
u_refine_2 forward 36,361    395   0    89.3 (hub to near)         16.8 (far to partition)    5.7     12.3
u_refine_2 return  12,635    572   374  262.6 (return to decision) 9.1 (return to decision)   1.8     -11.7
u_refine_3 forward 29,305    264   0    142.9 (hub to near)        20.1 (near to far)         -7.0    1.6
u_refine_3 return  7,828     561   428  273.9 (return to decision) 7.2 (partition to return)  3.0     -5.8
========== ======= ========= ===== ==== ========================== ========================== ======= =======

Every segment of every bus meets setup at SS and hold at FF. The worst setup keeps
89.3 ps, from the hub to the near station of ``u_refine_2``, and the worst hold keeps
7.2 ps, from the partition's output register into the return station of
``u_refine_3``. The four segments from the partition into the return station keep 8.8,
11.5, 12.0 and 7.2 ps of hold at FF at ``u_refine_0`` to ``u_refine_3``. The top's ECO
stage puts hold cells in front of the return stations with the difference between the
partition's timing view and its netlist as extra margin (record "Top ECO", section 2).
These are the HB1xp67 to HB3xp67 cells on those segments (65, 24, 3 and 32), which the
bus tables count among the repeaters from repair.

The partition clock pins are delayed onto their stations in clock tree synthesis and
balanced again after the first global route. That second step took one BUFx12 off the
pin of ``u_refine_2`` and left the others, and after the second route every partition's
port registers stand within 8.5 ps of the mean arrival of its stations
(``build/fme_top/reports/7_grt_partition_balance.txt``). The skew at the partitions'
pins is therefore small. At SS it is -7.0 to +16.9 ps on the forward buses and -24.1 to
+3.0 ps on the return buses. The first return segments keep at least 607.2 ps of setup,
and the skew of their worst hold path is -22.3 to -6.4 ps at FF.

The return buses hold 1,471 hold buffers, all on the short segments from the return
station into decision (spans of 4.7 to 14.0 um), and the forward buses none. Repair put
about two repeaters on every bit of the segments between the near and the far station
of ``u_refine_0`` and ``u_refine_1`` (396 and 465 over spans of 114.9 and 161.4 um, from
placement and long-wire buffering), and none on those of ``u_refine_2`` and
``u_refine_3`` (about 35 um). The segments from the hub to the near stations carry 266,
268, 146 and 63 repeaters. The buses carry 182,151 um of routed wire forward and
34,076 um back. Most of it runs on M3 and M5. M6 carries at most 5% of a segment's wire
and M7 at most 20%, except that the last two forward segments of ``u_refine_1``, on the
south leg, have 14% and 30% on M6 and the first return segment of ``u_refine_3`` has
12%. Because every station is placed whole, its valid flops stand within 6.6 um of its
data flops' centre.

3.3 Instance 0
--------------

The forward bus of ``u_refine_0`` (runs R1 and R2) is given in the following table.

=========================== =========== ============ =========== =========== ================
Figure                      Hub to near Near station Near to far Far station Far to partition
=========================== =========== ============ =========== =========== ================
Edge holding the beat                   2                        3
Flops, data + valid                     197 + 2                  197 + 2
Data flops, centre (um)                 161.4, 201.6             157.7, 90.3
Data flops, extent (um)                 14.0 x 13.2              12.4 x 13.0
Valid flops, centre (um)                155.4, 195.1             152.3, 83.7
Valid flops, extent (um)                2.0 x 0.0                0.4 x 0.3
Span (um)                   77.7                     114.9                   20.6
Routed wire (um)            20,464                   23,521                  6,936
Wire per bit (um)           102.8                    118.2                   34.9
M2 share (%)                2                        2                       8
M3 share (%)                28                       45                      69
M4 share (%)                11                       3                       20
M5 share (%)                42                       47                      3
M6 share (%)                4                        0                       0
M7 share (%)                12                       4                       0
Over own partition (um)     0.0                      0.0                     2.4
Over other partitions (um)  0.0                      0.0                     0.0
Pins of other partitions    0                        0                       0
Cells on the wire           266                      398                     199
Cells from synthesis        0                        2                       199
Repeaters from repair       266                      396                     0
Hold buffers                0                        0                       0
Cell types                  BUFx5 129                BUFx3 199               INVx1 199
                            BUFx12 67                BUFx6f 193
                            BUFx10 57                BUFx2 2
                            BUFx6f 8                 INVx1 2
                            BUFx3 5                  BUFx10 1
                                                     BUFx5 1
Setup slack, SS (ps)        151.3                    676.6                   526.1
Hold slack, FF (ps)         21.6                     20.3                    33.6
Launch clock, SS (ps)       677.2                    664.1                   680.0
Capture clock, SS (ps)      664.1                    680.0                   685.5
Skew of the means, SS (ps)  -13.1                    15.9                    5.5
Skew, worst setup path (ps) -16.5                    13.3                    7.2
Launch clock, FF (ps)       400.2                    387.7                   402.3
Capture clock, FF (ps)      387.7                    402.3                   403.3
Skew of the means, FF (ps)  -12.5                    14.6                    1.0
Skew, worst hold path (ps)  1.0                      23.2                    3.2
=========================== =========== ============ =========== =========== ================

The return bus of ``u_refine_0`` (runs R1 and R2) is given in the following table.

=========================== =================== ============== ==================
Figure                      Partition to return Return station Return to decision
=========================== =================== ============== ==================
Edge holding the beat                           1
Flops, data + valid                             96 + 3
Data flops, centre (um)                         175.9, 56.3
Data flops, extent (um)                         10.0 x 8.6
Valid flops, centre (um)                        172.8, 52.0
Valid flops, extent (um)                        4.0 x 0.0
Span (um)                   49.9                               4.7
Routed wire (um)            5,100                              2,043
Wire per bit (um)           51.5                               20.6
M2 share (%)                22                                 20
M3 share (%)                33                                 49
M4 share (%)                31                                 17
M5 share (%)                14                                 11
M6 share (%)                0                                  0
M7 share (%)                0                                  2
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           163                                382
Cells from synthesis        96                                 0
Repeaters from repair       67                                 11
Hold buffers                0                                  371
Cell types                  INVx1 96                           BUFx2 374
                            HB1xp67 60                         BUFx3 5
                            HB2xp67 5                          BUFx6f 3
                            BUFx2 2
Setup slack, SS (ps)        636.6                              373.2
Hold slack, FF (ps)         8.8                                25.5
Launch clock, SS (ps)       697.9                              678.8
Capture clock, SS (ps)      678.7                              662.1
Skew of the means, SS (ps)  -19.2                              -16.7
Skew, worst setup path (ps) -19.5                              -17.1
Launch clock, FF (ps)       414.1                              402.0
Capture clock, FF (ps)      402.0                              384.8
Skew of the means, FF (ps)  -12.1                              -17.2
Skew, worst hold path (ps)  -9.5                               -16.9
=========================== =================== ============== ==================

3.4 Instance 1
--------------

The forward bus of ``u_refine_1`` (runs R1 and R2) is given in the following table.

=========================== =========== ============ =========== =========== ================
Figure                      Hub to near Near station Near to far Far station Far to partition
=========================== =========== ============ =========== =========== ================
Edge holding the beat                   2                        3
Flops, data + valid                     197 + 2                  197 + 2
Data flops, centre (um)                 182.2, 188.5             238.6, 83.5
Data flops, extent (um)                 14.1 x 13.5              26.9 x 36.2
Valid flops, centre (um)                176.2, 182.0             237.4, 79.5
Valid flops, extent (um)                2.0 x 0.3                1.7 x 0.0
Span (um)                   98.5                     161.4                   42.5
Routed wire (um)            21,114                   32,755                  11,695
Wire per bit (um)           106.1                    164.6                   58.8
M2 share (%)                2                        6                       6
M3 share (%)                28                       23                      27
M4 share (%)                13                       15                      11
M5 share (%)                41                       38                      24
M6 share (%)                5                        14                      30
M7 share (%)                11                       3                       3
Over own partition (um)     0.0                      0.0                     2.4
Over other partitions (um)  0.0                      0.0                     0.0
Pins of other partitions    0                        0                       0
Cells on the wire           268                      467                     226
Cells from synthesis        0                        2                       199
Repeaters from repair       268                      465                     27
Hold buffers                0                        0                       0
Cell types                  BUFx5 129                BUFx3 343               INVx1 199
                            BUFx12 67                BUFx6f 112              BUFx3 15
                            BUFx10 57                BUFx4f 7                BUFx4f 12
                            BUFx6f 9                 BUFx2 3
                            BUFx3 4                  INVx1 2
                            BUFx2 2
Setup slack, SS (ps)        163.8                    594.7                   489.9
Hold slack, FF (ps)         14.6                     73.1                    20.8
Launch clock, SS (ps)       676.6                    682.9                   682.9
Capture clock, SS (ps)      683.0                    682.9                   699.8
Skew of the means, SS (ps)  6.4                      0.0                     16.9
Skew, worst setup path (ps) 4.0                      5.5                     13.3
Launch clock, FF (ps)       400.3                    402.2                   402.9
Capture clock, FF (ps)      402.3                    402.9                   423.0
Skew of the means, FF (ps)  2.0                      0.7                     20.1
Skew, worst hold path (ps)  4.2                      6.0                     10.0
=========================== =========== ============ =========== =========== ================

The return bus of ``u_refine_1`` (runs R1 and R2) is given in the following table.

=========================== =================== ============== ==================
Figure                      Partition to return Return station Return to decision
=========================== =================== ============== ==================
Edge holding the beat                           1
Flops, data + valid                             96 + 3
Data flops, centre (um)                         243.7, 56.2
Data flops, extent (um)                         10.0 x 8.9
Valid flops, centre (um)                        240.7, 52.0
Valid flops, extent (um)                        4.0 x 0.0
Span (um)                   42.0                               6.8
Routed wire (um)            4,271                              2,199
Wire per bit (um)           43.1                               22.2
M2 share (%)                12                                 18
M3 share (%)                38                                 45
M4 share (%)                32                                 25
M5 share (%)                17                                 10
M6 share (%)                1                                  1
M7 share (%)                0                                  0
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           120                                308
Cells from synthesis        96                                 0
Repeaters from repair       24                                 10
Hold buffers                0                                  298
Cell types                  INVx1 96                           BUFx2 298
                            HB1xp67 24                         BUFx3 6
                                                               BUFx6f 3
                                                               BUFx5 1
Setup slack, SS (ps)        639.8                              348.7
Hold slack, FF (ps)         11.5                               13.0
Launch clock, SS (ps)       711.7                              687.2
Capture clock, SS (ps)      687.6                              670.1
Skew of the means, SS (ps)  -24.1                              -17.1
Skew, worst setup path (ps) -28.8                              -
Launch clock, FF (ps)       432.6                              406.8
Capture clock, FF (ps)      406.7                              391.6
Skew of the means, FF (ps)  -25.9                              -15.2
Skew, worst hold path (ps)  -22.3                              -13.2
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
Span (um)                   66.4                     35.2                     51.1
Routed wire (um)            18,102                   7,597                    10,662
Wire per bit (um)           91.0                     38.2                     53.6
M2 share (%)                2                        12                       6
M3 share (%)                23                       85                       78
M4 share (%)                6                        1                        14
M5 share (%)                54                       2                        2
M6 share (%)                2                        0                        0
M7 share (%)                13                       0                        0
Over own partition (um)     0.0                      0.0                      2.4
Over other partitions (um)  0.0                      0.0                      0.0
Pins of other partitions    0                        0                        0
Cells on the wire           146                      2                        247
Cells from synthesis        0                        2                        199
Repeaters from repair       146                      0                        48
Hold buffers                0                        0                        0
Cell types                  BUFx3 80                 INVx1 2                  INVx1 199
                            BUFx6f 34                                         BUFx2 29
                            BUFx2 29                                          BUFx3 16
                            BUFx5 3                                           BUFx4f 3
Setup slack, SS (ps)        89.3                     772.3                    522.9
Hold slack, FF (ps)         30.4                     20.0                     16.8
Launch clock, SS (ps)       678.2                    657.8                    653.6
Capture clock, SS (ps)      657.8                    653.6                    659.3
Skew of the means, SS (ps)  -20.4                    -4.2                     5.7
Skew, worst setup path (ps) -12.1                    -5.2                     4.4
Launch clock, FF (ps)       401.3                    384.7                    382.3
Capture clock, FF (ps)      384.7                    382.3                    394.6
Skew of the means, FF (ps)  -16.6                    -2.4                     12.3
Skew, worst hold path (ps)  -14.0                    -0.2                     9.4
=========================== =========== ============ =========== ============ ================

The return bus of ``u_refine_2`` (runs R1 and R2) is given in the following table.

=========================== =================== ============== ==================
Figure                      Partition to return Return station Return to decision
=========================== =================== ============== ==================
Edge holding the beat                           1
Flops, data + valid                             96 + 3
Data flops, centre (um)                         171.2, 276.0
Data flops, extent (um)                         8.3 x 9.2
Valid flops, centre (um)                        168.5, 271.7
Valid flops, extent (um)                        4.0 x 0.3
Span (um)                   94.2                               14.0
Routed wire (um)            9,397                              3,238
Wire per bit (um)           94.9                               32.7
M2 share (%)                6                                  14
M3 share (%)                24                                 55
M4 share (%)                16                                 12
M5 share (%)                32                                 19
M6 share (%)                2                                  0
M7 share (%)                20                                 0
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           190                                382
Cells from synthesis        96                                 0
Repeaters from repair       94                                 8
Hold buffers                0                                  374
Cell types                  INVx1 96                           BUFx2 375
                            BUFx3 51                           HB1xp67 3
                            BUFx2 34                           BUFx3 2
                            BUFx6f 9                           BUFx6f 2
Setup slack, SS (ps)        607.2                              262.6
Hold slack, FF (ps)         12.0                               9.1
Launch clock, SS (ps)       671.8                              673.4
Capture clock, SS (ps)      673.6                              684.9
Skew of the means, SS (ps)  1.8                                11.5
Skew, worst setup path (ps) -8.9                               4.8
Launch clock, FF (ps)       405.5                              393.7
Capture clock, FF (ps)      393.8                              398.4
Skew of the means, FF (ps)  -11.7                              4.7
Skew, worst hold path (ps)  -6.4                               24.5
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
Data flops, extent (um)                 14.1 x 13.0              13.4 x 13.0
Valid flops, centre (um)                155.8, 273.9             152.8, 241.5
Valid flops, extent (um)                2.0 x 0.0                1.4 x 0.0
Span (um)                   5.5                      35.7                     21.4
Routed wire (um)            14,450                   7,659                    7,196
Wire per bit (um)           72.6                     38.5                     36.2
M2 share (%)                2                        7                        12
M3 share (%)                25                       77                       57
M4 share (%)                7                        6                        19
M5 share (%)                58                       10                       12
M6 share (%)                2                        0                        0
M7 share (%)                5                        0                        0
Over own partition (um)     0.0                      0.0                      2.4
Over other partitions (um)  0.0                      0.0                      0.0
Pins of other partitions    0                        0                        0
Cells on the wire           63                       2                        199
Cells from synthesis        0                        2                        199
Repeaters from repair       63                       0                        0
Hold buffers                0                        0                        0
Cell types                  BUFx2 33                 INVx1 2                  INVx1 199
                            BUFx3 26
                            BUFx6f 3
                            BUFx5 1
Setup slack, SS (ps)        142.9                    722.6                    523.1
Hold slack, FF (ps)         34.4                     20.1                     37.8
Launch clock, SS (ps)       678.7                    675.1                    663.9
Capture clock, SS (ps)      675.1                    663.9                    656.9
Skew of the means, SS (ps)  -3.6                     -11.2                    -7.0
Skew, worst setup path (ps) 0.1                      -15.0                    -6.5
Launch clock, FF (ps)       401.5                    395.7                    387.8
Capture clock, FF (ps)      395.7                    387.8                    389.4
Skew of the means, FF (ps)  -5.8                     -7.9                     1.6
Skew, worst hold path (ps)  -3.1                     -0.8                     4.9
=========================== =========== ============ =========== ============ ================

The return bus of ``u_refine_3`` (runs R1 and R2) is given in the following table.

=========================== =================== ============== ==================
Figure                      Partition to return Return station Return to decision
=========================== =================== ============== ==================
Edge holding the beat                           1
Flops, data + valid                             96 + 3
Data flops, centre (um)                         175.9, 166.9
Data flops, extent (um)                         10.1 x 8.6
Valid flops, centre (um)                        172.8, 162.7
Valid flops, extent (um)                        4.0 x 0.0
Span (um)                   50.3                               7.9
Routed wire (um)            5,052                              2,776
Wire per bit (um)           51.0                               28.0
M2 share (%)                8                                  17
M3 share (%)                37                                 59
M4 share (%)                32                                 13
M5 share (%)                10                                 11
M6 share (%)                12                                 0
M7 share (%)                0                                  0
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           128                                433
Cells from synthesis        96                                 0
Repeaters from repair       32                                 5
Hold buffers                0                                  428
Cell types                  INVx1 96                           BUFx2 430
                            HB1xp67 16                         BUFx3 2
                            HB2xp67 15                         BUFx6f 1
                            HB3xp67 1
Setup slack, SS (ps)        641.9                              273.9
Hold slack, FF (ps)         7.2                                9.8
Launch clock, SS (ps)       669.3                              672.4
Capture clock, SS (ps)      672.3                              699.3
Skew of the means, SS (ps)  3.0                                26.9
Skew, worst setup path (ps) -3.0                               16.1
Launch clock, FF (ps)       400.3                              394.2
Capture clock, FF (ps)      394.5                              407.2
Skew of the means, FF (ps)  -5.8                               13.0
Skew, worst hold path (ps)  -7.4                               13.7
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
and the top's sign-off DRC passes (record "Release 1.4", section 3).

5 Partition port budgets
========================

5.1 Budgets
-----------

One set of port budgets serves all four instances. This section measures the first
set, against which release 1.4 was built. The restated set, which the partition's
constraints now carry and no release has yet measured, is given in the integration
notes (Fanlight-FME integration notes, section 8.2). The first set, as the
partition's constraints of run R3 set it, is given in the following table.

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
contexts in func in release 1.4 (runs R2 and R3) are given in the
following table (ps).

========== ======== === ======== ====== ====== ======== ====== ======
Instance   Group    Dir Limit SS Top SS Margin Limit FF Top FF Margin
========== ======== === ======== ====== ====== ======== ====== ======
u_refine_0 wr       in  600.0    215.8  384.2  0.0      16.0   16.0
u_refine_0 job      in  600.0    165.4  434.6  0.0      14.1   14.1
u_refine_0 rst_n    in  600.0    139.3  460.7  0.0      18.4   18.4
u_refine_0 scan_in  in  600.0    596.7  3.3    0.0      -11.1  -11.1
u_refine_0 out      out 400.0    798.2  398.2  0.0      30.6   -30.6
u_refine_0 buf      out 400.0    841.9  441.9  0.0      10.7   -10.7
u_refine_0 scan_out out 400.0    452.3  52.3   0.0      -38.8  38.8
u_refine_1 wr       in  600.0    259.1  340.9  0.0      4.9    4.9
u_refine_1 job      in  600.0    190.5  409.5  0.0      6.2    6.2
u_refine_1 rst_n    in  600.0    151.9  448.1  0.0      11.8   11.8
u_refine_1 scan_in  in  600.0    649.8  -49.8  0.0      0.7    0.7
u_refine_1 out      out 400.0    814.3  414.3  0.0      16.8   -16.8
u_refine_1 buf      out 400.0    837.7  437.7  0.0      -4.1   4.1
u_refine_1 scan_out out 400.0    392.3  -7.7   0.0      -73.0  73.0
u_refine_2 wr       in  600.0    244.9  355.1  0.0      15.4   15.4
u_refine_2 job      in  600.0    168.7  431.3  0.0      3.0    3.0
u_refine_2 rst_n    in  600.0    161.6  438.4  0.0      19.6   19.6
u_refine_2 scan_in  in  600.0    703.9  -103.9 0.0      54.3   54.3
u_refine_2 out      out 400.0    763.6  363.6  0.0      25.1   -25.1
u_refine_2 buf      out 400.0    853.9  453.9  0.0      -9.7   9.7
u_refine_2 scan_out out 400.0    334.3  -65.7  0.0      -72.5  72.5
u_refine_3 wr       in  600.0    231.4  368.6  0.0      16.9   16.9
u_refine_3 job      in  600.0    193.2  406.8  0.0      14.5   14.5
u_refine_3 rst_n    in  600.0    161.8  438.2  0.0      26.2   26.2
u_refine_3 scan_in  in  600.0    626.2  -26.2  0.0      11.4   11.4
u_refine_3 out      out 400.0    804.9  404.9  0.0      25.1   -25.1
u_refine_3 buf      out 400.0    841.7  441.7  0.0      3.6    -3.6
u_refine_3 scan_out out 400.0    468.7  68.7   0.0      -30.4  30.4
========== ======== === ======== ====== ====== ======== ====== ======

The four contexts in shift in release 1.4 (runs R2 and R3) are given
in the following table (ps).

========== ======== === ======== ====== ====== ======== ====== ======
Instance   Group    Dir Limit SS Top SS Margin Limit FF Top FF Margin
========== ======== === ======== ====== ====== ======== ====== ======
u_refine_0 wr       in  600.0    215.8  384.2  0.0      16.0   16.0
u_refine_0 job      in  600.0    165.4  434.6  0.0      14.1   14.1
u_refine_0 rst_n    in  600.0    139.3  460.7  0.0      18.4   18.4
u_refine_0 scan_in  in  5000.0   5097.3 -97.3  0.0      -12.0  -12.0
u_refine_0 out      out 9400.0   9798.2 398.2  0.0      30.6   -30.6
u_refine_0 buf      out 9400.0   9841.9 441.9  0.0      10.7   -10.7
u_refine_0 scan_out out 5000.0   4952.8 -47.2  0.0      -39.6  39.6
u_refine_1 wr       in  600.0    259.1  340.9  0.0      4.9    4.9
u_refine_1 job      in  600.0    190.5  409.5  0.0      6.2    6.2
u_refine_1 rst_n    in  600.0    151.9  448.1  0.0      11.8   11.8
u_refine_1 scan_in  in  5000.0   5150.4 -150.4 0.0      -0.2   -0.2
u_refine_1 out      out 9400.0   9814.3 414.3  0.0      16.8   -16.8
u_refine_1 buf      out 9400.0   9837.7 437.7  0.0      -4.1   4.1
u_refine_1 scan_out out 5000.0   4892.9 -107.1 0.0      -73.9  73.9
u_refine_2 wr       in  600.0    244.9  355.1  0.0      15.4   15.4
u_refine_2 job      in  600.0    168.7  431.3  0.0      3.0    3.0
u_refine_2 rst_n    in  600.0    161.6  438.4  0.0      19.6   19.6
u_refine_2 scan_in  in  5000.0   5204.5 -204.5 0.0      53.4   53.4
u_refine_2 out      out 9400.0   9763.6 363.6  0.0      25.1   -25.1
u_refine_2 buf      out 9400.0   9853.9 453.9  0.0      -9.7   9.7
u_refine_2 scan_out out 5000.0   4834.8 -165.2 0.0      -73.4  73.4
u_refine_3 wr       in  600.0    231.4  368.6  0.0      16.9   16.9
u_refine_3 job      in  600.0    193.2  406.8  0.0      14.5   14.5
u_refine_3 rst_n    in  600.0    161.8  438.2  0.0      26.2   26.2
u_refine_3 scan_in  in  5000.0   5126.7 -126.7 0.0      10.5   10.5
u_refine_3 out      out 9400.0   9804.9 404.9  0.0      25.1   -25.1
u_refine_3 buf      out 9400.0   9841.7 441.7  0.0      3.6    -3.6
u_refine_3 scan_out out 5000.0   4969.2 -30.8  0.0      -31.3  31.3
========== ======== === ======== ====== ====== ======== ====== ======

Every functional input and output group meets its setup budget, with at least 340.9 ps
to spare (``wr_`` of ``u_refine_1``). Every functional input meets its minimum delay at
FF, ``job_`` of ``u_refine_2`` by the least (3.0 ps). ``out_`` misses its 0 ps hold
budget at every instance, by up to 30.6 ps (``u_refine_0``), and ``buf_`` at
``u_refine_0``, ``u_refine_2`` and ``u_refine_3``, by up to 10.7 ps. These are the
partitions' output registers that launch into the return stations (section 3.2).
``scan_in`` misses its setup budget at three instances in func (down to -103.9 ps) and
at every instance in shift (down to -204.5 ps), and ``scan_out`` at two instances in
func and every instance in shift (down to -165.2 ps), because the first set of budgets
leaves the top's scan wiring no share. ``scan_in`` of ``u_refine_0`` also misses its
hold budget by 11.1 ps in func and 12.0 ps in shift, and that of ``u_refine_1`` by
0.2 ps in shift.

5.3 Driver and load
-------------------

The budget's driver is a BUFx2 with a sharp input edge, and the budget's load is 5 fF.
The partition's stand-alone session in run R3 gives the slew that the budget's driver
produces at the first cell behind each input pin, and its own share of each output's
load. Run R2 gives the same slew with the top's real driver, and the whole load of each
output's driver, from which the top's share follows. The worst pin of each group at SS
in release 1.4 (runs R2 and R3) is given in the following table (slew
in ps, load in fF).

========== ======== === ========= ====== ====== ======= ============
Instance   Group    Dir Top cells Budget Top    Margin  Worst pin
========== ======== === ========= ====== ====== ======= ============
u_refine_0 wr       in  INVx1 132 14.30  206.80 -192.50 wr_data[0]
u_refine_0 job      in  INVx1 66  15.40  80.40  -65.00  job_data[50]
u_refine_0 rst_n    in  INVx1 1   15.00  36.90  -21.90  rst_n
u_refine_0 scan_in  in  BUFx2 4   13.80  23.90  -10.10  scan_in[2]
u_refine_0 out      out INVx1 94  5.00   11.15  -6.15   out_data[82]
                        BUFx2 2
                        AND2x2 1
u_refine_0 buf      out AND2x2 2  5.00   8.10   -3.10   buf_busy
u_refine_0 scan_out out BUFx2 4   5.00   4.15   0.85    scan_out[1]
u_refine_1 wr       in  INVx1 120 14.10  171.60 -157.50 wr_data[16]
                        BUFx3 12
u_refine_1 job      in  INVx1 66  12.80  98.30  -85.50  job_data[12]
u_refine_1 rst_n    in  INVx1 1   15.00  69.00  -54.00  rst_n
u_refine_1 scan_in  in  BUFx6f 4  13.30  27.30  -14.00  scan_in[3]
u_refine_1 out      out INVx1 96  5.00   10.36  -5.36   out_data[73]
                        AND2x2 1
u_refine_1 buf      out AND2x2 2  5.00   6.75   -1.75   buf_free
u_refine_1 scan_out out BUFx3 3   5.00   11.53  -6.53   scan_out[3]
                        BUFx2 1
u_refine_2 wr       in  INVx1 129 16.00  210.20 -194.20 wr_data[47]
                        BUFx3 3
u_refine_2 job      in  INVx1 66  14.60  75.50  -60.90  job_data[21]
u_refine_2 rst_n    in  INVx1 1   15.00  44.70  -29.70  rst_n
u_refine_2 scan_in  in  BUFx10 4  14.60  73.70  -59.10  scan_in[0]
u_refine_2 out      out INVx1 95  5.00   13.36  -8.36   out_data[74]
                        BUFx2 1
                        BUFx3 1
u_refine_2 buf      out AND2x2 2  5.00   13.60  -8.60   buf_busy
u_refine_2 scan_out out BUFx3 3   5.00   6.56   -1.56   scan_out[1]
                        BUFx12f 1
u_refine_3 wr       in  INVx1 132 14.80  191.30 -176.50 wr_data[15]
u_refine_3 job      in  INVx1 66  12.90  118.10 -105.20 job_data[53]
u_refine_3 rst_n    in  INVx1 1   15.00  42.10  -27.10  rst_n
u_refine_3 scan_in  in  BUFx2 4   13.30  71.50  -58.20  scan_in[3]
u_refine_3 out      out INVx1 96  5.00   10.70  -5.70   out_valid
                        AND2x2 1
u_refine_3 buf      out AND2x2 2  5.00   4.63   0.37    buf_busy
u_refine_3 scan_out out BUFx2 4   5.00   8.93   -3.93   scan_out[3]
========== ======== === ========= ====== ====== ======= ============

No instance meets the driver budget on any input group. The far station's INVx1 of
section 2 drives each functional input over the whole last segment, which gives up to
210.2 ps (``wr_`` of ``u_refine_2``) where the budget's driver gives 12.8 to 16.0 ps.
``scan_in`` reaches 73.7 ps at ``u_refine_2``. The top loads ``out_`` with up to
13.4 fF, ``buf_`` with up to 13.6 fF and ``scan_out`` with up to 11.5 fF, and only
``scan_out`` of ``u_refine_0`` and ``buf_`` of ``u_refine_3`` keep within 5 fF.
``scan_en`` has no budget and is left out of the table.

6 Runs
======

The figures of this plan come from the runs of release 1.4 in the following table. The
bus tables combine R1 and R2, and the budget tables R2 and R3. The runs were made in a
fresh clone of commit ccc9684 on the final databases of both levels that release built
with the RTL of 3ec8532, by ``make -k -j5 THREADS=8 signoff`` and then ``make -k
THREADS=4 bus-plan port-budgets glsim-workload`` (record "Release 1.4").

==== ============================= ===================== ================================================
Run  Command                       Commit of the run     Inputs
==== ============================= ===================== ================================================
T1   top flow to GDS, part of      ccc9684               the RTL of 3ec8532 and the partition's views of
     ``make signoff``                                    the same run
R1   ``make bus-plan``             ccc9684               ``fme_top`` final database of T1 (sha256
                                                         4d63b319a99f), and R2
R2   ``make flat-timing``          ccc9684               final netlist and SPEF of the top of T1
                                                         (sha256 5403a27d1077, 43710fac911b) and of the
                                                         partition in the same run (9f95be20b3d6,
                                                         a400b1a09f23)
R3   ``make port-budgets``         ccc9684               the partition's netlist and SPEF of R2, its
                                                         constraints, and R2
==== ============================= ===================== ================================================

``make bus-plan`` runs ``make bus-routes`` first and writes
``build/flat/bus_plan.txt``. ``make port-budgets`` writes ``build/flat/port_budgets.txt``
and ends with ``PORT BUDGETS FAIL`` while any margin is negative, as it does in run R3
(54 margins below zero). Both read the sessions of ``make flat-timing`` and refuse any
that are older than their inputs, so ``make flat-timing`` must run first. A ``FLAT
TIMING FAIL`` does not stop them. R2 times one corner and mode a session, in 1,399 to
1,468 s each, and ends with ``FLAT TIMING PASS``. The outputs of R1 and R3 are kept as
``runs/bus_plan_release_1.4.txt`` and ``runs/port_budgets_release_1.4.txt``, each with
its commit and the checksums of its inputs. R2's summary is ``build/flat/summary.txt``
of release 1.4, and its worst paths of every context are kept as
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
that edge is the fifth in every instance. In every run that holds ``res_ready`` high its
task ``check_result_latency`` requires the last result of a case at ``res_`` exactly 13
edges after the last read of any partition memory, 8 of them in the partition
(interface, section 12.4) and 5 in the top. In release 1.4 the workload test reports
``pixel_latency_cycles`` 5, ``pixel_latency_spread_cycles`` 0 and
``result_latency_cycles`` 5 on the RTL in the top's sign-off run, and passes with four
seeds on the final netlist of the top flattened with the partition's, in that run's
gate-level simulations (``build/signoff/fme_top/gatesim/final``). ``make
glsim-workload`` gives the same three figures on both final netlists (record "Release
1.4", section 6).
