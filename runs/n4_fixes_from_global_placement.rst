===================================================
Run n4: Run n3's Fixes From Global Placement (Part)
===================================================

1 Purpose
=========

Run n4 takes the fixes for run n3's sign-off failures (commits 857f65c to
d0fc8d4) through the closed flow from global placement at 8 threads, in a
separate checkout that reuses run n3's synthesis, floorplan, macro and
power-grid databases. It was stopped after the clock tree stage, so that the
memory served the metal-only trial on run k7's database; the next session
goes on from the stage that its changes leave standing.

2 Results
=========

The global placement before the spares is byte for byte run n3's
(``3_1_gpl_unspared.odb``). The spare step with the free-site grid::

    spare_cells: standard-cell area           91041 cells and 1135 ports, 41 groups, farthest cell or port 39.7 um
    spare_cells: free sites                   3545 grid points of 4 um,  2 groups, farthest point 35.9 um
    spare_cells: 78 groups, 1092 spare cells and 78 tie cells, 1.20% of 91041 logic cells

Every chain now starts and ends on a functional register (chain 0 on
``u_datapath.u_history.gen_bank[0].captured[15]``, where run n3 started it
on ``spare_g70_flop0``). Detailed placement: setup -154.5 ps at SS before
the tree, as in run n3.

The clock tree stage, before its move of late port registers::

    core_clk  SS  port registers  1678  worst  +73.8 ps from the mean, 8 beyond 58.8 ps
    core_clk  FF  port registers  1678  worst  +57.6 ps from the mean, 0 beyond 58.8 ps

The eight are ``u_datapath.u_copy_engine.recent_valid[0..7]`` on one leaf.
With the spare flop off the chain's start, the worst at SS fell from +92.0 ps
(run n3) to +73.8 ps. The move took 14 clock pins one level up the tree and
left::

    Late port registers: 14 clock pins moved up the tree, 8 still later than the window less 10 ps
      u_datapath.u_copy_engine.recent_valid[0]$_SDFFE_PP0P_ core_clk FF +61.4 ps from the mean
      ...
      u_datapath.u_copy_engine.recent_valid[7]$_SDFFE_PP0P_ core_clk FF +63.2 ps from the mean

so the move brought those registers inside the window at SS and put them
beyond it at FF, by the estimate after the tree: the upper net's long wire
counts for more at FF, where the skipped buffer is fast. Run n3's sign-off
found the clock tree stage's FF estimate pessimistic (1 beyond at FF after
the tree, none at sign-off), but the move as it stands does not settle these
registers. After the tree and its repair: setup -29.0 ps at SS, hold +15.0
ps at FF.

3 Cause
=======

On run n3's clock tree (the same placement there), the eight registers stand
at about (293, 58) um in the east wing's pin channel, on
``clknet_leaf_138_core_clk_regs`` (12 pins), whose BUFx12 leaf buffer at
(298.1, 58.1) um is fed from ``clkbuf_4_10__f_core_clk_regs`` at (223.9,
92.6) um, about 110 um of wire away (Manhattan). The level above the leaf
reaches them late through that wire; moving the pins onto it puts the same
wire on the registers' pins with no buffer to drive it.

4 Open
======

The eight copy-engine registers need a fix that does not trade one corner
for the other, for example a repeater on the long wire to their leaf or a leaf of their own
nearer the upper buffer; the clock tree stage is to be changed and run again
before the route. The
routing stage's mirror of marker cells (d0fc8d4) has not run on n4.
