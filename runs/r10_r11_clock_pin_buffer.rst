===========================================================================
Runs r10 and r11: Whole Runs with the Macro Leaf Split and the Pin Buffer
===========================================================================

1 Purpose
=========

Run r9 stopped at the clock pin stage, and ``make signoff`` from a clean
checkout of ffb9792 stopped there too, on the copy engine's
``queue_tag[1]``, for which no other leaf of the head gate's tree within
30 um could take a load. Run r10 is the whole command on the tree stage of
e191096 (leaves with loads behind a macro split) and the clock pin stage of
09693c5, which gives a pin that no other leaf takes a buffer of its own
instead of stopping. Run r11 continues r10's routed database with the two
fixes that run r10's layout and sign-off called for.

2 Set-up
========

Run r10: a clean clone of ffb9792 in ``/work/r10`` with ``build`` linked to
an empty folder ran ``make build/cuero_lzd/5_3_route.odb THREADS=8`` from
12:41, then ``make signoff THREADS=8 SIGNOFF_ARGS=--record
SIGNOFF_JOBS=4`` at 09693c5 and ef0c203 (the clock pin stage and
documents; no input of an earlier stage changed). Only CI run ci17 and the
bench runs of run b7 (4 cores) ran beside it.

Run r11: the clone was moved aside with its sign-off still running, a new
clone of the fixed commit took the same path (the synthesis stamp holds the
RTL's absolute paths), and its ``build`` was linked to a copy of r10's
build folder without the sign-off and ECO folders. ``make signoff`` with
the same arguments then redid only the stages whose inputs had changed:
the clock pin stage at 1c25d73, and the threshold stage at 534a982 (its
first try at 9671db2 aborted, see section 5).

3 Run r10 Stages
================

=================================  ===========  ===========  ===========
Stage                              Setup SS     TNS SS       Hold FF
=================================  ===========  ===========  ===========
Detailed placement                 -148.0 ps    -29.24 ns    -6.1 ps
Clock tree, after repair           -44.6 ps     -2.98 ns     +8.6 ps
Global routes, before repair       -446.3 ps    -72.41 ns    -18.1 ps
Repair on global routes            -41.1 ps     -1.35 ns     +15.0 ps
Detailed route, extracted          -32.6 ps     -0.42 ns     -0.1 ps
Clock pin stage (09693c5)          -34.7 ps     -0.43 ns     -1.9 ps
Threshold stage, final             +5.6 ps      0            -1.9 ps
=================================  ===========  ===========  ===========

The tree stage split 38 leaves (33 for loads behind a macro) with 51
buffers, as in run r9c; placement, tree and global routes repeat run r9c's
figures. The router ended with 0 violations; its checker found 5 M1
markers on the routed database, mirrored 4 cells and routed 16 nets again,
and the next check found 0. Utilization 55.5%, 37,639 um2 with the macros.
Run r9 read -48.0 ps at SS after extraction on the same RTL.

The clock pin stage found 2 of 11,025 register clock pins over 60 ps at SS
(run r9: 37):

::

    Clock  5_3_clock: 833 leaves, 11025 register clock pins, 2 over 60 ps at SS
    Clock  5_3_clock: u_datapath.u_copy_engine.queue_tag\[1\]$_DFF_P_/CLK          63.2 ps
    Clock  5_3_clock: u_datapath.u_copy_engine.queue_tag\[9\]$_DFF_P_/CLK          60.6 ps
    Clock  5_3_clock: u_datapath.u_copy_engine.queue_tag\[6\]$_DFF_P_/CLK          59.6 ps

Both are on ``clknet_4_14_0`` of the head gate's tree, with no other leaf
of that tree within 30 um. At 09693c5 the stage gave them
``clock_sink_buffer_0`` (BUFx4) at (297.162, 68.040) um, driven from the net
above the leaf, and routed the two nets again (0 violations, 0 M1 markers):
20.9 to 21.7 ps at SS. Their clock came 17 ps earlier at FF (254.5 ps
against 271.8 ps), and with the sharper edge their scan shift paths to
``recent_tag[35]`` and ``read_far_line[4]`` went from +22.98 and +22.42 ps of
hold slack at FF to -1.94 and -0.90 ps. The threshold stage found no cell
to swap on them (RVT launching registers, no cell between them and the scan
inputs), and the final database kept -1.9 ps at FF.

4 Run r10 Sign-off
==================

The closed sign-off ran on r10's final database; its ECO half was stopped
once the clock pin stage's fix was known, in the ECO's repair. It passed lock, size,
structure, design, bench (17 of 17), equiv, coverage, crossings,
placement, LVS, grid, gatesim, rtl (7 of 7 in the whole run), parasitics,
electrical, corners, power, mutants and DRC, and failed slack:

::

    FAIL  slack        41 of 45 items passed, 2632 s
        fail hold/func/SS: -0.001861 ns (at least 0), scan_in[7] to u_command_buffer.u_fifo.prefetch_odd[3]$_DFFE_PP_/SI; 1 of 24603 endpoints miss
        fail hold/func/FF: -0.001942 ns (at least 0), u_datapath.u_copy_engine.queue_tag[1]$_DFF_P_/QN to u_datapath.u_copy_engine.recent_tag[35]$_DFF_P_/SI; 2 of 24603 endpoints miss

(and the same two in the shift mode). The FF misses are those of section 3.
The SS miss is a port path: the input delay of ``scan_in[7]`` counts from
the register nearest the mean clock arrival, and the sign-off's timer took
``u_datapath.u_forward_align.order_data[87]`` at 441.3 ps where the flow
took ``u_literal_buffer.u_blocks.storage[1][6]`` at 443.2 ps, so the path
through the input buffer read +0.05 ps of hold at SS in the flow and
-1.86 ps at sign-off. The threshold stage repaired hold only at FF and only
under 0.

5 Fixes and Run r11
===================

- 1c25d73: the clock pin stage hangs the new buffer on the old leaf's net,
  as the tree stage splits a wide leaf, so the buffer's delay stands in for
  the long wire that it takes off the pins, and it reports each moved pin's
  clock arrival before and after. In run r11 the pins read 20.9 and 21.0 ps
  at SS, their clock came +28.6 and +30.0 ps at SS and +12.9 and +14.4 ps at
  FF against the routed leaf, and the stage's timing equals the route
  stage's (-32.6 ps at SS, hold -0.1 ps at FF). On the routed database the
  paths captured at the two registers had 28.1 ps or more of hold slack at
  FF, and the paths from them 131.8 ps or more of setup slack at SS.
- 9671db2 and 534a982: the threshold stage's hold pass takes the worst hold
  path at SS and at FF of every endpoint under ``ECO_HOLD_MARGIN`` (3 ps).
  The first try read the SS paths after the FF search had freed them and
  aborted in ``sta::Path::prevArc``; 534a982 reads each corner's paths
  right after its search. In run r11: 7 paths under 3 ps, 6 cells swapped
  to a slower threshold, 284 setup swaps as before; +7.5 ps at SS, hold
  +14.4 ps at SS and +3.2 ps at FF in the flow's timing.

The stage's fallback also ran outside make on a copy of run r10's routed
database (4 threads): with ``CLOCK_SINK_REACH=0 CLOCK_SINK_SITE_REACH=0``
it stopped, as it should, with ``no free place within 0 um for a clock sink
buffer of`` both pins named. The placement part ran on run r10's placed
database: ten points each got the nearest gap within its row segment and
``check_placement`` passed with the buffers placed; a first version that
did not clip the gaps to the row segment failed ``check_placement`` on two
of them.

6 Run r11 Sign-off
==================

``make signoff`` ran the closed sign-off from 16:47 with 4 jobs; its kit
update ECO half was stopped in the ECO's first stage, since the ECO and its
sign-off could not end within the session. The sign-off ended at 18:32:

::

    PASS  slack        45 of 45 items passed, 3286 s
    PASS  clocks       22 of 22 items passed, 5598 s
    PASS  rtl          7 of 7 items passed, 2113 s
    SIGNOFF PASS cuero_lzd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its ``--record`` wrote the closed design's rows of ``runs/signoff.csv``:
setup slack 7.5 ps, hold slack 3.2 ps, 79.14 mW (an estimate, typical SRAM
views), cell area 11,846.8 um2, wire 994,316 um, 9.78 bytes per cycle.

Of the project's own checks, ``check_floorplan``, ``scan_shift`` (10 chains,
11,011 flops), ``reset_sim``, ``banned_cells``, the reserve report (0
register inputs under 65 ps) and ``check_spares`` passed. ``check_targets``
failed 33 of the 280 fabric bits: each input reached an AND2 whose other
input is the fabric reset, and the check's walk of the reset's cone stopped
after 12 cells, buffers included, where a branch reaches ``test_mode``
through one gate and 11 buffers and inverters. Commit 69bd8d1 counts only
logic gates toward the bound; ``make check_targets`` then passed on the same
database (280 fabric bits, 280 registers, 0 misses). Run r11b gave the
check a bad input: a copy of the final database whose AND2 on
``fab_in_data[6]`` (``_151532_``) takes the output of the copy engine's
``queue_tag[10]`` at its B pin in place of the fabric reset. The check at
69bd8d1 failed it (rc 2): 279 registers, 1 miss, ``fab_in_data[6]``
reaching one other gate.

7 Outcome
=========

``cuero_lzd`` on the RTL with the four mends is signed off (run r11). Open:
the kit update ECO and ``cuero_lzd_eco``'s sign-off on this layout, one
``make signoff`` from a clean checkout that passes both halves.
