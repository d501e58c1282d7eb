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

Every figure in this plan is measured on the layout of the first full pass (section 6).
The placement of the stations and the clock balance between the two levels are being
reworked, so the figures describe the first full pass only. The closure runs will
replace them through the same make targets.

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

3.2 Summary
-----------

The headline figures of the eight buses in runs R1 and R2 are given in the following
table: the routed wire of all segments, the cells on it, the hold buffers among them,
the worst slack of the bus with its segment, and the skew of the segment at the
partition's pins (ps).

========== ======= ========= ===== ==== ========================== =========================== ======= =======
Instance   Bus     Wire (um) Cells Hold Worst setup, SS            Worst hold, FF              Skew SS Skew FF
========== ======= ========= ===== ==== ========================== =========================== ======= =======
u_refine_0 forward 55,482    365   0    56.6 (hub to near)         9.1 (near to far)           -71.5   -32.2
u_refine_0 return  12,396    1146  1046 398.5 (return to decision) -10.1 (return to decision)  116.8   64.4
u_refine_1 forward 67,870    400   0    61.7 (hub to near)         15.6 (hub to near)          -76.4   -37.8
u_refine_1 return  13,406    829   727  419.8 (return to decision) -47.8 (partition to return) 116.9   66.4
u_refine_2 forward 66,371    645   8    -158.8 (far to partition)  11.9 (near to far)          -68.8   -30.3
u_refine_2 return  25,150    384   199  152.8 (return to decision) -7.1 (partition to return)  93.6    42.2
u_refine_3 forward 33,049    235   1    58.8 (hub to near)         13.4 (near to far)          -23.9   -10.0
u_refine_3 return  10,794    789   693  322.4 (return to decision) -0.0 (partition to return)  63.4    32.7
========== ======= ========= ===== ==== ========================== =========================== ======= =======

Two segments miss setup at SS, both on the forward bus of ``u_refine_2``, the far
instance at the top of the west leg. Its last segment misses by 158.8 ps, from the far
station into the partition's job register (``u_refine_2/job_beat[24]_reg``). It carries
183 um of wire per bit over a span of 63 um, where the last segments of the other
instances carry 45 to 113 um. Its first segment misses by 29.7 ps from the job builder's
``keep[0]`` register, which starts the worst setup path into all four near stations.
Hold at FF misses on the return buses of instances 0 (-10.1 ps into decision), 1
(-47.8 ps into the return station), 2 (-7.1 ps and -3.8 ps) and 3 (-0.0 ps, one
endpoint). Every forward segment keeps at least 9.1 ps of hold slack.

The clock arrives at the partitions' registers 24 to 76 ps before the far stations and
63 to 117 ps before the return stations at SS. The forward buses lose that much setup at
the pins, and the return buses need 2,665 hold buffers (up to 862 on one segment),
against 9 on all forward buses together. The valid flops of several stations stand far
from their data flops: the near station of ``u_refine_2`` has its valid flops 166 um
south of its data flops, and the three valid flops of a return station lie up to 123 um
apart.

3.3 Instance 0
--------------

The forward bus of ``u_refine_0`` in runs R1 and R2 is given in the following table.

=========================== =========== ============ =========== ============ ================
Figure                      Hub to near Near station Near to far Far station  Far to partition
=========================== =========== ============ =========== ============ ================
Edge holding the beat                   2                        3
Flops, data + valid                     197 + 2                  197 + 2
Data flops, centre (um)                 162.4, 234.1             159.7, 153.8
Data flops, extent (um)                 14.2 x 13.2              14.0 x 13.8
Valid flops, centre (um)                155.0, 155.5             153.7, 147.2
Valid flops, extent (um)                0.2 x 12.7               2.0 x 0.3
Span (um)                   114.8                    82.3                     61.8
Routed wire (um)            24,798                   17,470                   13,214
Wire per bit (um)           124.6                    87.8                     66.4
M2 share (%)                7                        2                        7
M3 share (%)                40                       49                       43
M4 share (%)                6                        4                        14
M5 share (%)                34                       41                       35
M6 share (%)                1                        0                        0
M7 share (%)                13                       2                        2
Over own partition (um)     0.0                      0.0                      2.4
Over other partitions (um)  0.0                      0.0                      0.0
Pins of other partitions    0                        0                        0
Cells on the wire           158                      3                        204
Cells from synthesis        0                        2                        199
Repeaters from repair       158                      1                        5
Hold buffers                0                        0                        0
Cell types                  BUFx6f 151               INVx1 2                  INVx1 199
                            BUFx3 4                  BUFx2 1                  BUFx6f 4
                            BUFx2 2                                           BUFx3 1
                            BUFx5 1
Setup slack, SS (ps)        56.6                     494.5                    201.6
Hold slack, FF (ps)         21.2                     9.1                      84.1
Launch clock, SS (ps)       782.8                    759.7                    781.4
Capture clock, SS (ps)      760.2                    781.5                    709.9
Skew of the means, SS (ps)  -22.6                    21.8                     -71.5
Skew, worst setup path (ps) -37.7                    24.4                     -65.6
Launch clock, FF (ps)       465.6                    445.5                    460.2
Capture clock, FF (ps)      445.6                    460.2                    428.0
Skew of the means, FF (ps)  -20.0                    14.7                     -32.2
Skew, worst hold path (ps)  -0.8                     26.6                     -23.9
=========================== =========== ============ =========== ============ ================

The return bus of ``u_refine_0`` in runs R1 and R2 is given in the following table.

=========================== =================== ============== ==================
Figure                      Partition to return Return station Return to decision
=========================== =================== ============== ==================
Edge holding the beat                           1
Flops, data + valid                             96 + 3
Data flops, centre (um)                         175.8, 56.2
Data flops, extent (um)                         10.0 x 8.6
Valid flops, centre (um)                        163.6, 126.4
Valid flops, extent (um)                        40.3 x 115.6
Span (um)                   51.8                               41.4
Routed wire (um)            5,508                              6,888
Wire per bit (um)           55.6                               69.6
M2 share (%)                31                                 16
M3 share (%)                48                                 38
M4 share (%)                19                                 33
M5 share (%)                2                                  14
M6 share (%)                0                                  0
M7 share (%)                0                                  0
Over own partition (um)     10.5                               0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           960                                186
Cells from synthesis        96                                 0
Repeaters from repair       2                                  2
Hold buffers                862                                184
Cell types                  BUFx2 862                          BUFx2 186
                            INVx1 96
                            BUFx3 2
Setup slack, SS (ps)        544.9                              398.5
Hold slack, FF (ps)         15.6                               -10.1
Launch clock, SS (ps)       684.4                              802.2
Capture clock, SS (ps)      801.2                              806.5
Skew of the means, SS (ps)  116.8                              4.3
Skew, worst setup path (ps) 115.1                              -16.0
Launch clock, FF (ps)       415.9                              479.6
Capture clock, FF (ps)      480.3                              474.0
Skew of the means, FF (ps)  64.4                               -5.6
Skew, worst hold path (ps)  27.1                               24.9
=========================== =================== ============== ==================

3.4 Instance 1
--------------

The forward bus of ``u_refine_1`` in runs R1 and R2 is given in the following table.

=========================== =========== ============ =========== ============ ================
Figure                      Hub to near Near station Near to far Far station  Far to partition
=========================== =========== ============ =========== ============ ================
Edge holding the beat                   2                        3
Flops, data + valid                     197 + 2                  197 + 2
Data flops, centre (um)                 177.0, 225.7             193.1, 138.4
Data flops, extent (um)                 14.0 x 13.2              14.0 x 13.0
Valid flops, centre (um)                205.5, 140.9             187.1, 131.8
Valid flops, extent (um)                45.8 x 46.7              2.0 x 0.3
Span (um)                   97.2                     102.3                    105.2
Routed wire (um)            24,170                   21,262                   22,438
Wire per bit (um)           121.5                    106.8                    112.8
M2 share (%)                7                        6                        5
M3 share (%)                45                       41                       13
M4 share (%)                6                        10                       12
M5 share (%)                35                       43                       22
M6 share (%)                1                        0                        48
M7 share (%)                7                        0                        1
Over own partition (um)     0.0                      0.0                      2.4
Over other partitions (um)  0.0                      0.0                      0.0
Pins of other partitions    0                        0                        0
Cells on the wire           151                      15                       234
Cells from synthesis        0                        2                        199
Repeaters from repair       151                      13                       35
Hold buffers                0                        0                        0
Cell types                  BUFx6f 143               BUFx6f 9                 INVx1 199
                            BUFx2 4                  BUFx2 4                  BUFx6f 22
                            BUFx3 3                  INVx1 2                  BUFx2 13
                            BUFx5 1
Setup slack, SS (ps)        61.7                     573.2                    164.6
Hold slack, FF (ps)         15.6                     25.5                     119.3
Launch clock, SS (ps)       783.1                    763.1                    772.1
Capture clock, SS (ps)      763.3                    772.1                    695.7
Skew of the means, SS (ps)  -19.8                    9.0                      -76.4
Skew, worst setup path (ps) -29.5                    9.5                      -76.3
Launch clock, FF (ps)       465.6                    448.1                    453.2
Capture clock, FF (ps)      448.1                    453.1                    415.4
Skew of the means, FF (ps)  -17.5                    5.0                      -37.8
Skew, worst hold path (ps)  0.4                      10.8                     -37.0
=========================== =========== ============ =========== ============ ================

The return bus of ``u_refine_1`` in runs R1 and R2 is given in the following table.

=========================== =================== ============== ==================
Figure                      Partition to return Return station Return to decision
=========================== =================== ============== ==================
Edge holding the beat                           1
Flops, data + valid                             96 + 3
Data flops, centre (um)                         243.7, 56.3
Data flops, extent (um)                         10.0 x 8.6
Valid flops, centre (um)                        185.0, 127.9
Valid flops, extent (um)                        24.4 x 123.4
Span (um)                   46.0                               35.7
Routed wire (um)            6,284                              7,122
Wire per bit (um)           63.5                               71.9
M2 share (%)                25                                 17
M3 share (%)                34                                 38
M4 share (%)                33                                 35
M5 share (%)                8                                  10
M6 share (%)                0                                  0
M7 share (%)                0                                  0
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           576                                253
Cells from synthesis        96                                 0
Repeaters from repair       4                                  2
Hold buffers                476                                251
Cell types                  BUFx2 476                          BUFx2 253
                            INVx1 96
                            BUFx3 4
Setup slack, SS (ps)        580.5                              419.8
Hold slack, FF (ps)         -47.8                              1.8
Launch clock, SS (ps)       670.1                              786.8
Capture clock, SS (ps)      787.0                              786.3
Skew of the means, SS (ps)  116.9                              -0.5
Skew, worst setup path (ps) 80.2                               1.9
Launch clock, FF (ps)       402.9                              469.1
Capture clock, FF (ps)      469.3                              461.0
Skew of the means, FF (ps)  66.4                               -8.1
Skew, worst hold path (ps)  65.9                               12.5
=========================== =================== ============== ==================

3.5 Instance 2
--------------

The forward bus of ``u_refine_2`` in runs R1 and R2 is given in the following table.

=========================== =========== ============ =========== ============ ================
Figure                      Hub to near Near station Near to far Far station  Far to partition
=========================== =========== ============ =========== ============ ================
Edge holding the beat                   2                        3
Flops, data + valid                     197 + 2                  197 + 2
Data flops, centre (um)                 162.4, 338.3             159.7, 364.9
Data flops, extent (um)                 14.0 x 13.0              14.0 x 13.0
Valid flops, centre (um)                173.7, 172.1             153.7, 358.4
Valid flops, extent (um)                3.0 x 27.0               2.0 x 0.0
Span (um)                   87.0                     31.1                     63.3
Routed wire (um)            21,962                   7,986                    36,423
Wire per bit (um)           110.4                    40.1                     183.0
M2 share (%)                3                        14                       4
M3 share (%)                29                       67                       43
M4 share (%)                7                        3                        2
M5 share (%)                37                       15                       23
M6 share (%)                3                        0                        1
M7 share (%)                20                       2                        27
Over own partition (um)     0.0                      0.0                      141.8
Over other partitions (um)  0.0                      0.0                      716.2
Pins of other partitions    0                        0                        0
Cells on the wire           188                      32                       425
Cells from synthesis        0                        2                        199
Repeaters from repair       188                      22                       226
Hold buffers                0                        8                        0
Cell types                  BUFx12 80                BUFx3 21                 BUFx6f 181
                            BUFx3 47                 BUFx2 9                  INVx1 142
                            BUFx2 34                 INVx2 2                  INVx3 41
                            BUFx12f 15                                        BUFx3 28
                            BUFx6f 12                                         INVx2 14
                                                                              BUFx2 13
                                                                              BUFx4f 4
                                                                              INVx4 1
                                                                              INVx6 1
Setup slack, SS (ps)        -29.7                    522.3                    -158.8
Hold slack, FF (ps)         16.6                     11.9                     111.9
Launch clock, SS (ps)       781.2                    771.3                    774.5
Capture clock, SS (ps)      771.2                    774.5                    705.7
Skew of the means, SS (ps)  -10.0                    3.2                      -68.8
Skew, worst setup path (ps) -20.6                    -16.6                    -66.1
Launch clock, FF (ps)       462.8                    452.0                    456.2
Capture clock, FF (ps)      452.1                    456.2                    425.9
Skew of the means, FF (ps)  -10.7                    4.2                      -30.3
Skew, worst hold path (ps)  5.1                      6.2                      -29.6
=========================== =========== ============ =========== ============ ================

The return bus of ``u_refine_2`` in runs R1 and R2 is given in the following table.

=========================== =================== ============== ==================
Figure                      Partition to return Return station Return to decision
=========================== =================== ============== ==================
Edge holding the beat                           1
Flops, data + valid                             96 + 3
Data flops, centre (um)                         171.2, 276.4
Data flops, extent (um)                         8.6 x 8.9
Valid flops, centre (um)                        152.1, 164.5
Valid flops, extent (um)                        60.9 x 24.3
Span (um)                   96.6                               42.2
Routed wire (um)            16,082                             9,068
Wire per bit (um)           162.4                              91.6
M2 share (%)                2                                  16
M3 share (%)                33                                 53
M4 share (%)                9                                  13
M5 share (%)                37                                 15
M6 share (%)                3                                  1
M7 share (%)                16                                 2
Over own partition (um)     16.0                               0.0
Over other partitions (um)  417.9                              0.0
Pins of other partitions    0                                  0
Cells on the wire           233                                151
Cells from synthesis        96                                 0
Repeaters from repair       88                                 1
Hold buffers                49                                 150
Cell types                  INVx1 96                           BUFx2 151
                            BUFx2 71
                            BUFx3 66
Setup slack, SS (ps)        549.6                              152.8
Hold slack, FF (ps)         -7.1                               -3.8
Launch clock, SS (ps)       678.9                              772.3
Capture clock, SS (ps)      772.5                              796.5
Skew of the means, SS (ps)  93.6                               24.2
Skew, worst setup path (ps) 89.9                               23.9
Launch clock, FF (ps)       411.6                              453.6
Capture clock, FF (ps)      453.8                              464.9
Skew of the means, FF (ps)  42.2                               11.3
Skew, worst hold path (ps)  47.1                               28.4
=========================== =================== ============== ==================

3.6 Instance 3
--------------

The forward bus of ``u_refine_3`` in runs R1 and R2 is given in the following table.

=========================== =========== ============ =========== ============ ================
Figure                      Hub to near Near station Near to far Far station  Far to partition
=========================== =========== ============ =========== ============ ================
Edge holding the beat                   2                        3
Flops, data + valid                     197 + 2                  197 + 2
Data flops, centre (um)                 162.4, 286.3             159.7, 259.4
Data flops, extent (um)                 14.2 x 13.8              14.0 x 13.0
Valid flops, centre (um)                173.7, 193.7             153.7, 252.9
Valid flops, extent (um)                3.7 x 5.4                2.0 x 0.0
Span (um)                   38.2                     28.9                     11.2
Routed wire (um)            17,016                   7,152                    8,881
Wire per bit (um)           85.5                     35.9                     44.6
M2 share (%)                2                        4                        18
M3 share (%)                19                       32                       52
M4 share (%)                7                        10                       19
M5 share (%)                32                       42                       9
M6 share (%)                5                        3                        1
M7 share (%)                35                       9                        2
Over own partition (um)     0.0                      0.0                      143.3
Over other partitions (um)  0.0                      0.0                      0.0
Pins of other partitions    0                        0                        0
Cells on the wire           34                       2                        199
Cells from synthesis        0                        2                        199
Repeaters from repair       33                       0                        0
Hold buffers                1                        0                        0
Cell types                  BUFx3 18                 INVx1 2                  INVx1 199
                            BUFx2 16
Setup slack, SS (ps)        58.8                     707.3                    238.8
Hold slack, FF (ps)         16.2                     13.4                     71.0
Launch clock, SS (ps)       781.3                    777.5                    772.6
Capture clock, SS (ps)      777.5                    772.5                    748.7
Skew of the means, SS (ps)  -3.8                     -5.0                     -23.9
Skew, worst setup path (ps) -8.2                     2.2                      -19.0
Launch clock, FF (ps)       462.9                    457.0                    453.6
Capture clock, FF (ps)      457.0                    453.5                    443.6
Skew of the means, FF (ps)  -5.9                     -3.5                     -10.0
Skew, worst hold path (ps)  3.7                      2.8                      -11.0
=========================== =========== ============ =========== ============ ================

The return bus of ``u_refine_3`` in runs R1 and R2 is given in the following table.

=========================== =================== ============== ==================
Figure                      Partition to return Return station Return to decision
=========================== =================== ============== ==================
Edge holding the beat                           1
Flops, data + valid                             96 + 3
Data flops, centre (um)                         175.9, 166.7
Data flops, extent (um)                         10.0 x 8.4
Valid flops, centre (um)                        152.6, 163.8
Valid flops, extent (um)                        56.5 x 24.0
Span (um)                   49.9                               41.4
Routed wire (um)            5,117                              5,677
Wire per bit (um)           51.7                               57.3
M2 share (%)                35                                 38
M3 share (%)                46                                 48
M4 share (%)                16                                 14
M5 share (%)                2                                  0
M6 share (%)                0                                  0
M7 share (%)                0                                  0
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           522                                267
Cells from synthesis        96                                 0
Repeaters from repair       0                                  0
Hold buffers                426                                267
Cell types                  BUFx2 426                          BUFx2 267
                            INVx1 96
Setup slack, SS (ps)        609.8                              322.4
Hold slack, FF (ps)         -0.0                               0.7
Launch clock, SS (ps)       722.4                              785.5
Capture clock, SS (ps)      785.8                              810.7
Skew of the means, SS (ps)  63.4                               25.2
Skew, worst setup path (ps) 63.6                               35.7
Launch clock, FF (ps)       430.3                              463.1
Capture clock, FF (ps)      463.0                              479.1
Skew of the means, FF (ps)  32.7                               16.0
Skew, worst hold path (ps)  35.0                               18.8
=========================== =================== ============== ==================

4 Feedthroughs
==============

The partition has no feedthrough, and none is needed. Every partition turns its pin edge
toward the top's own logic: the three in the west leg face the hub strip and the fourth
faces the inner corner (Fanlight-FME design plan, section 7.2). No bus has to pass
through another partition to reach its own, and run R1 finds no bus net on a pin of any
partition but its own.

The partition's abstract blocks M1 to M5, so top wire may pass over a partition on M6
and M7. In run R1 the forward and return buses of ``u_refine_2`` pass over
``u_refine_3`` for 704 and 418 um (3.5 and 4.2 um a bit, nearly all on M6 and M7), and
the forward bus also over ``u_refine_0`` for 12 um. The last segments of instances 2 and 3
reach their pins over their own partition on M7 for 135 and 127 um. On M2 to M5 at most
10.5 um of a segment lies inside its own partition's outline, at the pins, and 7.5 and
10.1 um of the two buses of ``u_refine_2`` lie inside that of ``u_refine_3``. The top's
detailed route is free of DRC violations with this wire.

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
contexts in func (runs R2 and R3) are given in the following table (ps).

========== ======== === ======== ====== ====== ======== ====== ======
Instance   Group    Dir Limit SS Top SS Margin Limit FF Top FF Margin
========== ======== === ======== ====== ====== ======== ====== ======
u_refine_0 wr       in  600.0    360.6  239.4  0.0      56.3   56.3
u_refine_0 job      in  600.0    419.3  180.7  0.0      95.6   95.6
u_refine_0 rst_n    in  600.0    348.6  251.4  0.0      112.1  112.1
u_refine_0 scan_in  in  600.0    628.9  -28.9  0.0      1.9    1.9
u_refine_0 out      out 400.0    680.5  280.5  0.0      18.4   -18.4
u_refine_0 buf      out 400.0    850.9  450.9  0.0      26.6   -26.6
u_refine_0 scan_out out 400.0    540.1  140.1  0.0      -7.9   7.9
u_refine_1 wr       in  600.0    425.8  174.2  0.0      92.1   92.1
u_refine_1 job      in  600.0    492.8  107.2  0.0      118.6  118.6
u_refine_1 rst_n    in  600.0    374.9  225.1  0.0      128.4  128.4
u_refine_1 scan_in  in  600.0    688.9  -88.9  0.0      38.7   38.7
u_refine_1 out      out 400.0    788.5  388.5  0.0      78.1   -78.1
u_refine_1 buf      out 400.0    801.8  401.8  0.0      -3.2   3.2
u_refine_1 scan_out out 400.0    540.2  140.2  0.0      -5.0   5.0
u_refine_2 wr       in  600.0    449.4  150.6  0.0      86.0   86.0
u_refine_2 job      in  600.0    697.5  -97.5  0.0      85.1   85.1
u_refine_2 rst_n    in  600.0    293.6  306.4  0.0      88.1   88.1
u_refine_2 scan_in  in  600.0    719.8  -119.8 0.0      56.5   56.5
u_refine_2 out      out 400.0    730.8  330.8  0.0      25.5   -25.5
u_refine_2 buf      out 400.0    817.0  417.0  0.0      8.3    -8.3
u_refine_2 scan_out out 400.0    462.3  62.3   0.0      -33.0  33.0
u_refine_3 wr       in  600.0    340.1  259.9  0.0      45.9   45.9
u_refine_3 job      in  600.0    319.5  280.5  0.0      57.0   57.0
u_refine_3 rst_n    in  600.0    228.7  371.3  0.0      57.0   57.0
u_refine_3 scan_in  in  600.0    658.4  -58.4  0.0      36.1   36.1
u_refine_3 out      out 400.0    745.9  345.9  0.0      21.5   -21.5
u_refine_3 buf      out 400.0    818.9  418.9  0.0      27.9   -27.9
u_refine_3 scan_out out 400.0    337.2  -62.8  0.0      -93.4  93.4
========== ======== === ======== ====== ====== ======== ====== ======

The four contexts in shift (runs R2 and R3) are given in the following table (ps).

========== ======== === ======== ====== ====== ======== ====== ======
Instance   Group    Dir Limit SS Top SS Margin Limit FF Top FF Margin
========== ======== === ======== ====== ====== ======== ====== ======
u_refine_0 wr       in  600.0    360.6  239.4  0.0      56.3   56.3
u_refine_0 job      in  600.0    419.3  180.7  0.0      95.6   95.6
u_refine_0 rst_n    in  600.0    348.6  251.4  0.0      112.1  112.1
u_refine_0 scan_in  in  5000.0   5174.9 -174.9 0.0      26.6   26.6
u_refine_0 out      out 9400.0   9680.5 280.5  0.0      18.4   -18.4
u_refine_0 buf      out 9400.0   9850.9 450.9  0.0      26.6   -26.6
u_refine_0 scan_out out 5000.0   5086.2 86.2   0.0      16.8   -16.8
u_refine_1 wr       in  600.0    425.8  174.2  0.0      92.1   92.1
u_refine_1 job      in  600.0    492.8  107.2  0.0      118.6  118.6
u_refine_1 rst_n    in  600.0    374.9  225.1  0.0      128.4  128.4
u_refine_1 scan_in  in  5000.0   5234.9 -234.9 0.0      63.4   63.4
u_refine_1 out      out 9400.0   9788.5 388.5  0.0      78.1   -78.1
u_refine_1 buf      out 9400.0   9801.8 401.8  0.0      -3.2   3.2
u_refine_1 scan_out out 5000.0   5086.3 86.3   0.0      19.7   -19.7
u_refine_2 wr       in  600.0    449.4  150.6  0.0      86.0   86.0
u_refine_2 job      in  600.0    697.5  -97.5  0.0      85.1   85.1
u_refine_2 rst_n    in  600.0    293.6  306.4  0.0      88.1   88.1
u_refine_2 scan_in  in  5000.0   5265.9 -265.9 0.0      81.2   81.2
u_refine_2 out      out 9400.0   9730.8 330.8  0.0      25.5   -25.5
u_refine_2 buf      out 9400.0   9817.0 417.0  0.0      8.3    -8.3
u_refine_2 scan_out out 5000.0   5008.3 8.3    0.0      -8.3   8.3
u_refine_3 wr       in  600.0    340.1  259.9  0.0      45.9   45.9
u_refine_3 job      in  600.0    319.5  280.5  0.0      57.0   57.0
u_refine_3 rst_n    in  600.0    228.7  371.3  0.0      57.0   57.0
u_refine_3 scan_in  in  5000.0   5204.5 -204.5 0.0      60.8   60.8
u_refine_3 out      out 9400.0   9745.9 345.9  0.0      21.5   -21.5
u_refine_3 buf      out 9400.0   9818.9 418.9  0.0      27.9   -27.9
u_refine_3 scan_out out 5000.0   4883.3 -116.7 0.0      -68.7  68.7
========== ======== === ======== ====== ====== ======== ====== ======

Every functional input group meets its setup budget except ``job_`` of ``u_refine_2``,
which arrives at 697.5 ps, and every input group meets its hold budget. The output
groups ``out_`` and ``buf_`` miss their hold budget at every instance (all but ``buf_``
of ``u_refine_1``), by up to 78.1 ps, because the return stations are clocked 33 to
66 ps after the partitions' registers at FF while the budget allows none of that.
``scan_in`` misses its setup budget at every instance in both modes, since the top's
chains enter each partition straight from the ``scan_in`` ports, whose own budgets
(500 ps in func, 5,000 ps in shift) leave 100 ps and nothing for the wire across the
top. ``scan_out`` misses setup at ``u_refine_3`` in both modes and hold at
``u_refine_0`` and ``u_refine_1`` in shift.

5.3 Driver and load
-------------------

The budget's driver is a BUFx2 with a sharp input edge, and the budget's load is 5 fF.
The partition's stand-alone session in run R3 gives the slew that the budget's driver
produces at the first cell behind each input pin, and its own share of each output's
load. Run R2 gives the same slew with the top's real driver, and the whole load of each
output's driver, from which the top's share follows. The worst pin of each group at SS
is given in the following table (slew in ps, load in fF).

========== ======== === ========= ====== ====== ======= ============
Instance   Group    Dir Top cells Budget Top    Margin  Worst pin
========== ======== === ========= ====== ====== ======= ============
u_refine_0 wr       in  INVx1 132 18.20  68.10  -49.90  wr_data[93]
u_refine_0 job      in  INVx1 66  14.20  101.90 -87.70  job_data[21]
u_refine_0 rst_n    in  INVx1 1   15.50  58.20  -42.70  rst_n
u_refine_0 scan_in  in  port 4    96.20  107.60 -11.40  scan_in[2]
u_refine_0 out      out BUFx2 97  5.00   0.92   4.08    out_data[32]
u_refine_0 buf      out BUFx3 2   5.00   7.42   -2.42   buf_free
u_refine_0 scan_out out port 4    5.00   11.31  -6.31   scan_out[3]
u_refine_1 wr       in  INVx1 132 13.90  257.00 -243.10 wr_data[3]
u_refine_1 job      in  INVx1 66  15.20  164.30 -149.10 job_data[12]
u_refine_1 rst_n    in  INVx1 1   15.50  127.30 -111.80 rst_n
u_refine_1 scan_in  in  port 4    96.20  209.20 -113.00 scan_in[2]
u_refine_1 out      out BUFx2 86  5.00   12.39  -7.39   out_data[62]
                        INVx1 11
u_refine_1 buf      out BUFx3 2   5.00   3.06   1.94    buf_free
u_refine_1 scan_out out port 4    5.00   17.66  -12.66  scan_out[3]
u_refine_2 wr       in  INVx1 132 19.40  132.90 -113.50 wr_data[76]
u_refine_2 job      in  INVx3 41  14.30  603.20 -588.90 job_data[29]
                        INVx2 14
                        INVx1 9
                        INVx4 1
                        INVx6 1
u_refine_2 rst_n    in  INVx1 1   15.50  49.20  -33.70  rst_n
u_refine_2 scan_in  in  port 3    61.00  280.50 -219.50 scan_in[0]
                        BUFx16f 1
u_refine_2 out      out BUFx3 62  5.00   11.02  -6.02   out_data[28]
                        BUFx2 35
u_refine_2 buf      out BUFx3 2   5.00   12.68  -7.68   buf_free
u_refine_2 scan_out out BUFx12f 2 5.00   26.52  -21.52  scan_out[0]
                        port 2
u_refine_3 wr       in  INVx1 132 13.40  124.10 -110.70 wr_data[34]
u_refine_3 job      in  INVx1 66  15.20  143.00 -127.80 job_data[0]
u_refine_3 rst_n    in  INVx1 1   15.50  39.80  -24.30  rst_n
u_refine_3 scan_in  in  BUFx16f 3 89.00  244.20 -155.20 scan_in[1]
                        BUFx12 1
u_refine_3 out      out BUFx2 97  5.00   5.35   -0.35   out_valid
u_refine_3 buf      out BUFx2 2   5.00   3.77   1.23    buf_free
u_refine_3 scan_out out BUFx3 4   5.00   12.21  -7.21   scan_out[1]
========== ======== === ========= ====== ====== ======= ============

No instance meets the driver budget on any input group. The far station's INVx1 of
section 2 drives each functional input over the whole last segment, which gives up to
257 ps (``wr_`` of ``u_refine_1``) where the budget's driver gives 13 to 19 ps, and
``job_`` of ``u_refine_2`` reaches 603 ps. The top loads ``out_`` and ``buf_`` with more
than 5 fF in five of the eight groups, by up to 7.7 fF, and ``scan_out``, whose wires run
to the top's ports, with up to 26.5 fF. ``scan_en`` has no budget and is left out of the
table. The top does not buffer it yet (First full pass to GDS, section 8), so it reaches
the partitions' first cells with slews of 4 to 441 ns.

6 Runs
======

The figures of this plan come from the runs in the following table. The bus tables
combine R1 and R2, and the budget tables R2 and R3. Run times are those of a 15-core
machine under other load, with ``THREADS=3``.

==== =========================== ================================================== ========
Run  Command                     Inputs                                             Time
==== =========================== ================================================== ========
R1   ``make bus-plan``           ``fme_top`` final database of commit 76806a4       15 s
                                 (sha256 813919ee274d), and R2
R2   ``make flat-timing``        final netlists and SPEF of ``fme_top`` at commit   45.4 min
                                 76806a4 (sha256 2e536908fb27, 3f9b56cbc9ce) and
                                 ``fme_refine`` at commit 4dd2a88 (3f5e6b231ae4,
                                 5eda2ccc3957)
R3   ``make port-budgets``       the partition's netlist and SPEF of R2, its        77 s
                                 constraints, and R2
==== =========================== ================================================== ========

``make bus-plan`` runs ``make bus-routes`` first and writes ``build/flat/bus_plan.txt``.
``make port-budgets`` writes ``build/flat/port_budgets.txt`` and ends with ``PORT BUDGETS
FAIL`` while any margin is negative, as it does in run R3 (53 margins). Both read the
sessions of ``make flat-timing`` and refuse any that are older than their inputs, so
``make flat-timing`` must run first. Its own ``FLAT TIMING FAIL`` does not stop them. R2
reproduces the slack of the earlier flat run of the first full pass to the tenth of a
picosecond. Every figure rests on the SRAMs' typical-only views, so all timing here is
an estimate.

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
``result_latency_cycles`` 5.
