=====================================================
Run k6: Kit Update ECO with the Repair's Slew Fixed
=====================================================

1 Purpose
=========

Run k5 took the kit update ECO through its whole round, and the sign-off of
``cuero_lzd_eco`` failed one check: 30 pins over the 320 ps slew limit at
SS, all loads of ``net19499``. This run finds the cause, fixes it in the
ECO's repair stage (commit 6f59227) and runs the round again, from the cell
swap, on run rel7b's closed database, then the sign-off.

2 Cause
=======

Two OpenROAD sessions read run k5's databases with a small probe script
(not committed): the repair stage's database on its global routes, and the
routed database with the route stage's SPEF. On the global routes the far
loads of ``net19499`` read::

    place19508/Y  rise 29.34:111.82   fall 20.15:79.75
    _132511_/A2   rise 262.10:305.76  fall 257.93:293.61
    place19507/A  rise 236.00:278.16  fall 231.93:264.25

and on the extracted route::

    place19508/Y  rise 25.96:117.22   fall 18.06:81.68
    _132511_/A2   320.00  353.02  -33.02 (VIOLATED)

The driver's own slew is 112 to 117 ps in both; the loss is on the wire,
38.2 fF extracted against 34.7 fF estimated, from the driver at (165, 141)
to 29 OAI22xp33 inputs at x 236 to 255 um, y 168 to 174 um. The closed
netlist has those 29 inputs on ``net19497``, driven by ``place19506``
(BUFx2_ASAP7_75t_L), itself one of the 7 loads of ``net19499``. The ECO's
netlist has no ``place19506``. The cell swap removes only banned cells
(3,119 removed and 1,985 resized, the 5,104 banned instances exactly), and
run k5's repair log reads::

    [INFO RSZ-0059] Removed 6 buffers.

in its setup repair, with 3,125 cells removed against the closed database
after it. The setup repair removed the buffer, its loads moved to the
driver's net, and the timing repair judged that net against the 320 ps limit
itself. The electrical repair's 40% slew margin, which covers the estimate's
error on long wires, had run before the timing repair and did not run
again. Run k5's record first put the 28 new loads down to the replacement
gates; that record now names this cause.

3 Fix
=====

Commit 6f59227 changes only ``eco/eco_repair.tcl``:

- The setup repair runs with ``-skip_buffer_removal``: the ECO keeps every
  buffer of the closed flow and adds only what its own changes need.
- The electrical repair runs again with its slew and capacitance margins
  after the setup repair and before the hold repair, so that a net that the
  timing repair resized, cloned or buffered is brought back inside the
  margin.

4 The Round
===========

``make signoff_eco "SIGNOFF_ARGS=--record --release" THREADS=8
SIGNOFF_JOBS=7 -o build/cuero_lzd/6_final.odb`` ran in run rel7's checkout at
commit 6f59227, with the ECO's swap database deleted first so that the round
began from the cell swap on run rel7b's closed database. Its stages ran from
20:18 to 21:33, 1 h 15 min with eight threads, beside the closed flow of run
rel8. The sign-off command then stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since ``--release`` and ``--record`` may not be given together; the own
checks ran and passed (section 5). The sign-off ran again with ``--record``
alone (section 5), and make rebuilt none of the ECO's stages.

4.1 Cell Swap
-------------

The swap read the same 5,104 banned instances as run k5 and gave the same
changes::

    swap_banned: banned instances after
      total                 0
    swap_banned: cells added 6238, removed 3119, resized 1985, nets touched 20172
    Timing legal    SS: setup WNS -128.7 ps, TNS -12263.9 ps, hold WNS 5.5 ps

The legalized timing equals run k5's, whose swap read run rel7's first final
database: the two closed databases hold the same cells.

4.2 Repair
----------

::

    [INFO RSZ-0034] Found 594 slew violations.
    [INFO RSZ-0038] Inserted 935 buffers in 504 nets.
    [INFO RSZ-0040] Inserted 16 buffers.
    [INFO RSZ-0051] Resized 315 instances: 69 up, 0 up match, 0 down, 246 VT
    Timing setup    SS: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 4.8 ps
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 123 hold buffers.
    Route  hold    : 0 overflowed routing cells
    Timing repaired SS: setup WNS -0.0 ps, TNS -0.0 ps, hold WNS 26.7 ps
    Timing repaired FF: setup WNS 205.0 ps, TNS 0.0 ps, hold WNS 15.0 ps
    Cells  repaired: 7314 added, 3119 removed, 2155 resized, 209 threshold swaps against the closed database

No buffer was removed (3,119 cells removed, the swap's own), and the second
electrical repair found one net over its margin. The setup repair reached
0.0 ps without removing buffers, as in run k5 with them.

4.3 Detailed Route
------------------

Every signal net, 108,393, was routed again from the repair's guides. The
router reached no violation after six iterations in 31 min 47 s with eight
threads (peak 20.6 GB), against eight and 56 min 39 s in run k5::

    Number of violations: 40194 -> 7935 -> 6500 -> 206 -> 11 -> 0
    Timing extracted SS: setup WNS -15.8 ps, TNS -21.2 ps, hold WNS 17.4 ps
    Slew   extracted SS: 0 slew violators (worst slack none), 0 capacitance violators (worst slack none)
    Timing extracted FF: setup WNS 213.7 ps, TNS 0.0 ps, hold WNS 8.8 ps
    Slew   extracted FF: 0 slew violators (worst slack none), 0 capacitance violators (worst slack none)

Run k5's route stage read 30 slew violators at SS and 22 at FF here.

4.4 Threshold Swaps, Fill and Final Views
-----------------------------------------

::

    ECO: pass 0, 3 endpoints under the margin, 15 cells swapped to SLVT
    ECO: patches 195784 routed, 0 after extraction, 195784 written with 15 swaps
    Timing final    SS: setup WNS 5.8 ps, TNS 0.0 ps, hold WNS 17.4 ps
    Timing final    FF: setup WNS 213.7 ps, TNS 0.0 ps, hold WNS 8.8 ps
    Size   final   : 1078384 instances, 105595 logic cells, 960430 fill cells, SLVT 9.81% of logic cells
    Area   final   : logic cells 11801 um2, cells and macros 37593 um2, utilization 55.4%
    Banned final   : 0 instances
    Frozen final   : die, core, 19 macros and 1196 pin shapes as in the closed database
    Cells  final   : 7314 added, 3119 removed, 2155 resized, 221 threshold swaps against the closed database

===================================  ===================  ===================  ===================
Figure (raised capacitance)          Closed (rel7b)       ECO final (k5)       ECO final (k6)
===================================  ===================  ===================  ===================
Banned instances                     5,104                0                    0
Logic cells, area                    101,400, 11,415 um2  105,586, 11,800 um2  105,595, 11,801 um2
Cells and macros, area               37,207 um2           37,592 um2           37,593 um2
SLVT share of logic cells            9.68%                9.81%                9.81%
Buffers of the closed flow removed   -                    6                    0
Router iterations, time              -                    8, 56 min 39 s       6, 31 min 47 s
Setup at SS (flow's extraction)      -17.9 ps             +5.2 ps              +5.8 ps
Hold at SS / FF (flow's extraction)  +14.4 / +5.4 ps      +17.6 / +8.9 ps      +17.4 / +8.8 ps
Slew violators at SS (flow's)        0                    30                   0
===================================  ===================  ===================  ===================

5 Sign-off of ``cuero_lzd_eco``
===============================

``make signoff_eco SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=7 -o
build/cuero_lzd/6_final.odb`` then ran the sign-off command on the ECO's
final database, beside run rel8's flow and sign-off, from 21:45 to 22:52,
and ended::

    SIGNOFF PASS cuero_lzd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ==========================================================
Item (raised capacitance)              Run k6
=====================================  ==========================================================
Slew, func and shift                   0 pins over 320 ps; worst 274.5 ps at SS, 251.4 ps at TT,
                                       260.6 ps at FF (run k5: 30 pins over, 353 ps at SS)
Setup, func                            +5.8 ps SS, +150.9 ps TT, +213.1 ps FF
Setup, shift                           +66.1 ps SS, +213.8 ps TT, +296.0 ps FF
Hold                                   +17.4 ps SS, +15.3 ps TT, +8.8 ps FF
Clock pin slew at TT                   53.9 ps, 0 of 10,681 pins over 60 ps
Port register skew, core_clk           42.9 ps SS, 31.3 ps TT, 29.5 ps FF (at most 58.8 ps)
Frozen against the closed database     ports, pins, pin order and outline: 0 changes
DRC, LVS, routing                      0 markers, 0 shorts, 0 of 108,393 signal nets open
IR drop (estimate)                     VDD 1.55%, VSS 1.61% (at most 2.5%)
Power at SS on the workload (estimate) 79.6 mW, 52.5 mW of it the SRAMs'
Goals                                  9.58 bytes per cycle, latency 14 cycles, die 70,136 um2
=====================================  ==========================================================

The setup slack at SS is the flow's own figure (section 4.4) to 0.1 ps.
``--record`` wrote the run's 18 figures into ``runs/signoff.csv`` in place
of run k5's. The project's checks on the ECO's database then passed::

    check_floorplan: PASS
    check_targets: PASS
    scan_shift: PASS, 10 chains, 10667 flops, 1335 shifts, 61 s
    banned_cells: PASS (0 against at most 0)

6 Hand-off Views
================

``make handoff`` built the views from this run's final database in a
scratch folder, with run rel7b's closed netlist beside them, and read each
back (lines in the integration notes, section 9.2). The ``func`` SDC's
OpenSTA timing gives +5.8 ps of setup and +17.4 ps of hold at SS, as above.

7 Open
======

Nothing of the ECO's round or its sign-off is open. The round ran on run
rel7b's closed database in run rel7's build folder, not as part of one
``make signoff`` from an empty folder; run rel8 repeats it on the closed
database that it built from empty at the same commit.
