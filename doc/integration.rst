==============================
Cuero-LZD Integration Notes
==============================

1 Slices in the SoC
===================

The SoC carries two Cuero-LZD slices behind the storage controller. Both are
the same hard block. Each slice is one node on the chip's register ring, and
the SoC ties ``ring_node_id`` differently on the two slices. The strap must be
stable from power-up, because the node compares it with every frame. Each
node adds one ``ring_clk`` cycle to the ring's path.

The I/O fabric's bus crosses each slice from the west edge to the east edge.
Its pipeline stage sits inside the slice and is exactly one register on
``fab_clk``. The neighbouring blocks' timing rests on that single stage, so it
must not be changed at integration.

The die is 334.908 um east-west by 209.250 um north-south (Run f3: Second
Full Pass, section 2). Its pins are on the sides that the
Cuero-LZD Interface Specification, section 2, gives.

2 Clocks and resets
===================

The slice takes the three clocks below, each with its own reset. The clocks
are asynchronous to each other and need no phase relation.

============  =========  ===============  =================  ===================
Clock         Frequency  Reset            Pin side           Source
============  =========  ===============  =================  ===================
``core_clk``  850 MHz    ``core_rst_n``   north, centre      SoC core clock
``fab_clk``   1.0 GHz    ``fab_rst_n``    west               I/O fabric clock
``ring_clk``  100 MHz    ``ring_rst_n``   northwest corner   register ring clock
============  =========  ===============  =================  ===================

Each reset is active low and may be asserted asynchronously. The end of reset
is the second rising edge of the domain's clock after the reset pin rises. No
port of a domain completes a transfer between the assertion of its reset and
the end of reset, and each port can transfer in the first cycle after it. The
outcome of each reset alone is given in the Cuero-LZD Interface Specification,
section 3.

The ring master must send no frame to a node whose ring reset is asserted or
has not yet ended. Such frames are lost. After a ring reset, the ring side's
copies of STATUS, ERROR_POSITION and the counters read their reset values
until they are refreshed from the core, at most 8 ``ring_clk`` cycles after
the end of reset, so software waits that long before it reads them. A job
that ended during the ring reset then reads as DONE or ERROR. A core reset
ends a running job at once, without ``out_tlast``, so the DMA write engine's
job must be reset with it.

``scan_en`` comes from the SoC's test controller. It is 0 in functional
operation and held at 1 through scan shift. It changes only between shift and
capture, and the test controller must hold it stable for a whole shift period
around each capture edge. Inside the slice it is bounded to one core period
from the pin. ``test_mode`` is static. It is 0 in functional operation
and 1 in scan, where each reset pin acts on its domain directly. In scan shift
every clock runs at 10 ns.

3 Port budgets
==============

The budgets below are the external delays that the slice allows at its ports.
Each is counted from the mean clock arrival at the slice's port registers, and
the SoC's paths to and from the slice's pins must fit within them.

=========================  ==========  ==========  ==========
Ports                      Clock       Input       Output
=========================  ==========  ==========  ==========
Literal, command, offset   core_clk    470 ps
Output stream              core_clk                530 ps
Fabric bus                 fab_clk     500 ps      500 ps
Register ring              ring_clk    4 ns        4 ns
Scan enable                core_clk    470 ps
Scan, shift mode           all clocks  4 ns        4 ns
=========================  ==========  ==========  ==========

The table gives the ``func`` mode, apart from the last row. In the ``shift``
mode every port other than the scan ports takes 470 ps in and 530 ps out.

Every stream, output and fabric port is registered at the boundary. The
``irq`` output is registered on ``core_clk`` and is a level, so it can be
synchronized at the interrupt controller. The Liberty model of the slice gives
the timing arcs at its pins.

4 Software sequence
===================

A job is started by writing START to CONTROL over the ring, after OUT_LIMIT and
CONFIG are set. Software waits until STATUS.COMMAND_PENDING is clear before the
next CONTROL write, because a write during a transfer is dropped. It also
writes CONTROL only after a core reset has ended, because a command in
transfer during the reset is dropped. The end of the job is seen from ``irq``
or from the state in STATUS. The bytes of the final beat are counted one
cycle after the state becomes DONE, so a status copy that shows DONE can hold
the counters one refresh early. Software reads the counters more than 3
``ring_clk`` cycles after STATUS first shows DONE, which is one refresh period
of the status copies.

The entropy stage may send the next job's blocks as soon as it has sent the
current job's last block. The slice takes them while the current job still
waits for its last output beat, keeps them through DONE and decodes them after
the next START.

After an error, an ABORT or a core reset, the entropy stage may still present
beats of the old job, which AXI4-Stream does not let it withdraw. The slice
does not take them until the next START. Software must therefore flush the
entropy stage's queues to the slice before it writes that START. Otherwise the
next job takes the old beats as its own data.

5 Power and IR drop
===================

The slice is fed from flip-chip bumps. Its IR analysis assumes one bump of
each rail every 50 um in both directions, each with a pad of 16 um, landing on
the slice's supply pins. These are the M9 straps of the grid, 1.6 um wide,
with one VDD and one VSS strap every 10.8 um across the whole die. The VSS
bumps sit 25 um from the VDD bumps in both directions, and the array is
centred on the die, with a VSS bump 12.5 um south-west and a VDD bump 12.5 um
north-east of the centre. Each bump feeds the one or two straps of its rail
that run under its pad, and a pad that overhangs the die edge feeds the
straps beneath it, which gives 28 bumps of each rail. The SoC's bump map
must give the slice at least this density over its outline. The static
drop within the slice is held to 2.5% of the supply on each rail, measured
from the bumps. This is the slice's share of the SoC's budget, and the drop in
the package and bumps adds to it.

The macro power assumed in the analysis is 3 mW for each of the sixteen
history banks and 1.5 mW for each of the three buffer macros. Signals route on
M1 to M7, and M8 and M9 carry only power.

6 Hand-off views
================

The slice is handed over as the views listed below, for the closed design and
for the design after the kit update ECO.

============  ========================================================
View          Content
============  ========================================================
GDS           the layout, with the macros' abstract layout
LEF           the abstract, with the pins and the routing blockages
Liberty       the timing model at the SS and FF corners
Netlist       the gate-level netlist, closed and after the ECO
SPEF          the extracted parasitics
SDC           the constraints of the ``func`` and ``shift`` modes
============  ========================================================

The SRAM macros have only a typical timing view. Paths through them are timed
with that view and a 10% derate, so every figure that rests on those paths,
including the Liberty arcs through the macros, is an estimate.

The slice is placed but not yet routed, so none of these views has been
produced yet. Run s1: First Synthesis of the Slice and Run p1: First
Placement of the Slice give the figures reached so far. At placement the core
clock was not yet met.
