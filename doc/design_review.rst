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

4 Review of Release 1.1
=======================

Release 1.1 adds spare cell groups, a metal revision field, a setup reserve
on the control units and a metal-only ECO on the production database
(Cuero-LZD Specification, sections 8.5, 8.6 and 13). The change to the plan
was reviewed before the specification was written, and the changed
specification was then reviewed again by a reviewer who had no part in it and
got only the requirements and the specification. A finding is major where its
failing case stops a release or a metal-only fix, and minor otherwise. The
tables name the check or make target that covers each finding, and the run
records give the outcome.

4.1 Plan of the change
----------------------

The findings on the plan of the change are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The revision wrapper connects only the ``TIELOx1`` of each pair, and
       synthesis removes a cell whose output drives nothing, so no
       ``TIEHIx1`` reaches the layout and the change 0 to 1 needs a new cell.
     - major
     - Both cells of each pair carry ``keep`` in ``cuero_metal_revision``,
       and the layout holds them FIRM and ``dont_touch`` beside the ring
       node's read multiplexer.
     - ``make check_spares`` (four pairs and the revision value) on the
       closed and production databases, ``tests/cases/metal_revision``
   * - S2
     - A metal-only configuration that names the released design file
       compares the revision change's netlist with revision 0 and runs a
       testbench that expects 0, so a correct ECO fails.
     - major
     - ``cuero_lzd_metal`` names its own design file with the patched RTL
       and testbench, and its ``files.synth`` is the resynthesized patched
       RTL.
     - ``signoff run signoff/cuero_lzd_metal.toml`` (rtl, equiv and
       gatesim) on ``tests/cases/metal_revision``
   * - S3
     - The metal-only flow and the frozen start read a database rebuilt
       today. A rebuild under another tool version or thread count places
       some cells elsewhere, so the ECO's GDS no longer fits the base masks
       of the silicon.
     - major
     - ``make production_digest`` writes a digest of the production database
       at the release into ``eco/production_digest.txt``, which is
       committed. ``make metal_eco`` checks its start against it first and
       stops on any difference.
     - ``make production_digest_check``, with a database that has one
       filler moved as its failing input
   * - S4
     - The kit update ECO ends at +5.8 ps at SS, and a one-gate fix with a
       spare ``NAND2x1`` 40 um away costs 55 to 70 ps, which a metal-only
       change cannot win back.
     - major
     - The specification derives 62.3 ps for a one-gate fix at 23 um
       (``make spare_fix_cost``). The flow's constraints hold a 65 ps
       reserve on the control units' register clock pins in the closed flow
       and the kit update ECO.
     - ``make reserve_report`` on the closed and production databases,
       ``tests/cases/metal_spare_gates`` with its sign-off
   * - S5
     - Spare flops off the scan chains break the rule that every scan flop is
       on a chain. A ring-node fix would get a ``core_clk`` flop read by the
       ``ring_clk`` read multiplexer without a synchronizer.
     - major
     - Each spare flop takes its region's clock, has D tied low and is
       stitched into a chain of its own clock with SE on ``scan_en``.
     - ``make check_spares`` (clock, scan enable and chain of every spare
       flop), ``make scan-shift``, crossings in the sign-off of
       ``tests/cases/metal_spare_gates``

4.2 Changed specification
-------------------------

The findings on the changed specification are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The production base cannot be rebuilt bit for bit under another tool
       version or thread count, and the specification said neither when the
       digest is frozen, what is archived, nor where a second metal-only ECO
       starts.
     - major
     - The digest is written from the kit update ECO's final database and
       GDS at the release and committed with it. That database and its GDS
       are archived with the release (Cuero-LZD Integration Notes). A
       metal-only ECO changes no instance and no base layer, so its final
       database still matches the digest and is the start of the next one.
     - ``make production_digest_check`` at the start of ``make metal_eco``
   * - V2
     - No equivalence ties the patched RTL to the ECO'd netlist, and nothing
       maps a used spare flop to the RTL register that it becomes.
     - major
     - Sign-off's equiv proves the final netlist register by register
       against ``files.synth``, the resynthesized patched RTL. It matches
       renamed registers, so a used spare flop needs no map.
     - ``signoff run signoff/cuero_lzd_metal.toml`` (equiv and rtl) on
       ``tests/cases/metal_revision`` and ``tests/cases/metal_spare_gates``
   * - V3
     - The 65 ps reserve covers one ``NAND2x1`` at the register. A detour, a
       fix of two gates, a slower spare (``AOI22x1``, ``XOR2x1``) or an
       endpoint downstream of the change is not covered.
     - major
     - Accepted. The reserve is sized for a one-gate fix at the planned
       distance, as the specification derives and now states. A larger fix
       must fit in the slack that its paths have, which the metal-only
       sign-off's timing judges.
     - ``signoff run signoff/cuero_lzd_metal.toml`` (timing) on
       ``tests/cases/metal_spare_gates``
   * - V4
     - A setup uncertainty set on a pin replaces the clock's for hold too, so
       the flow timed hold on the control units' clock pins with no
       uncertainty. The reserve also pushes repair toward SLVT, and it was
       measured only on the closed database.
     - major
     - The flow's constraints also set the hold uncertainty of 8 ps on the
       same pins. The reserve report runs on the kit update ECO's final
       database as well, and the SLVT share is checked on both databases.
     - ``make reserve_report`` in the closed and ECO checks of ``make
       signoff``, ``make check_targets`` (SLVT share), sign-off hold at FF
   * - V5
     - The digest's base layers, hash method and scope are undefined, and
       only the start of the metal-only flow is compared, not its result.
     - major
     - The base layers are every drawn layer below M1, V0 included (GDS
       layers 1, 2, 7, 8, 10, 11, 12, 13, 16, 17, 18, 88, 97, 98 and 110,
       datatype 0). Each is flattened and merged, and its polygons are hashed
       with SHA-256 (``eco/gds_base_layers.py``). Sign-off's frozen table
       holds the final base layers to the production database.
     - ``make production_digest_check``, ``signoff run
       signoff/cuero_lzd_metal.toml`` (frozen, ``base_layers``)
   * - V6
     - The metal-only flow has no remedy for a hold, slew or antenna miss,
       must bar every command that changes a cell, and routes only part of
       the design again.
     - major
     - The flow compares every instance's name, master, origin and
       orientation before and after and fails on any difference. A fix that
       misses timing or a limit is redone with other spares, or it is not a
       metal-only fix. The kit's technology LEF holds no antenna rules.
       Sign-off judges the routed result.
     - ``make metal_eco``, ``signoff run signoff/cuero_lzd_metal.toml``
       (timing, electrical, antenna and frozen)
   * - V7
     - One ``TIELOx1`` drives the 27 tied inputs of its group, and the
       revision ties are ``dont_touch`` only from global placement on.
     - major
     - Accepted. A tie net is static, and neither the kit's Liberty nor the
       constraints set a fanout or capacitance limit on a tie output. The
       revision ties carry ``keep`` through synthesis and are FIRM and
       ``dont_touch`` from global placement on.
     - ``make check_spares`` (tie nets and revision pairs) on every
       database, sign-off electrical
   * - V8
     - Spare flops have no enable or reset, the ring node's groups hold only
       ``ring_clk`` flops, a spare flop that repair resizes conflicts with
       leaving spares alone, and the chains grow longer.
     - minor
     - Accepted. An enable or a synchronous reset is built from spare gates
       in front of D, and a ring-node fix that needs a ``core_clk`` register
       uses a group outside the ring node. The closed flow may size a spare
       flop up and move it, since it is not ``dont_touch``. The kit update
       ECO must then leave every spare as the closed database holds it. Each
       group adds one flop to a chain, under 1% of the chains' length.
     - ``make check_spares_eco`` (master, origin and orientation of every
       spare, flops included, against the closed database), ``make
       scan-shift``
   * - V9
     - The spare mix and the group density are not derived, and job control
       has a single group.
     - minor
     - Accepted. The mix covers inversion, buffering, two-input logic, the
       AOI22 and OAI22 compounds, XOR and one register. The density follows
       from the reach and the reserve of the specification, section 8.5, not
       from a count of expected fixes. Every register of job control lies
       within 20 um of a group, and a larger fix draws on the neighbouring
       groups at the cost that section 8.5 lists.
     - ``make check_spares`` (reach of every standard cell and control-unit
       register)
   * - V10
     - The qualification change on spare logic names no unit, path or pass
       criteria.
     - minor
     - ``tests/cases/metal_spare_gates`` names the unit, the path at that
       unit's worst slack, the spares that it uses and its pass criteria.
     - ``tests/cases/metal_spare_gates`` through ``make metal_eco`` and
       ``signoff run signoff/cuero_lzd_metal.toml`` with its own ``--out``
   * - V11
     - METAL_REVISION reads 0 in release 1.0, where the address is unmapped,
       and in release 1.1, so software cannot tell the two apart. The
       register map gave a reset value for a constant.
     - minor
     - Accepted for the first part, because releases 1.0 and 1.1 have the
       same function and registers. The field numbers the metal-only
       revisions of the 1.1 base layers. The interface specification now
       gives the field's value as a constant.
     - ``+test=ring`` (METAL_REVISION against the design file's value),
       ``tests/cases/metal_revision``
   * - V12
     - Section 8.1 of the specification gave about 70 groups of 116 um2 in
       all, where run m1 placed 74 groups of 123 um2. No release record
       holds the archive, the tool versions, the digest and the spares used.
     - minor
     - Section 8.1 now gives run m1's 74 groups of 1.66 um2 each. The
       record is open until the release run, whose record must give the
       archive, the tool versions, the committed digest and the spares that
       each metal-only change uses.
     - Release run record
