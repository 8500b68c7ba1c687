==============================================
Run g1: First Clock Tree and Global Route
==============================================

1 Purpose
=========

The first clock tree and global route ran on the placed database of run p1
(commit d8f6cfb netlist, stage scripts of the commit that adds them) to learn
early whether the wings and the buffer area route, and what the tree's
latency, skew and hold repair cost. Its timing was known to be bad on the
scan enable and some RTL paths.

2 Clock Tree
============

Each of the 19 SRAM clock pins gets its own BUFx4 beside it before the tree
is built, so the builder balances it as a register sink. Hanging the bare
pins on the nearest leaf after the build had spread the SRAMs over 492 to
723 ps at SS and missed hold by 196 ps. The tree uses BUFx12 only with wires
estimated on M5, and added 897 BUFx12, 41 delay buffers and 258 dummy loads.
The insertion delays are listed below.

==========================  ===================  ===================
Sinks                       SS (ps)              FF (ps)
==========================  ===================  ===================
Ungated core_clk registers  448 to 476, mean 462 250 to 271
SRAM clock pins             423 to 519, mean 458 237 to 292
Gated registers             392 to 509, mean 451 219 to 289
fab_clk                     118 to 155           67 to 101
ring_clk                    111 to 148           58 to 81
==========================  ===================  ===================

Hold repair added 4,358 HB4xp67 cells at a 15 ps margin, and detailed
placement then took FF hold from +15.0 to +0.9 ps. Setup repair was cut to
the worst endpoints because of the scan enable chain.

3 Global Route
==============

With capacity adjustments of 0.45, 0.30, 0.20, 0.10, 0.05 and 0.10 on M2 to
M7 the router ended with no overflow after four extra rounds. A route of the
placed database before the tree had shown 121 overflowing routing cells, all
horizontal: 45 in the west wing's south row, 41 in the centre north, 29 in
the north buffer area and 27 in the east wing's south row. The usage by layer
is listed below.

======  =====  =====  =====  =====  =====  =====
Layer   M2     M3     M4     M5     M6     M7
======  =====  =====  =====  =====  =====  =====
Usage   34.9%  27.7%  26.9%  9.5%   29.7%  1.4%
======  =====  =====  =====  =====  =====  =====

4 Timing After Global Route
===========================

At SS the scan enable path was at -1,615 ps and the worst ``core_clk`` RTL
path at -584 ps (near lane index to the packer's entry data); ``fab_clk`` was
at +16 ps. Hold was +5.8 ps at SS and -6.7 ps at FF, on a scan hop from bank
2's capture registers to bank 4's, whose gated branches arrive 200 ps apart.

5 Conclusions
=============

The wings and the buffer area route on M2 to M7 with the planned grid. The
10 um channel between the command and literal buffers is the hottest spot and
is widened to 20 um. Clock wires start on M5, since M4 is blocked over the
SRAMs. Gates with more than about 300 sinks (1,120 on the recent-line buffer,
596 on the packer, 512 on the window) spread the gated branches over 117 ps
and are to be split, and the hold margin rises to 25 ps with a second pass
after detailed placement.

Stage times at 4 threads: tree 9 min 32 s, global route 5 min 14 s.
