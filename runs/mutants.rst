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

The partition's own draw (``signoff run signoff/fme_refine.toml --only mutants`` at
commit c692fa1, through the top-level testbench) passes its bars with two survivors
that have not been analysed yet: ``fme_refine_search.sv`` line 489, the start-state
condition inverted in the logic of ``delta_y``, and ``fme_refine_current.sv`` line 43,
``address_valid`` stuck at 1. They stand as open weaknesses of the testbench. In the
top's draw at that commit the six survivors above keep their classes, at moved line
numbers.

The second draw left five survivors. Two repeat the classes above, and one is a window
write enable stuck at 1, which writes only a location that the next window beat
overwrites. The other two, ``rate_start`` in the rate unit and the issue-state term of
the fetch load in the search, were read only briefly. The second of these may be
observable under some timing and is listed as a weakness of the testbench.

No PU of the cases evaluates five merge candidates. Lists reach five entries, but
repeats and diamond positions skip some, so at most four are evaluated.
