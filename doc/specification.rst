=========================
Cuero-LZD Specification
=========================

1 Design
========

Cuero-LZD is one slice of the split-stream LZ decoder in the console SoC's
storage-to-memory decompressor. The SoC carries two slices behind the storage
controller. Each slice takes one decompression job at a time. An upstream
entropy stage delivers the literal, command and offset streams of every block
already decoded, and the slice writes the plain data to the DMA write engine as
a 128-bit AXI4-Stream.

The slice is implemented flat on ASAP7 at 850 MHz. It holds about 88,000
instances and 19 SRAM macros. The number of copy lanes, the parameter
``LANES``, bounds the length of a chunk and so sets the peak rate. The window
select, the aligner, the literal window and the output packer are built 16
bytes wide, and only ``LANES`` = 16 is built and verified. After closure the
slice is moved to the late kit update by an ECO on the closed database
(section 12).

The plan counted about 50,000 instances. The first synthesis met the planned
cell area but counted 60% more instances, because ASAP7 maps the select
networks onto many small cells. A 12-lane build would narrow only the
lane-proportional part of the selects, so its count would stay far above
50,000, and the model puts its sustained rate at 8.96 bytes per cycle.
``LANES`` therefore stays at 16. Run s1: First Synthesis of the Slice,
section 3, gives the counts and the reasoning. The timing rounds that
followed added pipeline registers and parallel selects, and the frozen RTL
synthesizes to 87,839 instances (Run f2: First Full Pass, section 2).

Release 1.1 prepares the slice for fixes after tape-out that change only metal
and vias. It adds spare cells and a metal revision field to the base layers
(sections 8.5 and 8.6) and a metal-only ECO on the production database
(section 13). The revision field is the one change of the RTL after its
freeze, and release 1.1 is its reason. The function, ports, pins, outline,
macro places and limits stay as in release 1.0.

The main characteristics are listed below.

=============================  ============================================
Parameter                      Value
=============================  ============================================
Core clock                     850 MHz (1.176 ns)
Copy lanes (``LANES``)         16
Peak output rate               16 bytes per cycle (13.6 GB/s)
Sustained rate                 8 bytes per cycle required, 9.87 estimated
History                        64 KB in sixteen 256 x 128 banks
Offsets                        1 to 65,535 bytes
Literal run and match length   0 to 65,535 bytes each
Far match latency              13 cycles, 14 across a line boundary, limit 14
SRAM macros                    19
Instances                      about 88,000
Spare cells                    about 1% of the logic cells, 14 to a group
Metal revision                 4 bits, 0 in release 1.1
Signal routing                 M1 to M7
=============================  ============================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The slice has three clock domains, all asynchronous to each other. They are
listed below with their timing uncertainties.

============  =========  ========  ===============  =====  =====  ==========================
Clock         Frequency  Period    Reset            Setup  Hold   Logic
============  =========  ========  ===============  =====  =====  ==========================
``core_clk``  850 MHz    1.176 ns  ``core_rst_n``   35 ps  8 ps   buffers, decoder, history,
                                                                  copy engine, packer,
                                                                  counters
``fab_clk``   1.0 GHz    1.0 ns    ``fab_rst_n``    30 ps  8 ps   fabric pipeline stage
``ring_clk``  100 MHz    10 ns     ``ring_rst_n``   35 ps  8 ps   ring node, configuration
                                                                  registers
============  =========  ========  ===============  =====  =====  ==========================

Timing is closed at the SS corner (0.63 V, 100 C) with 5% on-chip variation on
cells and nets, and hold is also closed at the FF corner. Sign-off checks setup
and hold in both modes at the SS, TT and FF corners (section 14.3). In scan
shift every clock runs at 10 ns with the uncertainties of ``ring_clk``.

The fabric domain only passes the I/O fabric's bus through one register stage.
The two other crossings are between ``ring_clk`` and ``core_clk``. Commands go
from the ring to the core by a four-phase handshake, and status returns by a
second four-phase loop. Both carry their data stable while the request is
high, so only the request and acknowledge bits are synchronized.

2.2 Resets
----------

Each reset port is active low. It is asserted asynchronously and released
through a two-stage synchronizer in its own domain. The synchronizer flops
have an asynchronous clear and are kept off the scan chains. Scan flops on
ASAP7 have no asynchronous reset, so all logic behind a synchronizer is reset
synchronously, and pure data registers have no reset.

A synchronous reset acts only at the next clock edge after the synchronizer
output falls. To avoid a handshake at those edges, every ``*_tready`` and
``out_tvalid`` is ANDed after its register with the output of its domain's
reset synchronizer. That output falls with the port reset, so no stream
transfer completes at any edge while the reset is asserted. The path through
this gate carries a timing exception with a written reason in the
constraints.

``ring_out_valid`` and ``ring_out_data`` have no such gate. They come straight
from the ring node's output register and change only at rising edges of
``ring_clk``. The valid flop takes the node's synchronous reset, so
``ring_out_valid`` falls at the first edge at which the node sees the reset.
That is the first edge after assertion, or the second when the assertion comes
less than 1.2 ns before the first, because the reset path is bounded to one
core period (1,176 ps). A frame held in the output register at the assertion
is therefore still on ``ring_out`` at the first edge, and the next node takes
it whole. ``ring_out_data`` has no reset. A STATUS response that leaves at the
first edge can carry COMMAND_PENDING from before or after the reset, because
that bit is read from the command crossing's acknowledge synchronizer, which
the ring reset clears asynchronously.

The end of reset is the second rising edge of the domain's clock after the
reset port rises. Every port can transfer in the first cycle after that edge,
subject to its own rules. A reset of one domain alone leaves the other domains
running. Its outcome is specified in the Cuero-LZD Interface Specification,
section 3.

2.3 Modes
---------

Two modes are timed. In ``func`` the clocks run at the periods of section 2.1.
In ``shift`` every clock runs at 10 ns with ``scan_en`` and ``test_mode`` at 1.
``scan_en`` is the test enable of every clock gate, so gated clocks run during
shift. ``test_mode`` selects the reset port in place of each synchronizer
output, so scan patterns control every reset.

On ASAP7, OpenSTA propagates no clock edge through a clock gate whose test
enable is held at a constant 1. The implementation flow's constraints therefore
leave ``scan_en`` and ``test_mode`` free, so that the gated branches are clocked
in shift timing and their hold paths are repaired. Sign-off's ``func`` mode
holds ``test_mode`` at 0 and leaves ``scan_en`` free, so the shift paths behind
the clock gates are also timed at speed for setup and hold. Only sign-off's
``shift`` mode holds both at 1.

``scan_en`` carries no port budget. It is static in functional operation and
changes only in test, between shift and capture, and the tester holds it for a
whole shift period around each capture edge, so no functional clock launches
it. The ``func`` constraints therefore bound it like the reset ports, to
1,176 ps from the port with the clock latencies left out, and give it no hold
check. The written reason stands beside the exception.

3 Interfaces
============

The ports are grouped by interface, and the prefix of each name fixes its
edge. The groups are summarized below. Every port, with its width, clock and
function, is listed in the Cuero-LZD Interface Specification, section 2.

==================  ==========  ================  ==============  ============================
Interface           Bits        Edge              Clock           Protocol
==================  ==========  ================  ==============  ============================
Literal stream      147         north             ``core_clk``    AXI4-Stream, 128-bit data
Command stream      75          north             ``core_clk``    AXI4-Stream, 64-bit data
Offset stream       75          north             ``core_clk``    AXI4-Stream, 64-bit data
Output stream       147         south             ``core_clk``    AXI4-Stream, 128-bit data
Fabric bus in       280         west              ``fab_clk``     registered pass-through
Fabric bus out      280         east              ``fab_clk``     registered pass-through
Register ring       102         northwest corner  ``ring_clk``    48-bit frames, one stage
Interrupt           1           northwest corner  ``core_clk``    level
Clocks and resets   6           with their logic  none            asynchronous reset assertion
Test                22          west, north end   shift clocks    10 scan chains
==================  ==========  ================  ==============  ============================

Every stream, output and fabric port is registered at the boundary. A flop sits
directly behind each input and directly in front of each output, apart from the
reset gate of section 2.2.

4 Units and data flow
=====================

4.1 Units
---------

Data flows from the north edge to the south edge through the units below. The
history banks stand in two wings on either side of that path.

=====================  ===============================================================  ======================
Unit                   Function                                                         Size
=====================  ===============================================================  ======================
Stream inputs          skid registers for the three input streams                       291 bits a stage
Literal buffer         FIFO in a 64 x 256 macro, 64-byte prefetch, 32-byte staging      1 macro
                       word, 16-byte literal window
Command buffer         FIFO in a 256 x 64 macro, bypassed while empty                   1 macro
Offset buffer          FIFO of 16-bit offsets in a 256 x 64 macro, four to a word       1 macro
Block FIFOs            each block's byte or offset count, one FIFO per stream           about 300 flops
Command decoder        one command per cycle from a 7-byte window, escapes, headers,    control
                       offset pops, format checks
Chunk planner          chunks of up to ``LANES`` bytes, source addresses, near or far,  control
                       bank reads, bank conflicts
History                sixteen 256 x 128 banks, 2,048 bank read registers, write        16 macros
                       queue, one 8:1 line select per wing
Forward and align      line order, replacement of lines held in flops, rotation of      256 bits
                       32 bytes to 16 bytes
Copy engine            near select, replication, delta add, literal merge, window       512-bit window
                       shift, completed lines to the history
Output packer          128-bit beats placed by byte position, ``out_tkeep``,            open line,
                       ``out_tlast``, four-beat output FIFO                             four beats
Ring node, counters    ring frames and registers on ``ring_clk``, counters on           about 1,000 flops
                       ``core_clk``, metal revision field
Fabric stage           one register per bit of the fabric bus on ``fab_clk``            280 flops
=====================  ===============================================================  ======================

SRAM macros, clock gates and synchronizers are instantiated only inside wrapper
modules. The kit's behavioural models of the macros OR the written data into
the old word or are empty, so the testbench uses the project's own models.
These write the whole word, as the macros have no write mask.

4.2 Buffers
-----------

A macro word holds data alone, with no keep or last bits. Each buffer therefore
stores its stream packed densely across blocks. Empty beats are dropped, a
partial word is written at ``tlast``, and the read side can take the partial
word that the write side still holds. Block boundaries are kept only in the
block FIFOs. Each holds four entries of 24 bits, one per completed block, with
the block's count of bytes or offsets. The decoder uses the counts to find each
block's end and to check that the commands consumed exactly the block's
literals and offsets. Each block FIFO also counts the block still open on its
stream, so a surplus is found at the block end before the stream's ``tlast``,
which a surplus larger than the buffer would keep out. Only ABORT and the core
reset empty the buffers and block FIFOs, so beats of the next job that arrive
before its START are kept.

The capacities follow from the macro shapes, as derived below.

==============  ====================  ===============  ================  ============================
Buffer          Macro                 Word             Capacity          Full beats held
==============  ====================  ===============  ================  ============================
Literals        ``fakeram7_64x256``   32 bytes         2,048 bytes       128 of 16 bytes, written
                                                                         two at a time
Commands        ``fakeram_256x64``    8 bytes          2,048 bytes       256 of 8 bytes
Offsets         ``fakeram_256x64``    4 offsets        1,024 offsets     256 of 4 offsets
Block FIFOs     flops                 24 bits          4 blocks          counts up to 16,777,215
==============  ====================  ===============  ================  ============================

A stream's ``tready`` is low while its block FIFO is full, while its buffer
has no room for a full beat, while no job runs and after the job has stopped.
After a keep error it is low as well, unless the stream still holds a
completed block that the decoder has not ended. It then takes beats by the
other rules and drops them, because the bad beat lies in a later block whose
job is known only once the decoder reaches it, and a source that sends one
stream after another must not be held on this stream. The buffers therefore hold up to four blocks of each stream, counting the
block that the decoder works on, and a stream takes no beat of a fifth block
until the decoder ends one. ``tready`` is registered and does not
look at ``tvalid``, so it reserves room for three beats and three block
entries that may be in flight. It can therefore fall for single cycles before
a buffer or block FIFO is full, but each still fills to its capacity. A block
whose streams each fit their buffer may arrive one stream after another. A
larger block must be interleaved, because its commands are needed to drain
its literals or offsets. The ingress rules are specified in the Cuero-LZD
Interface Specification, section 4.

While its buffer is empty, a command or offset beat accepted at edge ``E``
bypasses the macro and reaches the decoder after edge ``E+1``. A literal beat
reaches the literal window after edge ``E+2``, because each literal word
passes a prefetch slot. The next word is read from the macro while the slot
that it will fill still holds the word before, and waits in the staging word
until that slot frees, so the window is refilled in time at any read position
while the write side takes the port in every other cycle. The command window
holds the next 7 command bytes, since no command is longer, and the literal
window the next 16 literal bytes.
The macro port of the command and offset buffers serves one access per cycle
and a write wins it, so their ``tready`` also falls for a cycle while the read
side waits for the port.

5 Commands and jobs
===================

Each block's command stream starts with a header byte that selects delta
literals and marks the job's last block. Each command holds an offset select
bit, a literal run and a match, with varint extensions for long runs and
matches, so a command takes one to seven bytes. The command reuses the last
offset or pops a new one. Its literal run uses the last offset as it stood
before the command, and its match uses the new one. Delta literals add each
literal to the output byte at the last offset. An offset shorter than its match
repeats the pattern.

A job starts when software writes START over the register ring, and the stream
ports accept beats only while it runs. The job ends after the block marked
last, with ``out_tlast`` on the final output beat. A format error, an offset out
of range or an output beyond the job's limit stops the job with an error code
and position, and the slice then waits for ABORT. The Cuero-LZD Interface
Specification, sections 5 to 7, gives the complete rules.

6 Copy engine and history
=========================

6.1 History
-----------

The history holds the job's last 64 KB of output as 4,096 lines of 16 bytes.
Line ``L`` is held in bank ``L[3:0]`` at row ``L[11:4]``. A chunk reads two
consecutive lines, so one is in an even bank and the other in an odd bank.
The west wing holds the eight even banks and the east wing the eight odd
banks. A far read therefore reads one bank in each wing, and each wing returns
one 128-bit line through its own 8:1 select.

The macros have no write mask, so a line is written only when it is complete.
A completed line enters a recent-line buffer of eight lines, tagged with their
line numbers, at the merge edge that completes it. It then waits
in a write queue of four lines until its bank is free. A read wins a bank over
a write, and the merge stalls only when the write queue is full. The queue
drains strictly in order, and a line leaves the recent-line buffer only after
it has been written.

A bank read is issued once, and its data waits at the macro output until the
bank read register takes it. One case would deadlock. When the write queue is
full and its head line belongs to a bank whose read output has not yet been
taken, the merge waits for the queue, the queue for that bank and the read
register for the merge. The head line is then written, and that one bank is
read again before the pipeline moves.

6.2 Chunks
----------

The planner cuts the output into chunks of at most ``LANES`` bytes and issues
one chunk per cycle. Within one command, the end of a literal run may share a
chunk with the start of the match. A chunk has at most one far source. Two far
parts with the same offset count as one, because their sources are
contiguous. A match that does not start its chunk must read its source wholly
before the chunk. A chunk that holds delta literals is at most as long as
their offset, so delta literals with an offset below ``LANES`` run at that
many bytes per cycle.

A chunk may also join two commands. It then holds the rest of the command at
the head of the planner's queue and, when that command ends in the chunk, the
next command's whole literal run and, if it also fits, its whole match. The
next command joins only when the chunk rules above still hold, its sources
lie wholly before the chunk, no offset-only command lies between the two, and
it cannot fail its own checks. The offset range test for this leaves out the
next command's literal run and compares its match offset with the output
position of the cycle before. The output limit test holds the next command's
length plus ``LANES`` against the bytes left below OUT_LIMIT, and while fewer
than 262,144 are left it refuses a match of 31 bytes or more. Both tests
refuse a few joins that would be legal. A command with an offset select and
neither a literal run nor a match costs no planner cycle.

A source of 64 bytes or less back is near. It is read from the window in the
merge loop. A source more than 64 bytes back is far. It is read from the banks
several cycles ahead of its merge, and the forward stage replaces any line that
is still held in the recent-line buffer.

6.3 Merge loop
--------------

The copy engine keeps the newest 64 bytes of output in a window register. The
merge loop runs from this register back to itself within one cycle. It selects
near source bytes, replicates a pattern whose offset is shorter than the chunk,
adds delta literals, merges the chunk's literal bytes and far source bytes,
and shifts the window by the chunk's length. Every select in the loop is
decoded one cycle ahead from registered command fields, so only data and the
chunk length travel around the loop. A match that reads bytes produced by the
command just before it is therefore issued in the next cycle. Only a lane whose
source byte the previous merge produced is on the loop. Its byte is selected
from the previous merge's 16 bytes and added to its delta literal, and every
other lane's byte is prepared beside the loop. The output packer takes the
merged bytes from its own register one cycle later, so none of its selects
hang on the loop.

6.4 Far match pipeline
----------------------

The stages of a far match are given below for a match with no literal run, an
idle slice, no bank conflict and ``out_tready`` high. Cycle 1 is the cycle whose
closing edge accepts the command beat, and each stage's register loads at the
end of its cycle.

=======  ==========================================================  ================
Cycle    Stage                                                       Width
=======  ==========================================================  ================
1        command skid register                                       64 bits
2        command window, buffer bypassed                             7 bytes
3        decoded command                                             control
4        chunk plan with source address, near or far, bank rows      control
5        bank request registers in both wings                        16 requests
6        SRAM read                                                   16 macros
7        bank read registers                                         2,048 bits
8        wing select registers at each wing's inner edge             2 x 128 bits
9        forward and order                                           32 bytes
10       aligned source and literal take                             16 bytes
11       merge into the window and the packer's merge register       512 + 128 bits
12       load of the output register                                 128 bits
13       ``out_tvalid`` high, beat accepted                          128 bits
=======  ==========================================================  ================

The latency of a match is the number of the cycle whose closing edge accepts
the output beat holding its last byte. The design gives 13 cycles for a match
whose bytes lie within one 16-byte output line. A match that crosses a line
boundary leaves in two beats on consecutive cycles, because the output carries
one line per beat, so its last byte is accepted in cycle 14. The requirement is
14 cycles. The margin is therefore one cycle for a match within one line and
none for a match that crosses a line boundary. A register stage that the
floorplan adds, such as a repeater stage between a wing's select register and
the centre, must be paid for by a stage taken out elsewhere.

These counts hold only because each chunk tells the packer whether the next
chunk continues its line, so a partial line leaves at once when no chunk
follows. A block header and a first command of up to 6 bytes that arrive in
one beat are decoded in one cycle, so a lone far match at the start of a block
also leaves in cycle 13. The bench's latency figure is the largest over lone
far matches that end inside a line and on a line boundary. It was 13 cycles at
commit 179e249 and is 14 cycles with the packer's merge register.

6.5 Far and near sources
------------------------

The forward stage must find every far source line complete, and it must never
take a bank's copy of a line that is older than the copy held in flops. Both
follow from the stage count, as derived here for a chunk ``C`` of at most
``LANES`` bytes that starts at output position ``p``.

First, the source line is complete. While ``C`` is in the forward stage (cycle
9), the chunks ahead of it in the align and merge stages are not yet in the
window register. Every earlier chunk is. At most two chunks of 16 bytes are
unmerged, so the window holds every byte up to position ``p - 33``. A far
source starts at least 65 bytes back and the chunk is at most 16 bytes, so its
last source byte is at ``p - 50`` at most. The line holding that byte ends at
``p - 35`` at most, two bytes before the window's end. The line was therefore
completed, and entered the recent-line buffer, before the forward stage reads
it. In general, with ``N`` lanes the condition is ``3N <= 50``, so it holds for
every width up to 16 lanes.

Second, the copy in the banks is never older than the copy in flops. The bank
read of ``C`` (cycle 6) sees every line written before that edge. A line that
it misses is one of the following:

- a line in the write queue at the read, at most 4 lines,
- a line completed by the chunks that merge in cycles 6, 7 and 8 before ``C``
  reaches the forward stage, at most 3 lines, because a chunk of at most 16
  bytes completes at most one line.

These 7 lines are the 7 newest completed lines, and the recent-line buffer
holds the 8 newest. A line leaves the buffer only after it has been written, so
every line that the read missed is still in the buffer when ``C`` reaches the
forward stage, which replaces it. A line that the read did find in its bank
is correct, because its row is overwritten only by the line 4,096 lines later,
and a source that far back is beyond the largest offset.

A read issued again in the deadlock case of section 6.1 takes the place of
the first read in this argument. It comes at a later edge while every stage
from the bank request to the merge is held. It therefore misses no line that
the first read found, and at most the same three chunks merge before ``C``
reaches the forward stage.

The count of 3 lines rests on one rule of the pipeline. The stages from the
bank read to the merge advance together. A stall at the merge, from the write
queue or from the output, holds every stage behind it, and so does a repeated
bank read. A bank conflict holds the chunk before its read. No chunk ahead of ``C`` can therefore merge while
``C`` waits between its read and the forward stage.

The bench checks both sides of the 64-byte boundary with offsets of 63, 64,
65 and 80 bytes. It also holds two banks busy with reads for hundreds of cycles
and then reads the lines held in the queue from far, and it reads far matches
at offsets from 65 to 65,535 after the history has wrapped.

6.6 Output packer
-----------------

The packer places each chunk's bytes by output position, so byte lane ``i`` of
a beat always carries a byte whose position is ``i`` modulo 16. A beat leaves
when its line is full, when no chunk follows in the next cycle, or at the job
end. Its ``out_tkeep`` marks the bytes that it carries. Beats wait for
``out_tready`` in a four-beat output FIFO, and the merge stalls while the FIFO
cannot take the beats of another chunk besides those of the chunk in the
packer's merge register. Every output byte is sent exactly once
and in order. When the beat with the job's final byte has already been
presented before the job's end reaches the packer, a further beat with
``out_tkeep`` all zero carries ``out_tlast``.

6.7 Sustained rate
------------------

At 16 lanes the peak rate is 16 bytes per cycle. The workload run must sustain
8 bytes per cycle, measured from its first accepted input beat to the
``out_tlast`` handshake. The decoder takes one header or command per cycle and
the planner issues one chunk per cycle. With no input gap, no output
back-pressure and no bank conflict, a job takes the cycle count that the rules
of section 6.2 give with one command decoded and one chunk issued per cycle,
plus the pipeline fill.

The workload represents one package of a console game's installed assets,
which is what the slice decompresses in the product. The reference model
generates it from a fixed seed as a package of 129,680 bytes, about twice the
history, so the run also wraps the history. A table of contents with 64-byte
entries opens the package, and each asset starts at a 16-byte boundary. The
shares of the assets are listed below.

=============  ======  =============================================================
Assets         Share   Content
=============  ======  =============================================================
Textures       19.0%   BC1 and BC7 blocks, slowly varying endpoints, near-random
                       indices
Meshes         25.5%   vertex tables of stride 32 and 24, 16-bit index lists, a
                       second level of detail
Records        13.8%   placement records of 48 bytes, item database of 64 bytes
Text           14.7%   string tables in four languages with the same 150 entries
Tile maps      15.8%   two levels with 16-bit layers and an 8-bit collision layer
Animation      10.1%   quantized rotation tracks of 24 bones, root motion
=============  ======  =============================================================

Textures usually take a larger share of an installed game. They code as long
literal runs, which run at the peak rate, so the smaller share makes the
workload harder and the estimate conservative.

The reference encoder uses hash-chain matching with 48 candidates over offsets
up to 65,535, one step of lazy evaluation and reuse of the last offset. A new
offset needs a match of at least 4 bytes and a reused offset at least 3. Each
block covers 8,192 output bytes and uses delta literals when that lowers the
order-0 entropy of its literals by more than 15% at one of fourteen strides
from 2 to 64. The resulting mix is given below.

===========================================  ==========================================
Quantity                                     Workload
===========================================  ==========================================
Output bytes                                 129,680 in 16 blocks, 4 of them delta
Commands                                     10,289, 12.6 output bytes each on average
Literal bytes                                46,299 (35.7%), 24.9% of them delta
Match bytes                                  83,381 (64.3%)
Literal run 0, 1 to 3, 4 to 7, 8 or more     3,918, 3,220, 2,043, 1,108 commands
Match 3 to 4, 5 to 8, 9 to 16, 17 or more    4,360, 3,974, 1,332, 427 commands
Mean literal run, mean and median match      4.5, 8.3 and 5 bytes
Commands that pop a new offset               8,898 (86.5%)
Near matches, offset 64 or less              1,850 (18.3% of matches)
Far matches to 1 KB, 1 to 8 KB, beyond 8 KB  4,368, 2,657, 1,218
===========================================  ==========================================

The model applies the chunk rules of section 6.2 to the decoded commands
without stalls. It decodes one header or command per cycle with two decoded
commands waiting for the planner, issues one chunk per cycle, spends one cycle
on a command that produces no byte, and adds 12 cycles of pipeline fill. Bank
conflicts, input gaps and output back-pressure are left out. Its join is
looser than the planner's, because it lets a chunk take the first bytes of the
next command's literal run or match when the whole part does not fit. The
estimates are listed below.

=========================================  ======  ======  ===============
Planner                                    Chunks  Cycles  Bytes per cycle
=========================================  ======  ======  ===============
Chunks confined to one command             14,363  14,573  8.90
End of a command joined to the next        11,397  13,134  9.87
=========================================  ======  ======  ===============

Confined to one command, the chunks give 8.90 bytes per cycle. The model's
estimate must reach 9 bytes per cycle to leave room for the stalls that it
does not model, so the planner joins the end of one command to the start of
the next. With joins, 5,321 chunks hold parts of two commands, and the
estimate is 9.87 bytes per cycle, 23% above the required 8. The remaining loss
comes from decoding one command per cycle, because 42% of the commands carry a
match of only 3 or 4 bytes. A deeper decode queue changes the joined figure
little, to 9.61 bytes per cycle with one waiting command and 9.94 with eight.

The bench measured 9.59 bytes per cycle on the workload run at commit
179e249, which is 97% of the model's estimate and 20% above the required 8.
The model also plans the chunks by the join rule of section 6.2 as built. On
the timed cases peak and joins the run takes at least the built chunk count
plus 11 cycles of pipeline fill, and one more when the last chunk leaves in
two beats, and at most 8 cycles more, which covers the decoder's wait for each
block's counts and bank conflicts. A block's first command issues no chunk,
joined or not, before the previous block's end checks have passed.

7 Timing budgets
================

7.1 Core paths
--------------

A ``core_clk`` cycle of 1,176 ps less 35 ps of setup uncertainty leaves
1,141 ps for clock-to-output, logic, wire and setup. The 5% late derate on
cells and nets reduces the nominal path delay that fits to about 1,087 ps. The
merge loop of section 6.3 is the one path that cannot be pipelined, and it is
kept short by decoding its selects a cycle ahead. The SRAM macros have only a
typical Liberty view, so paths into and out of them are timed with that view
and a 10% derate, and their slack is an estimate.

7.2 Port budgets
----------------

Each port budget is an external delay counted from the mean clock arrival over
all the registers of its clock. The arrival at each register is taken midway
between its early and its late arrival, and clock gates and SRAM macros are
not counted. The clock tree holds every port register within 5% of the period
of that mean, 58.8 ps on ``core_clk`` and 50 ps on ``fab_clk`` (section 10).
Every minimum external delay is 0. The remainder of the period is left for the
path inside the slice, as derived below for the ``func`` mode. Each scan port
is timed on the clock of its chain (section 11).

=========================================  ============  ========  ========  ===========  ========  ================
Ports                                      Clock         Period    External  Uncertainty  Inside    Inside, derated
=========================================  ============  ========  ========  ===========  ========  ================
Stream inputs, ``out_tready``              ``core_clk``  1,176 ps  470 ps    35 ps        671 ps    639 ps
Stream ``tready``, output stream, ``irq``  ``core_clk``  1,176 ps  530 ps    35 ps        611 ps    582 ps
Fabric in and out                          ``fab_clk``   1,000 ps  500 ps    30 ps        470 ps    448 ps
Ring in and out                            ``ring_clk``  10 ns     4 ns      35 ps        5,965 ps  5,681 ps
``ring_node_id``                           ``ring_clk``  10 ns     470 ps    35 ps        9,495 ps  9,043 ps
``scan_in[0]`` to ``scan_in[7]``           ``core_clk``  1,176 ps  470 ps    35 ps        671 ps    639 ps
``scan_out[0]`` to ``scan_out[7]``         ``core_clk``  1,176 ps  530 ps    35 ps        611 ps    582 ps
``scan_in[8]``                             ``fab_clk``   1,000 ps  470 ps    30 ps        500 ps    476 ps
``scan_out[8]``                            ``fab_clk``   1,000 ps  530 ps    30 ps        440 ps    419 ps
``scan_in[9]``                             ``ring_clk``  10 ns     470 ps    35 ps        9,495 ps  9,043 ps
``scan_out[9]``                            ``ring_clk``  10 ns     530 ps    35 ps        9,435 ps  8,986 ps
=========================================  ============  ========  ========  ===========  ========  ================

In the ``shift`` mode every clock runs at 10 ns with 35 ps of setup
uncertainty. The scan ports then take 4 ns, and every other input and output,
the fabric and ring ports included, takes the 470 ps or 530 ps of the stream
ports in ``func``. The budgets of that mode are derived below.

=========================================  =============  ========  ========  ================
Ports                                      Clock          External  Inside    Inside, derated
=========================================  =============  ========  ========  ================
Stream, fabric and ring inputs             its own        470 ps    9,495 ps  9,043 ps
Stream, fabric and ring outputs, ``irq``   its own        530 ps    9,435 ps  8,986 ps
``scan_in``, ``scan_out``                  its chain's    4 ns      5,965 ps  5,681 ps
=========================================  =============  ========  ========  ================

The remaining inputs carry no budget. The three reset ports are bounded to
1,176 ps from the port in both modes, and so is ``scan_en`` in ``func``
(section 2.3). ``test_mode`` is held at 0 in ``func`` and at 1 in ``shift``,
where ``scan_en`` is also held at 1.

For an input the inside time covers the input buffer, the wire and the setup
of the first register. For an output it covers clock-to-output, the wire and
the output buffer. The stream registers sit at the north edge beside their
ports and the output registers at the south edge, so their wires are short. The
fabric registers sit at mid-height between the wings, 45 um east of the
centre, about 120 um from the output ports on the east edge and 210 um from
the input ports on the west edge. The output paths lose about twice as much
slack per um as the input paths (run f4), so the stage sits nearer the east
edge, and the fabric paths are the longest of the port paths. The
timing run in the project's run records gives the slack of each budget.

8 Floorplan
===========

8.1 Outline
-----------

The outline follows from the starting utilization of 52%, counted as
standard-cell plus macro area over core area. The macro area is derived below.

=======================  =====  ==================  ==============
Macro                    Count  Size (um)           Area (um2)
=======================  =====  ==================  ==============
``fakeram_256x128``      16     16.72 x 84.00       22,471.7
``fakeram_256x64``       2      16.72 x 42.00       1,404.5
``fakeram7_64x256``      1      33.25 x 46.80       1,556.1
Total                    19                         25,432.3
=======================  =====  ==================  ==============

The plan estimated the standard cells at 7,000 um2, which gave a core of
about 62,400 um2. The frozen RTL of release 1.0 synthesizes to cells that
cover 9,828 um2 once the scan flops have replaced the plain flops, which
happens before the floorplan is sized. The core area is then
(25,432 + 9,828) / 0.52, about 67,810 um2. The die is 1.6 times as wide as
it is high, with a margin of 2.16 um around the core, and the core is rounded
to whole sites and rows. The outline of release 1.0 that results is given
below (Run rel7: Release Run of the Closed Design, section 2.1). The
floorplan check holds the utilization to 52% within 1 point and the aspect
ratio to 1.6 within 0.1.

======================  ======================
Quantity                Value
======================  ======================
Core                    330.858 x 204.930 um
Die                     335.178 x 209.250 um
Utilization             52.00%
Die aspect ratio        1.602
======================  ======================

From release 1.1 the outline is held at release 1.0's by the flow setting
``DIE_SIZE``, because the ports, pins, pin order and macro places are frozen
with it. Sized from the synthesized area, which the revision field of
section 8.6 changes, the die moved by 0.324 um in width and 0.270 um in
height (run m1, 334.854 x 209.520 um). The starting utilization of the
frozen RTL remains 52%.

The spare cells of section 8.5 are placed after global placement and raise
the placed utilization inside the held outline. A group is one row of
6.156 um and covers 1.66 um2, so the 74 groups of run m1 cover 123 um2
against the 9,828 um2 of synthesized cells. The spares therefore add about
1.3% of cell area and 0.18 points of placed utilization.

8.2 Placement of units
----------------------

The placement follows the data flow. The regions are listed below.

=========================  ==================================================
Region                     Contents
=========================  ==================================================
Centre, north edge         three buffer macros, stream input registers
Centre, upper half         command decoder, chunk planner
Centre, mid-height         forward stage, aligner, merge loop, fabric registers
Centre, south edge         output packer, output registers
West wing, toward south    eight even history banks
East wing, toward south    eight odd history banks
Northwest corner           ring node, configuration registers, above the west
                           wing
Edge columns               fabric port buffers, between each wing and the edge
=========================  ==================================================

Each wing holds eight banks in two rows of four columns. The banks stand in
mirrored pairs whose pin edges, a long side of each macro, face a shared
channel of about 10 um. A pair is 16.72 + 10 + 16.72 = 43.4 um wide, so a wing
of two pairs is about 87 um wide and two banks of 84 um make it about 170 um
tall. The channels hold the bank read registers and the first select level.
Each wing's select register sits at the wing's inner edge at mid-height,
facing the forward stage in the centre.

Across the core of 326 um, the two wings with their 1.08 um halos and the two
edge columns of 15 um take about 2 x (15 + 1.1 + 86.9) = 206 um, which leaves
about 120 um for the centre region. The wings stand on the south edge of the
core and take about 170 of its 202 um height, which leaves the strip above
the west wing for the ring node. The command buffer faces the literal buffer
across a pin channel of 10 um, and the offset buffer stands back to back with
the literal buffer. The group is 76.7 um wide and is centred on the north
edge.

8.3 Fabric bus
--------------

The fabric bus crosses both wings on M6 and passes between them at
mid-height, where its 280 registers sit in a fence 45 um east of the centre
(x 203 to 222 um in run f5). Its ports are on M4 in cell columns of at least
15 um between each wing and the die edge. These columns carry tap cells and
the port buffers. The 280 pins of one edge need 13.4 um of edge at the M4 pitch
of 48 nm, and the 170 um beside a wing leaves room to spread them.

8.4 Pins and layers
-------------------

The pins are placed on the sides given in section 3. The north edge holds
404 pins. At its centre stand the 297 pins of the three input streams, three
``tready`` outputs among them, with ``core_clk`` and ``core_rst_n`` among the
literal stream's pins. At its west end, the northwest corner, stand the 105
pins of the ring, its clock and reset, ``ring_node_id`` and ``irq``. The south
edge holds the 147 pins of the output stream. The west edge holds the 280
fabric inputs with ``fab_clk`` and ``fab_rst_n``, and the 22 test pins at its
north end. The east edge holds the 280 fabric outputs. The Cuero-LZD
Integration Notes, section 2, list the 1,135 signal pins by edge. Signals
route on M1 to M7, and M8 and M9 carry power alone.

8.5 Spare cells and setup reserve
---------------------------------

A fix after tape-out that changes only metal and vias can use only cells that
already stand in the base layers. From release 1.1 the layout therefore holds
groups of spare cells over the whole standard-cell area. A group stands
abutted in one row and holds the LVT cells listed below. None of them is a
cell that the late kit update bans.

====================  ===========  =====  ==============================================
Members               Cell         Count  Connections
====================  ===========  =====  ==============================================
``inv0``, ``inv1``    ``INVx2``    2      A tied low, Y open
``buf0``, ``buf1``    ``BUFx2``    2      A tied low, Y open
``nand0``, ``nand1``  ``NAND2x1``  2      A and B tied low, Y open
``nor0``, ``nor1``    ``NOR2x1``   2      A and B tied low, Y open
``and0``              ``AND2x2``   1      A and B tied low, Y open
``or0``               ``OR2x2``    1      A and B tied low, Y open
``xor0``              ``XOR2x1``   1      A and B tied low, Y open
``aoi0``              ``AOI22x1``  1      A1, A2, B1 and B2 tied low, Y open
``oai0``              ``OAI22x1``  1      A1, A2, B1 and B2 tied low, Y open
``flop0``             ``SDFHx1``   1      D tied low, CLK on the region's clock, SE on
                                          ``scan_en``, SI and QN on a scan chain
``tie``               ``TIELOx1``  1      drives every tied input of the group
====================  ===========  =====  ==============================================

Each instance is named ``spare_gNN_`` followed by its member name, where
``NN`` numbers the groups from 00, and the net of the tie cell is
``spare_gNN_tie_lo``. The flop of a group made for the ring node is clocked
by ``ring_clk`` and every other by ``core_clk``, so a register that a fix adds
needs no new clock wiring and crosses no clock domain. The flop is stitched
into a chain of its own clock (section 11). A fix that uses it therefore
changes only its data input and its output load, and the added register is
scanned.

The logic spares and the tie cell are FIRM, and they and the tie net are
also ``dont_touch``, so timing repair, the tree builder and the kit update ECO
neither move, resize nor remove them. The flop ends the group's row and is
left placed but free of ``dont_touch``, because the tree builder connects its
clock pin to the tree and the chain's buffering must be able to drive its scan
input. Repair may therefore size it up, and detailed placement may then move
it off the row's end. Threshold swaps leave every spare alone.

The groups are denser over the five control units, which are the most likely
to change. These are the command decoder, the chunk planner, job control, the
output packer and the ring node. Each distance below is the Manhattan
distance from the centre of a cell to the centre of its nearest group.

=========================================  =====  ====================
Cells                                      Reach  Setting
=========================================  =====  ====================
Registers of the five control units        20 um  ``SPARE_UNIT_REACH``
Every standard cell                        40 um  ``SPARE_REACH``
=========================================  =====  ====================

The spares are placed within the global placement stage. Its steps are a
quick initial placement, the fanout trees, timing-driven global placement,
the spare cells and revision ties, scan stitching and the constraint check.
Groups are placed first on a grid of bins at the reach pitch over each control
unit's registers, then on the same grid over all cells, and then one at a
time at the farthest uncovered point until every cell is within reach. The
signal ports count as cells in the last two steps, because the port buffers
and the repeaters that repair adds later stand at the die edge. The
flow writes the groups to ``spare_groups.tsv`` in its build folder, with each
group's centre, clock and unit.

In run m1 these rules gave the groups below, 1,036 spares in all.

=====================  ======
Region                 Groups
=====================  ======
Command decoder        13
Chunk planner          4
Job control            1
Output packer          13
Ring node              2
Rest of the area       41
Total                  74
=====================  ======

A metal-only fix can neither buffer, resize nor swap threshold, so the path
that it changes must already have the slack that the spare gate and its wires
cost. That cost is derived with OpenSTA from the kit's SS LVT Liberty by the
script ``spare_fix_cost.tcl``. In its test path a ``DFFHQNx1`` launches
through an ``INVx2`` into a ``DFFHQNx1``, and the inverter's output carries
1 fF. The fix taps the inverter's output with a spare ``NAND2x1`` at distance
``d`` and routes the gate's output back over ``d`` to the capture flop. Each
wire is a lumped load of the kit's signal wire estimate with the kit update's
10% on M1 to M3, 0.1907 fF/um. Each also adds its own delay, half its
resistance of 0.0323 kohm/um times its capacitance. Cell delays carry the
late derate of 1.05 that the constraints apply at setup. The slack lost
against the path as placed is listed below.

========  =========  ==========
Distance  Wire load  Slack lost
========  =========  ==========
10 um     1.91 fF    37.6 ps
15 um     2.86 fF    47.0 ps
20 um     3.81 fF    56.5 ps
23 um     4.39 fF    62.3 ps
25 um     4.77 fF    66.2 ps
30 um     5.72 fF    76.5 ps
40 um     7.63 fF    99.3 ps
========  =========  ==========

Every register of a control unit has a group centre within 20 um. A group
is at most 6.2 um wide, so its farthest member stands at most 23 um away,
where a one-gate fix costs 62.3 ps. The flow therefore holds a setup reserve
of 65 ps on the registers of the five control units. Its constraints add the
reserve to the clock's setup uncertainty of 35 ps at the clock pin of each of
those registers, which then carries 100 ps. A pin's uncertainty replaces its
clock's in OpenSTA for setup and for hold, so the clock's own setup figure is
counted in, and the clock's hold uncertainty of 8 ps is set on the same pins.
Timing repair in the closed flow and in the kit update ECO works toward the
reserve where the paths allow, and the run records list each control-unit
endpoint that ends below it, with its slack. Sign-off's constraints carry no
reserve.

The reserve covers one spare gate at the planned distance on a path into a
control-unit register, and nothing more. A fix with a detour, a fix of two
or more gates, one that uses a slower spare such as ``AOI22x1`` or
``XOR2x1``, and a change whose delay reaches endpoints further on must fit in
the slack that their paths have. A fix elsewhere may find its nearest group
40 um away, where a one-gate fix costs about 99 ps, and no reserve is held
for it either. The sign-off of the metal-only ECO (section 13.3) judges the
timing of every such fix.

8.6 Metal revision field
------------------------

A four-bit revision field numbers the metal-only revisions built on the base
layers of release 1.1. Software reads it in METAL_REVISION (Cuero-LZD
Interface Specification, section 9). The field reads 0 in release 1.1, as the
unmapped address did in release 1.0, so it does not tell the two releases
apart. They have the same function and registers, and software has no need
to. The wrapper ``cuero_metal_revision`` in the ring node holds one
pair of tie cells for each bit ``N`` from 0 to 3, a ``TIEHIx1`` named
``u_bit<N>_high`` and a ``TIELOx1`` named ``u_bit<N>_low``. Only one cell of a
pair drives the bit, and the other's output is open. In release 1.1 every bit
is driven by its ``TIELOx1``, so the field reads 0.

Synthesis removes a cell whose output drives nothing, so both cells of each
pair carry ``keep``. After synthesis they are named
``u_ring_node.u_metal_revision.u_bit<N>_high`` (pin H) and
``u_ring_node.u_metal_revision.u_bit<N>_low`` (pin L). The layout places the
eight cells abutted in one row at the centre of the loads of the connected
outputs, which lie in the ring node's read multiplexer, in the same step as
the spare cells. They are ``dont_touch`` and FIRM. A metal-only ECO changes a
bit by moving its net from one cell of the pair to the other, and each
released metal-only ECO sets the next revision.

9 Power grid and IR drop
========================

The grid is built from the layers below. Each layer carries one VDD and one
VSS strap within each pitch.

=====  ==========  ========  ================================================
Layer  Width       Pitch     Use
=====  ==========  ========  ================================================
M1     0.018 um    0.54 um   kit rails along the rows
M2     0.018 um    0.54 um   kit rails along the rows
M5     0.12 um     5.4 um    vertical straps, reaching the macros' M4 pins
M6     0.288 um    5.4 um    horizontal straps
M8     0.288 um    10.8 um   horizontal straps in the gaps between M6 pairs
M9     1.6 um      10.8 um   vertical straps, the block's supply pins
=====  ==========  ========  ================================================

M7 carries no strap. Over the wings M2 and M4 lie under the macros'
obstruction, so M6 is the only horizontal signal layer there, and the M8
straps are kept narrow to leave its tracks free. The SoC feeds the slice from
flip-chip bumps, assumed to be one bump of each rail every 50 um in both
directions with a pad of 16 um. The IR analysis takes its sources from this
bump map, and the Cuero-LZD Integration Notes, section 5, state it. Over the
die of about 335 x 209 um the map places 28 bumps of each rail, in seven
columns and four rows, whose pads reach the slice's M9 straps.

The power assumed for the macros is listed below.

=====================  =====  ===========  ==========
Macro                  Count  Each         Total
=====================  =====  ===========  ==========
History bank           16     3.0 mW       48.0 mW
Buffer macro           3      1.5 mW       4.5 mW
Macros                 19                  52.5 mW
=====================  =====  ===========  ==========

The standard-cell power comes from the power run on the workload's activity,
which the run records give. The limit is a static drop of 2.5% of the supply
on each rail. This is the slice's share of the SoC's drop, measured from its
bumps. Sign-off takes the workload's power and the drop at the SS corner,
where the supply is 0.63 V and the limit is therefore 15.75 mV. The wings carry
the densest load. One wing draws 24 mW, 38 mA at 0.63 V, over about
87 x 170 um, which holds about 6 bump sites of each rail. A bump near a wing
therefore supplies about 6.3 mA, and the grid must keep the effective
resistance from a bump to the macro pins that it feeds below
15.75 mV / 6.3 mA, about 2.5 ohm. In run f4 the drop at SS was 10.9 mV (1.73%)
on VDD and 11.0 mV (1.74%) on VSS (Run f4: Third Full Pass, section 3). These
figures are estimates, because the SRAM power is the assumption above.

10 Clock tree
=============

``core_clk`` enters at the centre of the north edge. In run f5 its tree feeds
10,038 flops and the 19 macros. These are the 9,914 flops of run f4
(Cuero-LZD Integration Notes, section 3.1) and 124 that the narrowed merge
loop adds. All of them are on the core chains, which held 9,908 flops in
run f4 (Cuero-LZD Integration Notes, section 8) and hold 10,032 in run f5
(section 11). Synthesis in run f5 gave 10,681 flops in all, on the three
clocks.

Thirty-three clock gates cover each bank's read registers, the wing selects,
the stage fields of the history pipeline, the forward and align stages, the
window selects taken a cycle ahead, the window, the recent-line buffer, the
write queue head, the two literal prefetch slots and their staging word, the
packer's merge register, the output FIFO, the counters and the status holding
register. Each bank's 128 read registers sit in the channel beside the bank and have their
own clock gate. The port budgets count from the mean clock arrival over all
the flops of the clock (section 7.2). The tree is balanced so that every port
register, the stream input registers at the north edge and the output
registers at the south edge among them, sits within 5% of the period of that
mean.

``fab_clk`` enters on the west edge and feeds only the 280 fabric registers in
the centre. ``ring_clk`` enters at the northwest corner and stays within the
ring node's region.

The flow's default list of cells not to use is replaced by the project's own,
with a reason for each entry. It does not ban the cells that the kit update
bans, which the ECO removes (section 12). SLVT cells stay at or below 32% of
instances, and LVT cells are unrestricted. The share is counted over the
logic cells, without fillers, tap cells and macros, which carry no Vt
choice.

11 Scan
=======

Scan covers every flop except the reset and data synchronizers. Scan flops
replace the plain flops before the floorplan is sized, so the starting
utilization counts them. The chains are stitched in placement order after
global placement. No chain crosses a clock domain, and the chains of one domain
are balanced. The chains are listed below.

==========  ============  ========================================
Chains      Clock         Contents
==========  ============  ========================================
0 to 7      ``core_clk``  all core flops, in eight balanced chains
8           ``fab_clk``   the 280 fabric registers
9           ``ring_clk``  ring node and configuration registers
==========  ============  ========================================

In run f5 the chains hold 10,667 flops, 1,254 in each core chain, 280 in
chain 8 and 355 in chain 9 (Run f5: First Closure Pass, section 3). The
longest chain sets the load time, so one load with the shift clocks at
100 MHz takes 1,254 cycles, about 12.5 us. The scan ports stand in the RTL
from the start, with ``scan_out`` tied low until the chains are stitched.

From release 1.1 the chains also hold the spare flops of section 8.5, one in
each group. They are placed before the chains are stitched, and each joins a
chain of its own clock, chain 9 for the groups of the ring node and chains 0
to 7 for the others.

12 Kit update ECO
=================

The late kit update bans three groups of cells. These are the smallest-drive
XOR and XNOR cells (``XOR2xp5``, ``XNOR2xp5``), every AOI and OAI compound gate
of five or more inputs (the 221, 222, 311, 32, 321, 322, 33, 331, 332 and 333
types, and ``A2O1A1O1Ixp25``) and every latch (``DHL*``, ``DLL*``). Clock gates
stay. The update also raises wire capacitance by 10% on M1 to M3 and by 6% on
M4 to M7. The project's kit set-up script builds the updated platform at build
time, with the banned cells removed from its views and the extraction and wire
RC scaled.

The ECO is a script on the closed database. It replaces every banned instance
with allowed cells of the same function, extracts again at the new
capacitance, repairs timing and electrical limits, and routes incrementally.
It moves no macro and no pin. The ECO has its own sign-off configuration,
``cuero_lzd_eco``, with the same limits at the new capacitance and a frozen
table that holds the pins, their order and the outline to the closed database.
The frozen design's RTL and scripts stay as they are, so the closed database
can be rebuilt before the ECO is applied.

From release 1.1 the ECO's repair reads the flow's constraints with the setup
reserve of section 8.5, so it holds the reserve on the control units'
registers where the paths allow, as the closed flow does. It touches no spare
cell and no revision tie. None of them is a banned cell, so none is swapped,
and ``dont_touch`` and FIRM keep the repair from moving, resizing or removing
them. The ECO's final database is the production database on which every
metal-only ECO starts (section 13).

13 Metal-only ECO
=================

13.1 Production base
--------------------

A metal-only ECO changes the function after tape-out by reconnecting spare
cells and revision ties in metal and vias alone, so the base masks of the
released slice are used again. It starts from the production database, the
final database of the kit update ECO, and its GDS. Both are archived with the
release, because a rebuild under another tool version or thread count can
place a few cells elsewhere and is then not the taped-out base. At the
release a committed generator writes a digest of that database and GDS, and
the digest is committed with it.

The digest has two parts. The first is the SHA-256 of a list of every
instance, fillers, tap cells, end caps and macros included, sorted by name,
with one line per instance that gives its name, master, origin in database
units and orientation. The count of each class of instance is given beside
it. The second is a hash of each base layer of the GDS. The base layers are
every drawn layer below M1, V0 included, and they are listed below. Only
datatype 0 is read, since the pin, label, net and blockage datatypes of these
layers go to no mask. M1 is left out because every V1 via that the router
places carries an M1 enclosure, so a metal-only change alters M1 too.

==============================  ====================================================
Layers                          Name and GDS layer/datatype
==============================  ====================================================
Well and fins                   ``well`` 1/0, ``fin`` 2/0
Gates and gate cuts             ``Gate`` 7/0, ``Dummy`` 8/0, ``GCut`` 10/0
Active and implants             ``Active`` 11/0, ``Nselect`` 12/0, ``Pselect`` 13/0
Trench contact                  ``SDT`` 88/0
Threshold layers                ``SLVT`` 97/0, ``LVT`` 98/0, ``SRAMVT`` 110/0
Local interconnect and contact  ``LIG`` 16/0, ``LISD`` 17/0, ``V0`` 18/0
==============================  ====================================================

Each base layer is flattened over the cell hierarchy and its shapes are
merged, so that neither the hierarchy nor the split of shapes among cells
changes the hash. Every merged polygon is written as one line of vertices in
database units. A rectangle is given by its four corners, and any other
polygon counter-clockwise from its leftmost, lowest vertex, without collinear
vertices and with its holes in sorted order. The lines are sorted, and the
layer's hash is the SHA-256 of the sorted lines, each ended by a newline. The
digest gives each layer's polygon count and hash. A layer absent from the GDS
hashes as empty.

The metal-only flow compares its start database and GDS with the digest and
stops on any difference. Its final database is held to the production
database by the frozen table of its sign-off (section 13.3). A metal-only ECO
changes no instance and no base layer, so its final database and GDS still
match the digest. A released metal-only ECO's final database and GDS are
archived in the same way and become the start of the next one.

13.2 Change and flow
--------------------

A change is written in two parts, both kept in ``eco/``. The first is a patch
of the RTL and the testbench, which make applies to a copy of them. The copy is
synthesized, and the frozen design's RTL and scripts stay as they are. The
second is a gate-level change list, which maps the new logic onto the nearest
free spare of each function, onto spare flops for added registers, and onto
the revision ties.

The flow checks its start against the digest, reconnects the spares and tie
cells of the change list, and routes the touched nets incrementally. It then
writes its final database and GDS. It adds, removes, moves and resizes no cell,
fillers included, so only metal and vias change.

13.3 Sign-off
-------------

The metal-only ECO has its own sign-off configuration, ``cuero_lzd_metal``.
Its limits are the kit update's, locked like those of the other two
configurations, and each corner takes the kit update's extraction rules. It
names its own design file with the patched RTL and testbench, so that the
function checks judge the changed design. Its ``files.synth`` is the
resynthesized patched RTL. Its frozen table takes the production database as
its start and keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
``outline``.

13.4 Qualification
------------------

The flow is qualified on the two test changes below, which are kept in
``tests/cases/``. Neither of them is released. Each runs through the same
flow and sign-off, with an output folder of its own.

================  ====================================================================
Change            Content
================  ====================================================================
Revision          METAL_REVISION from 0 to 1, bit 0 moved from its ``TIELOx1`` to its
                  ``TIEHIx1``
Spare logic       spare logic gates and a spare flop on a path at its unit's worst
                  slack, which also tests the setup reserve of section 8.5
================  ====================================================================

The revision change is part of the full sign-off run of section 14.3.

14 Verification and sign-off
============================

14.1 Reference model
--------------------

This specification and a Python reference model come before the RTL. The model
holds an encoder that writes the three streams and a decoder that gives the
expected output. It generates the test inputs, and it computes the sustained
rate of the chunk rules on the workload mix before the RTL exists.

14.2 Testbench
--------------

The self-checking top-level testbench is written from this specification by
another author than the RTL's. It drives the streams from the model's cases,
compares every output byte, and reads the registers over the ring after every
job. Its runs are listed below with the cases that each runs in order.

=============================  =============================================================================
Run                            Covers
=============================  =============================================================================
``+test=workload``             sustained workload at ``out_tready`` high, rate figure, activity for power
``+test=latency``              lone far matches ending inside a line and on a line boundary, latency
                               figure, then the timed cases peak and joins, and long literal runs that
                               start at bytes 1, 9 and 43 of the literal stream and a delta run at
                               offset 13, each within the cycle count of section 6.7
``+test=near``                 replication at every offset below ``LANES``, offsets 63, 64, 65 and 80,
                               once at full rate and once with serial streams, gaps and back-pressure
``+test=delta``                delta literals, a new far offset with a literal run, escapes, maximum
                               lengths, then delta_start with delta sources before the job start
``+test=history``              history (64 KB wrap, far matches up to 65,535 bytes back), delta_start,
                               bankhold twice (two banks held busy, then read from far), and delta under
                               input gaps and back-pressure
``+test=backpressure``         drain (a full command buffer drained at full rate), four blocks taken on a
                               stream whose partners are held back, partial and empty beats, serial
                               streams, random ``out_tready`` and input gaps, and lastheld, whose last
                               block has no commands and is sent while both output beats wait under
                               ``out_tready`` low, so ``out_tlast`` must come on the waiting beat with
                               the final byte and no beat may follow, then the same job 16 times with
                               ``out_tready`` raised 0 to 15 cycles after that block's command beat
``+test=errors``               every error code and position, counts that disagree with ``tlast``, surplus
                               literals and a surplus offset at a block end with the next block's
                               commands already in, beats after an error not taken, START in ERROR, then
                               jobs after the flush, then surpluses of 4,000 literals and 1,500 offsets,
                               larger than their buffers, and small ones, then a keep error on the
                               offset stream and on the command stream of a block sent one stream after
                               another, whose commands all wait for literals that never come, then a
                               keep error in a job's second block on the offset or the command stream,
                               whole streams sent one after another in two orders, which ends ERROR
                               at block 2 with block 1's 16 bytes out
``+test=abort``                ABORT in mid-block and while the ``out_tlast`` beat waits, empty job, last
                               block without commands, ABORT in DONE and IDLE, START with ABORT, restart,
                               ABORT while the streams stop in mid-block and in mid-command, ABORT just
                               after DONE
``+test=ring``                 every register bit, unmapped addresses, other nodes, START while busy,
                               writes during a job that apply at the next START, FREEZE, ABORT dropped
                               while START is in transfer
``+test=reset_core``           core reset in mid-traffic and in DONE, START during the reset dropped,
                               START in the first ring cycle after it, ending with ``test_mode`` at 1
``+test=reset_ring_fabric``    ring and fabric resets in mid-traffic and while idle, frames during a ring
                               reset lost, a frame held in the output register at the assertion passed
                               whole, a job that ends during a ring reset read as DONE after it, fabric
                               stage data, ending with ``test_mode`` at 1
``+test=consecutive``          jobs whose successor's first blocks are taken while the job still waits
                               under back-pressure, then started and checked, with random ``out_tready``
                               and input gaps, and successors whose beat with an illegal ``tkeep`` on
                               each input stream is taken before their START, so that the job ends DONE
                               and its successor with the keep error. The bad beat lies in the
                               successor's second block, or in its first block, where the error comes at
                               position 0 with no byte out
=============================  =============================================================================

After every job the bench checks OUT_BYTES and OUTPUT_STALLS exactly,
BUSY_CYCLES against the cycles from the first accepted beat and from the START
frame to the ``out_tlast`` handshake, and BANK_STALLS against BUSY_CYCLES. On a
job that ends DONE it also checks COMMANDS and BLOCKS exactly. A successor in
the consecutive run that stops on a keep error in its first block must read
BLOCKS 0, because none of its blocks has passed the end checks. The workload
run prints ``FIGURE bytes_per_cycle`` and fails below 8.0, and the latency run
prints ``FIGURE match_latency_cycles`` and fails above 14. In every run, once
the first ring reset has acted, the bench fails on any change of
``ring_out_valid`` or ``ring_out_data`` away from a rising edge of
``ring_clk``.

The ring run compares METAL_REVISION with the revision that the design file
passes to the bench, so that the design file of a metal-only change
(section 13.3) can expect another value.

14.3 Sign-off
-------------

Sign-off runs the ``signoff`` command on three configurations with locked
limits, ``cuero_lzd`` for the closed slice, ``cuero_lzd_eco`` after the kit
update ECO and ``cuero_lzd_metal`` after the metal-only revision change of
section 13.4. It covers function, equivalence, clock-domain crossings, timing
in both modes at the SS, TT and FF corners, port budgets, electrical limits,
layout, the power grid, static IR drop, DRC and LVS. The project's own short
scripts add a scan shift simulation through every chain and a four-state
simulation in which no control output is unknown after reset. They also measure
the targets that the command does not. These are the starting utilization, the
aspect ratio, the SLVT share, the pin sides, the macro orientation, the scan
chains and the count of banned cells after the ECO. On the closed and the
production databases a further script counts the spare cells by type and group,
checks their tied inputs and open outputs, finds the largest distance from a
standard cell to its nearest group and counts the revision tie pairs. The
project's run records give each measured figure.
