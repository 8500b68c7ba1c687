===========================
Cuero-LZD Design Review
===========================

1 Findings
==========

The architecture plan from which the Cuero-LZD Specification is written was
reviewed before any design work by reviewers who had no part in it, and it was
then fixed. The reviewers worked concrete cases through the plan and reported
only faults that they could show. No requirement was eased. Each finding is
listed below with its failing case, its severity, the fix and the bench run or
sign-off run that covers it. Every bench run named in the tables passed on
the frozen RTL of commit c424fcb (run b2, repeated on that commit).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Job 1 stops on an offset error while the entropy stage presents a
       command beat that it may not withdraw, and after ABORT and START job 2
       takes that beat as its first header and ends DONE with wrong data.
     - high
     - The stream ports take beats only while a job runs, and software flushes
       the entropy stage's queues before START after an error, an ABORT or a
       core reset.
     - ``+test=errors`` (beats after an error not taken before START),
       ``+test=abort`` (flush and restart)
   * - R2
     - With ``core_rst_n`` falling 0.3 ns into a cycle, the synchronous reset
       reaches ``lit_tready`` two edges later, so two literal beats are
       accepted during the reset and lost.
     - high
     - Asynchronous-clear synchronizers off the scan chains, with
       ``test_mode`` selecting the reset port. Every ready and valid output
       is gated by the asynchronously asserted reset under a written timing
       exception. The end of reset is the second edge after release, and the
       ring master sends nothing to a node in reset.
     - ``+test=reset_core``, ``+test=reset_ring_fabric``, each with an access
       in the first cycle after the end of reset
   * - R3
     - The last data beat of a job leaves as a partial line and the last
       block arrives 30 cycles later with no commands, so no byte remains to
       carry ``out_tlast``.
     - medium
     - A beat with ``out_tkeep`` all zero carries ``out_tlast``. DONE, the
       error status and ABORT act only after the ``out_tlast`` handshake.
     - ``+test=abort`` (cases empty and lastempty, ABORT while the
       ``out_tlast`` beat waits)
   * - R4
     - In a delta block with last offset 1,000 at position 10,000, command
       0xB3 pops offset 5,000, and one 8-byte chunk needs lines 562 and 312,
       which are both in the west wing.
     - high
     - A chunk has at most one far source.
     - ``+test=delta`` (case delta), ``+test=latency`` (case joins)
   * - R5
     - Block 1 ends its offsets with a beat of one offset, and the buffer word
       has no mark for its three invalid offsets, so the first pop of block 2
       returns an invalid offset.
     - medium
     - The buffers store each stream packed densely, drop empty beats and
       write a partial word at ``tlast``. A block FIFO per stream holds each
       block's count for the decoder's end checks.
     - ``+test=backpressure`` (case partial), ``+test=errors`` (literal and
       offset count cases)
   * - R6
     - A 6-byte far match at output position 4,099 on an idle slice merges in
       cycle 11, but the packer releases its partial line only after a cycle
       with no chunk, so with both spare stages used it reaches the port in
       cycle 15.
     - high
     - Each chunk tells the packer whether the next chunk continues its line,
       and the packer releases a partial line at once.
     - ``+test=latency``, figure ``match_latency_cycles``, 13 cycles at
       commit 179e249 and on the frozen RTL (run b2)
   * - R7
     - Reads that keep banks 0 and 1 busy hold lines 16 and 17 in a write
       queue that writes any free bank first, so line 16 leaves the recent-line
       buffer unwritten and a later far read returns the old row.
     - medium
     - The write queue drains strictly in order, a line leaves the recent-line
       buffer only after it is written, and completed lines enter that buffer
       at the merge edge.
     - ``+test=history`` (cases bankhold and history)
   * - R8
     - Literal runs of 0 to 4 and matches of 3 to 9 average 8.0 bytes per
       command with 11% extra chunks, which gives 7.2 bytes per cycle against
       the required 8.
     - medium
     - The specification states the workload mix, and the reference model
       computes the rate of the chunk rules on it before the RTL. Below 9
       bytes per cycle the planner joins the end of one command to the start
       of the next. The model gave 8.90 without joins, so the planner joins
       commands.
     - The model's rate of 9.87 bytes per cycle, and figure
       ``bytes_per_cycle`` of ``+test=workload``, 9.59 at commit 179e249 and
       9.58 on the frozen RTL (run b2)
   * - R9
     - With ``scan_en`` and ``test_mode`` held at 1, OpenSTA passes no clock
       edge through the ASAP7 clock gates, so about 4,700 core flops are
       unclocked in the flow's shift timing and a chain hop between bank read
       registers misses hold.
     - medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, so
       shift paths get hold repair. Sign-off's ``func`` mode leaves
       ``scan_en`` free as well, so those paths are signed off at speed.
       Only sign-off's ``shift`` mode holds both at 1.
     - Run f4, sign-off hold at FF in ``func`` and ``shift``: every
       endpoint passes. At SS one endpoint misses by 2.9 ps in both modes,
       the input port ``scan_in[5]`` to its chain's first register; every
       path between scan flops passes. Run f1 had one FF miss (-7.3 ps), a
       bank address from the write queue

2 Review of the Changes
=======================

Three changes to the architecture were reviewed in the same way before they
were kept: the planner joining commands, the repeated bank read of a full
write queue, and the planned size of about 81,000 instances. The reviewer had
no part in the design and got only the requirements, the first review and
this specification with its interface document. The findings are listed
below. The reviewer found the repeated bank read and the size sound apart from
them, after working a full queue whose head waits on a bank with an uncaptured
read, two reads on one bank, a 100-cycle output stall, and the outline, centre
and channel widths recomputed from the stated figures.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - Block k's commands and then block k+1's arrive before block k's
       literals, and block k's literal stream holds 3 bytes more than its
       commands use. The last chunk of block k joins block k+1's first
       literal run, so the 3 surplus bytes leave as block k+1's bytes instead
       of a literal-count error at block k's end. A surplus offset fails the
       same way.
     - medium
     - A block's first command issues no chunk, joined or not, before the
       previous block's end checks have passed. The RTL already waited at a
       block end until both counts were known, so the cases below passed when
       they were added.
     - ``+test=errors`` (cases err_literal_ahead, err_literal_ahead_tail and
       err_offset_ahead)
   * - R11
     - The specification said that a completed line enters the recent-line
       buffer when it leaves the window, 64 bytes late, so a far match at
       offset 65 behind a run of full chunks would read a stale bank row.
     - low
     - The text now says that a line enters the recent-line buffer at the
       merge edge that completes it, which is what the RTL does.
     - ``+test=near`` (offsets 65 and 80 at full rate)
   * - R12
     - The join rule as built was not written down exactly, and the model's
       join is looser, so the timed cases are held to the model's count only
       within 2% and a planner that refused every join across a block end
       would pass.
     - low
     - The join rule as built is stated in section 6.2 of the Cuero-LZD
       Specification, and the model plans chunks by it. The model is exact
       when both commands wait, not a cycle model of the decoder.
     - ``+test=latency`` (cases peak and joins), between the built count and
       8 cycles more
   * - R13
     - BANK_STALLS did not say whether the cycle of a repeated bank read
       counts, and the bench checked it only against BUSY_CYCLES.
     - low
     - The interface document defines the count without the repeated reads.
       The bench checks zero on every job without a far source and a
       non-zero count on bankhold, whose exact count no document fixes.
     - ``+test=history`` (case bankhold), and every job without a far source

3 Second review of the plan
===========================

A second review worked five cases through the plan and the requirements
without running anything. Each case was then turned into a directed test or a
timing check and run on the design. The table below gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - A corrupt block carries 5,000 literal bytes and its commands use 1,000.
       The block-end check waited for the literal count, which exists only
       after ``lit_tlast``, but the 4,000 surplus bytes filled the buffer and
       kept ``lit_tlast`` out, so the job hung with no error. More than 1,024
       surplus offsets hung in the same way. The bench reproduced both hangs.
     - high
     - Once a block's commands have ended, the decoder ends the job with the
       count error as soon as the slice holds more literals or offsets of the
       open block than the commands used, with the offset check first.
     - ``+test=errors`` (cases err_literal_surplus, err_offset_surplus and
       their small variants)
   * - R15
     - Job B's first beats are taken while job A still waits under
       back-pressure for its ``out_tlast`` handshake. START of job B emptied
       the buffers, so B lost them and hung. The bench reproduced it.
     - high
     - START no longer empties the buffers, block FIFOs or keep-error flags.
       Beats taken after a job's last block are decoded by the next job, and
       only ABORT and a core reset empty the slice.
     - ``+test=consecutive`` (cases early_a and early_b, and err_keep_lit,
       err_keep_cmd, err_keep_ofs and their err_keep_first variants behind
       early_a)
   * - R16
     - ABORT is written while the entropy stage has stopped in mid-block, or
       while the slice is idle. The design already ended a starved job with
       ``out_tlast`` and ignored ABORT in IDLE. An ABORT that reached the core
       in the cycle of the final ``out_tlast`` handshake was lost.
     - medium
     - ABORT acts by the job state. An ABORT in the cycle of the final
       handshake now counts as ABORT in BUSY.
     - ``+test=abort`` (starved in mid-block and mid-command, just after
       DONE, in IDLE)
   * - R17
     - With ``scan_en`` and ``test_mode`` held at 1, OpenSTA passes no edge
       through the clock gates, so about 6,700 registers behind them would
       carry no shift timing.
     - high
     - None needed in the design. The sign-off command times registers
       behind a clock gate whose test enable is held, and its constrained
       check fails on any register without a clock in either mode.
     - Run f1, sign-off ``shift`` mode (register paths through the gated
       clocks timed at SS and FF)
   * - R18
     - A job ends during a ring reset, or START is written during a core
       reset. DONE is a level in the core domain, so the ring copies show it
       after the ring reset, and a START during a core reset is dropped and
       leaves STATUS at IDLE. The design already behaved so.
     - medium
     - None. The outcomes are stated in the interface document, sections 3.2
       and 12.
     - ``+test=reset_ring_fabric`` (job ending in a ring reset),
       ``+test=reset_core`` (START during the reset)
