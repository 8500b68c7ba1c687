==============================
Run f4: Third Full Pass
==============================

1 Purpose
=========

The first run of ``make signoff`` through the sign-off command on the whole
design. Run f3
stopped in detailed routing at the literal buffer's corner, so this pass
takes f3's databases up to the clock tree and reruns every stage from global
routing on with the channel capacity cut of commit e56b41d (run g2). It ran
in the same clean checkout as f3, updated to commit e56b41d, with eight
threads (``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``), so
synthesis, floorplan, placement and the clock tree are run f3's at commit
cbbe090 and were not rebuilt, since none of their inputs changed.

2 Results
=========

2.1 Global Routing and Repair
-----------------------------

Global routing ended with no overflow. The channel between the command and
literal buffers kept back 40% more of M3, M5 and M7::

    Routing capacity: pin channel 146.08 149.84 155.49 206.79 um keeps back 40% more of M3, M5 and M7
    Total          8230672       1971789           23.96%             0 /  0 /  0

The figures after each step are listed below (SS setup, worst hold of SS
and FF).

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - Step
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Instances
   * - Global routes, before repair
     - -419.7
     - -74.8
     - -21.4 FF
     - 111,652
   * - Setup repair
     - -37.0
     - -1.09
     - -31.0 FF
     - -
   * - Hold repair, 600 cells, rerouted
     - -37.1
     - -1.09
     - +14.2 FF
     - 115,220
   * - Detailed routing, extracted
     - -45.4
     - -1.10
     - +7.3 FF
     - 115,220
   * - Final, with fill
     - -45.4
     - -1.10
     - +7.3 FF
     - 1,081,564

The area of logic cells is 37,343 um2 (55.1% of the core). Each repair step
rerouted with no overflow, and no net breaks an antenna rule.

2.2 Detailed Routing
--------------------

The router reached no violation after ten iterations in 1 h 55 min with
eight threads::

    54,688 -> 13,169 -> 10,724 -> 666 -> 50 -> 23 -> 15 -> 15 -> 1 -> 0

After the fourth iteration, 1 of its 50 markers lay in the window x 145 to
165 um and y 145 to 175 um round the literal buffer's corner, against 420
of 481 in run f3 after the same iteration. The last markers were spread
over the core::

    Viol/Layer          M2     M3     M4     V5     M6
    CutSpcTbl            0      0      0      1      0
    EOL                  3      1      0      0      0
    Metal Spacing        1      8      1      0      2
    Short                5      2      5      0      3
    eolKeepOut          12      3      0      0      3

2.3 Worst Paths
---------------

The worst setup paths on extracted parasitics at SS are the merge loop's, as
in runs p5 and f3::

    merged_lanes[36]        -> copy_engine.queue_data[86]     -45.38 ps
    merged_lanes[75]        -> copy_engine.recent_data[119]   -39.41 ps
    lane_near_column[33]    -> copy_engine.recent_data[71]    -37.03 ps
    forward_align.align_end -> literal_buffer.window_data[13] -34.80 ps
    fabric_stage.out_data[76] -> fab_out_data[76] (port)       -0.63 ps

2.4 Late Kit Update
-------------------

The banned cells of the late kit update on the routed database
(``make banned_cells BANNED_DATABASE=build/cuero_lzd/5_3_route.odb``) number
5,401 instances (3,938 RVT, 157 LVT, 1,306 SLVT), against 5,400 on run f3's
database repaired on global routes. XNOR2xp5 (1,390), A2O1A1O1Ixp25 (1,181)
and OAI311xp33 (680) are the largest types.

3 Sign-off
==========

The sign-off command ran in full in both modes at every corner, with the
power workload and the IR sources of the bump map (200 points on VDD and 220
on VSS). Its sections read as below. A section marked FAIL only because a
pending row no longer fails passes on the design; those rows are now out of
signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Section
     - Result
     - Figure or miss
   * - lock, design, size, bench, coverage, mutants
     - pass
     - bench 17 of 17 items; design 14 of 14 (SDC, constraints, exceptions)
   * - structure, equiv, gatesim, crossings, rtl, parasitics, power
     - pass
     - each FAIL only on its pending row from run f1, which no longer fails
   * - lvs, grid, drc, placement, corners, macros
     - pass
     - DRC on 143 of the die's 714 windows; SRAMs as LEF abstracts
   * - electrical
     - pass
     - slew and capacitance within limits at every corner (neither Liberty
       nor the SDC limits fanout); the slew row of run f1 no longer fails
   * - ir
     - pass
     - VDD 1.73%, VSS 1.74% (10.9 and 11.0 mV) against 2.5%, static,
       estimate
   * - slack
     - fail
     - setup/func/SS -45.4 ps on 62 of 34,325 endpoints, 0.80 ns in all,
       merged_lanes[36] to queue_data[86]; output_setup/func/SS -5.7 ps at
       port fab_out_data[76]; hold/func/SS and hold/shift/SS -2.9 ps at
       port scan_in[5] into u_history.waiting_chunk[21]; FF hold passes
   * - antenna, frozen, rebuilt
     - N/A
     - the kit has no antenna rules; nothing frozen or rebuilt

The sections clocks, routing and record had not reported when this record
was written, and the command was still running its timing audits in mode
``shift``.

4 Open
======

The setup miss lies in the merge loop, as in every pass since p5; run p6
measured a narrower loop at placement and run e1 a repair on extracted
parasitics, which reached -15.1 ps before its reroute failed. The fabric
output port misses its budget by 5.7 ps and the scan input's hold misses by
2.9 ps, each on a single endpoint. The kit update's ECO has not run (5,401 banned instances). The
hand-off views (``make handoff``) were written from this run's final
database: abstract, netlist, GDS, SDC, and a Liberty model and SPEF for each
corner, each model written in a session of its own.
