=======================================
Run g2: Buffer Channel Capacity Probe
=======================================

1 Purpose
=========

Run f3's detailed router stopped at 116 markers at the literal buffer's
south-west corner. This probe finds out how full global routing left that
corner, and whether a capacity cut in the pin channel between the command
and literal buffers moves the read data elsewhere without overflow. It ran
global routing alone on f3's clock-tree database with six threads, with the
flow's layer adjustments, outside the flow's build folder.

2 Geometry
==========

The command buffer (MY) spans x 129.06 to 145.78 um and the literal buffer
(R0) x 155.79 to 189.04 um, so the channel between their pin edges is 10 um
wide. The literal buffer's 256 read-data pins sit on every M4 track from y
159.89 to 172.13 um, the lowest 12 um of its west edge, right above its
south-west corner at (155.79, 159.84) um. Each read-data net has two loads,
NAND2 cells of the prefetch select, placed below the macro from x 152 to
243 um (mean 183 um), so all 256 nets turn round that corner.

3 Results
=========

The routing cells are 0.57 um square. The table below gives the number of
nets whose guides cover a routing cell on M3, M5 and M7 together, at y 163.6
um, against about 30 tracks for the three layers after the layer
adjustments. The first and last columns are the cells that the buffer edges
cross.

=============================  ======  ======  ===========  ======  ======
Column (x, um)                 145.4   145.9   146.5-154.5  155.0   155.6
=============================  ======  ======  ===========  ======  ======
f3 global route                31      26      19-29        29      22
channel cut 40%, inset 1.2 um  30      29      11-23        33      25
channel cut 40%, inset 0.3 um  32      8       10-18        8       25
run f4's global route          30      8       10-17        7       26
=============================  ======  ======  ===========  ======  ======

Without a cut the channel's vertical layers run at 25 to 30 guides per
cell over its whole height, close to their 30 tracks, and the detailed
router cannot separate the read-data vias there. A 40% cut of M3, M5 and M7
with a 1.2 um inset from the buffers only moved the traffic into the
unreduced cells along both edges. The last row is the flow's own global
route of run f4, which is timing-driven. With the region one cell narrower on each
side (0.3 um inset), the channel holds 8 to 18 guides per cell and the rest
leaves over the literal buffer on M5 and M7, which the SRAM does not block.
All three routes ended with no overflow.

The first attempt reached into the cells that the buffer edges cross. The
router reduced their zero M3 capacity and wrapped it round (82 warnings
GRT-0114), which raised M3's capacity to 327% of its tracks::

    M3         Vertical      2077035       6786298          -226.73%

The region now stops short of those cells, and the global-routing, repair
and route-repair stages fail when GRT-0114 appears in their log; the log of
that attempt holds the message that the check looks for.

4 Outcome
=========

Commit e56b41d cuts the channel's M3, M5 and M7 by a further 40% with the
0.3 um inset (flow script routing_capacity.tcl). Run f4 takes it from
global routing on. The wider channel of the floorplan (20 um) is run p7.
