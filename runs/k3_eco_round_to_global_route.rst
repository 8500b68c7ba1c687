==============================================
Run k3: Kit Update ECO Round to Global Route
==============================================

1 Purpose
=========

The first run of the kit update ECO as make stages (``eco/eco.mk``), on a
scratch copy of run f4's final database with four threads. Swap, legalization,
repair at the raised capacitance and the full global route were run. The
detailed route, threshold swaps, fill and final views are written
but were not run, because the machine's router capacity was taken by another
run.

The round runs on the closed database in six stages, each saved in
``build/eco``, as the table below gives.

=========  ================================  ==========================================================
Stage      Script                            Work
=========  ================================  ==========================================================
1_swap     ``eco/eco_swap.tcl``              closed database timed at the raised capacitance, fillers
                                             removed, banned cells replaced (``eco/swap_banned.tcl``)
2_repair   ``eco/eco_repair.tcl``            every wire removed, new cells legalized with the others
                                             locked, repair on global routes at SS and FF
3_grt      ``eco/eco_global_route.tcl``      full global route with the flow's capacities
4_route    ``eco/eco_detail_route.tcl``      full detailed route from the guides, extraction
5_vt       ``flow/scripts/vt_repair.tcl``    threshold swaps on extracted parasitics
6_final    ``flow/scripts/fill.tcl``,        fill, final views, check against the closed database, GDS
           ``flow/scripts/final.tcl``
=========  ================================  ==========================================================

From the repair on, the stages read the updated kit, so Liberty holds no
banned cell, and the wire estimates and extraction carry the raised
capacitance. Every stage fails on a banned instance, and on any macro place,
pin shape or outline that differs from the closed database, which it reads
into a second database. That check failed as it should on a scratch session
in which one macro was moved by 54 nm and one pin by 144 nm::

    FAULT macro: caught: macro: macros differ, first: closed u_command_buffer.u_sram.u_macro
      fakeram_256x64 {129060 164160} MY, now ... {129114 164160} MY
    FAULT pin: caught: pin: pins differ, first: closed {fab_out_data[76]} M4 334408 48096 334908 48120,
      now {fab_out_data[76]} M4 334408 48240 334908 48264

2 First Attempt with Kept Wires
===============================

The first repair stage kept the closed wires until the detailed route. Its
global route then ended after four extra iterations, timing on it read
+89.3 ps of setup and -55.2 ps of hold at SS, and the electrical repair
stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place16195/Y' and
      net 'net16186' at grid (83505, 147915): found route to 1 pins, expected 3

The global router and the estimates misread nets that still hold detailed
wires. The repair stage now removes every wire of every net but the supplies
(105,628 nets, clock nets among them) before it routes, and the detailed
route stage lays the whole block again from the guides. Stage 1 was not run
again after that change, which added a procedure to ``eco/eco_setup.tcl``
and changed none of its steps.

3 Results
=========

The swap replaced the 5,401 banned instances, as in run k2, and the
legalization moved only new and resized cells::

    Banned closed  : 5401 instances
    swap_banned: cells added 7230, removed 3615, resized 1786, nets touched 21834
    Frozen swapped : die, core, 19 macros and 1196 pin shapes as in the closed database
    Legal  swapped : 97460 cells locked, 9016 free, 3866 moved, mean 0.37 um, largest 1.62 um

The repair stage took 47 minutes, after 9 for the swap stage. Electrical
repair inserted 913 buffers and resized 94 cells for 571 slew violations.
Setup repair, on the worst 10% of 727 failing endpoints, resized 2,098 cells,
2,023 of them by threshold swaps. Hold repair added 159 buffers, and the
second hold round found nothing::

    Legal  design  : 97371 cells locked, 10018 free, 763 moved, mean 2.18 um, largest 30.13 um
    Timing setup    SS: setup WNS -15.5 ps, TNS -217.3 ps, hold WNS -24.3 ps
    Legal  timing  : 95623 cells locked, 11927 free, 158 moved, mean 0.48 um, largest 17.39 um
    Timing repaired SS: setup WNS -15.5 ps, TNS -216.9 ps, hold WNS 22.0 ps
    Timing repaired FF: setup WNS 205.0 ps, TNS 0.0 ps, hold WNS 15.0 ps
    Cells  repaired: 8316 added, 3627 removed, 1942 resized, 1669 threshold swaps against the closed database

The table below compares the closed database, extracted with the updated
rules, with the ECO database on global routes. Before and after are read on
different parasitics: run f4 read 8 ps worse on extraction than on its
repaired global routes. Hold is the worst of SS and FF, and area counts logic
cells without fill.

==============================  ==================  ==================  ==================
Figure                          Closed, extracted   Swapped, legalized  Repaired, fresh
                                (updated rules)     (global routes)     global route
==============================  ==================  ==================  ==================
Banned instances                5,401               0                   0
Setup WNS at SS (ps)            -77.6               -197.9              -238.5
Setup TNS at SS (ns)            -5.60               -24.6               -23.5
Hold WNS at SS / FF (ps)        -2.0 / +7.5         +2.8 / -20.0        +14.1 / -0.8
Slew violators at SS            16 (-16.7 ps)       59 (-132.8 ps)      81 (-292.3 ps)
Logic cell area (um2)           11,550              11,857              11,983
SLVT share of logic cells       10.26%              10.37%              12.10%
Overflowed routing cells        -                   0                   0
==============================  ==================  ==================  ==================

The capacitance alone costs the closed database 32 ps at SS: run f4 read
-45.4 ps on the kit's rules and reads -77.6 ps on the updated ones, on the
merge loop (``align_end`` into ``window_data``, ``merged_lanes`` into
``recent_data`` and ``queue_data``). After the repair those paths no longer
lead. The worst paths on global routes are the literal block count into the
chunk planner (-15.5 ps), the offset buffer's read address into its SRAM
(-14.9 ps), and ``core_rst_n`` into ``out_tvalid`` and ``lit_tready``
(-10.4 and -6.5 ps, the path delay group).

The fresh global route of stage 3 took 27 minutes and ended with no
overflow and no antenna violation, but it undid the repair. On the repair's
own incremental routes the same database read -15.5 ps at SS and no slew
violator; on the fresh routes it reads -238.5 ps, 81 slew violators and
-0.8 ps of hold at FF::

    Route  global  : 0 overflowed routing cells
    Timing routed   SS: setup WNS -238.5 ps, TNS -23507.5 ps, hold WNS 14.1 ps
    Slew   routed   SS: 81 slew violators (worst slack -292.25), 0 capacitance violators (worst slack none)
    Timing routed   FF: setup WNS 164.0 ps, TNS 0.0 ps, hold WNS -0.8 ps

The total wire length grew by only 0.5% (1,354,113 to 1,361,168 um), so a
few nets were laid much longer: the worst slew is 612 ps against 320 ps at
``_138581_/A``, and the worst setup paths all start at
``u_datapath.u_copy_engine.merged_lanes[61]``. A repair holds only for the
routes that it was judged on. The closed flow routes in detail from the
repair's own incremental routes, and the ECO should do the same: stage 3
should keep the guides of 2_repair.odb and report them, or repair again on
its fresh routes. That change was not made or run here.

4 Open
======

- Detailed route, extraction, threshold swaps, fill, final views and GDS
  were not run. Router iterations, markers, nets rerouted and extracted
  slack are not known, nor is IR drop.
- Stage 3 as written lays the global routes afresh and loses the repair
  (-238.5 ps at SS against -15.5 ps). It must keep the repair's routes
  before the detailed route is run.
- Setup at SS on the repair's routes stands at -15.5 ps on 32 endpoints. The
  repair worked on 10% of the failing endpoints; the threshold swaps after
  extraction are meant to take the rest.
- The flow's SDC leaves ``scan_en`` and ``test_mode`` free, so the repair
  covers both modes together as the closed flow does. The shift mode was not
  timed on its own.
- ``make eco`` was not run as a whole. The test ran ``make -o
  build/cuero_lzd/6_final.odb eco_grt THREADS=4``, so that make did not
  rebuild the copied closed database, and took ``-o build/eco/1_swap.odb``
  on its second pass.
