==================================================
Run k1: Target Checks, Kit Update and Banned Cells
==================================================

1 Target checks
===============

``check_floorplan.tcl`` now reads the database named by ``CHECK_DATABASE``
(the placed one by default), so the floorplan, pin and chain checks also run on
the final database. ``check_targets.tcl`` adds the SLVT share, the bank
orientation and the fabric stage. Both were run on the placed database of run p3 (commit 7537f1d) and on its
global-route database (run f1).

======================================  =====================  =====================
Target                                  3_place                5_1_grt
======================================  =====================  =====================
Starting utilization (floorplan stage)  52.00%                 52.00%
Die and aspect ratio                    332.154 x 207.360 um,  same
                                        1.602
SLVT share of logic cells               8.31% (7,347/88,376)   8.12% (7,569/93,193)
Bank pairs (MY, R0) facing channels     8 of 8                 8 of 8
Fabric bits through one register        280 of 280             280 of 280
Verdicts                                both PASS              both PASS
======================================  =====================  =====================

Each check was seen to fail on a bad copy of the placed database, written by
``flow/scripts/target_faults.tcl`` (``FAULT``, ``SOURCE_DB`` and ``TARGET_DB``
name the fault and the copies), and run as
``CHECK_DATABASE=<copy> openroad -exit flow/scripts/<check>``.

===============================  ========================================================================
Bad copy                         Line
===============================  ========================================================================
bank 0 turned to R180            FAIL  banks 0 and 2 a mirrored pair facing their channel (R180, R0)
lit_tdata[0] on the south edge   FAIL  port lit_tdata[0] on its planned edge (north), found at (154.43 0.25)
21,500 RVT cells to SLVT         FAIL  SLVT 28847 of 88376 logic cells, 32.64% against at most 32.0%
fabric register duplicated       FAIL  ... fab_in_data[5] reaches 2 register data pins ...
die 40 um taller                 FAIL  die 332.154 x 247.360 um, aspect 1.343 against 1.6 +- 0.1
a spare bank in the floorplan    FAIL  floorplan utilization 54.11% against 52.0 +- 1.0%
missing database                 [ERROR ORD-0007] ... does not exist, exit 1
CORE_UTILIZATION=52%             Error: ... can't use non-numeric string as operand of "-", exit 1
===============================  ========================================================================

The bank turned by 180 degrees keeps its pins toward the channel, so only the
orientation check sees it.

Commit 518511c added the check that every macro stands as the macro stage
placed it (master, place and orientation against ``2_2_macros.odb``), which
holds the kit update ECO's macros to the closed floorplan. On a copy of run
rel7's placed database with bank 5 moved one row north (fault
``macro_moved``), ``make check_targets`` gave::

    FAIL  macros as placed by the macro stage: 1 of 19 moved or changed, first u_datapath.u_history.gen_bank\[5\].u_bank.u_macro
    FAIL  u_datapath.u_history.gen_bank\[13\].u_bank.u_macro clear of u_datapath.u_history.gen_bank\[5\].u_bank.u_macro
    FAIL  east wing in two rows from the south core edge (rows at 2.16 2.43 86.4 um)
    FAIL  east wing row at 2.16 um has 3 banks against 4
    FAIL  east wing row at 2.43 um has 1 banks against 4
    check_floorplan: FAIL (5)

and PASS on the unchanged copy. The first such run, on run f5b's database,
had stopped with a Tcl error after the row counts, since the channel check
read a pair from a row of three; the channels are now read only in a row of
four, whose count has its own line.

2 Kit update
============

``make kit_update`` builds ``build/kit_update/asap7``. It removes 30 cell types
in every flavour from the Liberty and LEF views, and scales the capacitance of
``setRC.tcl`` and of the extraction rules. Extraction of a small routed block
with both rule sets gave every net 1.061 to 1.100 times its capacitance, 1.094
in total.

3 Banned instances
==================

The placed database holds 4,834 banned instances, 5.5% of its logic cells:
1,373 XNOR2xp5, 1,305 A2O1A1O1Ixp25, 544 OAI221xp5, 535 OAI311xp33, 366
XOR2xp5 and 711 other compound gates. It holds no latch. The global-route
database holds the same 4,834. The first routed database is counted in run f1.

4 Scan shift and reset simulations
==================================

``checks/scan_shift.py`` traces each chain of a netlist from ``scan_out`` back
to ``scan_in``, compares it with the chain file of the stitching stage, and
shifts all ten chains in Icarus with ``scan_en`` and ``test_mode`` at 1 and
every clock at 10 ns. It was run on the netlist of the p3 placement, with the
scan enable's tree nets renamed in the written copy, since the p3 database
gave a net and a cell one name (fixed for later runs in commit 851a468)::

    chain  3  core_clk  recorded  1181  walking one after  1181  inverting  0 errors  pass
    scan_shift: PASS, 10 chains, 10081 flops, 1262 shifts, 78 s

``checks/reset_sim.py`` runs the synthesized netlist of commit 7537f1d in
Icarus from unknown values through the three resets and checks the nine
control outputs from each domain's end of reset::

    reset_sim: 9 of 9 outputs unknown before the reset
    reset_sim: PASS, 37 s

The RTL does not elaborate in Icarus 13 (an index in a constant expression of
the output packer), so the four-state run uses the synthesized netlist.
``make checks-faults`` builds three faulty netlists and each was rejected::

    scan_shift: FAIL, chain 3: scan_out[3] is x after shift 1181
    scan_shift: FAIL, chain 8: stage 100 is u_fabric_stage.out_data[124]$_SDFF_PN0_ in the netlist,
                u_fabric_stage.out_data[123]$_SDFF_PN0_ recorded
    reset_sim: FAIL, out_tvalid unknown in 3398 samples after the end of reset
