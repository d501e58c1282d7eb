=====================
Top-level RTL closure
=====================

The first whole sign-off run of the top (record "First full pass to GDS") failed on
three items that need RTL or configuration changes rather than layout work: setup
from ``sv_ready``, the partition's buffer assertion in gate-level simulation, and the
structure check's constant outputs and unread inputs. This record gives each one with
the sign-off lines before, the cause, the change and the lines after. No layout was
rebuilt for it, so every check that reads a routed database of the new RTL is still
open (section 5).

1 Setup from sv_ready
=====================

The slack check of the top read::

    fail setup/func/SS: -0.037029 ns (at least 0), sv_ready to u_cost_rank.u_sv_gate.u_icg/ENA;
        29 of 21278 endpoints miss, by 0.3138 ns in all

``sv_ready`` arrives 350 ps into the cycle. In ``fme_cost_rank.sv`` it went into
``emit`` (``RANK_EMIT`` and either no beat waiting or the beat being taken), and
``emit`` drove the ranking state machine, the ``sv_data`` clock gate and the ten clock
gates of the job table, 35 endpoints in all. A clock gate stands at the root of its
branch, so its clock arrives ahead of the flops' and its enable must settle sooner,
which made the gates the worst of these endpoints.

The start-vector link now has two entries between ranking and the port. Ranking
writes the entry at the write pointer when that entry is free, so ``emit`` is the
state and one valid flag, both registered. ``sv_valid`` and ``sv_data`` come from the
entry at the read pointer, and ``sv_ready`` moves only the read pointer and the two
valid flags. The link keeps its protocol (valid and data held until taken, beats in
order, nothing dropped or repeated) and its reset behaviour. The synthesized top has
32 more flops (10,050) and one more clock gate (75).

The fan-out of ``sv_ready`` in the synthesized netlists was compared in OpenSTA at SS
with ideal clocks and no wires. The figures are estimates for that reason, and are
given in the following table.

============================== ============== ==============
Synthesized netlist            Before         After
============================== ============== ==============
Endpoints reached              35             3
Clock-gate enables among them  11             0
Worst slack from sv_ready      +415.8 ps      +531.8 ps
============================== ============== ==============

The endpoints after the change are ``sv_entry_valid[0]``, ``sv_entry_valid[1]`` and
``sv_read_pointer``. ``signoff run signoff/fme_top.toml --only rtl,bench`` gave the
figures of the following table, with all ten bench runs passing.

============================== ======= ======= =======
Figure (cycles)                Limit   Before  After
============================== ======= ======= =======
bench_cu32_cycles              1,900   1,222   1,222
bench_ctu_cycles               16,000  10,076  10,076
bench_pixel_latency_cycles     5       5       5
bench_pixel_latency_spread     0       0       0
bench_result_latency_cycles    6       5       5
============================== ======= ======= =======

The rtl check of the same run fails, as expected, because the routed top is older
than the RTL::

    fail registers: 2146 of 10026 registers' next states differ from the RTL: slot_valid[0], ...
    note: 36 registers of the final netlist have no partner: sv_data[0]_reg, ...
    note: every difference comes through those registers: rebuild if the RTL changed; ...

The testbench drops ``sv_ready`` for a cycle at a time, while ranking takes more than
a hundred cycles per CU, so both entries are in practice never full at once. A copy of
the RTL in which ``emit`` ignores a full buffer passed all ten runs, so the wait of
ranking on a full buffer is not tested. A run that holds ``sv_ready`` low for a few
hundred cycles in mid-CTU would test it.

2 Buffer assertion in gate-level simulation
===========================================

Every gate-level run of the top stopped in its third cycle, from random starts and
from all ones::

    fail synth/test=workload: fails from seed1, ones: %Error: fme_refine.sv:387: Assertion
        failed in fme_tb.dut.u_u_refine_0: write beat into buffer 1, which holds a job whose
        result is not sent

The partition's own run passed gate-level simulation, because its netlist has no
assertion. At the top the partition runs as RTL, and the core reset reaches its reset
register through five flops (two synchronizer stages, two bus stations and the
partition's input register). Until then ``reset``, ``wr_valid`` and the job state hold
start values, and the assertion, gated only by ``reset``, compared them.

The assertion is now armed once the partition has been in reset for six edges in a
row. The false values ahead of the real reset can look like a reset of at most four
edges, and the shortest legal reset gives seven. A second assertion checks that every
reset after arming lasts at least six edges, which is the premise of that rule. The
counter, the flag and both assertions are simulation-only (``ifndef SYNTHESIS``), and
the three forms that were tried are given in the following table.

=============================================== ================= =================
Form                                            Partition netlist design check
=============================================== ================= =================
Whole check, process included, in one region    65,994 cells,     pass
                                                changed
Arming term alone in a region, the assertion    identical         fail,
outside it                                                        tool_switches
Counter with the length assertion in one        identical         pass
region, the credit assertion in another
=============================================== ================= =================

The first form changes the netlist because synthesis still elaborates the condition
of the assertion's process, and removing the process renumbers every later object.
The design check accepts a tool switch only around code that holds an assertion. In
the final form the process and its condition stay visible to synthesis and only its
body is conditional. The partition synthesized before and after the change
(``flow/synth.tcl``, from the same sources apart from ``fme_refine.sv``) to
byte-identical ``1_synth.v`` files of 8,310,963 bytes, SHA-256 ``f6e30ad2...``, which
is also the partition's netlist of the last run.

The directed test ``tests/cases/refine_credit/run.sh`` runs the partition alone from
a random start. It gives a reset of four edges, a job in buffer 0 and a write into it,
then a reset of eight edges and a job in buffer 0, followed by a write into buffer 0
(``overwrite``), a write into buffer 1 (``legal``) or a reset of three edges
(``short_reset``). The results for seeds 1 to 3, the same for every seed, are given
in the following table. Before the change the script fails, as every run stops on
the first write after the short reset.

=========== ======================================== ====================================
Run         Before the change                        After the change
=========== ======================================== ====================================
legal       buffer assertion at 17 ns, in the        silent, run ends
            false reset's wake
overwrite   buffer assertion at 17 ns, in the        buffer assertion at 42 ns, after
            false reset's wake                       the real reset
short_reset buffer assertion at 17 ns, in the        length assertion at 46 ns
            false reset's wake
=========== ======================================== ====================================

After the change the failing lines are::

    [42000] %Error: fme_refine.sv:410: Assertion failed in refine_credit_tb.dut: write beat
            into buffer 0, which holds a job whose result is not sent
    [46000] %Error: fme_refine.sv:398: Assertion failed in refine_credit_tb.dut: partition
            reset of 3 edges, too short to arm the buffer check

``signoff run signoff/fme_top.toml --only gatesim`` on the routed top's files of the
last run (old top netlists, new partition RTL) passed all 20 items, each from seeds 1
to 3 and all ones. The same check on a fresh synthesis of the final RTL, through a
scratch copy of the configuration, also passed all 20. Both runs end FAIL only
because the pending row ``fme_top:gatesim`` now has nothing under it.

3 Structure allow list
======================

The structure check of the top read::

    fail constant_output: 5 constant outputs not listed under [[allow]] what = "constant_output":
        s_axi_bresp[0], s_axi_rresp[0], sv_data[29], sv_data[30], sv_data[31]
    fail unread_input: 64 unread inputs not listed under [[allow]] what = "unread_input":
        nbr_data[14], nbr_data[15], nbr_data[30], nbr_data[31], nbr_data[33] and 59 more

Every one of them is a bit that the interface specification defines as constant or
carrying nothing, so none is a design fault. They are listed in
``signoff/fme_top.toml`` as given in the following table.

================================== ======= ==========================================
Bits                               Kind    Interface specification
================================== ======= ==========================================
sv_data[31:29]                     output  section 4, always 0
s_axi_bresp[0], s_axi_rresp[0]     output  section 10, only OKAY and SLVERR are used
nbr_data[63:33]                    input   section 6, always 0
nbr_data[15:14], nbr_data[31:30]   input   section 1, copies of bits 13 and 29
s_axi_awprot, s_axi_arprot         input   section 2, ignored
s_axi_wdata[31:11]                 input   section 10, no writable bit above 10
s_axi_wstrb[3:2]                   input   section 10, bytes 2 and 3 hold no field
================================== ======= ==========================================

On the routed netlist of the last run the check now reads::

    pass constant_output: 0 unlisted constant outputs
    pass unread_input: 0 unlisted unread inputs
    pass listed: 0 [[allow]] names that match no finding
    note: constant outputs that are listed: 5
    note: unread inputs that are listed: 64

A fresh synthesis of the final RTL was checked through a scratch copy of the
configuration whose database is that netlist, linked in OpenROAD with its supply pins
connected. It gives the same 5 and 64 bits and nothing else, apart from
``scan_in[19:16]`` and ``scan_out[19:16]``, which are open until the top's chains are
stitched after placement and were allowed in the scratch copy alone. The only failing
item of both runs is the pending row ``fme_top:structure``, which has nothing under it.

4 Mutants
=========

``signoff run signoff/fme_top.toml --only mutants`` with the default draw on the final
RTL gave the result of the following table.

============================== ================ ================ =======
Draw                           All modules      Control logic    Bars
============================== ================ ================ =======
Last run                       27 of 30         17 of 20         26, 14
This change                    27 of 30         17 of 20         26, 14
============================== ================ ================ =======

The draw and every verdict are the same as in the last run, and the six survivors are
those that the record "Mutants of the design" already explains (pixel hub line 85, job slot constant,
ranking clock gate, two search terms and the rate counter). No mutant was drawn in the
new link logic or in the simulation-only code.

5 Not run
=========

The top was not placed or routed with the new RTL, so slack, clocks, electrical,
equiv, rtl and the checks on the routed database have not seen it, and the closure
of the ``sv_ready`` paths rests on the synthesized netlist alone. The partition's own
sign-off run was not repeated. Its netlist is unchanged, but ``fme_refine.sv`` is not.
The pending rows ``fme_top:gatesim`` and ``fme_top:structure`` have nothing under them
and must be removed, and the ``sv_ready`` part of ``fme_top:slack`` stays until a
routed run shows it closed. The registers that the ``fme_top:clocks`` row names
(``sv_data[16]_reg`` and others) are now ``u_cost_rank.sv_entry`` behind two clock
gates of their own.
