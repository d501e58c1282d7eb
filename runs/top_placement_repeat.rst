===================================
Top placement: repeats at 8 threads
===================================

Releases 1.1, 1.2 and 1.3 each placed the top differently from the run before,
although neither the top's netlist nor the partition's views nor the flow had changed,
and every later top stage then differed (records "Release 1.1", section 2, and
"Release 1.3", section 3). The partition's stages gave the same databases in all four
releases. This record finds where the top's runs part. Its runs were made beside the
flow of release 1.4 on the 15-core machine. Every run uses the flow at commit
b586c45. The top flow is the same as in ea4246a.

1 Runs
======

Each database was compared byte for byte (MD5). Where two databases differed, each
instance was compared by name, cell, location and orientation, and each net by its
pins, both read back in OpenROAD.

* ``make THREADS=8 top-place`` in a second checkout, on a copy of release 1.3's
  partition views and top netlist. ``2_floorplan.odb``, ``3_pdn.odb`` and
  ``4_gpl.odb`` equal release 1.3's, and ``5_place.odb`` does not.
* ``flow/top/place.tcl`` was run twice more on that ``4_gpl.odb``, 8 threads each,
  with address-space randomization turned off (``setarch -R``). One result equals
  release 1.3's ``5_place.odb`` and the other does not.
* The four results have the same cells at the same locations and the same nets. They
  differ only in the orientation of one to four flops of
  ``u_pixel_hub.g_leg[0].u_station_2`` (``data_out[28]``, ``[141]``, ``[170]`` and
  ``[186]``). ``optimize_mirroring`` reported 15,059 mirrored cells in release 1.3 and
  two of the runs, and 15,057 in the third. Those four runs gave three different
  results.
* A copy of ``place.tcl`` that also writes the database just before
  ``optimize_mirroring`` gave the input for six new sessions. Each one read that
  database and ran only ``optimize_mirroring`` at one thread: three with address
  randomization and three without. All six gave the same orientation for every
  instance, with 15,058 cells mirrored.
* Release 1.4's place stage (``make signoff`` in a fresh clone of ccc9684, record
  "Release 1.4") mirrored 15,058 cells. Its floorplan, grid and global placement equal
  release 1.3's. Its orientations equal those of the six new sessions. Against
  release 1.3 it differs in one flop, ``data_out[28]``.

2 Cause
=======

``optimize_mirroring`` is the step where the runs part. From OpenROAD's source of the
command (read, not instrumented): it visits the nets from the longest bounding box
down and flips each candidate cell in turn if that does not lengthen its nets. Nets
of equal length keep the order of a table that is keyed by their memory addresses.
The station's flops sit on nets of equal length, so their result depends on the order
in which they are visited.

In the place session, the addresses follow the memory that the earlier steps
allocated with 8 threads. In a new session that only reads the database, they follow
``read_db`` alone, and the six sessions repeated. The tree stage
(``flow/top/cts.tcl``) also runs ``optimize_mirroring`` after its repairs, so it can
part in the same way.

3 Fix
=====

Commit 505e35a ends ``flow/top/place.tcl`` and ``flow/top/cts.tcl`` after their
detailed placement with a database (``5_place_legal.odb``, ``6_cts_legal.odb``).
``place_mirror.tcl`` and ``cts_mirror.tcl`` read it in a new session, run
``optimize_mirroring`` before anything else, then the checks and reports, and write
``5_place.odb`` and ``6_cts_tree.odb``. The partition's place and tree stages are split
the same way, although they have repeated so far. The other top stages were read for
steps that follow an order of addresses: the repairs, the hold cells of
``repair.tcl`` and ``eco.tcl`` and the routes visit the database's own order, and the
two runs below test them.

4 Two runs
==========

Two checkouts of 505e35a, each with a copy of release 1.3's partition views and GDS and
an empty top folder, ran ``make THREADS=8 top-gds`` side by side (10:36 to 14:45 UTC,
23 December). ``scripts/repeat/compare_builds.py`` compared them stage by stage::

    file                   A              B              verdict
    2_floorplan.odb        f7b04ee8c21f   f7b04ee8c21f   equal
    4_gpl.odb              2fe25ea9b499   2fe25ea9b499   equal
    5_place_legal.odb      3e73a7a9a258   3e73a7a9a258   equal
    5_place.odb            052bbe1c25a6   052bbe1c25a6   equal
    6_cts_tree.odb         a810818c71ec   a810818c71ec   equal
    7_grt.odb              84148d3c4394   84148d3c4394   equal
    8_route.odb            9ac30ebf0b10   9ac30ebf0b10   equal
    8_eco.odb              f8703e391181   f8703e391181   equal
    9_final.odb            f8703e391181   f8703e391181   equal
    9_final.v              a2e74ea1a7db   a2e74ea1a7db   equal
    9_final.spef           6db3a668a020   6db3a668a020   equal
    9_final.gds            3bb4a59e0ffd   3bb4a59e0ffd   equal
    BUILDS EQUAL: 19 files

(MD5, first 12 digits; the SPEF without its date line and the GDS with its dates
masked; every intermediate database of the list was equal too.) Both runs took the ECO's
reroute path: the ECO's route stopped once on a pin without an access point
(``u_cost_rank.cu_vector[7]_reg/SE``), settled on 2,049 violations, and
``eco_reroute.tcl`` then routed 61 nets again in a process of its own and ended with
none. This is the first real case of that step. Both final reports read setup +6.7 ps
at SS and hold +7.8 ps at FF.

Against release 1.4 (the same inputs, the flow before the fix) the first run's
``5_place.odb`` is equal, and the first difference is ``6_cts_tree.odb``, in the
orientation of five station flops and nothing else::

    6_cts_tree.odb: 5 instances differ
      u_pixel_hub.g_leg\[2\].u_station_2.data_out\[113\]_reg
        A SDFHx1_ASAP7_75t_L 152820 370440 MY PLACED
        B SDFHx1_ASAP7_75t_L 152820 370440 R0 PLACED
    6_cts_tree.odb: 0 nets differ
    BUILDS DIFFER: 13 of 17 files, first 6_cts_tree.odb

That is the tree stage's own mirroring, which the fix also moves. The comparison is thus
seen to fail on builds that differ.

5 Partition
===========

The partition's databases of release 1.3 (ea4246a, working checkout) and release 1.4
(ccc9684, fresh clone) are equal at every stage, by the same comparison::

    2_floorplan d42b767c83ec   3_pdn       346b22f045ce   4_gpl       ec7e39d23b09
    5_place     f8796f18ce21   6_cts_tree  181c712ca2c3   6_cts       0f51b6beaece
    7_grt       f256eb09c629   8_route     636b309ad961   8_eco       bca7c0138100
    9_final     b421b26a3ac9   9_final.gds 4096612f0eb6 (dates masked)
    BUILDS EQUAL: 16 files

The databases of releases 1.1 and 1.2 are no longer on the machine, so they were not
compared. Their records give the same final netlist (sha256 9f95be20b3d6) as releases
1.3 and 1.4.

6 Two runs on the restated views
================================

The pair was run again on the partition's views of the first build on the restated
port budgets (record "Port budgets restated", section 3), from commit 2bf02c2. Run A
is that build's own top, in its clone (``make -k -j5 THREADS=8 signoff``, top stages
from 19:42 to 22:31 UTC, 23 December). Run B is a fresh clone of 2bf02c2 with a copy
of run A's partition folder and an empty top folder, where ``make THREADS=8 top-gds``
ran from 19:46 to 22:34. The two ran side by side, beside the partition's sign-off run
for the first 40 minutes and a partition trial at 4 threads later. The comparison
gave::

    file                   A              B              verdict
    2_floorplan.odb        a8da339c3a0d   a8da339c3a0d   equal
    5_place_legal.odb      951a99204a49   951a99204a49   equal
    5_place.odb            5fb5516bb7b7   5fb5516bb7b7   equal
    6_cts_legal.odb        5d191fb7a9ac   5d191fb7a9ac   equal
    6_cts_tree.odb         230ddd6b2ee0   230ddd6b2ee0   equal
    7_grt.odb              035d1e2566e5   035d1e2566e5   equal
    8_route.odb            95a4f02e8696   95a4f02e8696   equal
    8_eco.odb              6f30c5436737   6f30c5436737   equal
    9_final.odb            6f30c5436737   6f30c5436737   equal
    9_final.v              da9f293deb71   da9f293deb71   equal
    9_final.spef           65d6e3165715   65d6e3165715   equal
    9_final.gds            41d93182a208   41d93182a208   equal
    BUILDS EQUAL: 19 files

(the intermediate databases of the list were equal too). Neither ECO needed the
reroute step this time: the hold session's route ended with no violation. Both final
reports read setup +5.9 ps at SS and hold +3.5 ps at FF. The views of this build put
the partition's outputs late (record "Port budgets restated", section 3), so these
tops are not a release; they show only that the top repeats on the new inputs.

7 What is open
==============

The views are fixed on main (commit aaa4329), so the next release's partition gives
other views again. That release's top has to be compared with a second top run on its
own views, which is the comparison that the next release carries.

8 Release 1.5
=============

Release 1.5 (commit 9ff5700, record "Release 1.5", section 5) carries the comparison
on its own views. Its top and a second top, built side by side in a fresh clone of the
same commit from a copy of the release's partition folder and an empty top folder,
gave ``BUILDS EQUAL: 19 files`` from ``2_floorplan.odb`` to ``9_final.gds``. The
release's partition also equals, database for database, a build of 3265887 in another
clone (``BUILDS EQUAL: 18 files``).
