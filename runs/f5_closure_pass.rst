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

2.2 Detailed Routing and Threshold Swaps
----------------------------------------

The router reached no violation after eight iterations in 1 h 57 min with
eight threads, with a peak of 19.7 GB, and no net broke an antenna rule::

    Number of violations: 50725 -> 11390 -> 9763 -> 448 -> 43 -> 2 -> 2 -> 0
    Timing extracted SS: setup WNS -55.6 ps, TNS -364.0 ps, hold WNS 17.3 ps
    Timing extracted FF: setup WNS 229.4 ps, TNS 0.0 ps, hold WNS 6.3 ps

Hold at SS now reads +17.3 ps on extracted wires, with ``scan_in[5]`` among
the ports that the repair on global routes covered. The threshold swaps of
stage 5_4_eco took setup at SS to +1.1 ps with 164 swaps in one pass, and
the fill, final views and GDS followed. The project's scan shift check then
failed on that database::

    scan_shift: FAIL, ICGx1_ASAP7_75t_SL: output GCLK has no function

The swaps had taken two of the 32 clock gates to SLVT, because the gates end
their enable paths. A faster gate moves the clock of every register behind
it, and the check models only the gates that the tree uses. Commit 61fb23b
keeps clock gates and clock-tree cells out of the swaps, and the stage ran
again from the routed database in a copy of the build folder (run f5b, with
the 5 ps margin of commit c98a051)::

    ECO: pass 0, 26 endpoints under the margin, 241 cells swapped to SLVT
    ECO: pass 1, 2 endpoints under the margin, 7 cells swapped to SLVT
    Timing final    SS: setup WNS 4.6 ps, TNS 0.0 ps, hold WNS 17.3 ps
    Timing final    FF: setup WNS 229.4 ps, TNS 0.0 ps, hold WNS 6.3 ps
    Size   final   : 1086850 instances, 101267 logic cells, 973224 fill cells, SLVT 9.77% of logic cells
    Area   final   : logic cells 11401 um2, cells and macros 37193 um2, utilization 54.9%

The stage figures after the route are listed below with run f4's.

===============================  ==================  ==================
Figure                           f4                  f5b
===============================  ==================  ==================
Router iterations, time          10, 1 h 55 min      8, 1 h 57 min
Extracted, SS setup WNS / TNS    -45.4 / -1.10 ns    -55.6 / -0.36 ns
After threshold swaps            not run             +4.6 ps, 248 swaps
Final hold, SS / FF              +16.0 / +7.3 ps     +17.3 / +6.3 ps
Instances without fill           115,220             113,626
Logic cells, area                102,861, 11,550     101,267, 11,401 um2
SLVT share of logic cells        10.26%              9.77%
===============================  ==================  ==================

2.3 Fabric Stage
----------------

``make fabric_report`` lists the setup and hold slack of each of the 560
fabric ports at SS and FF on the final database. On run f5's final database
the worst bits were::

    Fabric input  SS setup: worst 60.1 ps at fab_in_data[31]
    Fabric output SS setup: worst 64.4 ps at fab_out_data[11]
    Fabric input  FF hold: worst 60.2 ps at fab_in_data[187]
    Fabric output FF hold: worst 83.1 ps at fab_out_data[137]

Run f4 had -5.7 ps on the output side and +102.8 ps on the input side, so the
fence 45 um east gave both budgets room. check_targets still finds exactly
one register on each of the 280 bits.

2.4 Clock Tree
--------------

A one-corner session at TT on run f5's final database and SPEF, loaded as
sign-off loads it (the same script read run f4's 120.4 ps on 35 pins, as
sign-off did), found one register clock pin over 60 ps::

    CLOCK PIN SLEW TT: worst 99.296295 ps at u_datapath.u_history.select_chunk[37]$_DFF_P_/CLK, 1 of 10700 pins over 60 ps

The builder had hung that register on a BUFx24 branch of ``field_clk``,
104 um wide, beside nine leaf buffers, where neither the leaf split nor the
sizing reaches it. Commit ba78e41 gives each register on a branch net a
buffer of its own; on f5's tree that took four buffers, after which no
register clock pin read over 55 ps at SS on estimated wires. The next pass
(run f6, ``make gds`` with eight threads at commit 06be604, in the main
checkout's build folder) repeated run f5's placement exactly (-154.4 ps,
-7.51 ns) and built the tree with that fix::

    Wide leaves: 2 split, 3 buffers added
    Registers on branch nets: 4 buffers added
    Clock pin slew: 0 clock pins over the target after sizing
    core_clk: gated               7219 sinks  SS  min  416.4  mean  455.4  max  499.7  spread   83.3 ps
    core_clk  SS  port registers  1678  worst  +44.3 ps from the mean, 0 beyond 58.8 ps

against 12 clock pins over the target and a gated spread of 109.5 ps in run
f5. Its global route had no overflow (-306.9 ps at SS before repair). The
repair on global routes then gave::

    SS: setup WNS -30.5 ps, TNS -788.7 ps, hold WNS +19.3 ps
    FF: hold WNS +12.0 ps
    113,759 instances, SLVT 9.35% of logic cells

against -32.1 ps and -0.64 ns in run f5. The detailed route reported 41,286
markers after iteration 0 and 11,268 after iteration 1 (f5: 50,725 and
11,390), and then the machine was replaced, which ended the run and emptied
the build folder. A clean clone at commit b5c212f with an empty build
folder, run beside it with eight threads (run rel6), gave byte-identical
databases from the floorplan to the global route and the same figures after
the repair, and ended in its detailed route the same way. Neither run
reached a routed database.

3 Sign-off
==========

The sign-off command's slack and clock checks ran on run f5's final
database (``signoff run signoff/cuero_lzd.toml --only slack,clocks``, ten
jobs, from commit 7f57a5a's configuration). Every timing item passed at SS,
TT and FF in both modes, and the slack section failed only on the three
pending rows of run f4's setup and hold misses, which sign-off reported as
no longer failing::

    FAIL  slack        45 of 48 items passed, 2461 s
            fail pending/setup/func/SS: nothing fails under the pending row cuero_lzd:slack:setup/func/SS: remove the row
            fail pending/output_setup/func/SS: nothing fails under the pending row cuero_lzd:slack:output_setup/func/SS: remove the row
            fail pending/hold/*/SS: nothing fails under the pending row cuero_lzd:slack:hold/*/SS: remove the row

The worst slacks of its timing runs were setup +1.147 ps and hold +17.3 ps at
SS, and setup +227.9 ps and hold +6.7 ps at FF, in func mode, with the flow
at +1.1 ps at SS. The rows are removed. The clock check passed port skew at
every corner, so its pending row is removed too, and failed only on the one
clock pin of section 2.4, at the figure of the project's own session::

    FAIL  clocks       20 of 23 items passed, 5240 s
            fail pending/port_skew/func/*/core_clk: nothing fails under the pending row cuero_lzd:clocks:port_skew/func/*/core_clk: remove the row
            fail slew/func/TT: 99.296 ps (at most 60), u_datapath.u_history.select_chunk[37]$_DFF_P_/CLK; 1 of 10681 pins over
 The project's checks on the final database
gave check_floorplan and check_targets PASS, the reset run PASS, and 5,106
banned instances of the kit update; the scan shift failed as section 2.2
says, and passed on run f5b's database (10 chains, 10,667 flops).

4 Not Checked
=============

Sign-off's checks other than slack and clocks (DRC, LVS, IR drop, power,
equivalence and the rest) did not run on run f5; they ran on run f4. Sign-off
did not run on run f5b's database before this record landed, and no
``make signoff`` ran from a clean checkout.
