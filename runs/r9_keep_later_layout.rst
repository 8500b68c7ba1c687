=====================================================================
Run r9: Layout of the Keep-Error Mend, Stopped at the Clock Pin Stage
=====================================================================

1 Purpose
=========

Commit fcce63a changes the stream input so that a stream with a keep error
in a later block than the decoder's takes and drops its beats (Interface
Specification 4.2). The change reaches the netlist, so the layout is built
again from synthesis. The build folders of the earlier runs were no longer
on this machine, so run r9 started from an empty build folder.

2 Set-up
========

A clean clone of fcce63a, with ``build`` linked to an empty folder, ran
``make gds THREADS=8`` with a PATH, FLOW_HOME and PYTHON_EXE only. The
sign-off was to follow in the same folder once the bench test of the mend
(0eebe9f) had landed, since that commit changes no input of a layout stage.
Nothing else ran beside it except CI run ci14 (11 minutes) and the bench
runs of run b6 (4 cores).

3 Stages
========

Synthesis started at 10:25 and every stage up to the detailed route ended
with rc 0. The flow's figures (setup at SS, hold at FF unless said):

=================================  ===========  ===========  ===========
Stage                              Setup SS     TNS SS       Hold FF
=================================  ===========  ===========  ===========
Detailed placement                 -148.0 ps    -29.24 ns    -6.1 ps
Clock tree, after repair           -45.6 ps     -2.93 ns     +8.6 ps
Global routes, before repair       -605.7 ps    -81.10 ns    -46.2 ps
Repair on global routes            -43.2 ps     -1.45 ns     +15.0 ps
Detailed route, extracted          -48.0 ps     -0.14 ns     +2.7 ps
=================================  ===========  ===========  ===========

Run r3 (``runs/r3_layout_and_two_fixes.rst``) read -92.2, -54.3, -278.2,
-57.2 and -27.4 ps at the same stages. The worst path on the global routes
before repair ran from the literal stream input's beat registers to the
literal buffer macro's write data (``wd_in[82]``); the repair took it away.
The global routes had no overflow. The detailed route ended with 0
violations in about an hour (peak 22.5 GB), and the router's checker found
no M1 marker on the routed database. Antennas: 0. Utilization 55.5%, logic
cells 11,823 um2. The worst extracted path is the load enable from
``cmd_tvalid`` to the command stream input's beat registers (-48.0 ps), the
command-stream twin of the ``lit_tvalid`` path of runs r1 to r3.

4 Clock Pin Stage
=================

The clock pin stage (``flow/scripts/clock_sinks.tcl``) read the route
stage's extracted wires and found 37 of 11,025 register clock pins over
60 ps at SS, where run r6's layout had 2. It planned 33 moves and stopped
with an error at the 34th pin, ``u_datapath.u_copy_engine.queue_tag[1]`` on the
copy engine's ``head_clk`` tree, for which no leaf of the same tree within
30 um could take another load. The stage stops rather than leave a pin over
its limit, so ``make gds`` ended with rc 2 at 12:35, and no final database,
GDS or sign-off followed.

The 33 pins that it moved and the one that stopped it stand on four leaves
(the stage lists only the five worst of the 37 and each move, so three pins
are not named):

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 14

   * - Leaf
     - Pins
     - Worst at SS
     - Farthest load
   * - ``clknet_leaf_50_core_clk_regs`` (literal buffer beat and assembly registers)
     - 12
     - 215.1 ps
     - 37.4 um
   * - ``clknet_leaf_11`` of the history's ``select_clk`` tree
     - 9
     - 92.1 ps
     - 45.8 um
   * - ``clknet_leaf_35`` of the copy engine's ``recent_clk`` tree
     - 9
     - 63.7 ps
     - 28.9 um
   * - ``clknet_4_8_0`` of the copy engine's ``head_clk`` tree
     - 3, and the pin that stopped the stage
     - 61.7 ps
     - 46.4 um

Leaf 50's driver (BUFx12 at 127.2, 190.1 um) puts out 31.8 ps, while its
five farthest pins, 20 to 22 um east and up to 16 um north of it near the
north edge's buffer macros, read 210 to 215 ps. Its routed wire is 183.8 um
long for 20 loads (M2 13.2, M3 48.6, M4 51.3, M5 57.6, M6 13.1 um), where
run r6's leaf 51 of the same region had 24.6 um; single resistors of 713
and 519 ohms stand in its extracted net. The leaf is within the tree
stage's 60 um span, so the tree stage kept it whole. A probe outside make (run r9b, 8 threads, 20 minutes) then took the four
leaves' wires off run r9's routed database, routed them again by an
incremental global route and the detailed router (0 violations) and
extracted the whole design. The router laid nearly the same wires (leaf 50:
184.5 um, M3 49.3 and M5 57.6 um), and the worst pins read 219.4 ps on leaf
50, 92.1 ps on leaf 11, 63.3 ps on leaf 35 and 59.5 ps on ``clknet_4_8_0``
(the probe read no SDC, so these are the driver's and the wire's own
slews). Routing the leaf again does not mend it: the leaf's loads and the
place of its driver set the wire, and moving single pins to other leaves
only moves the load elsewhere.

5 Outcome
=========

Run r9 gives no signed-off layout. The mend of fcce63a and its test stand
(run b6), and the layout is open. The clock pin stage should also report every pin
that it cannot move before it stops.

6 The Macro Between a Leaf's Driver and its Loads (Run r9c)
===========================================================

Leaf 50's loads span 29.3 um in x and 23.0 um in y (52.3 um, under the
60 um span). Its driver stands at x 127.2 um, just west of the command
buffer macro (x 129.2 to 145.9 um, y 164.2 to 206.2 um), and its five far
loads at x 147.2 to 149.2 um, just east of it. Run r9's global route guide
for the leaf reached from y 149.3 to 208.6 um, round the macro's south end.
The distance from the driver does not single such leaves out: on run r9's
tree 25 leaves had a load beyond 30 um and 10 beyond 40 um, most of them
under the limit.

Commit e191096 splits a leaf as a wide one when a load stands behind a
macro: a macro wholly between the load and the driver in one direction that
covers both, grown by ``CTS_LEAF_MACRO_HALO`` (2 um), in the other. Run r9c
ran ``make cts grt`` with it on run r9's placement (8 threads):

- 38 leaves split, 33 of them for loads behind a macro, 51 buffers; leaf
  50's five far loads on ``leaf_split_buffer_425881`` at (148.6, 201.2) um.
- Leaf 50's guide now stays in y 181.3 to 201.8 um and crosses the macro on
  M5 to M7.
- After the tree and its repair: -44.6 ps at SS, hold +8.6 ps at FF (run
  r9: -45.6 ps and +8.6 ps); port registers +48.3 ps at SS and +34.6 ps at
  FF from the mean after the late-register move, 0 beyond 58.8 ps.
- Global routes before repair: -446.3 ps at SS, hold -18.1 ps at FF (run r9:
  -605.7 ps and -46.2 ps), no overflow.
- Repair on global routes (``make build/cuero_lzd/5_2_repair.odb`` in the
  same folder, rc 0): -41.1 ps at SS, TNS -1.35 ns, hold +15.0 ps at FF
  (run r9: -43.2 ps, -1.45 ns, +15.0 ps).

The change is judged at global route only; whether every clock pin then
reads under the stage's limit on routed wires is for the next whole run. The ``cmd_tvalid`` load enable wants the fix of branch
``stage-load`` (run r4) for both stream inputs.
