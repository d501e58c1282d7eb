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

Every figure in this plan comes from release 1.7 (commit 201394b, record "Release
1.7"), with the partition's final database in its four places, and names its run of
section 6. The partition is that of releases 1.3 to 1.6 (netlist sha256 824581ff3c7c).
Its layout was built at commit 259d121 and taken over by the release's build through
content stamps. The flow places every station whole, found by name, with the far
station held just outside the partition's pin edge (section 2). In clock tree synthesis
it feeds each partition's clock pin from the root chain of the register tree, through
BUFx12 repeaters at most 30 um apart and a last BUFx12 beside the pin. It then sets the
delay buffers in front of each pin so that the partition's port registers stand closest
to the mean clock arrival of its far and return stations at the worse of the SS and FF
corners. After the first global route it corrects only the drift at SS from that
balance, one BUFx12 for each whole step (section 3.2).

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

========== ======= ========= ===== ==== ========================== ========================= ======= =======
Instance   Bus     Wire (um) Cells Hold Worst setup, SS            Worst hold, FF            Skew SS Skew FF
========== ======= ========= ===== ==== ========================== ========================= ======= =======
u_refine_0 forward 51,301    936   0    184.2 (hub to near)        14.2 (hub to near)        19.2    10.1
u_refine_0 return  7,383     478   371  438.7 (return to decision) 13.9 (return to decision) -20.1   -7.0
u_refine_1 forward 63,744    1040  0    191.4 (hub to near)        10.7 (hub to near)        8.0     6.4
u_refine_1 return  7,189     719   612  338.7 (return to decision) 23.2 (return to decision) -13.0   -10.3
u_refine_2 forward 36,679    535   0    140.3 (hub to near)        19.1 (hub to near)        1.2     -3.9
u_refine_2 return  13,347    574   380  307.8 (return to decision) 14.8 (return to decision) 10.9    10.1
u_refine_3 forward 29,368    365   0    157.7 (hub to near)        24.6 (hub to near)        12.4    2.9
u_refine_3 return  8,314     753   654  261.5 (return to decision) 21.1 (return to decision) -5.3    0.4
========== ======= ========= ===== ==== ========================== ========================= ======= =======

Every segment meets setup at SS, the worst with 140.3 ps from the hub to the near
station of ``u_refine_2``. Every segment meets hold at FF, the worst with 10.7 ps from
the hub to the near station of ``u_refine_1``. The four segments from the far station
into the partition's pins keep 17.3, 17.0, 46.6 and 35.4 ps of hold at FF at
``u_refine_0`` to ``u_refine_3``, and the four from the partition into the return
station keep 15.4, 25.6, 22.2 and 25.7 ps. The top's ECO stage puts hold cells in front
of the return stations, to a margin of 31 ps at FF and 46 ps at SS on every endpoint
whose path starts at a partition's output (record "Top ECO", section 2). An endpoint at
a partition's input keeps 21 ps at both corners (``flow/top/eco.tcl``).

Each partition's clock pin is fed from the root chain of the register tree and set onto
its stations in clock tree synthesis, at SS and FF together (Fanlight-FME integration
notes, section 5). In run T1 the feeds of ``u_refine_0`` to ``u_refine_3`` have 8, 9, 6
and 1 BUFx12 over 213.1, 249.3, 176.1 and 18.1 um
(``build/fme_top/reports/6_cts_partition_feeds.txt``). The tree stage put two delay
buffers in front of the clock pin of ``u_refine_3`` and none in front of the others
(``6_cts_partition_balance.txt``), and the global-route stage changed no clock pin.
After the second route every partition's port registers stand within 6.3 ps of the mean
arrival of its stations at SS (``7_grt_partition_balance.txt``). On extracted
parasitics (run T3) the clock reaches the pins of ``u_refine_0`` to ``u_refine_3`` at
369.1, 356.8, 340.1 and 346.1 ps at SS and at 204.0, 199.2, 185.7 and 186.8 ps at FF
(``9_final_clock_SS.txt`` and ``9_final_clock_FF.txt``). In run R2 the skew at the
partitions' pins on the forward buses is +1.2 to +19.2 ps at SS, the largest at
``u_refine_0``, and -3.9 to +10.1 ps at FF. On the return buses it is -20.1 to +10.9 ps
at SS and -10.3 to +10.1 ps at FF. The first return segments keep at least 607.9 ps of
setup, and the skew of their worst hold path is -11.1 to +15.3 ps at FF.

The return buses carry 371, 612, 380 and 654 hold buffers at ``u_refine_0`` to
``u_refine_3``. Of these 2,017 buffers, 310 stand on the segments from the partition
into the return station and 1,707 on the short segments from the return station into
decision (spans of 4.5 to 22.3 um). The forward buses carry none. Repair put about two
repeaters on every bit of the segments between the near and the far station of
``u_refine_0`` and ``u_refine_1`` (396 and 504 over spans of 114.9 and 162.2 um), and
none on those of ``u_refine_2`` and ``u_refine_3`` (about 35 um). The segments from the
hub to the near stations carry 266, 268, 146 and 57 repeaters, and the last forward
segments carry 73, 67, 188 and 107 behind the inverters from synthesis. The buses carry
181,092 um of routed wire forward and 36,233 um back. Most of it runs on M3 and M5. M6
carries at most 6% of a segment's wire, except that the last two forward segments of
``u_refine_1``, on the south leg, have 17% and 29% and the first return segment of
``u_refine_3`` has 11%. M7 carries at most 14%, except for 28% on the first return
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
Routed wire (um)            20,680                   23,611                  7,010
Wire per bit (um)           103.9                    118.6                   35.2
M2 share (%)                2                        2                       13
M3 share (%)                26                       43                      67
M4 share (%)                10                       3                       16
M5 share (%)                45                       42                      4
M6 share (%)                6                        0                       0
M7 share (%)                12                       10                      0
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
Setup slack, SS (ps)        184.2                    656.6                   494.1
Hold slack, FF (ps)         14.2                     33.0                    17.3
Launch clock, SS (ps)       690.3                    677.5                   683.0
Capture clock, SS (ps)      677.6                    683.0                   702.2
Skew of the means, SS (ps)  -12.7                    5.5                     19.2
Skew, worst setup path (ps) -10.8                    4.1                     22.1
Launch clock, FF (ps)       403.0                    391.6                   394.9
Capture clock, FF (ps)      391.6                    394.9                   405.0
Skew of the means, FF (ps)  -11.4                    3.3                     10.1
Skew, worst hold path (ps)  -3.0                     9.4                     14.5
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
Routed wire (um)            5,308                              2,075
Wire per bit (um)           53.6                               21.0
M2 share (%)                32                                 19
M3 share (%)                23                                 45
M4 share (%)                21                                 19
M5 share (%)                21                                 11
M6 share (%)                1                                  1
M7 share (%)                2                                  5
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           190                                288
Cells from synthesis        96                                 0
Repeaters from repair       2                                  9
Hold buffers                92                                 279
Cell types                  INVx1 96                           BUFx2 281
                            HB1xp67 46                         BUFx3 5
                            HB3xp67 23                         BUFx6f 2
                            HB2xp67 19
                            HB4xp67 4
                            BUFx2 2
Setup slack, SS (ps)        633.5                              438.7
Hold slack, FF (ps)         15.4                               13.9
Launch clock, SS (ps)       707.5                              687.1
Capture clock, SS (ps)      687.4                              669.9
Skew of the means, SS (ps)  -20.1                              -17.2
Skew, worst setup path (ps) -18.4                              -8.8
Launch clock, FF (ps)       409.1                              402.1
Capture clock, FF (ps)      402.1                              387.7
Skew of the means, FF (ps)  -7.0                               -14.4
Skew, worst hold path (ps)  -7.3                               -8.2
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
Routed wire (um)            21,160                   32,726                  9,858
Wire per bit (um)           106.3                    164.5                   49.5
M2 share (%)                2                        6                       9
M3 share (%)                25                       24                      38
M4 share (%)                11                       13                      7
M5 share (%)                44                       36                      15
M6 share (%)                6                        17                      29
M7 share (%)                12                       4                       2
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
Setup slack, SS (ps)        191.4                    588.2                   417.4
Hold slack, FF (ps)         10.7                     73.4                    17.0
Launch clock, SS (ps)       690.3                    686.5                   681.6
Capture clock, SS (ps)      686.5                    681.5                   689.6
Skew of the means, SS (ps)  -3.8                     -5.0                    8.0
Skew, worst setup path (ps) 5.1                      -4.4                    11.1
Launch clock, FF (ps)       402.9                    396.9                   393.6
Capture clock, FF (ps)      396.9                    393.6                   400.0
Skew of the means, FF (ps)  -6.0                     -3.3                    6.4
Skew, worst hold path (ps)  1.4                      2.6                     6.9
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
Routed wire (um)            4,655                              2,534
Wire per bit (um)           47.0                               25.6
M2 share (%)                16                                 20
M3 share (%)                34                                 40
M4 share (%)                29                                 24
M5 share (%)                17                                 8
M6 share (%)                1                                  3
M7 share (%)                3                                  4
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           235                                484
Cells from synthesis        96                                 0
Repeaters from repair       0                                  11
Hold buffers                139                                473
Cell types                  INVx1 96                           BUFx2 473
                            HB1xp67 43                         BUFx3 5
                            HB2xp67 35                         BUFx6f 4
                            BUFx2 29                           BUFx4f 1
                            HB3xp67 26                         BUFx5 1
                            HB4xp67 6
Setup slack, SS (ps)        616.5                              338.7
Hold slack, FF (ps)         25.6                               23.2
Launch clock, SS (ps)       695.0                              682.1
Capture clock, SS (ps)      682.0                              671.9
Skew of the means, SS (ps)  -13.0                              -10.2
Skew, worst setup path (ps) -13.1                              -7.1
Launch clock, FF (ps)       404.2                              393.9
Capture clock, FF (ps)      393.9                              396.9
Skew of the means, FF (ps)  -10.3                              3.0
Skew, worst hold path (ps)  -11.1                              -1.5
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
Routed wire (um)            18,369                   7,568                    10,742
Wire per bit (um)           92.3                     38.0                     54.0
M2 share (%)                1                        12                       11
M3 share (%)                22                       86                       77
M4 share (%)                7                        1                        9
M5 share (%)                54                       1                        3
M6 share (%)                2                        0                        0
M7 share (%)                14                       0                        0
Over own partition (um)     0.0                      0.0                      2.4
Over other partitions (um)  0.0                      0.0                      0.0
Pins of other partitions    0                        0                        0
Cells on the wire           146                      2                        387
Cells from synthesis        0                        2                        199
Repeaters from repair       146                      0                        188
Hold buffers                0                        0                        0
Cell types                  BUFx3 82                 INVx1 2                  INVx1 199
                            BUFx6f 32                                         BUFx2 125
                            BUFx2 28                                          BUFx5 30
                            BUFx5 4                                           BUFx3 20
                                                                              BUFx6f 13
Setup slack, SS (ps)        140.3                    773.9                    464.9
Hold slack, FF (ps)         19.1                     20.3                     46.6
Launch clock, SS (ps)       693.2                    678.5                    671.6
Capture clock, SS (ps)      678.5                    671.6                    672.8
Skew of the means, SS (ps)  -14.7                    -6.9                     1.2
Skew, worst setup path (ps) -0.9                     -10.5                    5.1
Launch clock, FF (ps)       403.9                    394.1                    390.2
Capture clock, FF (ps)      394.1                    390.2                    386.3
Skew of the means, FF (ps)  -9.8                     -3.9                     -3.9
Skew, worst hold path (ps)  -2.1                     -0.4                     -8.3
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
Routed wire (um)            9,470                              3,877
Wire per bit (um)           95.7                               39.2
M2 share (%)                5                                  13
M3 share (%)                23                                 72
M4 share (%)                15                                 5
M5 share (%)                24                                 8
M6 share (%)                4                                  0
M7 share (%)                28                                 1
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           229                                345
Cells from synthesis        96                                 0
Repeaters from repair       93                                 5
Hold buffers                40                                 340
Cell types                  INVx1 96                           BUFx2 341
                            BUFx2 42                           BUFx3 3
                            BUFx3 42                           BUFx6f 1
                            HB1xp67 35
                            BUFx6f 9
                            HB2xp67 4
                            HB3xp67 1
Setup slack, SS (ps)        607.9                              307.8
Hold slack, FF (ps)         22.2                               14.8
Launch clock, SS (ps)       678.2                              689.1
Capture clock, SS (ps)      689.1                              709.8
Skew of the means, SS (ps)  10.9                               20.7
Skew, worst setup path (ps) 17.2                               29.7
Launch clock, FF (ps)       390.6                              400.5
Capture clock, FF (ps)      400.7                              411.0
Skew of the means, FF (ps)  10.1                               10.5
Skew, worst hold path (ps)  15.3                               15.9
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
Routed wire (um)            14,570                   7,640                    7,158
Wire per bit (um)           73.2                     38.4                     36.0
M2 share (%)                2                        8                        15
M3 share (%)                26                       76                       59
M4 share (%)                8                        5                        16
M5 share (%)                57                       11                       10
M6 share (%)                2                        0                        0
M7 share (%)                5                        0                        0
Over own partition (um)     0.0                      0.0                      2.4
Over other partitions (um)  0.0                      0.0                      0.0
Pins of other partitions    0                        0                        0
Cells on the wire           57                       2                        306
Cells from synthesis        0                        2                        199
Repeaters from repair       57                       0                        107
Hold buffers                0                        0                        0
Cell types                  BUFx2 29                 INVx1 2                  INVx1 199
                            BUFx3 24                                          BUFx2 54
                            BUFx6f 4                                          BUFx5 27
                                                                              BUFx3 19
                                                                              BUFx6f 6
                                                                              BUFx8 1
Setup slack, SS (ps)        157.7                    711.9                    504.5
Hold slack, FF (ps)         24.6                     26.3                     35.4
Launch clock, SS (ps)       693.2                    686.4                    666.9
Capture clock, SS (ps)      686.4                    666.8                    679.3
Skew of the means, SS (ps)  -6.8                     -19.6                    12.4
Skew, worst setup path (ps) 5.3                      -26.5                    24.9
Launch clock, FF (ps)       403.9                    399.1                    385.1
Capture clock, FF (ps)      399.2                    385.1                    388.0
Skew of the means, FF (ps)  -4.7                     -14.0                    2.9
Skew, worst hold path (ps)  -0.6                     -7.4                     7.5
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
Routed wire (um)            4,994                              3,320
Wire per bit (um)           50.4                               33.5
M2 share (%)                5                                  16
M3 share (%)                35                                 54
M4 share (%)                36                                 19
M5 share (%)                13                                 10
M6 share (%)                11                                 1
M7 share (%)                0                                  1
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           135                                618
Cells from synthesis        96                                 0
Repeaters from repair       0                                  3
Hold buffers                39                                 615
Cell types                  INVx1 96                           BUFx2 616
                            HB1xp67 24                         BUFx3 1
                            HB2xp67 10                         BUFx6f 1
                            HB3xp67 5
Setup slack, SS (ps)        656.2                              261.5
Hold slack, FF (ps)         25.7                               21.1
Launch clock, SS (ps)       684.6                              679.3
Capture clock, SS (ps)      679.3                              713.2
Skew of the means, SS (ps)  -5.3                               33.9
Skew, worst setup path (ps) 6.9                                24.7
Launch clock, FF (ps)       392.0                              392.5
Capture clock, FF (ps)      392.4                              414.5
Skew of the means, FF (ps)  0.4                                22.0
Skew, worst hold path (ps)  1.3                                22.9
=========================== =================== ============== ==================

4 Feedthroughs
==============

The partition has no feedthrough, and none is needed. Every partition turns its pin edge
toward the top's own logic: the three in the west leg face the hub strip and the fourth
faces the inner corner (Fanlight-FME design plan, section 7.2). No bus has to pass
through another partition to reach its own, and run R1 finds no bus net on a pin of any
partition but its own.

The partition's abstract blocks M1 to M5, so top wire may pass over a partition on M6
and M7. In run R1 no bus wire lies over another partition. Inside its own
partition's outline every last forward segment has 2.4 um of wire and every first
return segment 1.2 um, at the pins. The top's detailed route in run T1 and its ECO route
in run T3 ended with no violation (``build/fme_top/reports/8_route_drc.rpt`` and
``8_eco_drc.rpt`` are empty). The drc check of the top's sign-off run (run S1 of the
integration notes, section 13) passes 3 of 3 items in 4,471 s
(``build/signoff_steps/top.log``).

5 Partition port budgets
========================

5.1 Budgets
-----------

One set of port budgets serves all four instances. Release 1.7 is built on the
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
contexts in func in release 1.7 (runs R2 and R3) are given in the following table
(ps).

========== ======== === ======== ====== ====== ======== ====== ======
Instance   Group    Dir Limit SS Top SS Margin Limit FF Top FF Margin
========== ======== === ======== ====== ====== ======== ====== ======
u_refine_0 wr       in  600.0    258.2  341.8  -20.0    1.3    21.3
u_refine_0 job      in  600.0    175.2  424.8  -20.0    2.0    22.0
u_refine_0 rst_n    in  600.0    122.0  478.0  -20.0    9.7    29.7
u_refine_0 scan_in  in  650.0    549.0  101.0  -20.0    -1.3   18.7
u_refine_0 out      out 400.0    781.1  381.1  50.0     13.2   36.8
u_refine_0 buf      out 400.0    857.1  457.1  50.0     10.1   39.9
u_refine_0 scan_out out 350.0    537.6  187.6  50.0     -46.7  96.7
u_refine_1 wr       in  600.0    312.6  287.4  -20.0    12.8   32.8
u_refine_1 job      in  600.0    215.9  384.1  -20.0    7.7    27.7
u_refine_1 rst_n    in  600.0    169.5  430.5  -20.0    26.7   46.7
u_refine_1 scan_in  in  650.0    614.2  35.8   -20.0    48.9   68.9
u_refine_1 out      out 400.0    763.1  363.1  50.0     7.5    42.5
u_refine_1 buf      out 400.0    844.3  444.3  50.0     12.3   37.7
u_refine_1 scan_out out 350.0    509.9  159.9  50.0     -55.1  105.1
u_refine_2 wr       in  600.0    271.5  328.5  -20.0    34.4   54.4
u_refine_2 job      in  600.0    202.9  397.1  -20.0    17.7   37.7
u_refine_2 rst_n    in  600.0    175.9  424.1  -20.0    39.9   59.9
u_refine_2 scan_in  in  650.0    703.9  -53.9  -20.0    85.4   105.4
u_refine_2 out      out 400.0    780.3  380.3  50.0     9.8    40.2
u_refine_2 buf      out 400.0    866.4  466.4  50.0     10.8   39.2
u_refine_2 scan_out out 350.0    415.9  65.9   50.0     -77.3  127.3
u_refine_3 wr       in  600.0    240.4  359.6  -20.0    9.7    29.7
u_refine_3 job      in  600.0    176.5  423.5  -20.0    9.3    29.3
u_refine_3 rst_n    in  600.0    137.7  462.3  -20.0    22.0   42.0
u_refine_3 scan_in  in  650.0    549.8  100.2  -20.0    27.9   47.9
u_refine_3 out      out 400.0    820.8  420.8  50.0     6.4    43.6
u_refine_3 buf      out 400.0    890.5  490.5  50.0     9.7    40.3
u_refine_3 scan_out out 350.0    552.6  202.6  50.0     -34.2  84.2
========== ======== === ======== ====== ====== ======== ====== ======

The four contexts in shift in release 1.7 (runs R2 and R3) are given in the following
table (ps).

========== ======== === ======== ====== ====== ======== ====== ======
Instance   Group    Dir Limit SS Top SS Margin Limit FF Top FF Margin
========== ======== === ======== ====== ====== ======== ====== ======
u_refine_0 wr       in  600.0    258.2  341.8  -20.0    1.3    21.3
u_refine_0 job      in  600.0    175.2  424.8  -20.0    2.0    22.0
u_refine_0 rst_n    in  600.0    122.0  478.0  -20.0    9.7    29.7
u_refine_0 scan_in  in  5500.0   5151.2 348.8  -20.0    0.0    20.0
u_refine_0 out      out 9400.0   9781.1 381.1  50.0     13.2   36.8
u_refine_0 buf      out 9400.0   9857.1 457.1  50.0     10.1   39.9
u_refine_0 scan_out out 4500.0   4939.8 439.8  50.0     -45.4  95.4
u_refine_1 wr       in  600.0    312.6  287.4  -20.0    12.8   32.8
u_refine_1 job      in  600.0    215.9  384.1  -20.0    7.7    27.7
u_refine_1 rst_n    in  600.0    169.5  430.5  -20.0    26.7   46.7
u_refine_1 scan_in  in  5500.0   5216.4 283.6  -20.0    50.2   70.2
u_refine_1 out      out 9400.0   9763.1 363.1  50.0     7.5    42.5
u_refine_1 buf      out 9400.0   9844.3 444.3  50.0     12.3   37.7
u_refine_1 scan_out out 4500.0   4912.1 412.1  50.0     -53.9  103.9
u_refine_2 wr       in  600.0    271.5  328.5  -20.0    34.4   54.4
u_refine_2 job      in  600.0    202.9  397.1  -20.0    17.7   37.7
u_refine_2 rst_n    in  600.0    175.9  424.1  -20.0    39.9   59.9
u_refine_2 scan_in  in  5500.0   5306.1 193.9  -20.0    86.7   106.7
u_refine_2 out      out 9400.0   9780.3 380.3  50.0     9.8    40.2
u_refine_2 buf      out 9400.0   9866.4 466.4  50.0     10.8   39.2
u_refine_2 scan_out out 4500.0   4818.1 318.1  50.0     -76.0  126.0
u_refine_3 wr       in  600.0    240.4  359.6  -20.0    9.7    29.7
u_refine_3 job      in  600.0    176.5  423.5  -20.0    9.3    29.3
u_refine_3 rst_n    in  600.0    137.7  462.3  -20.0    22.0   42.0
u_refine_3 scan_in  in  5500.0   5152.0 348.0  -20.0    29.1   49.1
u_refine_3 out      out 9400.0   9820.8 420.8  50.0     6.4    43.6
u_refine_3 buf      out 9400.0   9890.5 490.5  50.0     9.7    40.3
u_refine_3 scan_out out 4500.0   4954.8 454.8  50.0     -32.9  82.9
========== ======== === ======== ====== ====== ======== ====== ======

Every functional input and output group meets its setup budget, with at least 287.4 ps
to spare (``wr_`` of ``u_refine_1``). One margin of the four contexts is below zero
(``PORT BUDGETS FAIL: 1 margins below zero``).

- ``scan_in`` of ``u_refine_2`` misses its setup budget in func by 53.9 ps at SS. The
  top's scan ports of that partition stand on the north edge and its scan pins at the
  south end of its east edge, so the top's wire runs about 150 um down the hub strip
  against the 250 ps share of the func split. Every other scan port keeps at least
  35.8 ps in func (``scan_in`` of ``u_refine_1``). In shift the top's scan wiring has a
  share of 500 ps, and every scan port meets its budget with at least 193.9 ps to spare.
- Every input meets its hold budget at FF in both modes. The least margin is 18.7 ps,
  at ``scan_in`` of ``u_refine_0`` in func (20.0 ps in shift). The functional inputs
  keep at least 21.3 ps (``wr_`` of ``u_refine_0``).

The outputs that launch into the return stations keep at least 36.8 ps at FF (``out_``
of ``u_refine_0``).

5.3 Driver and load
-------------------

The budget's driver is a BUFx2 with a sharp input edge that drives 15 fF of the top's
wire, and the budget's load is 20 fF. The partition's stand-alone session in run R3
gives the slew that the budget's driver produces at the first cell behind each input
pin, and its own share of each output's load. Run R2 gives the same slew with the top's
real driver, and the whole load of each output's driver, from which the top's share
follows. The worst pin of each group at SS in release 1.7 (runs R2 and R3) is given in
the following table (slew in ps, load in fF).

========== ======== === ========= ====== ====== ====== ============
Instance   Group    Dir Top cells Budget Top    Margin Worst pin
========== ======== === ========= ====== ====== ====== ============
u_refine_0 wr       in  INVx1 89  135.30 73.50  61.80  wr_buf
                        BUFx2 24
                        BUFx5 11
                        BUFx3 5
                        BUFx6f 3
u_refine_0 job      in  INVx1 43  126.30 56.50  69.80  job_data[26]
                        BUFx3 13
                        BUFx2 10
u_refine_0 rst_n    in  INVx1 1   123.80 42.90  80.90  rst_n
u_refine_0 scan_in  in  BUFx2 2   198.70 106.40 92.30  scan_in[0]
                        BUFx6f 2
u_refine_0 out      out INVx1 94  20.00  9.91   10.09  out_data[90]
                        BUFx2 2
                        AND2x2 1
u_refine_0 buf      out AND2x2 2  20.00  6.40   13.60  buf_free
u_refine_0 scan_out out BUFx2 4   20.00  4.96   15.04  scan_out[3]
u_refine_1 wr       in  INVx1 75  127.10 63.70  63.40  wr_data[11]
                        BUFx2 27
                        BUFx6f 10
                        BUFx3 9
                        BUFx5 7
                        BUFx12 3
                        BUFx8 1
u_refine_1 job      in  INVx1 60  125.40 59.70  65.70  job_data[21]
                        BUFx2 6
u_refine_1 rst_n    in  INVx1 1   123.80 37.90  85.90  rst_n
u_refine_1 scan_in  in  BUFx6f 4  190.10 50.40  139.70 scan_in[1]
u_refine_1 out      out INVx1 67  20.00  10.50  9.50   out_data[73]
                        BUFx2 29
                        AND2x2 1
u_refine_1 buf      out AND2x2 2  20.00  6.76   13.24  buf_free
u_refine_1 scan_out out BUFx3 3   20.00  9.60   10.40  scan_out[3]
                        BUFx2 1
u_refine_2 wr       in  BUFx2 74  125.30 63.60  61.70  wr_data[121]
                        INVx1 31
                        BUFx5 18
                        BUFx3 7
                        BUFx6f 2
u_refine_2 job      in  INVx1 50  125.50 57.70  67.80  job_data[36]
                        BUFx2 14
                        BUFx3 2
u_refine_2 rst_n    in  INVx1 1   123.80 45.80  78.00  rst_n
u_refine_2 scan_in  in  BUFx2 3   190.10 96.60  93.50  scan_in[1]
                        BUFx6f 1
u_refine_2 out      out INVx1 96  20.00  15.13  4.87   out_data[70]
                        BUFx3 1
u_refine_2 buf      out AND2x2 2  20.00  14.67  5.33   buf_free
u_refine_2 scan_out out BUFx3 2   20.00  8.27   11.73  scan_out[1]
                        BUFx6f 2
u_refine_3 wr       in  INVx1 59  124.50 62.70  61.80  wr_data[49]
                        BUFx2 44
                        BUFx5 16
                        BUFx3 11
                        BUFx6f 1
                        BUFx8 1
u_refine_3 job      in  INVx1 46  126.40 56.80  69.60  job_data[55]
                        BUFx2 10
                        BUFx3 8
                        BUFx5 2
u_refine_3 rst_n    in  INVx1 1   123.80 40.20  83.60  rst_n
u_refine_3 scan_in  in  BUFx6f 4  190.10 50.00  140.10 scan_in[1]
u_refine_3 out      out INVx1 96  20.00  14.18  5.82   out_data[11]
                        AND2x2 1
u_refine_3 buf      out AND2x2 2  20.00  1.19   18.81  buf_free
u_refine_3 scan_out out BUFx2 4   20.00  8.58   11.42  scan_out[1]
========== ======== === ========= ====== ====== ====== ============

Every group of every instance meets its driver and load budget at SS. The functional
inputs see 37.9 to 73.5 ps (the worst at ``wr_`` of ``u_refine_0``), where the
budget's driver gives 123.8 to 135.3 ps. ``scan_in`` reaches 106.4 ps at
``u_refine_0`` against 198.7 ps. The top loads ``out_`` with up to 15.1 fF, ``buf_``
with up to 14.7 fF and ``scan_out`` with up to 9.6 fF. ``scan_en`` has no budget and is
left out of the table.

The table covers SS only. The top's sign-off run checks the same pin limits at every
corner, and in release 1.7 its electrical check passes, so no input is over its limit
at FF (``build/signoff_steps/top.log``).

6 Runs
======

The figures of this plan come from the runs of release 1.7 in the following table. The
bus tables combine R1 and R2, and the budget tables R2 and R3. The runs were made in
one build directory that held release 1.6's build, so content stamps kept every stage
whose inputs had not changed (record "Release 1.7", which names the top's runs alike).
Run T1 built the top from its tree stage on, since its synthesis gave the netlist of
release 1.6 and its floorplan, grid and placement kept their stamps. Run T3 made the
top's ECO stage again on T1's route and gives the release's final top. The partition's
inputs are those of release 1.5, so its layout was built at commit 259d121 in another
clone and taken over by the release's build through content stamps, and its netlist
equals that of release 1.5.

==== ============================= ===================== ================================================
Run  Command                       Commit of the run     Inputs
==== ============================= ===================== ================================================
T1   top flow from its tree stage  0f3f7ab               the RTL of release 1.6 and the partition's
     to GDS, part of ``make -k                           views, built at 259d121
     -j5 THREADS=8 signoff``
T3   ``make top-gds``: the ECO     201394b               the routed database of T1
     stage again on T1's route,
     then the final and GDS
     stages
R1   ``make bus-plan``             493bca9               ``fme_top`` final database of T3 (sha256
                                                         f26d94df60e4), and R2
R2   ``make flat-timing``          493bca9               final netlist and SPEF of the top of T3
                                                         (sha256 a4e6952c74c7, b47d07531b04) and of the
                                                         partition built at 259d121 (824581ff3c7c,
                                                         87431f2eca10)
R3   ``make port-budgets``         493bca9               the partition's netlist and SPEF of R2, its
                                                         restated constraints, and R2
==== ============================= ===================== ================================================

``make bus-plan`` runs ``make bus-routes`` first and writes
``build/flat/bus_plan.txt``. ``make port-budgets`` writes
``build/flat/port_budgets.txt`` and ends with ``PORT BUDGETS FAIL`` while any margin is
negative. Both read the sessions of ``make flat-timing`` and refuse any that are older
than their inputs, so ``make flat-timing`` must run first. A ``FLAT TIMING FAIL`` does
not stop them. R1 to R3 were started once T3 had written its final top, and their
reports name commit 493bca9, which followed 201394b while they ran. R2 times one corner
and mode a session, in 1,925 to 1,995 s each, and ends with ``FLAT TIMING PASS: no
negative slack and no unconstrained endpoint in any context``. R3 ends with ``PORT
BUDGETS FAIL: 1 margins below zero`` (section 5.2). R1, R2 and R3 write
``build/flat/bus_plan.txt``, ``build/flat/summary.txt`` and
``build/flat/port_budgets.txt``, each with its commit and the checksums of its inputs.
The worst paths of each context that R2 wrote are kept as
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
partition (interface, section 12.4) and 5 in the top. In release 1.7 the partition's
sign-off run, which tests the partition through this testbench, reads
``pixel_latency_cycles`` 5, ``pixel_latency_spread_cycles`` 0 and
``result_latency_cycles`` 5 from the workload test on the RTL. Its gate-level
simulations, with the partition's final netlist in the top's RTL, report the same three
figures and pass from four start states (three seeds and all ones,
``build/signoff/fme_refine/gatesim/final``). The top's sign-off run reports the same
three figures on the RTL, and again in its gate-level simulations from the same four
start states on the top's final netlist flattened with the partition's
(``build/signoff/fme_top/gatesim/final``), which pass.
