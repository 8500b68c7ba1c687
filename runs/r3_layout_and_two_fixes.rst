==========================================================
Runs r3, r4 and r5: Layout of Commit 951177a and Two Fixes
==========================================================

1 Purpose
=========

No build of runs r1 and r2 survived the change of machine, so run r3 lays
out commit 951177a (the flow of run r2) by ``make signoff
SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=4`` in a clean clone with an
empty build folder and no HOME. Run r2's repair on global routes had ended at
-57.2 ps at SS with the load enable from ``lit_tvalid`` as its worst path, so
two fixes of that path were tried beside it: run r4 lays out an RTL change
from synthesis, and run r5 repeats the repair on global routes with a change
of that stage from run r3's global routes. Neither change is on ``main``;
their commits are on the branches ``stage-load`` (22027ab) and
``grt-hold-cells`` (a60dbc5).

2 Run r3 to Detailed Route
==========================

Every stage up to the repair on global routes repeated run r2 exactly at 8
threads: the clock tree stage split 17 wide leaves with 37 buffers, and the
port registers after the tree were +47.1 ps at SS and +29.2 ps at FF from the
mean, 0 beyond 58.8 ps. The global routes had no overflow. The stage figures
were:

=============================  ===========  ===========  ===========
Stage                          Setup SS     TNS SS       Hold FF
=============================  ===========  ===========  ===========
Detailed placement             -92.2 ps     -3.51 ns     -6.1 ps
Clock tree, after repair       -54.3 ps     -0.15 ns     +2.6 ps
Global routes, before repair   -278.2 ps    -48.19 ns    -35.2 ps
Repair on global routes        -57.2 ps     -1.07 ns     +15.0 ps
Detailed route, extracted      -27.4 ps     -0.22 ns     -5.9 ps
=============================  ===========  ===========  ===========

The worst path after the repair on global routes (arrival in ps, SS)::

    lit_tvalid (in)                                          1025.6
    input23643/Y (BUFx2_ASAP7_75t_SL)                        1052.7
    _141500_/Y (NAND2xp33_ASAP7_75t_SL)                      1096.2
    place18913/Y (BUFx5_ASAP7_75t_SL)                        1138.7
    wire31800/Y (BUFx12f_ASAP7_75t_R)                        1217.4
    place18910/Y (BUFx8_ASAP7_75t_SL)                        1293.7
    _141633_/Y (NOR2xp33_ASAP7_75t_SL)                       1377.0
    wire31555/Y to wire31551/Y (5 x HB1xp67_ASAP7_75t_L)     1604.7
    _141634_/Y (AOI21xp5_ASAP7_75t_R)                        1633.0
    u_literal_buffer.u_input.beat_data[68]$_DFFE_PP_/D       slack -57.2

The five HB1xp67 are wire repeaters of the stage's electrical repair. The
database held 21 HB*xp67 wire repeaters after placement and after the tree,
and 791 after this stage: the layout's don't-use list leaves the hold buffers
free for hold repair (``flow/dont_use.mk``), and the electrical repair takes
them too.

The router ended with 0 violations after its iterations (42,820 in the first).
Its checker found 7 M1 markers; the stage mirrored 6 cells and routed their
nets again, and the second check found none::

    Check  5_3_route: pass 0, 7 markers on M1 of 595 on the routed database, 9 signal nets and 6 cells in them
    Check  5_3_route: pass 1, 0 markers on M1 of 584 on the routed database, 0 signal nets and 0 cells in them

The routed database holds 102,828 logic cells, 8.35% of them SLVT, at 55.3%
utilization. Extracted, it read -27.4 ps at SS (30 ps better than on the
global routes) and -5.9 ps hold at FF.

3 Threshold Stage of Run r3
===========================

The threshold stage swapped 183 cells to SLVT in its first pass and 53 more
in the next fifteen, and then stopped in the timer (signal 11) while it read
a path's points::

    ECO: pass 15, 1 endpoints under the margin, 5 cells swapped to SLVT
    Signal 11 received
     3# sta::PathExpanded::expand(sta::Path const*, bool)
     5# sta::Properties::getProperty(sta::PathEnd*, ...)

``make signoff`` therefore ended without a final database and ran no
sign-off. The stop was in the first pass of the stage's hold repair, which
prints nothing before its first pass ends (run r3f, section 7); the sections
below read it as the setup passes' 17th search until then. Of the kit's 808 pairs of a cell and its faster twin, seven
(HAxp5, XNOR2x1, XNOR2x2, XNOR2xp5, XOR2x1, XOR2x2 and XOR2xp5, RVT to
SLVT) have timing arcs that differ (``sta::equiv_cell_timing_arcs``); every
SLVT to LVT and LVT to RVT pair matches. Commit 623ee84 takes a twin only
where the arcs match. Run r3b ran the stage again on run r3's routed
database at that commit, in the same checkout with every earlier stage kept:
it made the same 236 swaps in 16 passes and stopped in the same search, now
on an index out of range (signal 6)::

    stl_vector.h:1149: ... [with _Tp = sta::TableBlock<sta::Edge>*; ...]
    Signal 6 received
     6# sta::Path::prevArc(sta::StaState const*) const
     7# sta::PathExpanded::expand(sta::Path const*, bool)

So the seven cells were not the cause.
Commit 95af8cd keeps the test of the arcs and invalidates the timer's delays
and arrivals after each pass, so that each pass searches timing computed
afresh (run r3c, section 6).

4 Run r4: Beat Registers Without a Load Enable
==============================================

Commit 22027ab (branch ``stage-load``) loads the stream inputs' beat
registers at every edge instead of on ``tvalid && tready``. Every reader
qualifies them by ``stage_valid``, which is set only for an accepted beat and
read in the cycle after it, so ``tvalid`` then reaches only ``stage_valid``
and no longer the 145 (literal) and 73 (command, offset) enable multiplexers.
Under sign-off the bench passed 17 of 17 items (9.78 bytes per cycle,
far-match latency 14 cycles) and the mutants 2 of 2 items, with survivors 3
and 21 after two redrawn mutants.

Laid out from synthesis in a clean clone beside run r3, the change gave
another placement: -183.4 ps at SS after detailed placement (run r3: -92.2),
the worst paths into the address of history bank 8's macro through five
wire repeaters, and -83.3 ps, TNS -8.22 ns after the clock tree (run r3:
-54.3 ps, -0.15 ns). The run was stopped there. The change removes the path
that it aims at, but its layout was worse by 29 ps after the tree, so it
stays off ``main``.

5 Run r5: Hold Buffers for Hold Repair Only
===========================================

Commit a60dbc5 (branch ``grt-hold-cells``) bars the HB*xp67 cells from the
electrical and setup repair on global routes and frees them for its hold
repair. Run r5 ran that stage on a copy of run r3's global routes (same
inputs otherwise) in 28 min:

=============================  ===========  ===========  ===========
After the repair on global     Setup SS     TNS SS       Hold FF
routes                                                   
=============================  ===========  ===========  ===========
Run r3                         -57.2 ps     -1.07 ns     +15.0 ps
Run r5                         -44.4 ps     -1.63 ns     +15.0 ps
=============================  ===========  ===========  ===========

Run r5 keeps 20 HB*xp67 wire repeaters (run r3: 791), and its worst path runs
from the literal window to the copy engine's recent bytes; the path from
``lit_tvalid`` is no longer among its five worst. The worst slack is 12.8 ps
better and the total 0.56 ns worse. A probe that swapped the cells of every
path under 0 ps to SLVT on the global routes, as the threshold stage does on
extracted parasitics, ended at +0.3 ps on run r3's database and -1.9 ps on
run r5's; before any swap back, hold read -40.4 ps at SS on run r3's and
-37.2 ps at FF on run r5's.
The change was not routed, so it stays off ``main``.

6 Runs r3c, r3d and r3e: the Threshold Stage Again
==================================================

Run r3c ran the stage again at commit 95af8cd in the same checkout. Each
pass now took about a minute more, and the stage made the same 236 swaps in
16 passes and stopped in the same search (signal 11)::

    ECO: pass 15, 1 endpoints under the margin, 5 cells swapped to SLVT
    Signal 11 received

Timing computed afresh gives the same crash, so the crash is not stale
incremental timing. Run r1's stage (161 swaps) ended without it. Commit
d26baa2 takes both changes out again, so the stage is that of commit
951177a.

A probe outside the flow then ran the stage's setup passes on run r3's
routed database in a session that read the SPEF which the stage had written
(``5_4_eco_routed.spef``, both corners), extracted nothing and ran the timer
on 4 threads. It started at the same -27.4 ps, made the same swaps pass by
pass (183, 6, 1, 2, 2, 5, 5, 4, 5, 4, 3, 2, 3, 1, 5 and 5), and the last
endpoint under the margin, ``u_datapath.u_command_decoder.ofs_used[23]``,
read +4.97 ps before the 16th pass; after it no endpoint was under 5 ps, so
the 17th pass found no path and the probe ended without a crash. On the
probe's figures, setup at SS meets the stage's 5 ps margin with these 236
swaps; hold after them was not probed.

Two more runs of the stage on run r3's routed database then took one
difference from the probe each:

=====  ========  ==================================================  ===========
Run    Commit    Change of the stage                                 Result
=====  ========  ==================================================  ===========
r3d    b0a188f   the route stage's SPEF read back for both corners,  signal 6
                 nothing extracted in the session
r3e    422e32a   as r3d, and the timer on 4 threads                  signal 11
=====  ========  ==================================================  ===========

Both made the same 236 swaps in 16 passes and stopped at the same point. Commit fa9abc1 takes both changes out, so the stage is again that
of commit 951177a. What still differs between the stage and the probe is the
stage's own code around the passes (its check of the constraints, the
inventory of every cell before the swaps and its size report), and the
probe's printing of each path's endpoint and slack before it reads the
path's points. The probe ran no hold repair, which is where the stage
stopped (section 7).

7 Run r3f: the Cause
====================

The four runs above each printed the 16th setup pass and then stopped, and
the probe, which had no hold repair, did not stop. Four variants of the stage
then ran on run r3's routed database outside make, each on 4 threads in a
folder of its own: one printed each path's endpoint and slack before reading
its points, one left out the constraint check and the reports before the
swaps, one did both, and one read the points of each endpoint's path from a
search of its own to that endpoint. The first three made the 16 setup passes
and stopped (signal 11); the two that printed each path printed none for a
17th pass, so the setup passes had ended and the stop came in the hold
repair, before its first pass was printed. The fourth stopped in its second
setup pass while it read the points of a search to one endpoint, made after
the first pass's swaps: a search restricted by ``-to`` or ``-through``
after swaps is not safe to expand either. The stage's hold repair reads only
the slack of its ``-through`` search.

The hold repair takes, for each end under 0 ps at FF, the first cell on its
path whose slower twin keeps setup at SS through it, swaps it and asks the
timer for the setup slack through the cell's pin. It then reads the next
end's points. The swap and that query update the timer, which frees the
paths that the ends found before the swap point to, so the second end's
points were read from freed memory. No earlier layout had a hold end under
0 ps after extraction, so the loop had never read a second end after a swap;
run r3's routed database reads -5.9 ps at FF.

Commit 8a2ca97 reads the candidate cells of every end before the first swap
of a pass. Run r3f ran that stage on run r3's routed database (4 threads,
374 s, rc 0)::

    ECO: pass 15, 1 endpoints under the margin, 5 cells swapped to SLVT
    ECO: hold pass 0, 6 endpoints under 0 at FF, 6 cells swapped to a slower threshold
    Timing repaired SS: setup WNS 5.1 ps, TNS 0.0 ps, hold WNS 11.5 ps
    Timing repaired FF: setup WNS 247.6 ps, TNS 0.0 ps, hold WNS 2.3 ps
    ECO: 242 threshold swaps, no cell moved, resized or added, no net changed

A second variant asked the timer for the pin's setup slack (the pin property
``slack_max``) in place of a path search through the pin. It made the same
242 swaps, but its summary then read a worst setup slack of -677.1 ps at SS
while every path group read +5.1 ps, so it was not taken.

8 Open
======

Run r6 took run r3's routed database on through the mended threshold stage
to GDS and sign-off; its record is ``runs/r6_closed_signoff_and_clock_pins.rst``.
The two fixes of the ``lit_tvalid`` path (runs r4 and r5) stay on their
branches.
