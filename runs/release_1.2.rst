===========
Release 1.2
===========

Release 1.2 is the run of the chain at commit cb07ec9 on an empty ``build/`` on a
replaced machine, in the working checkout. It moves the scan ports of the middle
west-leg partition (``scan_in`` and ``scan_out`` 12 to 15, ``u_refine_3``) from the
south edge to the south end of the notch's west edge, at the cause of release 1.1's
flat setup miss (-16.5 ps, func, SS, ``scan_in`` to the first flop of a chain in
instance 3): that partition's scan pins stand at the south end of its east edge, at y
162.5 to 166.0 um, and the ports now stand at x 198.720 um, y 157.980 to 166.716 um,
about 50 um across the hub strip, where the chains ran about 160 um up the strip from
the south edge before. Nothing else changed. Every timing figure rests on the SRAMs'
typical-only views, so it is an estimate.

1 Run
=====

The stages were started by hand on the 15-core machine, 8 threads each::

    make THREADS=8 refine-gds refine-abstract      # 11:31 to 15:03 (UTC)
    make THREADS=4 top-synth                       # beside it
    make THREADS=8 top-gds                         # from 15:16
    make SIGNOFF_JOBS=4 signoff-refine             # beside the top's flow

CI (``bash .ci/run`` on a fresh clone of cb07ec9 with an empty ``HOME``) ran beside the
partition's flow and ended ``13 passed, 0 failed``. It shared the machine, so its time
is not a measure of CI, and the partition's flow took 3 h 32 min against release 1.1's
2 h 06 min.

2 Partition
===========

The partition gave the same final netlist as releases 1.0 and 1.1 (sha256
9f95be20b3d6), so its layout did not change. Its sign-off run
(``signoff run --record -j 4 signoff/fme_refine.toml``) gave::

    SIGNOFF PASS fme_refine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` applies in the working checkout and passed (2 of 2). ``mutants`` passed (2 of
2) with the survivor of the start-state condition in ``u_search.delta_y`` that record
"Mutants" explains. The figures written to ``runs/signoff.csv`` equal release 1.1's.

3 Top
=====

The floorplan placed the moved ports as planned. The global-route stage read setup
-23.6 ps and hold +23.6 ps at SS, hold -2.3 ps at FF; detailed route took 23 minutes (route ended 16:14).
The ECO's SS session read setup -14.8 ps (TNS -41.3 ps) on extracted parasitics,
swapped 169 cells to a faster Vt (setup +5.0 ps) and changed 118 drivers for slew on 20
nets; the FF session read hold -9.5 ps at FF before its cells and +9.0 ps after them (the
flow's own figures), put in 417 hold cells in two rounds, changed 602 cells and marked
841 nets to be routed again. Detailed route then stopped on a pin without an
access point::

    [ERROR DRT-1231] Pin u_cost_rank.g_sum\[4\].g_half\[0\].sum_q\[10\]_reg/D does not have access point
    eco: detailed route attempt 1 stopped on u_cost_rank.g_sum\[4\].g_half\[0\].sum_q\[10\]_reg/D, 98 nets within 1 um of its cell are routed again
    eco: 1136 violations after detailed route
    Error: eco.tcl, 598 detailed route after the ECO left 1136 violations

The second attempt fell from 6,836 violations to 1,136 in four iterations and stayed at
1,136 for the remaining 60. They are spread over the die (450 shorts, 290 end-of-line
keep-outs, 147 cut spacings, 97 metal spacings), mostly on M2 and M3 in the hub strip
and the ranking column, with a few on V6 along the west margin; 55 of them involve VDD
or VSS. In release 1.1 the same retry routed clean after one stop. Why the router settles here
was not found.

An OpenROAD session on ``8_eco_failed.odb`` then destroyed the wires of every signal
net that the violation report names (708 nets named, 651 wires destroyed; the rest
were supply nets or had no wire) and ran ``detailed_route`` again with the stage's
settings. It fell from 6,775 violations to 224, 83, 8 and ended with none, in about 15
minutes on 8 threads. Commit cc88013 puts that step into the stage, up to two rounds,
after the DRT-1231 retry. The stage was started again at cc88013 at 18:06. It stopped on
the same pin, its second attempt again ended at 1,136 violations, and the first
violation round, which cleared the same 651 nets in the same session, also ended at
1,136; the run was stopped in the second round at 18:51. The probe that routed clean
had read the written database in a new process, so the router keeps something within
a session after the DRT-1231 stop that a new session does not have. The step as
committed does not mend this; routing in a new process from the database written at
that point is the next change, and it was not made or run. The stage wrote ``8_eco_failed.odb``; no final database, GDS, flat
timing, checks, scan simulation or sign-off run of the top exists for this release.

4 What stays open
=================

* The top's ECO route after a DRT-1231 stop, in a new process from the written
  database (the in-session rounds of cc88013 did not help), run in the chain, then
  the top's final stage, GDS, flat timing (which decides whether
  the moved ports close the scan-input miss), the checks, the scan simulations and the
  top's sign-off run, alone on the machine.
* The port budgets (``signoff/pending``), unchanged.
* The top's placement does not repeat exactly at a fixed thread count (record
  "Release 1.1", section 2); not examined in this run.
