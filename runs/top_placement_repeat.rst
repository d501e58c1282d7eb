==================================
Top placement: repeats at 8 threads
==================================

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

3 What was not done
===================

A fix was not applied: run ``optimize_mirroring`` in a session of its own right after
``read_db``, in the place stage and in the tree stage. It changes the top's placement,
so it needs a whole top run and the top's sign-off before it can land. These runs have
not measured whether the later top stages repeat when their input is the same.
