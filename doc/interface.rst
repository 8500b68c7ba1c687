===================================
Cuero-LZD Interface Specification
===================================

1 Interfaces
============

The slice takes three AXI4-Stream inputs from the entropy stage and drives one
AXI4-Stream output to the DMA write engine. It is configured and observed over
the chip's register ring, and it raises one interrupt. The I/O fabric's bus
passes through the slice in one register stage. All behaviour seen at these
ports and in the registers is specified here. The design behind it is given in
the Cuero-LZD Specification.

2 Ports
=======

The ports are listed below. Edge names the side of the outline on which the
pin is placed. Every stream, output and fabric port is registered at the
boundary.

==================  ===  =====  ============  ==================  ==================================================
Name                Dir  Width  Clock         Edge                Description
==================  ===  =====  ============  ==================  ==================================================
``core_clk``        in   1                    north, centre       core clock, 850 MHz
``core_rst_n``      in   1      async         north, centre       core reset, active low
``lit_tdata``       in   128    ``core_clk``  north               literal bytes, byte 0 in bits 7:0
``lit_tkeep``       in   16     ``core_clk``  north               valid bytes of the beat
``lit_tlast``       in   1      ``core_clk``  north               last literal beat of a block
``lit_tvalid``      in   1      ``core_clk``  north               literal beat valid
``lit_tready``      out  1      ``core_clk``  north               literal beat taken
``cmd_tdata``       in   64     ``core_clk``  north               command bytes, byte 0 in bits 7:0
``cmd_tkeep``       in   8      ``core_clk``  north               valid bytes of the beat
``cmd_tlast``       in   1      ``core_clk``  north               last command beat of a block
``cmd_tvalid``      in   1      ``core_clk``  north               command beat valid
``cmd_tready``      out  1      ``core_clk``  north               command beat taken
``ofs_tdata``       in   64     ``core_clk``  north               four 16-bit offsets, little endian, first in
                                                                  bits 15:0
``ofs_tkeep``       in   8      ``core_clk``  north               valid bytes of the beat, in pairs
``ofs_tlast``       in   1      ``core_clk``  north               last offset beat of a block
``ofs_tvalid``      in   1      ``core_clk``  north               offset beat valid
``ofs_tready``      out  1      ``core_clk``  north               offset beat taken
``out_tdata``       out  128    ``core_clk``  south               output bytes, lane ``i`` at position ``i`` mod 16
``out_tkeep``       out  16     ``core_clk``  south               lanes that carry output bytes
``out_tlast``       out  1      ``core_clk``  south               last beat of the job
``out_tvalid``      out  1      ``core_clk``  south               output beat valid
``out_tready``      in   1      ``core_clk``  south               output beat taken by the DMA
``fab_clk``         in   1                    west                fabric clock, 1.0 GHz
``fab_rst_n``       in   1      async         west                fabric reset, active low
``fab_in_data``     in   256    ``fab_clk``   west                fabric data in
``fab_in_ctrl``     in   24     ``fab_clk``   west                fabric control in
``fab_out_data``    out  256    ``fab_clk``   east                fabric data, one cycle later
``fab_out_ctrl``    out  24     ``fab_clk``   east                fabric control, one cycle later
``ring_clk``        in   1                    northwest corner    ring clock, 100 MHz
``ring_rst_n``      in   1      async         northwest corner    ring reset, active low
``ring_in_valid``   in   1      ``ring_clk``  northwest corner    ring frame valid
``ring_in_data``    in   48     ``ring_clk``  northwest corner    ring frame in
``ring_out_valid``  out  1      ``ring_clk``  northwest corner    ring frame valid
``ring_out_data``   out  48     ``ring_clk``  northwest corner    ring frame out
``ring_node_id``    in   4      ``ring_clk``  northwest corner    node number of this slice, a strap
``irq``             out  1      ``core_clk``  northwest corner    interrupt, active high level
``scan_en``         in   1      static        west, north end     scan enable and clock gate test enable
``test_mode``       in   1      static        west, north end     selects the reset ports in place of the
                                                                  synchronizers
``scan_in``         in   10     shift clocks  west, north end     scan chain inputs
``scan_out``        out  10     shift clocks  west, north end     scan chain outputs
==================  ===  =====  ============  ==================  ==================================================

In functional operation ``scan_en`` and ``test_mode`` are held at 0. In scan
shift both are held at 1. ``scan_en`` changes only between shift and capture,
and the test controller holds it stable for a whole shift period around each
capture edge. It carries no port budget. Like the reset ports, it is bounded
to 1,176 ps from the pin without clock latency and without a hold check.
``test_mode`` is static. ``ring_node_id`` is a strap that must be stable from
power-up, and it is timed as a ``ring_clk`` input with an external delay of
470 ps in both modes. Scan chains 0 to 7 are clocked by ``core_clk``, chain 8
by ``fab_clk`` and chain 9 by ``ring_clk``.

3 Clocks and resets
===================

3.1 Reset timing
----------------

The three clocks are asynchronous to each other. Each reset port is active low
and asserted asynchronously. The end of reset is the second rising edge of the
domain's clock after the reset port rises. From the assertion of the reset
port to the end of reset, no transfer completes on any port of that domain,
except that a frame held in the ring output register at the assertion still
leaves (section 3.2). Every ``*_tready`` and ``out_tvalid`` of the domain is
low from the assertion to the end of reset. Each port can complete a transfer
in the first cycle after the end of reset, subject to its own rules in the
sections below.

``ring_out_valid`` and ``ring_out_data`` change only at rising edges of
``ring_clk``. ``ring_out_valid`` falls at the first edge at which the ring node
sees the ring reset. That edge is the first after assertion, or the second when
the assertion comes less than 1.2 ns before the first, because the reset path
is bounded to 1,176 ps.

While ``test_mode`` is 1, each domain's logic takes its reset port in place of
the synchronizer. The reset then acts as the port falls and ends as it rises,
so a port can transfer at the first edge after the release. The logic takes
the reset at a rising edge of its clock, so a pulse must span one.

3.2 Outcome of each reset
-------------------------

A reset of one domain alone has the outcome listed below. The other domains
keep running.

================  =================================================================
Reset             Outcome
================  =================================================================
``core_rst_n``    Ends any job at once, without ``out_tlast``. Empties every buffer,
                  block FIFO and pipeline stage. Clears the counters, the error code,
                  the error position and the core side's REJECTED. The job state
                  becomes IDLE and ``irq`` falls. Every ``tready`` and
                  ``out_tvalid`` stays low until the end of reset, and
                  ``out_tkeep`` and ``out_tlast`` are zero (section 4.3). A CONTROL
                  command in transfer while the reset is asserted, or launched up
                  to one ``core_clk`` cycle after the end of reset, is dropped. It
                  is acknowledged without effect, COMMAND_PENDING clears, and
                  STATUS then reads IDLE, which shows that a dropped START did not
                  run. CONFIG and OUT_LIMIT keep their values.
``ring_rst_n``    Returns CONFIG and OUT_LIMIT to their reset values and clears the
                  ring side's copies of the status and counters and its REJECTED
                  flag (section 8.2). The copies are refreshed within 8
                  ``ring_clk`` cycles after the end of reset. Until then they read
                  their reset values or a copy that the core made before the end
                  of reset. A frame held in the ring output register at the
                  assertion is still on ``ring_out`` at the first ``ring_clk``
                  edge after it, so the next node takes it whole.
                  ``ring_out_valid`` falls at that edge or the next (section 3.1)
                  and stays low until the end of reset. ``ring_out_data`` is not
                  reset. Frames that arrive during the reset are lost. A running
                  job continues on the configuration that it captured at START.
``fab_rst_n``     ``fab_out_data`` and ``fab_out_ctrl`` read zero from the first
                  ``fab_clk`` edge after assertion. The first data passes at the
                  first edge after the end of reset.
================  =================================================================

A ring master must send no frame to a node whose ring reset is asserted or has
not yet ended. A beat that the entropy stage still presents after a core reset
belongs to the old job, and it is not taken until software writes START
(section 6.4).

4 Streams
=========

4.1 Transfers
-------------

The four streams follow AXI4-Stream. A beat transfers at a rising edge of
``core_clk`` at which ``tvalid`` and ``tready`` are both high. Byte 0 of a beat
is ``tdata[7:0]``. An input stream's ``tready`` is low in each of the following
cases:

- no job is running, or the job has stopped (section 6.3),
- the stream's block FIFO holds four completed blocks,
- the stream's buffer has no room for a full beat,
- the stream has had a keep error and holds no completed block that the
  decoder has not ended (section 4.2),
- the core reset is asserted or has not yet ended.

``tready`` is registered and does not depend on ``tvalid``. It reserves room
for three beats and three blocks that may be in flight, so it can also fall
for single cycles before the buffer or block FIFO is full. The command and
offset streams' ``tready`` also falls for a cycle while the buffer's read side
waits for its macro. While the decoder ends no block, a stream still takes
four complete blocks that fit its buffer, and no beat of a fifth.

The buffers hold 2,048 literal bytes, 2,048 command bytes and 1,024 offsets.
The three streams may arrive in any interleaving. A block whose streams each
fit their buffer may also arrive one stream after another. A block with a
stream larger than its buffer must be interleaved, because the slice needs the
block's commands to drain its literals and offsets. A block carries at most
16,777,215 bytes or offsets on each stream, and a larger block is forbidden.

4.2 Keep rules
--------------

Every input beat of a block carries a contiguous keep mask from lane 0, so
``tkeep`` is ``2^n - 1`` for ``n`` valid bytes. Every beat of a block on one
stream is full, except the beat with ``tlast``, which may be partial or empty
(``tkeep`` zero). On the offset stream ``n`` is even, so each beat carries whole
16-bit offsets. A stream with nothing for a block sends one beat with ``tkeep``
zero and ``tlast`` set. Any other ``tkeep`` is a keep error (section 7). The
data of lanes whose keep bit is low is ignored.

The beat with the illegal ``tkeep`` is taken at the port, but it is neither
stored nor counted, and neither is any later beat of that stream until the
slice is emptied by the ABORT that returns it to IDLE or by a core reset.
``tready`` is low at the second edge after the illegal beat, so a beat offered
at the next edge is also taken and discarded.

If the stream has completed a block that the decoder has not yet ended, the
illegal beat lies in a later block. The slice can tell whether that block
belongs to the running job only when the decoder reaches it, because the
decoder reads each block's LAST bit at the block's header. While such a
completed block is left, the stream's ``tready`` follows the other rules of
section 4.1 again, and is low for one edge after each further illegal beat.
The beats that it takes are dropped, so that an entropy stage that holds the
other streams behind this one can go on. Once the decoder has ended the
stream's completed blocks, ``tready`` stays low until the emptying.

An accepted START keeps the keep error, so a bad beat of the next job that was
taken before its START is reported in that job (section 6.4).

4.3 Output stream
-----------------

Byte lane ``i`` of an output beat carries the byte at output position ``p``
with ``p`` modulo 16 equal to ``i``. A beat carries a contiguous run of lanes
within one 16-byte line. It may start at any lane, so one line can leave in
more than one beat. ``out_tkeep`` marks the lanes that carry bytes, and lanes
with a low keep bit carry no defined value. Every output byte is sent exactly
once and in position order.

``out_tlast`` marks the last beat of a job. It is set on the beat that holds
the job's final byte. When that beat was already presented with ``out_tvalid``
high before the job's end reached the output packer, ``out_tlast`` follows on a
further beat with ``out_tkeep`` all zero. This also happens for an empty job
and after an error found once every byte has left.

Once ``out_tvalid`` is high, it stays high with ``out_tdata``, ``out_tkeep``
and ``out_tlast`` unchanged until the handshake. ABORT does not withdraw a
beat. Only a core reset lowers ``out_tvalid`` before the handshake. A core
reset sets ``out_tkeep`` and ``out_tlast`` to zero from the second
``core_clk`` edge after assertion, and they stay zero until the first output
beat after the end of reset. At other times, while ``out_tvalid`` is low,
``out_tdata``, ``out_tkeep`` and ``out_tlast`` carry no defined value.

5 Block and command format
==========================

5.1 Header
----------

The command stream of every block starts with one header byte, laid out as
below.

====  ===========  ==========================================
Bit   Name         Meaning
====  ===========  ==========================================
0     DELTA        the block's literal runs are delta literals
1     LAST         the block is the job's last block
7:2   reserved     must be zero, else a header error
====  ===========  ==========================================

5.2 Commands
------------

The header is followed by the block's commands. Each command starts with a
command byte, whose fields are given below.

====  ==============  ================================================================
Bits  Field           Meaning
====  ==============  ================================================================
7     Offset select   0 reuses the last offset, 1 pops a new offset from the offset
                      stream, which becomes the last offset
6:4   Literal run     0 to 6 bytes, 7 is 7 plus an extension value
3:0   Match           0 is no match, 1 to 14 is the code plus 2 bytes, 15 is 17 plus an
                      extension value
====  ==============  ================================================================

An extension value follows the command byte as an unsigned LEB128 varint. Each
byte carries 7 value bits, least significant group first, and bit 7 is set when
another byte follows. A varint has at most three bytes. The literal run's
extension comes before the match's. A literal run or match of more than 65,535
bytes is a length error, so a command takes one to seven bytes. A command with
offset select 1, no literal run and no match is legal and only loads a new
offset.

5.3 Offsets and sources
-----------------------

Offsets are 16-bit little-endian values from 1 to 65,535. The last offset is 1
at the start of a job and is kept across blocks. A command's literal run uses
the last offset as it stood before the command, and its match uses the new
one.

A literal run copies the next literal bytes to the output. In a delta block,
the output byte at position ``p`` is the literal plus the output byte at
``p - offset``, modulo 256. A delta source before the start of the job reads
zero. A match copies the output byte at ``p - offset`` to position ``p`` for
each of its bytes in order, so an offset shorter than the match repeats the
pattern. A match whose offset is larger than the output position at its first
byte is an offset range error.

5.4 Block end
-------------

A block ends when the decoder has consumed exactly the block's command bytes.
The block's commands must then have used exactly the block's literal bytes and
popped exactly its offsets. A command whose literal run would exceed the
block's literal count, or whose pop would exceed its offset count, fails as
soon as the count is known. A command cut off by the end of the block's command
bytes, and a block with no command byte, are truncation errors.

A stream's count for a block is known once the stream's ``tlast`` beat for the
block has been taken. Blocks arrive in order, so until then every literal byte
or offset that the stream has delivered belongs to the block. At the block end
a literal byte or offset held beyond those that the commands used is therefore
a count error at once, without waiting for ``tlast``. A surplus larger than the
buffer, whose ``tlast`` could never be taken, ends the job in the same way. The
offset check comes first. The literal check decides only when the offset count
is known and equal, and nothing is decided while the offset count is unknown
and no surplus offset is held.

6 Job control
=============

6.1 States
----------

The job state is shown in STATUS. The four states are listed below.

=====  ========  ===================================================================
Code   State     Meaning
=====  ========  ===================================================================
0      IDLE      no job, after reset or ABORT
1      BUSY      a job runs, or has stopped and waits for its ``out_tlast`` handshake
2      DONE      the job ended without error
3      ERROR     the job stopped on an error
=====  ========  ===================================================================

6.2 START and ABORT
-------------------

Software controls the job by writing CONTROL over the ring. The outcome of each
request in each state is listed below.

=========  ===================  =========================================================
Request    State                Outcome
=========  ===================  =========================================================
START      IDLE or DONE         accepted, state BUSY
START      BUSY or ERROR        rejected, REJECTED set, the job unaffected
ABORT      BUSY                 the job stops, then the slice is emptied and state IDLE
ABORT      DONE or ERROR        the slice is emptied at once, state IDLE
ABORT      IDLE                 no effect
=========  ===================  =========================================================

An accepted START captures OUT_LIMIT, IRQ_DONE_EN and IRQ_ERROR_EN for the job.
It clears the counters, the error code, the error position and REJECTED. It
sets the output position to 0, the last offset to 1 and the history window to
zero. It keeps the buffers, the block FIFOs and the keep errors, which may
already hold the job's first beats (section 6.4).

ABORT in BUSY issues no further command, also while the decoder waits for
stream input in the middle of a block or of a command. Chunks already issued
complete, the output is ended with ``out_tlast``, on an empty beat if no byte
is left, and after that handshake the buffers, block FIFOs, keep errors,
decoder and pipeline are emptied and the state becomes IDLE. An ABORT that
reaches the core in the cycle of the ``out_tlast`` handshake is still an ABORT
in BUSY. One that reaches it after the handshake finds DONE or ERROR and
empties the slice at once. ABORT in IDLE leaves nothing pending. ABORT
records no error code. When it meets a job that has already found an error
but not yet completed its ``out_tlast`` handshake, the state still becomes
IDLE, and that error's code and position stay visible until the next START. A
CONTROL write with neither bit set has no effect and starts no transfer.

6.3 Job end
-----------

After the block marked LAST has ended without error, the output is ended with
``out_tlast`` on the beat that holds the final byte, or on an empty beat
(section 4.3). The state becomes DONE after the ``out_tlast`` handshake.

On an error the decoder stops at the failing command, which produces no byte.
Earlier commands complete, and the output is ended with ``out_tlast`` as above.
The error code and position are recorded (section 7), and the state becomes
ERROR after the ``out_tlast`` handshake. DONE, the error status and the
emptying after ABORT all take effect only after the ``out_tlast`` handshake.

The job has stopped once every command before the failing one, or every
command of the job, has issued its last chunk, or once ABORT has been
received. The streams still take beats until then, because an earlier command
may wait for its literals. After that every ``tready`` stays low until the
next START.

6.4 Input before START
----------------------

The stream ports take no beat outside BUSY, or after the job has stopped. A
beat taken after the job's last block, which can happen while the job is
still BUSY (for example under ``out_tready`` low), belongs to the next job. It
stays buffered through DONE and the next START and is decoded only after that
START, and a keep error that it carries is reported in that job. Only ABORT
and a core reset empty the buffers.

A beat that the entropy stage presents after an error, an ABORT or a core
reset belongs to the old job and would be taken by the next one. Software must
therefore flush the entropy stage's queues to the slice before it writes the
next START in those cases. After DONE no flush is needed.

6.5 Output limit and interrupt
------------------------------

OUT_LIMIT sets the largest output position that the job may reach, and 0 means
no limit. A command that would take the output position beyond OUT_LIMIT is an
output limit error and produces no byte.

``irq`` is a registered level on ``core_clk``. It is high while the state is
DONE and IRQ_DONE_EN was set at START, or while the state is ERROR and
IRQ_ERROR_EN was set at START. It falls when START or ABORT leaves that state.
It follows the state by one cycle, so it rises at the first ``core_clk`` edge
after the edge that completes the ``out_tlast`` handshake. A core reset holds
it low from the second ``core_clk`` edge after assertion.

7 Errors
========

The error codes are listed below. Within one command the checks apply in the
order of the priority column, and the first that fails is recorded. A literal
count check that cannot be decided yet does not hold back the output limit
check below it.

====  ==================  ==========================================================  ========
Code  Name                Condition                                                   Priority
====  ==================  ==========================================================  ========
0     none                no error
1     header              a reserved header bit is set                                1
5     truncated command   a command, or the header, is cut by the block end           2
8     length              a varint longer than three bytes, or a length above         3
                          65,535
3     offset count        a pop beyond the block's offsets, or offsets left at the    4
                          block end
4     offset range        a popped offset of 0, or a match offset beyond the output   5
                          position
2     literal count       a literal run beyond the block's literals, or literals      6
                          left at the block end
6     output limit        output beyond OUT_LIMIT                                     7
7     keep                an illegal ``tkeep`` on any input stream                    see text
====  ==================  ==========================================================  ========

At the end of a block the offset count is checked before the literal count,
also for a surplus found before the stream's ``tlast`` (section 5.4). A
keep error is detected at the port and reported by the first of these rules
that applies:

- The decoder works on a block that the stream with the illegal beat never
  completed. The error is reported at that block's header or, when the
  decoder has already begun the block, at its next command, and at one header
  or command it comes before every other check. The decoder waits for no
  stream input of that block.
- While the first rule holds, a command that waits for literals ends the job
  with the keep error before its next chunk.

A bad beat in a later block than the decoder's stops no stream (section 4.2),
so in any order of the streams that section 4.1 allows, the decoder either
reaches the bad beat's block, where the first rule applies, or first ends the
job's LAST block, after which the beat belongs to the next job (section
6.4).

The recorded position is the number of output bytes produced before the
failing command. For an error found at a block end it is the output position at
that block end. For a keep error it is the output position when the error is
reported. That position is at least the number of bytes that ``out`` had
transferred at the edge that took the illegal beat, or 0 for a beat taken
before the job's START, and at most the position of the first output byte that
needs stream input at or behind the illegal beat, and every byte before it is
correct. A block's literal
count can become known only after a command's first chunk has issued. When
that command's literal run then exceeds the block's literals, the job stops
before the command's next chunk, and the position is the number of bytes
produced before that chunk.

STATUS shows the code and ERROR_POSITION the position until the next accepted
START or core reset.

8 Register ring
===============

8.1 Frames
----------

The ring carries one 48-bit frame per ``ring_clk`` cycle, laid out as below.

=======  ==========  ========================================================
Bits     Field       Meaning
=======  ==========  ========================================================
47:44    node        destination node
43       response    0 for a request, 1 for a response
42       write       1 for a write, 0 for a read
41:32    address     register word address
31:0     data        write data in a request, register value in a response
=======  ==========  ========================================================

A valid frame whose node equals ``ring_node_id`` and whose response bit is 0 is
replaced by its response. The response keeps the node, address and write bits,
sets the response bit, and carries the register's value after the access. A
write returns the value written as the register reads it back, and CONTROL
returns 0. Every other frame, including a response addressed to this node, is
forwarded unchanged. ``ring_out_valid`` and ``ring_out_data`` are registered,
so a frame takes exactly one ``ring_clk`` cycle from ``ring_in`` to
``ring_out``. When ``ring_in_valid`` is low, ``ring_out_valid`` is low one cycle
later.

8.2 Crossing to the core
------------------------

A CONTROL write starts a transfer of START or ABORT, with OUT_LIMIT and the
IRQ enables, to ``core_clk`` by a four-phase handshake. A write with both bits
set transfers ABORT alone, and a write with neither bit starts no transfer.
STATUS.COMMAND_PENDING reads 1 from the ring cycle after the write until the
handshake completes, at most 12 ``ring_clk`` cycles later, or for a write made
while the core reset is asserted, at most 12 ``ring_clk`` cycles after the end
of that reset. A CONTROL write that arrives while a command is in transfer is
dropped and sets REJECTED. A CONTROL write with neither bit set has no effect,
also while a command is in transfer. Software should therefore wait for
COMMAND_PENDING to clear before its next CONTROL write.

REJECTED has two causes. The core sets it when it rejects a START, and an
accepted START or a core reset clears it. The ring side sets it when it drops
a CONTROL write, and the next CONTROL write that launches START without ABORT
clears it, as does a ring reset. STATUS.REJECTED reads 1 while either is set.

The ring side holds copies of the state, ``irq``, REJECTED, the error code,
the error position and the six counters. A second four-phase loop refreshes
them from a holding register on the core side, all at one ``ring_clk`` edge.
The ring side copies in each phase of the loop, so the copies are refreshed
every 3 ``ring_clk`` cycles. A change on the core side that just misses one
capture is taken by the next, and it is visible in the copies at most 7
``ring_clk`` cycles after it occurs, except in the 8 ``ring_clk`` cycles after
the end of a ring reset. While CONFIG.FREEZE is 1, the six counter copies are
not refreshed, so they form one snapshot. STATUS and ERROR_POSITION are
refreshed in either case.

9 Register map
==============

The registers are 32 bits wide and listed below. Addresses are word addresses.
Other addresses read 0 and ignore writes, and they still return a response.
A write to a read-only register is ignored.

=======  ==================  ======  =============  ========================================
Addr     Name                Access  Reset          Content
=======  ==================  ======  =============  ========================================
0x000    ID                  RO      0x4C5A_0110    identification
0x001    CONTROL             WO      none           START and ABORT, reads 0
0x002    CONFIG              RW      0x0000_0003    interrupt enables and FREEZE
0x003    OUT_LIMIT           RW      0x0000_0000    output byte limit of the next job
0x004    STATUS              RO      0x0000_0000    state, ``irq``, REJECTED, error code,
                                                    COMMAND_PENDING
0x005    ERROR_POSITION      RO      0x0000_0000    output position of the error
0x006    OUT_BYTES           RO      0x0000_0000    bytes sent on the output in this job
0x007    BUSY_CYCLES         RO      0x0000_0000    ``core_clk`` cycles in BUSY
0x008    COMMANDS            RO      0x0000_0000    commands decoded, block headers not
                                                    counted
0x009    OUTPUT_STALLS       RO      0x0000_0000    cycles with ``out_tvalid`` high and
                                                    ``out_tready`` low
0x00A    BANK_STALLS         RO      0x0000_0000    cycles in which a line-completing chunk
                                                    waited at the merge for a full write queue
0x00B    BLOCKS              RO      0x0000_0000    blocks that passed their end checks
0x00C    METAL_REVISION      RO      constant       metal revision of the layout, reads 0
                                                    in release 1.1
=======  ==================  ======  =============  ========================================

The fields of ID, CONTROL, CONFIG, STATUS and METAL_REVISION are given below.
Bits not listed read 0.

================  =======  ===================  ====================================================
Register          Bits     Field                Meaning
================  =======  ===================  ====================================================
ID                31:16    identifier           0x4C5A
ID                15:8     version              0x01
ID                7:0      lanes                ``LANES``, 0x10
CONTROL           0        START                start a job
CONTROL           1        ABORT                abort the job, wins when both bits are set
CONFIG            0        IRQ_DONE_EN          raise ``irq`` in DONE, captured at START
CONFIG            1        IRQ_ERROR_EN         raise ``irq`` in ERROR, captured at START
CONFIG            2        FREEZE               hold the counter copies, acts at once
STATUS            1:0      state                IDLE 0, BUSY 1, DONE 2, ERROR 3
STATUS            2        irq                  level of ``irq``
STATUS            3        REJECTED             a START was rejected or a CONTROL write dropped
STATUS            7:4      error code           section 7
STATUS            8        COMMAND_PENDING      a CONTROL command is in transfer to the core
METAL_REVISION    3:0      revision             revision of the metal layers
================  =======  ===================  ====================================================

METAL_REVISION is a constant of the layout, like ID, and no reset changes it.
It numbers the metal-only revisions built on the base layers of release 1.1
and reads 0 in release 1.1. Only a metal-only ECO changes it, and each
released one sets the next value. Before release 1.1 the address was unmapped
and read 0, so a read of 0 does not tell release 1.1 from release 1.0. The
two releases have the same function and registers.

The six counters are 32 bits wide, wrap at 2^32 and are cleared by an accepted
START and by the core reset. BANK_STALLS counts the cycles in which a chunk
that completes an output line is held at the merge because the write queue
holds four lines. The cycles in which a bank is read again (section 12) are
not counted, so a job that reads no source more than 64 bytes back counts
none. BUSY_CYCLES counts the ``core_clk`` cycles in
BUSY. The other five count their events in every state, because each event is
counted one cycle after it occurs. The bytes of the final beat are therefore
counted in the cycle after the state becomes DONE, and a copy that shows DONE
may still lack them until the next refresh. No event occurs between jobs, so
all six then hold their values.

COMMANDS counts every command that the decoder accepts, including a command
that only loads an offset. Block headers and extension bytes are not counted.
BLOCKS counts the blocks whose command bytes were consumed with the literal
and offset counts in agreement. On a job that ends DONE, COMMANDS is the
number of the job's commands and BLOCKS the number of its blocks. After an
error or ABORT, COMMANDS can also count the failing command and commands that
the decoder accepted behind it, and BLOCKS can count the blocks that the
decoder ended behind it.

10 Fabric stage
===============

The fabric stage registers every bit of ``fab_in_data`` and ``fab_in_ctrl`` at
each rising edge of ``fab_clk`` and drives them on ``fab_out_data`` and
``fab_out_ctrl``. The bus has no handshake, and the slice does not interpret
the control bits. The stage is exactly one register deep, so each value
appears at the outputs one ``fab_clk`` cycle after it was sampled. The fabric
reset is described in section 3.2.

11 Latency and throughput
=========================

The match latency is defined for a lone far match. Its command is the only
command in its beat, after at most its block's header, it has no literal run, it reads from the history more
than 64 bytes back, no chunk is in flight, no bank conflict occurs and
``out_tready`` is high. Cycle 1 is the ``core_clk`` cycle whose closing edge
accepts the command beat. The latency is the number of the cycle whose closing
edge accepts the output beat that holds the match's last byte. It is 13 cycles
by design for a match whose bytes lie within one 16-byte output line. A match
that crosses a line boundary leaves in two beats on consecutive cycles, and
its latency is 14 cycles. The specification's limit is 14.

The throughput of a job is the number of output bytes divided by the number of
``core_clk`` cycles from the cycle that accepts the first input beat to the
cycle that completes the ``out_tlast`` handshake, both included, with
``out_tready`` held high. The cycle count of a job without input gaps,
back-pressure or bank conflicts follows from the chunk rules, as the
Cuero-LZD Specification, section 6.7, states. The peak is ``LANES`` bytes per
cycle, and the specification's limit on the workload run is at least 8 bytes
per cycle.

12 Concurrent requests
======================

The outcome is fixed wherever two requests meet on one address or resource, as
listed below.

=================================================  ==================================================
Case                                               Outcome
=================================================  ==================================================
A bank read and a history write on one bank in     The read wins. The line waits in the write queue,
one cycle                                          which drains in order. The merge stalls only when
                                                   the queue holds four lines.
A full write queue whose head line's bank holds    The line is written, and that bank is read again
a read not yet taken                               before the pipeline moves.
A match reads bytes that the previous command      The match issues in the next cycle and reads the
produced                                           new bytes, from the window when they are 64 bytes
                                                   back or less and from the banks or the recent-line
                                                   buffer otherwise.
START while BUSY or ERROR                          Rejected, REJECTED set, the job unaffected.
START and ABORT in one CONTROL write               ABORT alone takes effect.
A CONTROL write with START or ABORT while a        Dropped, REJECTED set.
command is in transfer
A ring write to CONFIG or OUT_LIMIT during a job   Stored at once and read back. The interrupt
                                                   enables and the limit take effect at the next
                                                   START. FREEZE takes effect at once.
A ring read of a counter while it counts           With FREEZE 0 the value is a copy at most 7
                                                   ``ring_clk`` cycles old, except in the 8
                                                   ``ring_clk`` cycles after the end of a ring
                                                   reset. With FREEZE 1 the six counters are one
                                                   snapshot.
A ring read of STATUS while the state changes      The old or the new status, never a mixture,
                                                   since the copies change at one edge.
ABORT in mid-block or mid-command, also while      Chunks already issued complete, ``out_tlast`` ends
the decoder waits for stream input                 the output, then the slice is emptied and IDLE.
ABORT while the ``out_tlast`` beat waits under     The beat stays valid until its handshake. The
back-pressure                                      slice is emptied and IDLE after it.
ABORT in the cycle of the ``out_tlast`` handshake  An ABORT in BUSY. The slice is emptied and IDLE.
ABORT after the ``out_tlast`` handshake            The state is DONE or ERROR, and the slice is
                                                   emptied at once.
A beat presented after an error or ABORT           Not taken before the next START. Software flushes
                                                   the entropy stage before START.
A beat of the next job presented while the job     Taken until the job has stopped, kept through DONE
is BUSY                                            and START, and decoded after START.
A block end before a stream's ``tlast`` beat       A surplus already held on that stream is a count
                                                   error at once. Without one the decoder waits for
                                                   the count.
An error found after the last byte has left        ``out_tlast`` on a beat with ``out_tkeep`` zero.
A keep error and a command error in one block      The error that the decoder meets first is
                                                   recorded. At one header or command the keep
                                                   error is recorded.
A core reset while a CONTROL command is in         The command is dropped and acknowledged without
transfer, or a command launched up to one          effect, and COMMAND_PENDING clears.
``core_clk`` cycle after its end
A ring reset while a CONTROL command is in         The order is free. The command may take effect
transfer                                           or be lost, and software reads STATUS after the
                                                   end of reset.
A core reset while a beat waits under              The beat is withdrawn, and the job ends without
back-pressure                                      ``out_tlast``.
A ring frame arriving during a ring reset          Lost. The ring master sends none.
=================================================  ==================================================
