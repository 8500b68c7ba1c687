===================================================
Run k5: Kit Update ECO on Run rel7's Closed Design
===================================================

1 Purpose
=========

The first whole round of the kit update ECO, from the closed database to a
routed, filled final database and its GDS, and then the sign-off of
``cuero_lzd_eco``. It ran in run rel7's checkout once the closed final
database existed, niced beside the closed design's sign-off, as::

    make eco THREADS=8 -o build/cuero_lzd/6_final.odb

``-o`` holds the closed database as built, so that make runs only the ECO's
stages. The round started from run rel7's first final database, before commit
6899108 (run rel7, section 3.1). That database and the one signed off in run
rel7b hold the same cells, masters, places and nets and differ only in the
router's patch shapes, which the ECO's repair stage removes with every signal
wire before it routes again. The checkout moved from commit 53b14b8 to
6899108 during the round; the ECO's own scripts are the same at both, and the
threshold stage, which reads the flow's ``vt_repair.tcl``, started after the
move and ran the fixed script. The ECO's checks compare each stage with the
closed database in the build folder, which by then was run rel7b's.

2 The Round
===========

2.1 Cell Swap
-------------

At the raised capacitance the closed database read, before any change::

    Timing closed   SS: setup WNS -17.9 ps, TNS -114.6 ps, hold WNS 14.4 ps
    Timing closed   FF: setup WNS 228.4 ps, TNS 0.0 ps, hold WNS 5.4 ps
    Slew   closed   SS: 0 slew violators (worst slack none), 0 capacitance violators (worst slack none)
    Slew   closed   FF: 0 slew violators (worst slack none), 0 capacitance violators (worst slack none)

against +14.5 ps at SS and +4.4 ps of hold at FF with the kit's capacitance.
The swap replaced every banned instance by proved mappings (the next drive of
XOR and XNOR, smaller AOI and OAI gates for the wide ones)::

    swap_banned: banned instances before
      A2O1A1O1Ixp25      1176      OAI221xp5           631
      AOI221x1              3      OAI222xp33           72
      AOI221xp5            89      OAI311xp33          528
      AOI222xp33            2      OAI321xp33           18
      AOI311xp33          466      OAI32xp33            60
      AOI321xp33           11      OAI33xp33             1
      AOI32xp33            60      XNOR2xp5           1553
      AOI33xp33             2      XOR2xp5             432
      total              5104
    swap_banned: banned instances after
      total                 0
    swap_banned: cells added 6238, removed 3119, resized 1985, nets touched 20172

No latch other than the clock gates' was in the closed design.

2.2 Repair, Guides and Detailed Route
-------------------------------------

The repair stage legalized the new cells with the others locked, removed
the wires of all 104,198 signal nets, routed globally and repaired at the
raised capacitance at SS and FF in both modes::

    Timing legal    SS: setup WNS -128.7 ps, TNS -12263.9 ps, hold WNS 5.5 ps
    Timing legal    FF: setup WNS 205.0 ps, TNS 0.0 ps, hold WNS -11.9 ps
    Route  design  : 0 overflowed routing cells
    Timing repaired SS: setup WNS -0.0 ps, TNS -0.0 ps, hold WNS 26.7 ps
    Timing repaired FF: setup WNS 205.0 ps, TNS 0.0 ps, hold WNS 15.0 ps
    Cells  repaired: 7311 added, 3125 removed, 2151 resized, 201 threshold swaps against the closed database

The guide stage found guides on every one of the 108,384 signal nets, no
antenna violation and the same timing on them. The detailed route laid every
signal net again from those guides, and reached no violation after eight
iterations in 56 min 39 s with eight threads (peak 20.7 GB)::

    Number of violations: 40508 -> 7532 -> 6271 -> 129 -> 6 -> 1 -> 1 -> 0
    Timing extracted SS: setup WNS -8.1 ps, TNS -14.4 ps, hold WNS 17.6 ps
    Timing extracted FF: setup WNS 216.8 ps, TNS 0.0 ps, hold WNS 8.9 ps

Extraction took setup from the guides' -0.0 ps to -8.1 ps. The route is a
whole detailed route from the repair's guides, not an incremental one: on
this block OpenROAD's router laid every net again over kept wires (runs e1
and e2), and one route from the guides costs no more.

2.3 Threshold Swaps, Fill and Final Views
-----------------------------------------

The closed flow's threshold stage, at the raised capacitance, and the final
check against the closed database::

    ECO: pass 0, 3 endpoints under the margin, 29 cells swapped to SLVT
    ECO: patches 195653 routed, 0 after extraction, 195653 written with 29 swaps
    Banned final   : 0 instances
    Frozen final   : die, core, 19 macros and 1196 pin shapes as in the closed database
    Cells  final   : 7311 added, 3125 removed, 2151 resized, 226 threshold swaps against the closed database
    Timing final    SS: setup WNS 5.2 ps, TNS 0.0 ps, hold WNS 17.6 ps
    Timing final    FF: setup WNS 216.8 ps, TNS 0.0 ps, hold WNS 8.9 ps
    Size   final   : 1078394 instances, 105586 logic cells, 960449 fill cells, SLVT 9.81% of logic cells
    Area   final   : logic cells 11800 um2, cells and macros 37592 um2, utilization 55.4%

===================================  ===================  ===================
Figure (raised capacitance)          Closed (rel7b)       ECO final (k5)
===================================  ===================  ===================
Banned instances                     5,104                0
Logic cells, area                    101,400, 11,415 um2  105,586, 11,800 um2
Cells and macros, area               37,207 um2           37,592 um2
SLVT share of logic cells            9.68%                9.81%
Setup at SS (flow's extraction)      -17.9 ps             +5.2 ps
Hold at SS / FF (flow's extraction)  +14.4 / +5.4 ps      +17.6 / +8.9 ps
Slew violators at SS                 0                    30 at sign-off (section 3)
===================================  ===================  ===================

3 Sign-off of ``cuero_lzd_eco``
===============================

``make signoff_eco SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=8 -o
build/cuero_lzd/6_final.odb`` ran on the ECO's final database beside the
closed design's sign-off, in 1 h 33 min, and ended::

    SIGNOFF FAIL cuero_lzd_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Every timing item passed at the raised capacitance (setup +5.2 ps at SS,
+186.7 ps at TT, +249.4 ps at FF; hold +17.6, +15.4 and +8.9 ps), the clock
check passed (clock pin slew 53.4 ps at TT, port skew 42.0 ps at SS), the
frozen check found no change of ports, pins, pin order or outline against
the closed database, DRC and LVS were clean, IR drop read 1.55% on VDD and
1.61% on VSS and power 79.6 mW (both estimates). ``--record`` added the
run's figures to ``runs/signoff.csv`` beside run rel7b's. The project's
checks on the ECO's database then passed::

    check_floorplan: PASS
    check_targets: PASS
    scan_shift: PASS, 10 chains, 10667 flops, 1335 shifts, 109 s
    banned_cells: PASS (0 against at most 0)

with check_floorplan holding every macro to the closed flow's macro stage.
The one failure is the electrical check::

    FAIL  electrical   7 of 13 items passed, 2542 s
            fail slew/func/SS: 30 pins over; worst _132511_/A2 0.353 ns (at most 0.32), _131351_/A2 0.353 ns (at most 0.32)
            fail slew/func/TT: 21 pins over; worst _132511_/A2 0.3419 ns (at most 0.32), ...
            fail slew/func/FF: 22 pins over; worst _132511_/A2 0.3442 ns (at most 0.32), ...

(and the same in shift). The ECO's own route stage had reported them and
gone on::

    Slew   guides   SS: 0 slew violators (worst slack none), 0 capacitance violators (worst slack none)
    Slew   extracted SS: 30 slew violators (worst slack -33.02), 0 capacitance violators (worst slack none)

Every one of the 30 pins is a load of one net, ``net19499``, which the
placement's repair buffer ``place19508`` (BUFx5_ASAP7_75t_SL) drives. In the
closed database that net has 7 loads; in the ECO's it has 35, and its pins'
box grew from 74.7 x 30.5 um to 89.9 x 32.2 um. This record first put the
new loads down to the replacements of banned gates; run k6 found the cause
instead in the repair stage, whose setup repair removed six buffers, one of
them ``place19506``, a load of this net that drove the 29 others. On the
global routes the merged net read 305.8 ps at SS, under the limit, and the
repair's slew margin was not applied after the timing repair; on the
extracted detailed route it reads 353 ps at SS. The driver is already SLVT, so no threshold swap can mend it. A
trial stage that swaps the driver of each violating pin to its SLVT twin, on
the routed database with the route's own SPEF, found no driver to swap and
was not kept. The fix belongs in the repair stage, before the detailed
route; run k6 keeps the closed flow's buffers and repairs slew with its
margin again after the timing repair.

4 Hand-off Views
================

``make handoff`` built the views from this run's final database in a scratch
folder, with run rel7b's closed netlist beside them, and read each back::

    gds       cuero_lzd.gds        top cell cuero_lzd 335.178 x 209.250 um as the abstract, 293 cells, 43 layers, SRAMs empty (...), read OK
    abstract  cuero_lzd.lef       BLOCK 335.178 x 209.250 um, 1135 signal pins and 2 supply pins, read OK
    model     cuero_lzd_SS.lib    1137 pins as in the abstract, out_tvalid 797.0 ps after core_clk, lit_tvalid required 1007.6 ps after it, read OK
    model     cuero_lzd_TT.lib    1137 pins as in the abstract, out_tvalid 604.5 ps after core_clk, lit_tvalid required 1053.5 ps after it, read OK
    model     cuero_lzd_FF.lib    1137 pins as in the abstract, out_tvalid 493.9 ps after core_clk, lit_tvalid required 1074.7 ps after it, read OK
    netlist   cuero_lzd_closed.v   101419 instances, 104198 nets, linked at SS, read OK
    netlist   cuero_lzd.v          105605 instances, 108384 nets, linked at SS, read OK
    spef      cuero_lzd_SS.spef    every driven net annotated at SS, none partly; 280 cell outputs without a net, read OK
    sdc       cuero_lzd_func.sdc   clocks core_clk,fab_clk,ring_clk, worst setup 5.2 ps and hold 17.6 ps at SS, read OK
    sdc       cuero_lzd_shift.sdc  clocks core_clk,fab_clk,ring_clk, worst setup 62.1 ps and hold 35.1 ps at SS, read OK

(with the TT and FF netlist and SPEF lines alike). The views carry the
net that fails the slew limit.

5 Open
======

``cuero_lzd_eco`` is not signed off: the 30 slew violators of section 3
remain, on the first attempt. The banned-cell count reads zero on the ECO's
database, so its row is taken out of ``signoff/pending``. Release 1.0 is not
marked.
