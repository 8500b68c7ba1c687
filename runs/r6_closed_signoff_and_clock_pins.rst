=================================================================
Run r6: Sign-off of Run r3's Layout, and the Clock Pins Over Slew
=================================================================

1 Purpose
=========

Commit 8a2ca97 mends the threshold stage's crash (run r3f in
``runs/r3_layout_and_two_fixes.rst``). Run r6 takes run r3's layout on from
its routed database to GDS and runs ``make signoff SIGNOFF_ARGS=--record
THREADS=8 SIGNOFF_JOBS=4`` on it, for ``cuero_lzd`` and for the kit update
ECO ``cuero_lzd_eco``.

2 Set-up
========

A clean clone of 8a2ca97 took a copy of run r3's build folder up to the
detailed route (synthesis stamp, stage databases, ``.inputs`` files, scan
chains and spare groups). The stamp and the ``.inputs`` files hold content
hashes, and every one of them matched, so make kept every stage up to
``5_3_route.odb`` and started at the threshold stage. The run had no HOME
and a PATH, FLOW_HOME and PYTHON_EXE only. The clone did not stand beside
the locked limits' folder, so the sign-off's ``lock`` check read N/A; the
same check run in the main checkout at the same limits (commit dd70175,
``--only lock``) passed 2 of 2 items for both configurations.

3 Closed Flow
=============

The threshold stage made run r3f's swaps (236 for setup in 16 passes, 6 for
hold in one pass) and ended with rc 0. Fill, final views and GDS followed::

    Timing final    SS: setup WNS 5.1 ps, TNS 0.0 ps, hold WNS 11.5 ps
    Timing final    FF: setup WNS 247.6 ps, TNS 0.0 ps, hold WNS 2.3 ps
    Size   final   : 1078819 instances, 102828 logic cells, 963632 fill cells, SLVT 8.58% of logic cells
    Area   final   : logic cells 11670 um2, cells and macros 37462 um2, utilization 55.3%

4 Sign-off of ``cuero_lzd``
===========================

The sign-off ran beside the kit update ECO's stages and, for its first 22
minutes, beside CI run ci12, and took 2 h 40 min::

    FAIL  rtl          4 of 6 items passed, 5281 s
            fail registers: 1429 of 11012 registers' next states differ from the RTL: ...
            fail macros: 80 of 2639 macro inputs differ from the RTL: ...
    FAIL  clocks       19 of 22 items passed, 9195 s
            fail port_skew/func/SS/core_clk: 0.060162 ns (at most 0.0588), u_literal_buffer.u_input.beat_data[42]$_DFFE_PP_/CLK at 0.5282, mean 0.4681; 15 of 929 port registers over
            fail slew/func/TT: 62.302 ps (at most 60), u_literal_buffer.assembly[74]$_DFFE_PP_/CLK; 2 of 11024 pins over
            fail slew/shift/TT: 62.302 ps (at most 60), u_literal_buffer.assembly[74]$_DFFE_PP_/CLK; 2 of 11024 pins over
    SIGNOFF FAIL cuero_lzd (not signed off): 25 passed; failed: rtl, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +6.8 ps at SS, +187.2 ps at TT, +247.7 ps
at FF (func; shift +138.3 ps at SS), hold +11.5 ps at SS, +8.0 ps at TT,
+2.3 ps at FF; bench 17 of 17 (9.78 bytes per cycle, far-match latency 14
cycles), coverage 99.1% of lines and 99.0% of branches, mutants 90% and
100% in control (survivors 3, 13 and 21), gatesim 24 of 24, equiv 6 of 6,
DRC 0 violations, LVS 7 of 7, routing 5 of 5, IR drop 1.66% (estimate),
power 78.77 mW at SS on the workload, 52.53 mW of it the SRAMs' (estimate).
``--record`` wrote the run's figures to ``runs/signoff.csv`` of the run's
clone; they are not committed, since the run failed.

The project's own checks on the final database passed: check_floorplan,
check_targets, the scan shift (10 chains, 11,010 flops), the reset run,
``banned_cells`` (the kit's banned cells counted for the ECO), the reserve
report (0 register inputs under 65 ps) and check_spares (78 groups, 1,092
spares, farthest cell 35.9 um from a group).

4.1 The ``rtl`` check
---------------------

The check's list of points not proved names 42 registers of the RTL and 11
of the final netlist without a partner. Most are the same flip-flop under
two names: the RTL's ``u_datapath.queue_full`` is the copy engine's
``assign queue_full = queue_count[2]``, which the netlist keeps as
``u_copy_engine.queue_count[2]``, and ``u_datapath.read_far_line`` is
``u_history.read_chunk.far_source[15:4]``. The 1,428 registers without a
match are those fed by these: the odd wing's eight banks' capture registers
(1,024), ``east_line``, the copy engine's queue and the forward stage's
order and hit registers.

The check's folder holds the command's two first reads of the RTL and of
the netlist, written in the run's first minutes, and a third, optimising
read of the RTL (``read_slang-optimised``) written 41 minutes later, whose
names are those of the list above. Run r6b ran ``signoff run
signoff/cuero_lzd.toml --only rtl`` on the same final database, beside the
ECO's detailed route, and it passed in 18 minutes::

    PASS  rtl          7 of 7 items passed, 1059 s
            note: not a full proof: 25 of 36139 compare points rest on 20000 random cycles

and its folder holds no optimising read. The same files therefore gave
``rtl`` FAIL in the whole run and PASS alone. Why the whole run took the
optimising read is not known; it was the more loaded of the two. Run r1, of
the same RTL and synthesis inputs, passed ``rtl`` in its whole run. The item
is not on ``signoff/pending``: the next whole run on this code decides
whether it is the command's.

4.2 The clock failures
----------------------

Both clock failures are on one leaf, ``clknet_leaf_51_core_clk_regs`` (a
BUFx12 driving 20 registers). Eighteen of its registers sit within 6 um of
its driver at the north edge; two, ``u_literal_buffer.assembly[45]`` and
``assembly[74]``, sit 39 um away. The leaf's span (50.8 um of half
perimeter) is under the clock tree stage's split limit of 60 um, so the
stage kept it whole. On the routed wires the two far pins read 70.5 and
70.4 ps of slew at SS; every other register clock pin read under 58 ps (run
r7's list). The leaf's long wire also makes its 15 literal port registers
the latest of the port registers (562.8 ps at SS against 547.8 ps with the
leaf's buffer at SLVT, in a probe).

5 Run r7: Clock Pins Over the Limit Moved to a Nearer Leaf
==========================================================

The clock tree is sized on estimated wires, and its wide-leaf split
judges a leaf by its span, so a leaf of a legal span can still end with a
pin over the limit. A new stage after the detailed route
(``flow/scripts/clock_sinks.tcl``, ``5_3_clock``) reads the route stage's
SPEF, takes every register clock pin whose slew at SS is over
``CLOCK_SINK_SLEW_LIMIT`` (60 ps) off its leaf, puts it on the nearest
other leaf of the same tree (the same clock gate or clock port above the
buffers) whose driver is within ``CLOCK_SINK_REACH`` (30 um), which drives
fewer than ``CLOCK_SINK_MOST_LOADS`` (22) loads and whose own pins are under
the limit, and routes the changed nets again. The threshold stage then
reads this stage's database (``VT_SOURCE``).

Run r7 ran the stage outside make on run r6's routed database (8 threads)::

    Clock  5_3_clock: 817 leaves, 11024 register clock pins, 2 over 60 ps at SS
    Clock  5_3_clock: u_literal_buffer.assembly\[45\]$_DFFE_PP_/CLK (70.4 ps) from clknet_leaf_51_core_clk_regs to clknet_leaf_33_core_clk_regs, whose driver is 5.9 um away
    Clock  5_3_clock: u_literal_buffer.assembly\[74\]$_DFFE_PP_/CLK (70.5 ps) from clknet_leaf_51_core_clk_regs to clknet_leaf_50_core_clk_regs, whose driver is 4.5 um away

The router ended with 0 violations after its second iteration (13 in the
first), its checker found no M1 marker, and the stage ended with rc 0 in
37 min beside the ECO's route. On the moved wires::

    Clock  5_3_clock: u_literal_buffer.assembly\[45\]$_DFFE_PP_/CLK now 28.1 ps on clknet_leaf_33_core_clk_regs
    Clock  5_3_clock: u_literal_buffer.assembly\[74\]$_DFFE_PP_/CLK now 27.3 ps on clknet_leaf_50_core_clk_regs
    Timing moved    SS: setup WNS -27.4 ps, TNS -213.8 ps, hold WNS 4.6 ps
    Timing moved    FF: setup WNS 247.6 ps, TNS 0.0 ps, hold WNS -5.9 ps

No register clock pin is over 60 ps at SS, and setup and hold are those of
run r3's routed database before the threshold swaps (TNS -213.8 ps against
-216.2 ps). A probe on the stage's database read the clock of the leaf's
literal port registers 4.9 ps earlier at SS (557.9 ps against 562.8 ps at
``beat_data[42]``); with the sign-off's mean unchanged, that puts their
skew near 55.3 ps against 58.8 ps, an estimate, since no sign-off has read
it. Commit 2abb358 adds the stage to the flow. Run r8, ``make gds`` in a
clean clone of 2abb358 on a copy of run r6's build to the detailed route,
started at the stage; it made run r7's two moves
with the same figures (router 0 violations, 0 M1 markers, the pins at 27.3
and 28.1 ps), and the threshold stage then made run r6's 242 swaps::

    Timing final    SS: setup WNS 5.1 ps, TNS 0.0 ps, hold WNS 11.5 ps
    Timing final    FF: setup WNS 247.6 ps, TNS 0.0 ps, hold WNS 2.3 ps
    Size   final   : 1078819 instances, 102828 logic cells, 963632 fill cells, SLVT 8.58% of logic cells

``make gds`` ended with rc 0 in 53 min, beside the ECO's sign-off. No
sign-off has read run r8's database.

6 Kit Update ECO
================

The kit update ECO ran on run r6's closed final database (before the clock
pin stage) inside the same ``make signoff``, beside the closed sign-off:

=================================  ==========================================
Stage                              Result
=================================  ==========================================
Cell swap                          6,158 cells added, 3,079 removed, 1,994
                                   resized
Repair at the raised capacitance   against the closed database: 7,239 added,
and detailed route                 3,079 removed, 2,212 resized, 261
                                   threshold swaps; router markers 36,498,
                                   6,140, 4,723, 130, 0; 0 M1 markers after
                                   one reroute
Extracted                          -24.5 ps at SS (TNS -88.9 ps), hold
                                   -4.7 ps at FF, 0 slew and capacitance
                                   violators, 106,988 logic cells, 55.8%
Threshold stage                    93 setup swaps in one pass, 2 hold swaps
                                   in one pass (the mended hold loop)
Final                              +5.7 ps at SS, +0.5 ps hold at FF (flow's
                                   timing), 8.82% SLVT
=================================  ==========================================

The sign-off of ``cuero_lzd_eco`` on that ECO database started after the
closed sign-off had ended and ran beside run r8. When this work ended it had
passed size, structure, bench, design, coverage, equiv, frozen, crossings, grid, gatesim, mutants, rtl, LVS, electrical, parasitics, slack, corners, placement and DRC; ``rtl`` passed in this whole run,
with no optimising read. The remaining checks (among them clocks and routing) and the project's checks on the ECO database had not ended,
and the run was stopped with the work, so it gave no verdict. The ECO's
database is of run r6's closed layout, before the clock pin stage, so its
leaf ``clknet_leaf_51_core_clk_regs`` is the one that failed the closed
sign-off's clocks.

7 Open
======

- The sign-off of ``cuero_lzd`` on the layout with the clock pin stage,
  with ``--record``, and the kit update ECO and ``cuero_lzd_eco``'s
  sign-off on it. Port skew after the stage is an estimate until then.
- Whether ``rtl`` fails again in a whole run of ``cuero_lzd`` (section 4.1;
  the ECO's whole run passed it).
- The clock tree stage splits leaves by span alone; run r6's leaf was within
  the span with two pins 39 um from its driver. The clock pin stage mends
  such pins after routing; a split by each pin's distance from the driver
  would keep them off the leaf before routing, and needs a new clock tree.
- The production digest of the metal-only flow, the two fixes of the
  ``lit_tvalid`` path (runs r4 and r5) and the weaknesses that the README
  lists.
