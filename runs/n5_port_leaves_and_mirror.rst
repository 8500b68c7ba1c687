===========================================================
Run n5: Port Register Leaves and the Mirror of Marker Cells
===========================================================

1 Purpose
=========

Run n5 takes the closed flow of commit 113c35b (the RTL of release 1.1 in
progress, before the RTL mends of commits 298c17e to 2162e08) from synthesis
to the final database at 8 threads in a separate checkout. It settles the two
layout fixes that run n4 left untried: the late port registers of the clock
tree stage, and the routing stage's mirror of the cells at M1 markers (commit
d0fc8d4). The clock tree stage ran twice, first as committed and then with
the change of commit 8fa2ccc. The kit update ECO then ran on its final
database to trace the clock pin slew of run k7.

2 Late Port Registers
=====================

Global placement and the clock tree repeat run n4's. Before its move, the
stage reported::

    core_clk  SS  port registers  1678  worst  +73.8 ps from the mean, 8 beyond 58.8 ps
    core_clk  FF  port registers  1678  worst  +57.6 ps from the mean, 0 beyond 58.8 ps

The eight registers (``u_datapath.u_copy_engine.recent_valid[0..7]``) stand
on ``clknet_leaf_138_core_clk_regs``. A trace of the tree to one of them at
SS shows where their lateness comes from::

    pin                                  arrival SS   arrival FF
    clkbuf_3_5_0_core_clk_regs/A           358.2 ps     200.3 ps
    clkbuf_4_10__f_core_clk_regs/A         391.8 ps     220.2 ps
    clkbuf_leaf_138_core_clk_regs/A        480.7 ps     288.6 ps
    recent_valid[0]/CLK                    538.1 ps     321.6 ps

Every other level takes about 35 ps, but the step from the level-4 buffer to
the leaf buffer takes 89 ps: the leaf buffer stands at the far end of a net
of about 110 um with 15 loads. A probe on the database after the tree
measured each candidate fix on the estimated wires (offsets from the mean of
the core clock's registers):

========================================  ==========  ==========
Clock of the eight registers              SS (ps)     FF (ps)
========================================  ==========  ==========
On their leaf, as built                   +76.3       +59.1
On the net above the leaf (run n4)        +55.4       +64.8
Leaf buffer halfway to its driver         +68.4       +54.8
BUFx4 repeater on the net above           +101.2      +64.3
Leaf buffer input one level up            +3.1        +7.9
========================================  ==========  ==========

Commit 8fa2ccc takes the last: the leaf buffer of a late port register takes
its input from the input of the buffer above it, never past a clock gate,
keeping its own drive. With two passes allowed, the stage moved three leaf
buffers and left::

    Late port registers: 3 leaf buffers moved up the tree, 0 still later than the window less 10 ps
    core_clk  SS  port registers after the move, worst  +45.3 ps from the mean, 0 beyond 58.8 ps
    core_clk  FF  port registers after the move, worst  +35.9 ps from the mean, 0 beyond 58.8 ps

These are the clock tree stage's estimates. The routed figures at SS, TT and
FF come from sign-off, which did not run on run n5.

3 Routing
=========

The router ended with 0 violations after 9 iterations, and its checker then
found 5 M1 markers on the routed database. The routing stage mirrored the
four cells at them in their sites, routed their nets again and checked
again::

    Check  5_3_route: pass 0, 5 markers on M1 of 500 on the routed database, 5 signal nets and 4 cells in them
    Check  5_3_route: _115182_ (A2O1A1Ixp33_ASAP7_75t_R) mirrored to MY
    Check  5_3_route: _120002_ (A2O1A1Ixp33_ASAP7_75t_R) mirrored to MY
    Check  5_3_route: u_datapath.u_output_packer.first_lanes\[11\]$_DFFE_PN_ (SDFHx1_ASAP7_75t_L) mirrored to MY
    Check  5_3_route: _121443_ (A2O1A1Ixp33_ASAP7_75t_R) mirrored to R180
    [INFO DRT-0199]   Number of violations = 196.  ... 11 ... 5 ... 0
    Check  5_3_route: pass 1, 0 markers on M1 of 498 on the routed database, 0 signal nets and 0 cells in them

The markers that remain are on M2 to M6, of the kind that neither sign-off's
routing check nor the kit's DRC deck confirmed in run n3. The stage took
56 minutes, the checker and the second route included.

4 Results
=========

The stage figures were:

=============================  ===========  ===========  ===========
Stage                          Setup SS     Hold SS      Hold FF
=============================  ===========  ===========  ===========
Clock tree, after repair       -35.8 ps     +7.8 ps      +6.3 ps
Repair on global routes        -38.0 ps     +17.0 ps     +12.9 ps
Detailed route, extracted      -17.1 ps     +5.4 ps      -1.9 ps
Threshold swaps, final         +8.0 ps      +5.4 ps      +4.3 ps
=============================  ===========  ===========  ===========

The threshold stage swapped 96 cells to SLVT for setup and one cell to a
slower threshold for hold, with no cell moved and no net changed. The final
database holds 102,126 logic cells, SLVT 8.73% of them, at 55.0%
utilization. The whole flow took 2 h 51 min, the second clock tree stage
included.

5 Open
======

Run n5 is of the RTL before the mends and is not a release candidate. The
sign-off did not run on it. The kit update ECO on its final database is
recorded below when it has run.
