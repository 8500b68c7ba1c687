=============================
Run f5: First Closure Pass
=============================

1 Purpose
=========

The first full pass after run f4, from synthesis to the final views, with the
fixes that run f4's sign-off misses called for. It ran with ``make synth`` and
``make place`` and then ``make gds`` with eight threads in a checkout of its
own. Synthesis and placement ran at commit 4de9a79, the later stages at commit
6e58808, which adds only the clock tree and the repair on extracted
parasitics to what placement read.

===========================================  =====================================
Change                                       Reason in run f4
===========================================  =====================================
merge loop narrowed (9235e1f)                62 failing endpoints at sign-off, all
                                             in the merge loop
port budgets measured on each stage's own    the flow's reference register sat
parasitics (36223fe)                         36 ps from sign-off's at SS
fabric fence 45 um east of the centre        ``fab_out_data[76]`` -5.7 ps
(4de9a79)
wide clock leaves split, early clock gates   clock pin slew 120.4 ps at TT, port
delayed (6d9617f)                            skew 98.0 ps at SS
threshold swaps on extracted parasitics      setup -45.4 ps after detailed routing
(8f29914)
===========================================  =====================================

2 Results
=========

2.1 Synthesis to Global Routing
-------------------------------

Synthesis gave 88,592 cells. The 52% outline grew to 335.178 x 209.250 um
(70,136 um2, against the goal of at most 70,500 um2). The stage figures are
listed below with run f4's.

=============================  ==================  ==================
Stage (SS setup WNS / TNS)     f4                  f5
=============================  ==================  ==================
Placed                         -271.0 / -56.4 ns   -154.4 / -7.51 ns
After the tree and repair      -74.3 / -4.05 ns    -31.6 / -0.25 ns
Global route                   -419.7 / -74.8 ns   -291.2 / -35.4 ns
Repaired on global routes      -37.1 / -1.09 ns    -32.1 / -0.64 ns
=============================  ==================  ==================

The clock tree split two wide leaves with three buffers and gave 16 delay
buffers in three passes to 16 early clock gates::

    Wide leaves: 2 split, 3 buffers added
    Clock pin slew: 12 clock pins over the target after sizing
    Early clock gates: 16 delay buffers
    core_clk: gated               7219 sinks  SS  min  390.2  mean  455.5  max  499.7  spread  109.5 ps
    core_clk  SS  port registers  1678  worst  +44.2 ps from the mean, 0 beyond 58.8 ps

The spread of the gated registers at SS fell from 123.5 ps in run f4 to
109.5 ps. Hold repair after the tree added 3,974 cells (f4: 4,308), and the
repair on global routes 308 (f4: 600), with no overflow. After that repair,
hold was +23.6 ps at SS and +15.0 ps at FF, now read as sign-off reads it,
and the SLVT share was 9.53% of logic cells. The global route had no
overflow.
