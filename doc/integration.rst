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
``fab_clk`` (section 6). The neighbouring blocks' timing rests on that single
stage, so it must not be changed at integration.

The die is 335.178 um east-west by 209.250 um north-south (runs r11 and
r12), on the floorplan of release 1.0. Signals route on M1
to M7 inside the slice, and M8 and M9 carry only power. The abstract
obstructs every metal layer over the whole outline, so the top routes no wire
across the slice and reaches it only at its pins.

The figures in these notes are those of the closed design as signed off in
run r11 at commit 534a982 (Runs r10 and r11: Whole Runs with the Macro Leaf
Split and the Pin Buffer), whose final netlist and DEF run r12 rebuilt byte
for byte at commit 2aafd41, unless a figure names another source. The views
that the top reads come from the kit update ECO's database (run r12 at commit
2aafd41, Runs r12 and r13: Kit Update ECO of the Mended RTL and a Whole
Run), which keeps the closed design's pins, outline, macros and clock trees'
structure; sections 3 and 9 give its own figures.

2 Pins
======

The final database of run r11 holds 1,135 signal pins and the two supply nets.
Each signal pin is a bar 0.024 um wide and 0.5 um long that reaches in from
the die edge on a routing track. The north and south pins are on M5, and the
west and east pins on M4. The groups are listed below by edge, with their
extent along the edge measured from the die's south-west corner.

=====  =====  ====  ================  =========================================
Edge   Layer  Pins  Extent (um)       Ports, in order along the edge
=====  =====  ====  ================  =========================================
north  M5     105   1.020 to 30.972   ``ring_clk``, ``ring_rst_n``,
                                      ``ring_in_valid``, ``ring_in_data``,
                                      ``ring_out_valid``, ``ring_out_data``,
                                      ``ring_node_id``, ``irq``, 0.288 um apart
north  M5     75    129.228 to        command stream
                    155.436
north  M5     149   155.964 to        literal stream, with ``core_clk`` at
                    189.180           167.388 and ``core_rst_n`` at 167.628
north  M5     75    189.708 to        offset stream
                    205.932
south  M5     147   110.172 to        output stream
                    224.988
west   M4     282   3.180 to 169.404  ``fab_in_data``, ``fab_in_ctrl``, with
                                      ``fab_clk`` at 85.980 and ``fab_rst_n``
                                      at 86.556
west   M4     22    202.188 to        ``scan_en``, ``test_mode``, ``scan_in``,
                    208.236           ``scan_out``, 0.288 um apart
east   M4     280   3.180 to 169.404  ``fab_out_data``, ``fab_out_ctrl``
=====  =====  ====  ================  =========================================

Each bus runs in ascending bit order, west to east on the north and south
edges and south to north on the west and east edges. Each stream's pins follow
the order ``tdata``, ``tkeep``, ``tlast``, ``tvalid``, ``tready``. Bit k of
``fab_out_data`` and ``fab_out_ctrl`` leaves at the same height as bit k of
``fab_in_data`` and ``fab_in_ctrl`` enters, about 0.59 um apart, so the top
can route the bus straight through. The two slots that ``fab_clk`` and
``fab_rst_n`` take on the west edge stay empty on the east edge. The supply
pins are the M9 straps of section 5.

3 Clocks and resets
===================

3.1 Clocks
----------

The slice takes the three clocks below, each with its own reset. The clocks
are asynchronous to each other and need no phase relation.

============  =========  ===============  ==================  ===================
Clock         Frequency  Reset            Pin                 Source
============  =========  ===============  ==================  ===================
``core_clk``  850 MHz    ``core_rst_n``   north, x 167.388    SoC core clock
``fab_clk``   1.0 GHz    ``fab_rst_n``    west, y 85.980      I/O fabric clock
``ring_clk``  100 MHz    ``ring_rst_n``   north, x 1.020      register ring clock
============  =========  ===============  ==================  ===================

The insertion delays of the three trees are listed below. They run from the
clock pin to the clock pins of the flops, and for ``core_clk`` also to those
of the 19 SRAM macros. The mean is taken midway between the early and the
late arrival at each sink, as the port budgets of section 4 take it. The
figures were measured on run r12's ECO database, whose views are handed
over, by ``make clock_report CLOCK_SOURCE=build/eco/6_final``, one OpenROAD
session per corner, with the flow's extracted parasitics and the ``func``
constraints without their on-chip variation derates.

============  ======  ======  =====================  =====================  =====================
Clock         Sinks   Count   SS min / mean / max    TT min / mean / max    FF min / mean / max
============  ======  ======  =====================  =====================  =====================
``core_clk``  flops   10,380  445.0 / 485.2 / 564.8  323.6 / 353.4 / 420.0  255.4 / 279.9 / 338.3
``core_clk``  SRAMs   19      400.4 / 454.8 / 535.0  290.7 / 330.4 / 387.6  229.1 / 261.1 / 305.8
``fab_clk``   flops   282     260.7 / 265.8 / 289.0  188.1 / 191.4 / 211.4  149.8 / 152.4 / 169.6
``ring_clk``  flops   363     124.1 / 127.1 / 129.4  88.6 / 91.4 / 93.8     68.7 / 71.5 / 74.0
============  ======  ======  =====================  =====================  =====================

The delays are in ps. The port budgets count from the mean over the flops,
the mean of the table. The top's clock tree
should therefore reach each clock pin of the slice earlier than the top's
own registers on that clock by the mean insertion delay, so that the budgets
hold from the top's register clocks. The Liberty models carry the insertion
delay in their arcs (section 9).

3.2 Resets
----------

Each reset is active low and may be asserted asynchronously. It clears a
two-stage synchronizer of flops with an asynchronous clear in its own domain.
The synchronizer flops are kept off the scan chains, and the domain's logic is
reset synchronously from the synchronizer's output. The end of reset is the
second rising edge of the domain's clock after the reset pin rises. No port of
a domain completes a transfer between the assertion of its reset and the end
of reset, except that a frame held in the ring output register at the
assertion still leaves, and each port can transfer in the first cycle after
the end of reset. The outcome of each reset alone is given in the Cuero-LZD
Interface Specification, section 3.

The constraints bound each reset pin to 1,176 ps from the pin to its
endpoints, without clock latency and without a hold or removal check, because
assertion is asynchronous and release is synchronized. The top therefore needs
no timing relation between a reset and its clock, but each reset must be free
of glitches. While ``test_mode`` is 1, each reset pin acts on its domain's
logic directly in place of the synchronizer (section 8).

The ring master must send no frame to a node whose ring reset is asserted or
has not yet ended. Such frames are lost. ``ring_out_valid`` falls at the first
``ring_clk`` edge at which the node sees its ring reset, which is the first
edge after assertion, or the second when the assertion comes less than 1.2 ns
before the first. A frame held in the node's output register at the assertion
is still on ``ring_out`` at the first edge, so the next node on the ring takes
it whole. After a ring reset, the ring side's copies of STATUS, ERROR_POSITION
and the counters are refreshed from the core at most 8 ``ring_clk`` cycles
after the end of reset, so software waits that long before it reads them.
Until then they read their reset values or a copy that the core made before
the end of reset. A job that ended during the ring reset then reads as DONE or
ERROR. A core reset ends a running job at once, without ``out_tlast``, so the
DMA write engine's job must be reset with it.

4 Port budgets
==============

The budgets below are the external delays that the slice allows at its ports.
Each is counted from the mean clock arrival over the flops of its clock
(section 3.1), and the SoC's paths to and from the slice's pins must fit
within them. The clock tree holds every port register within 5% of the
period of that mean, 58.8 ps on ``core_clk`` and 50 ps on ``fab_clk``. Every
minimum external delay is 0, so the slice assumes that an input changes no
earlier than the mean clock arrival. Each scan port is timed on the clock of
its chain (section 8).

=========================================  ==========  ===========  ===========
Ports                                      Clock       ``func``     ``shift``
=========================================  ==========  ===========  ===========
Stream inputs, ``out_tready``              core_clk    470 ps in    470 ps in
Stream ``tready``, output stream, ``irq``  core_clk    530 ps out   530 ps out
``fab_in_data``, ``fab_in_ctrl``           fab_clk     500 ps in    470 ps in
``fab_out_data``, ``fab_out_ctrl``         fab_clk     500 ps out   530 ps out
``ring_in_valid``, ``ring_in_data``        ring_clk    4 ns in      470 ps in
``ring_out_valid``, ``ring_out_data``      ring_clk    4 ns out     530 ps out
``ring_node_id``                           ring_clk    470 ps in    470 ps in
``scan_in``                                its chain   470 ps in    4 ns in
``scan_out``                               its chain   530 ps out   4 ns out
=========================================  ==========  ===========  ===========

The remaining inputs carry no budget. ``core_rst_n``, ``fab_rst_n`` and
``ring_rst_n`` are bounded to 1,176 ps from the pin in both modes
(section 3.2). ``scan_en`` is bounded the same way in ``func`` and held at 1
in ``shift``, and ``test_mode`` is held at 0 in ``func`` and at 1 in
``shift`` (section 8). The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each
input and a load of 4 fF on each output.

Every stream, output and fabric port is registered at the boundary. The
``irq`` output is registered on ``core_clk`` and is a level, so it can be
synchronized at the interrupt controller. The Liberty models of the slice give
the timing arcs at its pins.

In run r11 every budget is met at every corner in both modes, and every
one of the 926 port registers of ``core_clk`` lies within 45.9 ps of the
clock's mean arrival at SS (36.8 ps at TT, 31.4 ps at FF), where 58.8 ps is
allowed. On the ECO's database (run r12) the figures are 49.0, 36.9 and
30.6 ps.

5 Power and IR drop
===================

The slice is fed from flip-chip bumps. Its IR analysis assumes one bump of
each rail every 50 um in both directions, each with a square pad of 16 um,
landing on the slice's supply pins. The VSS bumps sit 25 um from the VDD bumps
in both directions, and the array is centred on the die, with a VSS bump
12.5 um south-west and a VDD bump 12.5 um north-east of the centre at
167.454, 104.625 um. Each bump feeds every M9 strap of its rail under its pad,
at five points 3.6 um apart along the strap, and a pad that overhangs the die
edge feeds the straps beneath it. The bumps that reach a strap are listed
below.

=====  ====================================  ============================  =====  ===========
Rail   Bump columns x (um)                   Bump rows y (um)              Bumps  Feed points
=====  ====================================  ============================  =====  ===========
VDD    30, 80, 130, 180, 230, 280, 330       17.1, 67.1, 117.1, 167.1      28     200
VSS    5, 55, 105, 155, 205, 255, 305        42.1, 92.1, 142.1, 192.1      28     220
=====  ====================================  ============================  =====  ===========

The SoC's bump map must give the slice at least this density over its
outline. The static drop within the slice is held to 2.5% of the supply on
each rail, measured from the bumps. This is the slice's share of the SoC's
budget, and the drop in the top's grid, the bumps and the package adds to it.
In run r11 the drop at SS (0.63 V) on the workload's activity, with 79.14 mW
in all, is 10.8 mV (1.71%) on VDD and 10.6 mV (1.68%) on VSS; on the ECO's
database (run r12), with 80.18 mW, 11.2 mV (1.78%) and 10.8 mV (1.71%). The SRAM power in
these figures is the specification's assumption of 3 mW for each of the
sixteen history banks and 1.5 mW for each of the three buffer macros, not a
model's, so both figures are estimates.

The grid is built from the layers below. Each layer carries one VDD and one
VSS strap within each pitch.

=====  ==========  ========  ========  ==============================================
Layer  Direction   Width     Pitch     Use
=====  ==========  ========  ========  ==============================================
M1     horizontal  0.018 um  0.54 um   kit rails along the rows
M2     horizontal  0.018 um  0.54 um   kit rails along the rows
M5     vertical    0.12 um   5.4 um    straps, also joined to the SRAMs' M4 pins
M6     horizontal  0.288 um  5.4 um    straps
M8     horizontal  0.288 um  10.8 um   straps, reaching the M5 straps through stacked
                                       vias
M9     vertical    1.6 um    10.8 um   straps, the slice's supply pins
=====  ==========  ========  ========  ==============================================

The top joins the slice at the M9 straps alone. These are 30 VDD straps
centred at x = 10.31 + 10.8 n um (n = 0 to 29) and 31 VSS straps centred at
x = 4.91 + 10.8 n um (n = 0 to 30), each 1.6 um wide, running from y = 2.151
to 207.099 um. They end inside the outline and stand in the abstract as the
pins ``VDD`` and ``VSS``, so the top joins them from above through its bump
pads. The IR analysis feeds 10 of the VDD straps and 11 of the VSS straps,
those under the pads of the map, and every one of them must be joined. The
other straps draw their current through the slice's M8 straps.

6 Fabric stage
==============

The fabric stage holds exactly one register for each of the 280 bits of
``fab_in_data`` and ``fab_in_ctrl`` on ``fab_clk``, so each bit leaves on
``fab_out_data`` or ``fab_out_ctrl`` one ``fab_clk`` cycle after it enters.
The stage has no handshake. ``fab_rst_n`` clears it, so the outputs read zero
from the first ``fab_clk`` edge after assertion. Its registers form scan
chain 8.

The bus crosses both wings of history banks on M6. The registers
sit in a fence of 203.31 to 221.94 um by 99.09 to 109.89 um, 45 um east of the
centre at mid-height (commit 4de9a79), because in run f4, with the fence at
the centre, the outputs missed their budget by 5.7 ps while the inputs kept
103.6 ps. The budgets are 500 ps in and out (section 4). On the final
database of runs r11 and r12 (``make fabric_report``) the worst input keeps
83.1 ps and the worst output 71.0 ps of setup at SS in the flow's timing, and
sign-off meets both.

7 Software sequence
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

8 Test modes and scan chains
============================

The slice is timed in two modes, set by ``scan_en`` and ``test_mode`` from the
SoC's test controller as listed below.

=========  ===========  =============  ==================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ==================================
``func``   0            0              850 MHz, 1.0 GHz and 100 MHz
``shift``  1            1              every clock at 10 ns
=========  ===========  =============  ==================================

``scan_en`` is the scan enable of every flop and the test enable of every
clock gate, so gated clocks run in shift. It changes only between shift and
capture, and the test controller must hold it stable for a whole shift period
around each capture edge. Inside the slice it is bounded to one core period
from the pin, and the shift paths behind the clock gates are timed at speed in
the ``func`` mode. ``test_mode`` is static. With ``test_mode`` at 1 each reset
pin acts on its domain directly, so scan patterns control every reset.

Every flop is on a chain except the reset and data synchronizers. No chain
crosses a clock domain. The chains of runs r10 to r13, stitched in placement order
after global placement, are listed below. ``scan_in[k]`` and ``scan_out[k]``
belong to chain k.

=======  ============  ==============  ==========================================
Chain    Clock         Flops           Contents
=======  ============  ==============  ==========================================
0 to 7   ``core_clk``  1,296 or 1,297  all core flops
8        ``fab_clk``   280             the fabric stage
9        ``ring_clk``  357             ring node and configuration registers
=======  ============  ==============  ==========================================

The chains hold 11,011 flops in all, so one load at 100 MHz takes 1,297
cycles, about 13.0 us. In runs r11 and r12 a shift simulation of the final
netlist (closed and ECO) passed through all ten chains.

9 Hand-off views
================

9.1 Views
---------

``make handoff`` writes the views below into ``build/cuero_lzd/handoff``. They
are taken from the final database that ``HANDOFF_SOURCE`` names, which is the
closed database (``build/cuero_lzd/6_final``) until the kit update ECO gives
its own final database. The closed database's netlist is handed over beside
them in either case, so while the source is the closed database the two
netlists are the same file.

=======  =========================  ==============  ================================================
View     File                       Corner or mode  Content
=======  =========================  ==============  ================================================
GDS      ``cuero_lzd.gds``          none            the layout with fill, and the SRAMs as empty
                                                    cells of their names, because the kit has no
                                                    SRAM layout
LEF      ``cuero_lzd.lef``          none            the abstract, class BLOCK, 335.178 by
                                                    209.25 um, with the signal pins on M4 and M5,
                                                    ``VDD`` and ``VSS`` on M9, and obstructions
                                                    over the whole outline on M1 to M9
Liberty  ``cuero_lzd_SS.lib``       SS              timing model of the ``func`` mode
Liberty  ``cuero_lzd_TT.lib``       TT              timing model of the ``func`` mode
Liberty  ``cuero_lzd_FF.lib``       FF              timing model of the ``func`` mode
Netlist  ``cuero_lzd.v``            none            gate-level netlist of the source database,
                                                    without filler and tap cells
Netlist  ``cuero_lzd_closed.v``     none            gate-level netlist of the closed database
SPEF     ``cuero_lzd_SS.spef``      SS              extracted parasitics
SPEF     ``cuero_lzd_TT.spef``      TT              extracted parasitics
SPEF     ``cuero_lzd_FF.spef``      FF              extracted parasitics
SDC      ``cuero_lzd_func.sdc``     ``func``        constraints of the mode, resolved
SDC      ``cuero_lzd_shift.sdc``    ``shift``       constraints of the mode, resolved
=======  =========================  ==============  ================================================

The corners of the models are the three corners of sign-off, each with the
kit's own standard-cell libraries of that corner, as listed below.

======  ================  ==========  ===========
Corner  Sign-off role     Supply      Temperature
======  ================  ==========  ===========
SS      slow              0.63 V      100 C
TT      typical           0.70 V      25 C
FF      fast              0.77 V      0 C
======  ================  ==========  ===========

Each Liberty model is written in an OpenROAD session of its own, with only
that corner's libraries loaded, because with several corners in one session
the fast model takes the slow clock-to-output delays and hides hold misses at
the top. The model is written from the ``func`` constraints and their
derates without ``set_driving_cell``, since the timer counts the clock port's
driving cell into every arc. It carries the trees' insertion delay in its
arcs and no source latency. The SRAM macros have a typical view only, which
serves every corner (section 11). Each model states in its library comment
how many SRAM pins are timed from its input ports and how many of its output
ports are timed from an SRAM, since those arcs are estimates. In the models
written from run r12's database both counts are 0.

The views come from the kit update ECO's final database (run r12). Its cells
are the kit's cells other than the banned ones, whose Liberty the update leaves
as it was, and its SPEF is extracted with the update's rules, whose wire
capacitance is 10% higher on M1 to M3 and 6% higher on M4 to M7. The update
has one set of extraction rules, so the SPEF of every corner is the same
extraction, copied once for each corner name so that the top can name a file
per corner.

Each mode's SDC is written by ``write_sdc`` after the mode's constraints are
read on the routed database with its extracted parasitics at SS, TT and FF.
Each port budget then names the register clock pin nearest the tree's mean
arrival at all three corners as its ``-reference_pin``, so the top reads
plain SDC and needs no script of this project. The register names are those
of the netlist in the same folder. OpenSTA passes no clock edge through a
clock gate whose test enable is held at 1, so under the ``shift`` mode's case
analysis the registers behind the clock gates would drop out of the mean and
the ``core_clk`` reference would move 29 ps late at SS. The case analysis is
therefore applied only after each mode's constraints are read, and it holds
test inputs alone, which set no clock. For the same reason OpenSTA leaves the
gated registers untimed in ``shift`` at the top, while sign-off times them.

9.2 Read-back
-------------

Each view is read back once by the tool that uses it at the top, and a read
that fails stops ``make handoff``. The checks are listed below.

===================  ==========  ===========================================================
Views                Tool        Check
===================  ==========  ===========================================================
GDS                  KLayout     one top cell ``cuero_lzd`` with the abstract's outline, and
                                 no empty cell other than the SRAMs
LEF, Liberty         OpenROAD    the technology LEF and the abstract, all three models with
                                 one corner each, and a small top that instantiates the
                                 slice (``tests/cases/handoff_top.v``) linked. The abstract
                                 must give a BLOCK macro, each model must name exactly the
                                 abstract's pins, a clock-to-output arc and a setup arc
                                 must be timed at every corner, and the clock-to-output
                                 delay must fall from SS to TT to FF
Netlists             OpenSTA     each netlist linked with no black box
SPEF                 OpenSTA     the netlist and each corner's SPEF, with every driven net
                                 that has a load annotated and none partly
SDC                  OpenSTA     each mode on the netlist and the SS parasitics, with the
                                 three clocks defined, no object left unmatched, and a
                                 setup and a hold path timed
===================  ==========  ===========================================================

The read-back lines and the size of each view are written to
``build/cuero_lzd/handoff/handoff.rpt``. The lines of the views written from
run r12's ECO database at commit 21562c5, with the closed netlist of runs
r11 and r12 beside them, are below. Run r12 rebuilt the closed design's
last stages at commit 2aafd41, and its final netlist and DEF are byte for
byte those of run r11, whose sign-off passed.

.. code-block:: text

   gds       cuero_lzd.gds        top cell cuero_lzd 335.178 x 209.250 um as the abstract, 307 cells, 43 layers, SRAMs empty (fakeram7_64x256, fakeram_256x128, fakeram_256x64), read OK
   abstract  cuero_lzd.lef       BLOCK 335.178 x 209.250 um, 1135 signal pins and 2 supply pins, read OK
   model     cuero_lzd_SS.lib    1137 pins as in the abstract, out_tvalid 828.0 ps after core_clk, lit_tvalid required 1080.9 ps after it, read OK
   model     cuero_lzd_TT.lib    1137 pins as in the abstract, out_tvalid 624.3 ps after core_clk, lit_tvalid required 1141.7 ps after it, read OK
   model     cuero_lzd_FF.lib    1137 pins as in the abstract, out_tvalid 507.3 ps after core_clk, lit_tvalid required 1166.2 ps after it, read OK
   netlist   cuero_lzd_closed.v   104579 instances, 106318 nets, linked at SS, read OK
   netlist   cuero_lzd.v          108794 instances, 110533 nets, linked at SS, read OK
   spef      cuero_lzd_SS.spef    every driven net with a load annotated at SS, none partly; 1320 cell outputs without a net, 4 driving no load (u_ring_node.u_metal_revision.u_bit0_high/H u_ring_node.u_metal_revision.u_bit1_high/H u_ring_node.u_metal_revision.u_bit2_high/H u_ring_node.u_metal_revision.u_bit3_high/H), read OK
   netlist   cuero_lzd.v          108794 instances, 110533 nets, linked at TT, read OK
   spef      cuero_lzd_TT.spef    every driven net with a load annotated at TT, none partly; 1320 cell outputs without a net, 4 driving no load (u_ring_node.u_metal_revision.u_bit0_high/H u_ring_node.u_metal_revision.u_bit1_high/H u_ring_node.u_metal_revision.u_bit2_high/H u_ring_node.u_metal_revision.u_bit3_high/H), read OK
   netlist   cuero_lzd.v          108794 instances, 110533 nets, linked at FF, read OK
   spef      cuero_lzd_FF.spef    every driven net with a load annotated at FF, none partly; 1320 cell outputs without a net, 4 driving no load (u_ring_node.u_metal_revision.u_bit0_high/H u_ring_node.u_metal_revision.u_bit1_high/H u_ring_node.u_metal_revision.u_bit2_high/H u_ring_node.u_metal_revision.u_bit3_high/H), read OK
   sdc       cuero_lzd_func.sdc   clocks core_clk,fab_clk,ring_clk, worst setup 11.4 ps and hold 21.4 ps at SS, read OK
   sdc       cuero_lzd_shift.sdc  clocks core_clk,fab_clk,ring_clk, worst setup 105.5 ps and hold 31.5 ps at SS, read OK

The clock tree's dummy loads drive no net, and the metal revision field's
four unused TIEHIx1 cells drive a net with no load and no wire, so neither
carries parasitics; both are counted apart in the SPEF lines, and the cells
with no load are named. The slacks in the SDC lines are timed by OpenSTA
alone at SS on the hand-off netlist and SPEF. The ``func`` hold slack of
+21.4 ps equals the ECO flow's own figure at SS on the same database, and
the setup slack of +11.4 ps equals the sign-off's (run r12; the flow read
+10.0 ps). The ``shift`` slacks leave out the registers behind the clock
gates, which OpenSTA does not time in that mode (section 9.1).

10 Spare cells and metal-only ECOs
==================================

10.1 Spare groups
-----------------

From release 1.1 the slice carries spare cells for functional fixes in metal
and vias alone. They stand in groups of 14 spares and one ``TIELOx1`` on one
row, each group 6.156 um long. The members of a group are listed below. Every
spare logic input is tied to the group's ``TIELOx1`` and every spare output is
open. The flop's data input is tied low too, and it is clocked and scanned as
described below.

=============  =====  ==========================================================
Cell           Count  Use
=============  =====  ==========================================================
``INVx2``      2      inverter
``BUFx2``      2      buffer
``NAND2x1``    2      two-input NAND
``NOR2x1``     2      two-input NOR
``AND2x2``     1      two-input AND
``OR2x2``      1      two-input OR
``XOR2x1``     1      two-input XOR
``AOI22x1``    1      AND-OR-invert, 2-2
``OAI22x1``    1      OR-AND-invert, 2-2
``SDFHx1``     1      scan flop, on its region's clock and scan chain
``TIELOx1``    1      tie of the group's inputs
=============  =====  ==========================================================

The groups stand on a grid of free sites taken after global placement, so
their number follows the placement. The final database of runs r11 and r12
holds the 79 groups (1,106 spares) listed below by the area they cover. The
groups over a control unit stand within 20 um of each of its registers, and
every standard cell and signal pin of the slice is within 40 um of a group.
The flow writes each group's name, centre, clock and unit to
``spare_groups.tsv`` in its build folder.

==========================  ======  ============
Area                        Groups  Clock
==========================  ======  ============
Command decoder             10      ``core_clk``
Chunk planner               7       ``core_clk``
Job control                 1       ``core_clk``
Output packer               14      ``core_clk``
Ring node                   2       ``ring_clk``
Rest of the slice           45      ``core_clk``
Total                       79
==========================  ======  ============

The logic spares and tie cells are ``dont_touch`` and FIRM. The spare flop
ends its group's row and is left PLACED and free of ``dont_touch``, because
the clock tree builder and the chain's buffering must reach it, so timing
repair may size it up. Each spare flop is stitched into its clock's chain
(section 8), so the 79 spare flops lengthen the chains by one flop each.

10.2 Metal revision field
-------------------------

METAL_REVISION (Cuero-LZD Interface Specification, section 9) reads the
four-bit metal revision. Each bit comes from a pair of tie cells,
``u_ring_node.u_metal_revision.u_bit<N>_high`` (``TIEHIx1``) and
``u_bit<N>_low`` (``TIELOx1``), placed FIRM beside the ring node's read
multiplexer, with only one cell of the pair connected. Release 1.1 reads 0.
A metal-only ECO moves a bit's net from one cell of its pair to the other, and
each released metal-only ECO must raise the field.

10.3 Production base and digest
-------------------------------

The production database is the final database of the kit update ECO, which
also gives the hand-off views of section 9. Its database and GDS are archived
with the release, because a rebuild with another tool version or thread count
may place cells elsewhere and is then not the taped-out base.
``eco/production_digest.txt`` holds the digest of that database and GDS,
written at the release by ``make production_digest`` (generator
``eco/production_digest.tcl``, with ``eco/gds_base_layers.py`` for the GDS).
It gives each instance's name, master, origin and orientation, fillers
included, as one SHA-256, and one hash for each GDS layer below M1, V0
included. ``make production_digest_check`` compares a database and GDS with
it and lists every instance or layer that differs.

10.4 Metal-only ECO procedure
-----------------------------

A change is a folder that holds a patch of the RTL and testbench, a
gate-level change list and the design file of its sign-off. ``make metal_eco
METAL_CHANGE=<folder>`` then runs the steps below in ``build/metal/<name>``.

1. The start database and GDS (by default ``build/eco/6_final``) are checked
   against the committed digest, and nothing is built when they differ.
2. The RTL and testbench are copied and patched, and the patched RTL is
   synthesized with the closed flow's settings. That netlist is the
   sign-off's reference for equivalence.
3. The change list is applied to the start database. Each new gate is taken
   from the nearest free spare of its function, and only pins are
   reconnected. The touched nets are then routed again incrementally at the
   kit update's capacitance.
4. Every instance's master, origin and orientation is compared with the
   start, fillers included, and the stage fails on any difference. The final
   database, netlist, DEF and GDS are written.

``signoff run signoff/cuero_lzd_metal.toml`` then judges the result against
the kit update's limits, with the change's own design file, the patched RTL
as reference and the frozen check of the base layers, ports, pins, pin order
and outline against the production database. A change is qualified when
that run ends SIGNOFF PASS. The final database and GDS of a released
metal-only ECO are archived as the production base was, and they become the
start of the next one.

11 Estimates
============

The SRAM macros have only a typical timing view. Paths into and out of them
are timed with that view at every corner with a 10% derate, so their slack is
an estimate. The stream, output and fabric ports are registered at the
boundary, so their arcs in the Liberty models do not pass through an SRAM,
and the clock insertion delays of section 3 run through standard cells alone. The IR drop and power figures of
section 5 are estimates, because they rest on the specification's SRAM power
and not on a model's.
