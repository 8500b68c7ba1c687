=====================================
Run p8: Placement Density of 0.60
=====================================

1 Purpose
=========

A probe of the next pass's placement, on run f5's synthesis and floorplan,
to the repair on global routes. The placed merge loop of run f5 reads
-154.4 ps at SS, and a picture of it shows about 11% of the loop's
combinational cone (654 of 5,766 cells) placed 25 to 75 um east of its
registers, in the channels between the history banks at x 247 to 256 um and
x 290 to 300 um. The worst loop path ran 425 um for 76 um between its ends.
The centre band between the wings was full at the target density of 0.55,
and moving those cells back beside their pins in a trial on f5's placement
lifted the loop to -106.4 ps. Run p8 raised ``PLACE_DENSITY`` to 0.60 and
changed nothing else. It ran in a build folder of its own with four threads
from run f5's checkout (commit 6e58808).

2 Results
=========

The stage figures are listed below with run f5's.

===============================  ==================  ==================
Stage                            f5 (0.55)           p8 (0.60)
===============================  ==================  ==================
Placed, SS setup WNS / TNS       -154.4 / -7.51 ns   -100.7 / -2.67 ns
After the tree and repair        -31.6 / -0.25 ns    -30.4 / -0.38 ns
Hold after detailed placement    +13.8 SS, +10.3 FF  -33.2 SS, -17.8 FF
Global route, overflow           0                   0
Global route, wire length        1,289,662 um        1,236,660 um
Global route, SS setup WNS/TNS   -291.2 / -35.4 ns   -191.2 / -41.4 ns
Repaired on global routes        -32.1 / -0.64 ns    -23.6 / -0.35 ns
Hold cells of that repair        308                 628
Early clock gates, delay buffers 16                  34
Port registers beyond 58.8 ps    0                   596
===============================  ==================  ==================

The higher density shortened the wires by 4% and took 54 ps off the placed
worst path and 8.5 ps off the repaired one, with no overflow. Two things
went the wrong way. The detailed placement after the tree's hold repair left
hold misses of 33 ps at SS, which the next repair mended with twice the
cells. The early-gate pass gave 34 delay buffers in five passes, and the
tree report then put 596 port registers of ``core_clk`` up to 66.8 ps after
the mean at SS, beyond sign-off's 58.8 ps::

    Early clock gates: 34 delay buffers
    core_clk: gated               7219 sinks  SS  min  429.7  mean  505.2  max  558.7  spread  129.0 ps
    core_clk  SS  port registers  1678  worst  +66.8 ps from the mean, 596 beyond 58.8 ps

3 Outcome
=========

The density of 0.60 is a candidate for the next pass, but not before the
cause of the 596 late port registers is found. The early-gate pass measures
each gate against the mean of every register of the clock, and that mean
moves as the pass delays the gated groups; which groups stood late in run p8
was not traced. The run was not routed further.
