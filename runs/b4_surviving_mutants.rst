===================================
Run b4: Surviving Mutants Traced
===================================

1 Purpose
=========

Three mutants of the draw over all modules have survived every mutant run
since run b1, and run f4 gave the same 27 of 30. Each was traced against the
design to find a test that catches it, or the reason that none can. The
mutant check ran with ``signoff run signoff/cuero_lzd.toml --only
lock,design,bench,mutants -j 4`` on commit f0e6867.

2 Survivors
===========

The survivors are listed below with the change that sign-off drew.

======  ==============================  ==================================================
Number  Place                           Change
======  ==============================  ==================================================
3       output packer, line 267         reset value of FIFO entry 2's keep is 0x0100
13      stream input, line 63           offset input's stage register loads while
                                        ``tvalid`` is low, whenever ``tready`` is high
21      command crossing, line 103      bit 24 of the job's OUT_LIMIT is cleared in every
                                        cycle without an accept instead of held
======  ==============================  ==================================================

Sign-off names no entry for mutant 3. The entry was read from the mutated
netlist, in which the changed register is the third in the chain that ends
at ``out_tkeep``.

3 Method
========

Each change was applied by hand to a scratch copy of the RTL outside the
repository. A scratch copy of the bench wrote every output port at each
rising edge of its clock, and ran its twelve runs with seeds 1 to 4 on the
design and on each mutant. The traces were compared in every cycle, and then
only on the values that the interface specification defines. These are the
``tready`` outputs, ``out_tvalid``, ``irq`` and the ring and fabric outputs in
every cycle, ``out_tlast`` and ``out_tkeep`` while ``out_tvalid`` is high, and
the ``out_tdata`` lanes whose keep bit is set. The bench's own check of
``out_tkeep`` and ``out_tlast`` after a core reset covers the remaining rule.
The comparison was seen to fail on a trace with one kept byte changed.

4 Results
=========

The sign-off lines were::

    PASS  bench        17 of 17 items passed, 37 s
    PASS  mutants      2 of 2 items passed, 355 s
        note: survivor 3 (all): rtl/cuero_output_packer.sv:267: bit 8 of a constant inverted ...
        note: survivor 13 (all): rtl/cuero_stream_input.sv:63: u_offset_buffer.u_input.tvalid stuck at 1 ...
        note: survivor 21 (all): rtl/cuero_command_crossing.sv:103: u_command_crossing.job_out_limit[24] ...

Sign-off's proof of each survivor gave no result within its time limit
(an empty log). The traces gave the counts below, over 48 runs for each
mutant.

======  ============  =======================  ==============================
Mutant  Runs passing  Samples that differ      Samples that differ in defined
                                               values
======  ============  =======================  ==============================
3       48 of 48      8 (workload and errors)  0
13      48 of 48      7 (errors, seeds 1 2 4)  0
21      48 of 48      0                        0
======  ============  =======================  ==============================

5 Diagnosis
===========

Mutant 21 is equivalent to the design. The job's OUT_LIMIT is read only by
the chunk planner, which loads its limit count at reset and at each job
clear. The START pulse is registered from the accept at the same edge that
loads OUT_LIMIT, so the load at the start of a job sees the accepted value
in the design and in the mutant alike.
The other loads come with an ABORT in DONE or ERROR, the clear after an
aborted job and a reset, and each leaves the planner stopped until the next
START loads the limit again. No output differs in any trace.

Mutant 3 changes ``out_tkeep`` only while ``out_tvalid`` is low. Every valid
FIFO entry is written by a push, and a stale entry moves toward the head
only on a pop. The changed value therefore reaches the port after the first
output beat that follows a reset, once the FIFO has emptied, as at 144 ns
in the workload run (0x0100 against 0x0000, ``out_tvalid`` low). The
interface specification (section 4.3, Output stream) sets ``out_tkeep`` to
zero only from a core reset until the first output beat, and gives it no
defined value at other times while ``out_tvalid`` is low. The design itself
shows the keeps of earlier beats there (0x003f in 1,193 idle cycles of the
backpressure run, 0xffff twice in the core reset run), so a check of that
value would test more than the specification states.

Mutant 13 changes ``out_tdata`` only in lanes whose ``out_tkeep`` bit is low.
Every use of the stage register in the stream input, the block FIFO and the
buffer's write side is qualified by the staged valid bit. The buffer's read
window also takes units beyond its count from the write side, and through
these the random data that the bench drives on idle offset cycles reaches
the final beat of a job that ends on an error. In seed 1 these were the
jobs of cases err_keep_ofs and err_keep_odd, whose final beats carry two
bytes (``out_tkeep`` 0x0003) and differ in lanes above 1. The same section
gives such lanes no defined value.

No test written from the specification can catch mutants 3 and 13, so no
bench item or case was added. The bench already drives random data, keep
and last on every idle input cycle, and checks ``out_tkeep`` and
``out_tlast`` from each core reset to the first beat. These are the defined
values nearest to the two changes.

6 Figures
=========

The figures before and after are listed below. No bench item or case
changed, so the figures after are those of the same run.

==================================  ==========  ==========  ============
Figure                              Before      After       Limit
==================================  ==========  ==========  ============
Bench items                         17 of 17    17 of 17    all
Bytes per cycle (workload)          9.58        9.58        at least 8
Mutants, all modules                27 of 30    27 of 30    26 of 30
Mutants, control logic              20 of 20    20 of 20    14 of 20
Survivors shown equivalent          0           1 (21)      -
Survivors in undefined values only  0           2 (3, 13)   -
==================================  ==========  ==========  ============

7 Open
======

Sign-off still counts the three as survivors. Mutants 3 and 13 are judged by
code reading and by the traces of the bench's twelve runs at four seeds, not
by a proof over all inputs. Catching them would need the interface
specification to define ``out_tkeep`` while ``out_tvalid`` is low and the
lanes that ``out_tkeep`` leaves out, which would change the RTL too and was
not done. The scratch RTL copies and the tracing bench were not kept.
