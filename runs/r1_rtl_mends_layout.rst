=================================================
Runs r1 and r2: Layout of the RTL With Its Mends
=================================================

1 Purpose
=========

Run r1 lays out the RTL with its three mends (commits 298c17e, 352f930 and
9802e62) by ``make signoff THREADS=8 SIGNOFF_JOBS=4`` in a clean clone of
commit b56f6a4 with an empty build folder and no HOME. The mends change the
netlist (a 32-byte staging word and its clock gate in the literal buffer, the
decoder's keep error of the block, the ring output register), so the layout
is a new run from synthesis and not an ECO on a closed database. Run r2 takes
run r1's placement through the clock tree stage of commit 926af0e (the split
of wide leaves with a dummy load) to the final database.

2 Closed Flow of Run r1
=======================

Every stage from synthesis to GDS ran in 2 h 8 min at 8 threads, beside the
routing and kit update ECO of run n5. Synthesis gave 33 clock gates, one more
than before the mends. The spare step placed 78 groups, 1,092 spares and 78
tie cells, 1.20% of 90,759 logic cells, farthest standard cell or port 40.0
um from a group::

    spare_cells: 78 groups, 1092 spare cells and 78 tie cells, 1.20% of 90759 logic cells

The clock tree stage split 10 wide leaves, and no port register was later
than the window less the margin, so no leaf buffer moved::

    core_clk  SS  port registers  1687  worst  +47.3 ps from the mean, 0 beyond 58.8 ps
    core_clk  FF  port registers  1687  worst  +26.1 ps from the mean, 0 beyond 58.8 ps

The stage figures were:

=============================  ===========  ===========  ===========
Stage                          Setup SS     Hold SS      Hold FF
=============================  ===========  ===========  ===========
Detailed placement             -92.2 ps     +21.2 ps     -6.1 ps
Clock tree, after repair       -53.4 ps     +3.4 ps      +2.6 ps
Repair on global routes        -24.8 ps     +25.5 ps     +15.0 ps
Detailed route, extracted      -32.6 ps     +17.5 ps     +3.4 ps
Threshold swaps, final         +7.2 ps      +17.5 ps     +3.4 ps
=============================  ===========  ===========  ===========

The worst path after the tree runs from ``lit_tvalid`` to the stream input's
beat registers, through a NOR2xp33 of 160 ps on the load enable. The global
route had no overflow. The router ended with 0
violations after 9 iterations; its checker found 4 M1 markers, the stage
mirrored 3 cells (``hold28633``, ``u_datapath.u_copy_engine.line_recent[4]``
and ``_160611_``) and routed 12 nets again, and the check after that route
counted no M1 marker. The threshold stage swapped 161 cells to SLVT, with no
cell moved and no net changed. The final database holds 102,851 logic cells,
8.66% of them SLVT, at 55.3% utilization.

3 Sign-off of Run r1
====================

The sign-off of ``cuero_lzd`` ran at 4 jobs on the final database in 1 h 17
min and ended::

    FAIL  clocks       20 of 22 items passed, 3801 s
        fail slew/func/TT: 65.719 ps (at most 60), u_datapath.u_copy_engine.recent_data[840]$_DFF_P_/CLK; 10 of 11024 pins over
        fail slew/shift/TT: 65.719 ps (at most 60), u_datapath.u_copy_engine.recent_data[840]$_DFF_P_/CLK; 10 of 11024 pins over
    PASS  routing      5 of 5 items passed, 4596 s
    FAIL  record       13 of 20 items passed, 0 s
    SIGNOFF FAIL cuero_lzd (not signed off): 26 passed; failed: clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup is +7.2 ps at SS, +178.9 ps at TT and +231.5 ps at FF, hold +17.5 ps
at SS, +10.8 ps at TT and +3.4 ps at FF; power 78.74 mW (estimate). The
routing check passes, so the mirror of marker cells cleared run n3's M1
markers, and port skew passes. The clock pin slew failure is of the kind
that section 4 traces: the copy-engine registers sit on a wide leaf that
also holds a dummy load, which run r1's clock tree stage did not split.
The record check compares with release 1.0's figures in
``runs/signoff.csv`` (the workload rate, cycles and area changed), which a
``--record`` run rewrites. The own checks on the final database pass:
check_spares (reach 35.9 um), check_floorplan, check_targets, the scan shift
(10 chains, 11,010 flops) and the reset run. The kit update ECO was stopped
at the cell swap, since its clock tree lacks the split of section 4 and the
memory served run r2.

4 Clock Tree of Run r2
======================

Commit 926af0e splits a wide leaf whose only other load is the builder's
dummy load. On run r1's placement the stage split 17 leaves with 37 buffers,
where run r1 split 10 with 23::

    Wide leaves: 17 split, 37 buffers added
    core_clk  SS  port registers after the move, worst  +47.1 ps from the mean, 0 beyond 58.8 ps
    core_clk  FF  port registers after the move, worst  +29.2 ps from the mean, 0 beyond 58.8 ps

The repair on global routes ended at -57.2 ps at SS (run r1: -24.8 ps) and
+15.0 ps hold at FF. The worst path runs from ``lit_tvalid`` to the literal
stream input's beat registers, through five HB1xp67 wire repeaters. The
router ended with 0 violations, and the stage was routing the nets of its
checker's M1 markers again when this work ended, so run r2 has no final
database, no extracted timing and no sign-off.

5 Open
======

Run r2's final timing and the sign-off of ``cuero_lzd`` and ``cuero_lzd_eco``
on a layout of commit 926af0e or later, with ``--record``.
