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

Every figure in this plan comes from release 1.8 (top built at commit cd2cc33, record
"Release 1.8"), with the partition's final database in its four places, and names its
run of section 6. A figure that release 1.8 did not measure again is marked as release
1.7's. The partition is that of releases 1.3 to 1.7 (netlist sha256 824581ff3c7c). Its
layout was built at commit 259d121 and taken over by the release's build through content
stamps. The flow places every station whole, found by name, with the far station held
just outside the partition's pin edge (section 2). In clock tree synthesis it feeds each
partition's clock pin from the root chain of the register tree, through BUFx12 repeaters
at most 30 um apart and a last BUFx12 beside the pin. The feeds are built before the
gated branches of the tree are balanced, and one far register leaf (that of
``axi_phase_q_reg``, at the west edge) is driven from two levels higher up its branch.
The stage then sets the delay buffers in front of each pin so that the partition's port
registers stand closest to the mean clock arrival of its far and return stations at the
worse of the SS and FF corners. After the first global route it corrects only the drift
at SS from that balance, one BUFx12 for each whole step (section 3.2).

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
tenths of the way from that point to decision. Release 1.8 keeps the top's placement
of release 1.7, so the points (``build/fme_top/reports/bus_stations.txt``) are release
1.7's figures, not measured again. They are given in the following table, in um from the
die's lower-left corner. Detailed placement then legalizes each block around its point,
and the cell centres that result are those of the bus tables of section 3.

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

Run B1 counts the flops between ``pix_data`` (``pix_valid`` for the valid bits) and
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

Run B1 reads the top's routed database, and run F1 times both levels flat with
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

The headline figures of the eight buses (runs B1 and F1) are given in the following
table: the routed wire of all segments, the cells on it, the hold buffers among them,
the worst slack of the bus with its segment, and the skew of the segment at the
partition's pins (ps).

========== ======= ========= ===== ==== ========================== ========================== ======= =======
Instance   Bus     Wire (um) Cells Hold Worst setup, SS            Worst hold, FF             Skew SS Skew FF
========== ======= ========= ===== ==== ========================== ========================== ======= =======
u_refine_0 forward 51,316    936   0    200.9 (hub to near)        10.8 (hub to near)         17.3    8.5
u_refine_0 return  7,637     578   471  394.5 (return to decision) 14.9 (return to decision)  -21.5   -7.6
u_refine_1 forward 63,785    1041  1    201.7 (hub to near)        10.9 (hub to near)         7.0     5.5
u_refine_1 return  7,410     810   703  283.1 (return to decision) 24.5 (partition to return) -12.2   -9.4
u_refine_2 forward 36,184    535   0    134.1 (hub to near)        18.3 (near to far)         2.8     -2.6
u_refine_2 return  13,397    527   333  304.1 (return to decision) 14.1 (return to decision)  21.6    16.7
u_refine_3 forward 29,355    400   35   177.4 (hub to near)        12.3 (hub to near)         14.4    3.7
u_refine_3 return  8,313     755   656  267.6 (return to decision) 21.0 (return to decision)  -4.9    1.0
========== ======= ========= ===== ==== ========================== ========================== ======= =======

Every segment meets setup at SS, the worst with 134.1 ps from the hub to the near
station of ``u_refine_2``. Every segment meets hold at FF, the worst with 10.8 ps from
the hub to the near station of ``u_refine_0``. The four segments from the far station
into the partition's pins keep 18.2, 17.4, 45.5 and 35.3 ps of hold at FF at
``u_refine_0`` to ``u_refine_3``, and the four from the partition into the return
station keep 17.5, 24.5, 17.3 and 24.3 ps. The top's ECO stage puts hold cells in front
of the return stations, to a margin of 31 ps at FF and 46 ps at SS on every endpoint
whose path starts at a partition's output (record "Top ECO", section 2). An endpoint at
a partition's input keeps 21 ps at both corners (``flow/top/eco.tcl``).

Each partition's clock pin is fed from the root chain of the register tree and set onto
its stations in clock tree synthesis, at SS and FF together (Fanlight-FME integration
notes, section 5). In run U1 the feeds of ``u_refine_0`` to ``u_refine_3`` have the
taps of release 1.7 and 8, 9, 6 and 1 BUFx12 over 213.1, 249.3, 176.1 and 18.1 um
(``build/fme_top/reports/6_cts_partition_feeds.txt``). The tree stage put two delay
buffers in front of the clock pin of ``u_refine_3`` and none in front of the others
(``6_cts_partition_balance.txt``), and the global-route stage changed no clock pin.
After the second route every partition's port registers stand within 7.7 ps of the mean
arrival of its stations at SS, the furthest at ``u_refine_2``
(``7_grt_partition_balance.txt``). On extracted parasitics (run U1) the clock reaches
the pins of ``u_refine_0`` to ``u_refine_3`` at 366.8, 354.1, 337.1 and 344.0 ps at SS
and at 203.5, 198.6, 184.8 and 186.5 ps at FF (``9_final_clock_SS.txt`` and
``9_final_clock_FF.txt``). The partitions' port registers then stand +11.3, -1.4, -18.4
and -11.4 ps from the mean of the top's 10,124 registers at SS (686.3 ps), and +6.0,
+1.2, -12.6 and -11.0 ps from it at FF (398.8 ps). In run F1 the skew at the
partitions' pins on the forward buses is +2.8 to +17.3 ps at SS, the largest at
``u_refine_0``, and -2.6 to +8.5 ps at FF. On the return buses it is -21.5 to +21.6 ps
at SS and -9.4 to +16.7 ps at FF, the largest at ``u_refine_2``. The first return
segments keep at least 615.7 ps of setup, and the skew of their worst hold path is -9.9
to +23.0 ps at FF.

The return buses carry 471, 703, 333 and 656 hold buffers at ``u_refine_0`` to
``u_refine_3``. Of these 2,163 buffers, 334 stand on the segments from the partition
into the return station and 1,829 on the short segments from the return station into
decision (spans of 4.5 to 22.3 um). The forward buses carry 36, all on the segments from
the hub to the near stations. Of these, 35 stand at ``u_refine_3``, whose near station's
clock arrives 13.7 ps after that of the steering registers at FF, and one at
``u_refine_1``. Repair put about two repeaters on every bit of the segments between the
near and the far station of ``u_refine_0`` and ``u_refine_1`` (396 and 504 over spans of
114.9 and 162.2 um), and none on those of ``u_refine_2`` and ``u_refine_3`` (about
35 um). The segments from the hub to the near stations carry 266, 268, 146 and 57
repeaters, and the last forward segments carry 73, 67, 188 and 107 behind the inverters
from synthesis. The buses carry 180,640 um of routed wire forward and 36,757 um back.
Most of it runs on M3 and M5. M6 carries at most 6% of a segment's wire, except that the
last two forward segments of ``u_refine_1``, on the south leg, have 17% and 29% and the
first return segment of ``u_refine_3`` has 11%. M7 carries at most 15%, except for 28%
on the first return segment of ``u_refine_2``. Because every station is placed whole,
its valid flops stand within 7.7 um of its data flops' centre in either direction.

3.3 Instance 0
--------------

The forward bus of ``u_refine_0`` (runs B1 and F1) is given in the following table.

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
Routed wire (um)            20,695                   23,614                  7,007
Wire per bit (um)           104.0                    118.7                   35.2
M2 share (%)                2                        2                       13
M3 share (%)                26                       44                      67
M4 share (%)                10                       3                       15
M5 share (%)                44                       40                      4
M6 share (%)                6                        0                       0
M7 share (%)                13                       10                      0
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
                            BUFx6f 2                 BUFx12 1                BUFx6f 4
                                                     BUFx5 1                 BUFx10 1
Setup slack, SS (ps)        200.9                    657.2                   472.8
Hold slack, FF (ps)         10.8                     29.0                    18.2
Launch clock, SS (ps)       685.9                    675.3                   682.6
Capture clock, SS (ps)      675.4                    682.6                   699.9
Skew of the means, SS (ps)  -10.5                    7.3                     17.3
Skew, worst setup path (ps) -1.2                     7.5                     19.4
Launch clock, FF (ps)       400.3                    391.6                   396.0
Capture clock, FF (ps)      391.7                    396.0                   404.5
Skew of the means, FF (ps)  -8.6                     4.4                     8.5
Skew, worst hold path (ps)  3.8                      12.3                    12.9
=========================== =========== ============ =========== =========== ================

The return bus of ``u_refine_0`` (runs B1 and F1) is given in the following table.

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
Routed wire (um)            5,351                              2,286
Wire per bit (um)           54.0                               23.1
M2 share (%)                33                                 20
M3 share (%)                24                                 44
M4 share (%)                21                                 20
M5 share (%)                21                                 14
M6 share (%)                1                                  1
M7 share (%)                1                                  2
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           189                                389
Cells from synthesis        96                                 0
Repeaters from repair       2                                  9
Hold buffers                91                                 380
Cell types                  INVx1 96                           BUFx2 382
                            HB1xp67 43                         BUFx3 5
                            HB2xp67 22                         BUFx6f 2
                            HB3xp67 22
                            HB4xp67 4
                            BUFx2 2
Setup slack, SS (ps)        632.9                              394.5
Hold slack, FF (ps)         17.5                               14.9
Launch clock, SS (ps)       705.2                              683.8
Capture clock, SS (ps)      683.7                              681.0
Skew of the means, SS (ps)  -21.5                              -2.8
Skew, worst setup path (ps) -21.5                              -6.5
Launch clock, FF (ps)       408.6                              401.0
Capture clock, FF (ps)      401.0                              392.5
Skew of the means, FF (ps)  -7.6                               -8.5
Skew, worst hold path (ps)  -6.5                               1.9
=========================== =================== ============== ==================

3.4 Instance 1
--------------

The forward bus of ``u_refine_1`` (runs B1 and F1) is given in the following table.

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
Routed wire (um)            21,159                   32,740                  9,886
Wire per bit (um)           106.3                    164.5                   49.7
M2 share (%)                2                        5                       9
M3 share (%)                25                       23                      38
M4 share (%)                11                       14                      7
M5 share (%)                43                       37                      15
M6 share (%)                6                        17                      29
M7 share (%)                13                       3                       2
Over own partition (um)     0.0                      0.0                     2.4
Over other partitions (um)  0.0                      0.0                     0.0
Pins of other partitions    0                        0                       0
Cells on the wire           269                      506                     266
Cells from synthesis        0                        2                       199
Repeaters from repair       268                      504                     67
Hold buffers                1                        0                       0
Cell types                  BUFx5 129                BUFx3 385               INVx1 199
                            BUFx12 73                BUFx6f 96               BUFx2 33
                            BUFx10 54                BUFx4f 21               BUFx5 11
                            BUFx3 8                  INVx1 2                 BUFx6f 10
                            BUFx6f 3                 BUFx12 1                BUFx3 9
                            BUFx2 1                  BUFx2 1                 BUFx12 2
                            HB1xp67 1                                        BUFx12f 1
                                                                             BUFx8 1
Setup slack, SS (ps)        201.7                    596.5                   416.6
Hold slack, FF (ps)         10.9                     68.9                    17.4
Launch clock, SS (ps)       686.1                    684.4                   679.9
Capture clock, SS (ps)      684.4                    679.8                   686.9
Skew of the means, SS (ps)  -1.7                     -4.6                    7.0
Skew, worst setup path (ps) 11.3                     -4.1                    9.6
Launch clock, FF (ps)       400.5                    397.0                   393.9
Capture clock, FF (ps)      397.0                    393.8                   399.4
Skew of the means, FF (ps)  -3.5                     -3.2                    5.5
Skew, worst hold path (ps)  3.5                      3.3                     6.3
=========================== =========== ============ =========== =========== ================

The return bus of ``u_refine_1`` (runs B1 and F1) is given in the following table.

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
Routed wire (um)            4,724                              2,686
Wire per bit (um)           47.7                               27.1
M2 share (%)                18                                 21
M3 share (%)                33                                 43
M4 share (%)                26                                 24
M5 share (%)                20                                 6
M6 share (%)                1                                  2
M7 share (%)                2                                  5
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           233                                577
Cells from synthesis        96                                 0
Repeaters from repair       0                                  11
Hold buffers                137                                566
Cell types                  INVx1 96                           BUFx2 566
                            HB3xp67 39                         BUFx3 5
                            HB1xp67 34                         BUFx6f 4
                            BUFx2 29                           BUFx4f 1
                            HB2xp67 28                         BUFx5 1
                            HB4xp67 7
Setup slack, SS (ps)        615.7                              283.1
Hold slack, FF (ps)         24.5                               25.1
Launch clock, SS (ps)       692.3                              680.2
Capture clock, SS (ps)      680.1                              680.4
Skew of the means, SS (ps)  -12.2                              0.2
Skew, worst setup path (ps) -10.7                              -9.2
Launch clock, FF (ps)       403.5                              394.1
Capture clock, FF (ps)      394.1                              400.9
Skew of the means, FF (ps)  -9.4                               6.8
Skew, worst hold path (ps)  -9.9                               8.5
=========================== =================== ============== ==================

3.5 Instance 2
--------------

The forward bus of ``u_refine_2`` (runs B1 and F1) is given in the following table.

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
Routed wire (um)            17,883                   7,561                    10,740
Wire per bit (um)           89.9                     38.0                     54.0
M2 share (%)                1                        12                       10
M3 share (%)                21                       86                       75
M4 share (%)                7                        1                        10
M5 share (%)                54                       1                        5
M6 share (%)                2                        0                        0
M7 share (%)                15                       0                        0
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
Setup slack, SS (ps)        134.1                    768.9                    465.4
Hold slack, FF (ps)         19.6                     18.3                     45.5
Launch clock, SS (ps)       688.3                    673.0                    667.1
Capture clock, SS (ps)      673.0                    667.1                    669.9
Skew of the means, SS (ps)  -15.3                    -5.9                     2.8
Skew, worst setup path (ps) -3.4                     -9.3                     6.3
Launch clock, FF (ps)       401.2                    391.4                    388.1
Capture clock, FF (ps)      391.4                    388.1                    385.5
Skew of the means, FF (ps)  -9.8                     -3.3                     -2.6
Skew, worst hold path (ps)  -1.6                     0.4                      -1.7
=========================== =========== ============ =========== ============ ================

The return bus of ``u_refine_2`` (runs B1 and F1) is given in the following table.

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
Routed wire (um)            9,500                              3,897
Wire per bit (um)           96.0                               39.4
M2 share (%)                5                                  13
M3 share (%)                25                                 71
M4 share (%)                14                                 6
M5 share (%)                23                                 9
M6 share (%)                5                                  0
M7 share (%)                28                                 1
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           254                                273
Cells from synthesis        96                                 0
Repeaters from repair       93                                 5
Hold buffers                65                                 268
Cell types                  INVx1 96                           BUFx2 269
                            HB1xp67 51                         BUFx3 3
                            BUFx2 42                           BUFx6f 1
                            BUFx3 42
                            BUFx6f 9
                            HB2xp67 7
                            HB3xp67 5
                            HB4xp67 2
Setup slack, SS (ps)        620.0                              304.1
Hold slack, FF (ps)         17.3                               14.1
Launch clock, SS (ps)       675.2                              696.3
Capture clock, SS (ps)      696.8                              705.1
Skew of the means, SS (ps)  21.6                               8.8
Skew, worst setup path (ps) 35.0                               21.6
Launch clock, FF (ps)       389.7                              406.3
Capture clock, FF (ps)      406.4                              408.8
Skew of the means, FF (ps)  16.7                               2.5
Skew, worst hold path (ps)  23.0                               -8.1
=========================== =================== ============== ==================

3.6 Instance 3
--------------

The forward bus of ``u_refine_3`` (runs B1 and F1) is given in the following table.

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
Routed wire (um)            14,561                   7,639                    7,155
Wire per bit (um)           73.2                     38.4                     36.0
M2 share (%)                2                        8                        15
M3 share (%)                29                       77                       60
M4 share (%)                8                        4                        16
M5 share (%)                54                       10                       9
M6 share (%)                2                        0                        0
M7 share (%)                5                        0                        0
Over own partition (um)     0.0                      0.0                      2.4
Over other partitions (um)  0.0                      0.0                      0.0
Pins of other partitions    0                        0                        0
Cells on the wire           92                       2                        306
Cells from synthesis        0                        2                        199
Repeaters from repair       57                       0                        107
Hold buffers                35                       0                        0
Cell types                  BUFx2 64                 INVx1 2                  INVx1 199
                            BUFx3 24                                          BUFx2 54
                            BUFx6f 4                                          BUFx5 27
                                                                              BUFx3 19
                                                                              BUFx6f 7
Setup slack, SS (ps)        177.4                    680.2                    510.3
Hold slack, FF (ps)         12.3                     36.8                     35.3
Launch clock, SS (ps)       688.2                    709.5                    662.9
Capture clock, SS (ps)      709.6                    662.9                    677.3
Skew of the means, SS (ps)  21.4                     -46.6                    14.4
Skew, worst setup path (ps) 33.9                     -51.3                    25.9
Launch clock, FF (ps)       401.3                    414.9                    384.0
Capture clock, FF (ps)      415.0                    384.0                    387.7
Skew of the means, FF (ps)  13.7                     -30.9                    3.7
Skew, worst hold path (ps)  19.5                     -18.7                    7.6
=========================== =========== ============ =========== ============ ================

The return bus of ``u_refine_3`` (runs B1 and F1) is given in the following table.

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
Routed wire (um)            5,004                              3,309
Wire per bit (um)           50.5                               33.4
M2 share (%)                6                                  16
M3 share (%)                35                                 54
M4 share (%)                35                                 19
M5 share (%)                13                                 11
M6 share (%)                11                                 0
M7 share (%)                0                                  0
Over own partition (um)     1.2                                0.0
Over other partitions (um)  0.0                                0.0
Pins of other partitions    0                                  0
Cells on the wire           137                                618
Cells from synthesis        96                                 0
Repeaters from repair       0                                  3
Hold buffers                41                                 615
Cell types                  INVx1 96                           BUFx2 616
                            HB1xp67 23                         BUFx3 1
                            HB2xp67 12                         BUFx6f 1
                            HB3xp67 6
Setup slack, SS (ps)        652.6                              267.6
Hold slack, FF (ps)         24.3                               21.0
Launch clock, SS (ps)       682.6                              677.6
Capture clock, SS (ps)      677.7                              710.8
Skew of the means, SS (ps)  -4.9                               33.2
Skew, worst setup path (ps) 6.2                                24.5
Launch clock, FF (ps)       391.7                              392.7
Capture clock, FF (ps)      392.7                              413.5
Skew of the means, FF (ps)  1.0                                20.8
Skew, worst hold path (ps)  3.1                                21.7
=========================== =================== ============== ==================

4 Feedthroughs
==============

The partition has no feedthrough, and none is needed. Every partition turns its pin edge
toward the top's own logic: the three in the west leg face the hub strip and the fourth
faces the inner corner (Fanlight-FME design plan, section 7.2). No bus has to pass
through another partition to reach its own, and run B1 finds no bus net on a pin of any
partition but its own.

The partition's abstract blocks M1 to M5, so top wire may pass over a partition on M6
and M7. In run B1 no bus wire lies over another partition. Inside its own
partition's outline every last forward segment has 2.4 um of wire and every first
return segment 1.2 um, at the pins. The top's detailed route and its ECO route in run
U1 ended with no violation (``build/fme_top/reports/8_route_drc.rpt`` and
``8_eco_drc.rpt`` are empty). The drc check of the top's sign-off run S1 passes
3 of 3 items in 4,177 s (``build/signoff_steps/top.log``).

5 Partition port budgets
========================

5.1 Budgets
-----------

One set of port budgets serves all four instances. Release 1.8 is built on the
restated set, which the partition's constraints carry
(``constraints/fme_refine.func.sdc`` and ``fme_refine.shift.sdc``), and this section
measures it. The derivation of each budget is given in the integration notes
(Fanlight-FME integration notes, section 8.2). The set, as run P1 reads it from the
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

Run F1 gives the top side of every port in each of the four contexts. An input's arrival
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
contexts in func in release 1.8 (runs F1 and P1) are given in the following table
(ps).

========== ======== === ======== ====== ====== ======== ====== ======
Instance   Group    Dir Limit SS Top SS Margin Limit FF Top FF Margin
========== ======== === ======== ====== ====== ======== ====== ======
u_refine_0 wr       in  600.0    260.3  339.7  -20.0    2.4    22.4
u_refine_0 job      in  600.0    176.8  423.2  -20.0    3.3    23.3
u_refine_0 rst_n    in  600.0    123.2  476.8  -20.0    10.8   30.8
u_refine_0 scan_in  in  650.0    550.5  99.5   -20.0    -1.2   18.8
u_refine_0 out      out 400.0    778.0  378.0  50.0     9.3    40.7
u_refine_0 buf      out 400.0    855.3  455.3  50.0     9.7    40.3
u_refine_0 scan_out out 350.0    543.0  193.0  50.0     -47.3  97.3
u_refine_1 wr       in  600.0    315.2  284.8  -20.0    14.1   34.1
u_refine_1 job      in  600.0    220.7  379.3  -20.0    8.0    28.0
u_refine_1 rst_n    in  600.0    161.9  438.1  -20.0    24.1   44.1
u_refine_1 scan_in  in  650.0    611.2  38.8   -20.0    49.1   69.1
u_refine_1 out      out 400.0    755.7  355.7  50.0     8.7    41.3
u_refine_1 buf      out 400.0    847.8  447.8  50.0     11.1   38.9
u_refine_1 scan_out out 350.0    509.2  159.2  50.0     -56.0  106.0
u_refine_2 wr       in  600.0    267.4  332.6  -20.0    35.2   55.2
u_refine_2 job      in  600.0    202.4  397.6  -20.0    16.6   36.6
u_refine_2 rst_n    in  600.0    164.7  435.3  -20.0    34.6   54.6
u_refine_2 scan_in  in  650.0    704.7  -54.7  -20.0    76.2   96.2
u_refine_2 out      out 400.0    773.0  373.0  50.0     14.7   35.3
u_refine_2 buf      out 400.0    866.9  466.9  50.0     27.5   22.5
u_refine_2 scan_out out 350.0    413.1  63.1   50.0     -84.2  134.2
u_refine_3 wr       in  600.0    241.0  359.0  -20.0    9.5    29.5
u_refine_3 job      in  600.0    171.1  428.9  -20.0    9.1    29.1
u_refine_3 rst_n    in  600.0    136.6  463.4  -20.0    21.4   41.4
u_refine_3 scan_in  in  650.0    556.0  94.0   -20.0    27.7   47.7
u_refine_3 out      out 400.0    822.6  422.6  50.0     8.3    41.7
u_refine_3 buf      out 400.0    885.3  485.3  50.0     11.6   38.4
u_refine_3 scan_out out 350.0    554.6  204.6  50.0     -34.1  84.1
========== ======== === ======== ====== ====== ======== ====== ======

The four contexts in shift in release 1.8 (runs F1 and P1) are given in the following
table (ps).

========== ======== === ======== ====== ====== ======== ====== ======
Instance   Group    Dir Limit SS Top SS Margin Limit FF Top FF Margin
========== ======== === ======== ====== ====== ======== ====== ======
u_refine_0 wr       in  600.0    260.3  339.7  -20.0    2.4    22.4
u_refine_0 job      in  600.0    176.8  423.2  -20.0    3.3    23.3
u_refine_0 rst_n    in  600.0    123.2  476.8  -20.0    10.8   30.8
u_refine_0 scan_in  in  5500.0   5151.1 348.9  -20.0    0.3    20.3
u_refine_0 out      out 9400.0   9778.0 378.0  50.0     9.3    40.7
u_refine_0 buf      out 9400.0   9855.3 455.3  50.0     9.7    40.3
u_refine_0 scan_out out 4500.0   4943.6 443.6  50.0     -45.8  95.8
u_refine_1 wr       in  600.0    315.2  284.8  -20.0    14.1   34.1
u_refine_1 job      in  600.0    220.7  379.3  -20.0    8.0    28.0
u_refine_1 rst_n    in  600.0    161.9  438.1  -20.0    24.1   44.1
u_refine_1 scan_in  in  5500.0   5211.8 288.2  -20.0    50.7   70.7
u_refine_1 out      out 9400.0   9755.7 355.7  50.0     8.7    41.3
u_refine_1 buf      out 9400.0   9847.8 447.8  50.0     11.1   38.9
u_refine_1 scan_out out 4500.0   4909.8 409.8  50.0     -54.5  104.5
u_refine_2 wr       in  600.0    267.4  332.6  -20.0    35.2   55.2
u_refine_2 job      in  600.0    202.4  397.6  -20.0    16.6   36.6
u_refine_2 rst_n    in  600.0    164.7  435.3  -20.0    34.6   54.6
u_refine_2 scan_in  in  5500.0   5305.3 194.7  -20.0    77.8   97.8
u_refine_2 out      out 9400.0   9773.0 373.0  50.0     14.7   35.3
u_refine_2 buf      out 9400.0   9866.9 466.9  50.0     27.5   22.5
u_refine_2 scan_out out 4500.0   4813.7 313.7  50.0     -82.7  132.7
u_refine_3 wr       in  600.0    241.0  359.0  -20.0    9.5    29.5
u_refine_3 job      in  600.0    171.1  428.9  -20.0    9.1    29.1
u_refine_3 rst_n    in  600.0    136.6  463.4  -20.0    21.4   41.4
u_refine_3 scan_in  in  5500.0   5156.6 343.4  -20.0    29.3   49.3
u_refine_3 out      out 9400.0   9822.6 422.6  50.0     8.3    41.7
u_refine_3 buf      out 9400.0   9885.3 485.3  50.0     11.6   38.4
u_refine_3 scan_out out 4500.0   4955.2 455.2  50.0     -32.5  82.5
========== ======== === ======== ====== ====== ======== ====== ======

Every functional input and output group meets its setup budget, with at least 284.8 ps
to spare (``wr_`` of ``u_refine_1``). One margin of the four contexts is below zero
(``PORT BUDGETS FAIL: 1 margins below zero``).

- ``scan_in`` of ``u_refine_2`` misses its setup budget in func by 54.7 ps at SS. The
  top's scan ports of that partition stand on the north edge and its scan pins at the
  south end of its east edge, so the top's wire runs about 150 um down the hub strip
  (release 1.7's figure, not measured again) against the 250 ps share of the func
  split. Every other scan port keeps at least 38.8 ps in func (``scan_in`` of
  ``u_refine_1``). In shift the top's scan wiring has a share of 500 ps, and every scan
  port meets its budget with at least 194.7 ps to spare.
- Every input meets its hold budget at FF in both modes. The least margin is 18.8 ps,
  at ``scan_in`` of ``u_refine_0`` in func (20.3 ps in shift). The functional inputs
  keep at least 22.4 ps (``wr_`` of ``u_refine_0``).

The outputs that launch into the return stations keep at least 22.5 ps at FF (``buf_``
of ``u_refine_2``).

5.3 Driver and load
-------------------

The budget's driver is a BUFx2 with a sharp input edge that drives 15 fF of the top's
wire, and the budget's load is 20 fF. The partition's stand-alone session in run P1
gives the slew that the budget's driver produces at the first cell behind each input
pin, and its own share of each output's load. Run F1 gives the same slew with the top's
real driver, and the whole load of each output's driver, from which the top's share
follows. The worst pin of each group at SS in release 1.8 (runs F1 and P1) is given in
the following table (slew in ps, load in fF).

========== ======== === ========= ====== ====== ====== ============
Instance   Group    Dir Top cells Budget Top    Margin Worst pin
========== ======== === ========= ====== ====== ====== ============
u_refine_0 wr       in  INVx1 89  129.00 70.20  58.80  wr_data[86]
                        BUFx2 24
                        BUFx5 11
                        BUFx3 5
                        BUFx6f 2
                        BUFx10 1
u_refine_0 job      in  INVx1 43  126.30 56.50  69.80  job_data[26]
                        BUFx3 13
                        BUFx2 10
u_refine_0 rst_n    in  INVx1 1   123.80 42.20  81.60  rst_n
u_refine_0 scan_in  in  BUFx2 2   198.70 106.40 92.30  scan_in[0]
                        BUFx6f 2
u_refine_0 out      out INVx1 94  20.00  7.61   12.39  out_data[90]
                        BUFx2 2
                        AND2x2 1
u_refine_0 buf      out AND2x2 2  20.00  6.42   13.58  buf_free
u_refine_0 scan_out out BUFx2 4   20.00  3.94   16.06  scan_out[3]
u_refine_1 wr       in  INVx1 75  126.50 64.80  61.70  wr_data[58]
                        BUFx2 27
                        BUFx3 9
                        BUFx6f 9
                        BUFx5 8
                        BUFx12 2
                        BUFx12f 1
                        BUFx8 1
u_refine_1 job      in  INVx1 60  126.30 69.60  56.70  job_data[26]
                        BUFx2 6
u_refine_1 rst_n    in  INVx1 1   123.80 35.10  88.70  rst_n
u_refine_1 scan_in  in  BUFx6f 4  190.10 50.40  139.70 scan_in[1]
u_refine_1 out      out INVx1 67  20.00  9.36   10.64  out_data[89]
                        BUFx2 29
                        AND2x2 1
u_refine_1 buf      out AND2x2 2  20.00  8.51   11.49  buf_busy
u_refine_1 scan_out out BUFx3 3   20.00  10.14  9.86   scan_out[3]
                        BUFx2 1
u_refine_2 wr       in  BUFx2 74  130.70 65.50  65.20  wr_data[96]
                        INVx1 31
                        BUFx5 18
                        BUFx3 7
                        BUFx6f 2
u_refine_2 job      in  INVx1 50  126.30 65.10  61.20  job_data[26]
                        BUFx2 14
                        BUFx3 2
u_refine_2 rst_n    in  INVx1 1   123.80 43.00  80.80  rst_n
u_refine_2 scan_in  in  BUFx2 3   190.10 102.50 87.60  scan_in[1]
                        BUFx6f 1
u_refine_2 out      out INVx1 96  20.00  14.36  5.64   out_data[71]
                        BUFx3 1
u_refine_2 buf      out AND2x2 2  20.00  14.72  5.28   buf_busy
u_refine_2 scan_out out BUFx3 2   20.00  9.87   10.13  scan_out[1]
                        BUFx6f 2
u_refine_3 wr       in  INVx1 59  127.10 63.70  63.40  wr_data[54]
                        BUFx2 44
                        BUFx5 16
                        BUFx3 11
                        BUFx6f 2
u_refine_3 job      in  INVx1 46  126.40 57.20  69.20  job_data[55]
                        BUFx2 10
                        BUFx3 8
                        BUFx5 2
u_refine_3 rst_n    in  INVx1 1   123.80 40.50  83.30  rst_n
u_refine_3 scan_in  in  BUFx6f 4  190.10 50.10  140.00 scan_in[1]
u_refine_3 out      out INVx1 96  20.00  15.03  4.97   out_data[11]
                        AND2x2 1
u_refine_3 buf      out AND2x2 2  20.00  1.28   18.72  buf_free
u_refine_3 scan_out out BUFx2 4   20.00  8.31   11.69  scan_out[1]
========== ======== === ========= ====== ====== ====== ============

Every group of every instance meets its driver and load budget at SS. The functional
inputs see 35.1 to 70.2 ps (the worst at ``wr_`` of ``u_refine_0``), where the
budget's driver gives 123.8 to 130.7 ps. ``scan_in`` reaches 106.4 ps at
``u_refine_0`` against 198.7 ps. The top loads ``out_`` with up to 15.0 fF, ``buf_``
with up to 14.7 fF and ``scan_out`` with up to 10.1 fF. ``scan_en`` has no budget and is
left out of the table.

The table covers SS only. The top's sign-off run checks the same pin limits at every
corner. The electrical check of run S1 passes, so no input is over its limit at any
corner. The closest at FF is ``wr_data[15]`` of ``u_refine_1``, 44.5 ps against
44.9 ps.

6 Runs
======

The figures of this plan come from the runs of release 1.8 in the following table. The
bus tables combine B1 and F1, and the budget tables F1 and P1. The runs were made in
one build directory that held release 1.7's build, so content stamps kept every stage
whose inputs had not changed (record "Release 1.8", which names the top's runs alike).
Run U1 built the top from its tree stage to GDS, since the top's RTL, synthesis,
floorplan and placement are those of release 1.7 and kept their stamps. It holds both
the top's route and its ECO and gives the release's final top. The partition is that of
release 1.7, whose layout was built at commit 259d121 in another clone and taken over
through content stamps.

==== ============================= ===================== ================================================
Run  Command                       Commit of the run     Inputs
==== ============================= ===================== ================================================
U1   ``make THREADS=8 top-gds``:   cd2cc33               the RTL, synthesis, floorplan and placement of
     top flow from its tree stage                        release 1.7 and the partition's views, built at
     to GDS on 8 threads                                 259d121
B1   ``make bus-plan``             bce889c               ``fme_top`` final database of U1 (sha256
                                                         91229b44d813), and F1
F1   ``make flat-timing``          bce889c               final netlist and SPEF of the top of U1
                                                         (sha256 3e13e72bf792, 05b41f3583b4) and of the
                                                         partition built at 259d121 (824581ff3c7c,
                                                         87431f2eca10)
P1   ``make port-budgets``         bce889c               the partition's netlist and SPEF of F1, its
                                                         restated constraints, and F1
S1   ``signoff run --record -j 10  bce889c               the final top of U1
     signoff/fme_top.toml``
==== ============================= ===================== ================================================

``make bus-plan`` runs ``make bus-routes`` first and writes ``build/flat/bus_plan.txt``.
``make port-budgets`` writes ``build/flat/port_budgets.txt`` and ends with ``PORT
BUDGETS FAIL`` while any margin is negative. Both read the sessions of ``make
flat-timing`` and refuse any that are older than their inputs, so ``make flat-timing``
must run first. A ``FLAT TIMING FAIL`` does not stop them. F1 was started once U1 had
written its final top (08:31 UTC), and B1 and P1 once F1 had ended (09:05 UTC). Their
reports name commit bce889c, which followed cd2cc33 while they ran. F1 times one corner
and mode a session, in 1,936 to 2,005 s each, and ends with ``FLAT TIMING PASS: no
negative slack and no unconstrained endpoint in any context``. P1 ends with ``PORT
BUDGETS FAIL: 1 margins below zero`` (section 5.2). B1, F1 and P1 write
``build/flat/bus_plan.txt``, ``build/flat/summary.txt`` and
``build/flat/port_budgets.txt``, each with its commit and the checksums of its inputs.
The reports of B1 and P1 are kept as ``runs/bus_plan_release_1.8.txt`` and
``runs/port_budgets_release_1.8.txt``, and the worst paths of each context that F1 wrote
as ``runs/flat_worst_paths.txt``. Every figure rests on the SRAMs' typical-only views,
so all timing here is an estimate.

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
sign-off run, which tests the partition through this testbench, read
``pixel_latency_cycles`` 5, ``pixel_latency_spread_cycles`` 0 and
``result_latency_cycles`` 5 from the workload test on the RTL. Its gate-level
simulations, with the partition's final netlist in the top's RTL, reported the same
three figures and passed from four start states (three seeds and all ones,
``build/signoff/fme_refine/gatesim/final``). These are release 1.7's figures, not
measured again, because release 1.8 keeps the partition and the RTL. The top's
sign-off run S1 reported the same three figures on the RTL, and its gate-level
simulations passed every test from the same four start states on the top's final
netlist flattened with the partition's (``build/signoff/fme_top/gatesim/final``).
