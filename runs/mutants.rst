=====================
Mutants of the design
=====================

Run: ``signoff run signoff/fme_top.toml --only mutants`` with the default draw, on the
testbench of commit c86e5f5 and again on that of commit 76217a0, whose ``pu_vectors``
case was extended to five CTUs to reach the survivors. A second draw (``--seed 2``)
was run on the extended testbench.

The bars (26 of 30 over all modules, 14 of 20 in control logic) pass in both draws.
The default draw caught 27 of 30 and 17 of 20 before the extension, and the same six
mutants survive after it. Each was traced from its line to the ports. Under the order
and framing rules of the interface, none changes anything that the ports show, so no
legal stimulus can catch it. They are listed in the following table with that reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why the ports do not show it
   * - ``fme_pixel_hub.sv`` line 85, instance bit inverted in the choice of the
       PU1 window's credit
     - The signal only feeds credit allocation. Windows arrive instance by instance in
       a fixed order, so the swapped instance never has a half-finished window set
       when a PU0 window starts, and at PU1 the credit is already taken. Only an
       interleaved window order, which the pixel link forbids, would show it.
   * - ``fme_refine_job.sv`` line 106, bit 2 of the slot-4 constant inverted
     - Beat 4 of a job then also writes candidate 2 into slot 4, but beat 5 overwrites
       it before the job is pending. A job is always six beats.
   * - ``fme_clock_gate.sv`` line 12, clock inverted at one ranking clock gate
     - The gated registers load half a cycle early, and nothing reads them until two
       edges later, so a zero-delay simulation cannot see it. Static timing would show
       a half-cycle path.
   * - ``fme_refine_search.sv`` line 480, ``step == 0`` stuck at 1 in the half-pel
       best position
     - The wrong position exists only in the cycle that starts PU1 and while idle,
       and every PU start resets it before use.
   * - ``fme_refine_search.sv`` line 488, PU0 final vector loaded on every cycle of
       the step
     - Its last load in PU0 is the correct value on the correct edge, and it is read
       only while PU1 runs.
   * - ``fme_refine_score.sv`` line 41, rate counter bit 0 stuck at 1
     - The rate unit keeps rewriting its table with the same values, and every PU
       start restarts the correct sequence, so only power changes.

The partition's own draw (``signoff run signoff/fme_refine.toml --only mutants``,
through the top-level testbench) left two survivors on the testbench of commit c692fa1.
In the top's draw at that commit the six survivors above keep their classes, at moved
line numbers.

``fme_refine_current.sv`` line 43, ``address_valid`` stuck at 1, reads the current-block
banks on every cycle, idle ones included. The extra data never reaches the SATD, so no
result changes, but the memories are then still read in the edges just before each
result, which the result timing of sections 7 and 12.4 of the interface specification
rules out. The testbench now checks that timing in every run that holds ``res_ready``
high. No result may appear more than 13 edges after the last partition memory read,
and the last result of a case must appear exactly 13 edges after it, because no
instance has work left by then. The mutant fails the first run tried (``reset_axi``)::

    ERROR cycle 11248: last result appeared 1 edges after the last partition memory read, expected 13

``fme_refine_search.sv`` line 489, the start-state condition inverted in the logic of
``delta_y``, cannot be caught. The mutant loads the start vector minus the predictor on
every cycle but the start state, so the register is stale in the start state and in
the cycle after it, and correct from then on. The rate unit first reads it two cycles
after the start state. The start vector and predictor do not change while a PU runs,
because the job of a busy buffer is never rewritten and PU0's final vector is loaded
only as PU0 ends. A copy of the partition that held both versions of the register was
run through all ten runs outside the repository. The two differed on 6,617 cycles and
agreed on all 29,952 cycles on which the rate unit read them.

The draw before and after the new check is given in the following table.

=============================== ================ ================
Testbench                       All modules      Control logic
=============================== ================ ================
Before the result-timing check  30 of 30         18 of 20
With the result-timing check    30 of 30         19 of 20
=============================== ================ ================

The bench runs still pass on the top, in 10.2 s of simulation for all ten runs, the
longest being ``pu_vectors`` at 2.0 s.

The second draw left five survivors. Two repeat the classes above, and one is a window
write enable stuck at 1, which writes only a location that the next window beat
overwrites. The other two, ``rate_start`` in the rate unit and the issue-state term of
the fetch load in the search, were read only briefly. The second of these may be
observable under some timing and is listed as a weakness of the testbench.

No PU of the cases evaluates five merge candidates. Lists reach five entries, but
repeats and diamond positions skip some, so at most four are evaluated.
