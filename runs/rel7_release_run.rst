=====================================================
Run rel7: Release Run of the Closed Design
=====================================================

1 Purpose
=========

The run that issue 10 closes on: the whole closed design from a clean
checkout with an empty build folder, through every stage to GDS, the sign-off
command in full with ``--record``, and the project's own checks. It ran in a
fresh clone at commit 53b14b8 with the build folder linked to an empty folder
under /var/cache, as::

    make signoff_closed SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=10

``make signoff_closed`` is the half of ``make signoff`` that builds and signs
off ``cuero_lzd``; since commit 518511c ``make signoff`` runs the kit update
ECO and its sign-off beside it. Before this run the whole of ``make signoff``
was reckoned at about ten hours from run f4's stage times, more than a
session of eight hours holds, so the ECO ran as ``make eco`` and ``make
signoff_eco`` in the same checkout once the closed database existed (run
k5). Measured here: the flow 2 h 26 min, the closed sign-off 1 h 37 min, the
ECO round 1 h 54 min and its sign-off 1 h 33 min, about six hours in all
with the two sign-offs side by side. Commit 53b14b8 differs from run f6's commit 06be604 in no
stage's input: the changes are the make targets of sign-off and its checks,
the floorplan check, ``signoff/pending``, the specification, the interface
notes, the records and the README. Stage for stage the run repeats run f6,
whose machine was replaced in its detailed route.

2 Flow
======

2.1 Synthesis to Global Routing
-------------------------------

Synthesis gave 88,592 cells, and the floorplan the same outline as run f5::

    Floorplan: cells 9828 um2, macros 25432 um2, core 330.858 x 204.930 um, die 335.178 x 209.250 um
    Floorplan: utilization 52.00%, die aspect 1.602

Placement, the tree and the global route repeated run f6's figures exactly:
placed at -154.4 ps and -7.51 ns at SS, no register clock pin over the 60 ps
target at SS on estimated wires after the tree, a gated spread of 83.3 ps,
every one of the 1,678 port registers within 44.3 ps of the mean at SS, and
no overflow in the global route. The repair on global routes ended at::

    Timing repaired SS: setup WNS -30.5 ps, TNS -788.7 ps, hold WNS 19.3 ps
    Timing repaired FF: setup WNS 224.8 ps, TNS 0.0 ps, hold WNS 12.0 ps
    Size   repaired: 113759 instances, 101400 logic cells, 0 fill cells, SLVT 9.35% of logic cells

2.2 Detailed Routing and Threshold Swaps
----------------------------------------

The router reached no violation after nine iterations in 55 min 36 s with
eight threads, with a peak of 20.0 GB, and no net broke an antenna rule::

    Number of violations: 50795 -> 11592 -> 9875 -> 532 -> 44 -> 4 -> 3 -> 3 -> 0
    Timing routed   SS: setup WNS -67.2 ps, TNS -475.4 ps, hold WNS 14.9 ps
    Timing routed   FF: setup WNS 234.5 ps, TNS 0.0 ps, hold WNS 4.4 ps

The threshold swaps on extracted parasitics then took setup at SS to
+14.5 ps, and fill, the final views and the GDS followed::

    ECO: pass 0, 41 endpoints under the margin, 329 cells swapped to SLVT
    ECO: pass 1, 1 endpoints under the margin, 4 cells swapped to SLVT
    Timing final    SS: setup WNS 14.5 ps, TNS 0.0 ps, hold WNS 14.9 ps
    Timing final    FF: setup WNS 234.5 ps, TNS 0.0 ps, hold WNS 4.4 ps
    Size   final   : 1086489 instances, 101400 logic cells, 972730 fill cells, SLVT 9.68% of logic cells
    Area   final   : logic cells 11415 um2, cells and macros 37207 um2, utilization 54.9%

"Logic cells" counts every standard cell but fill and taps; "cells and
macros" adds the 19 SRAM macros (25,432 um2). The flow's figures come from
its own extraction with the kit's single rule set; sign-off extracts and
times again (section 3).

2.3 Fabric Stage and Clock Trees
--------------------------------

``make fabric_report`` on the final database (from a checkout at commit
c284131, whose fabric report is that of commit 53b14b8)::

    Fabric input  SS setup: worst 77.5 ps at fab_in_data[13]
    Fabric output SS setup: worst 81.2 ps at fab_out_data[11]
    Fabric input  FF hold: worst 58.8 ps at fab_in_data[195]
    Fabric output FF hold: worst 80.8 ps at fab_out_data[170]

against +60.1 ps and +64.4 ps of setup in run f5. ``make clock_report``
(commit c284131) gave each tree's insertion delay, one corner a session, on
the final parasitics without derates::

    SS  core_clk  register   10038 sinks  min  439.6  mean  492.2  max  544.9 ps
    SS  core_clk  sram          19 sinks  min  411.5  mean  444.1  max  465.6 ps
    SS  fab_clk   register     282 sinks  min  241.2  mean  249.9  max  275.7 ps
    SS  ring_clk  register     361 sinks  min  117.2  mean  121.0  max  123.3 ps
    TT  core_clk  register   10038 sinks  min  317.2  mean  353.5  max  402.3 ps
    FF  core_clk  register   10038 sinks  min  243.3  mean  276.8  max  323.3 ps

3 Sign-off
==========

3.1 First Sign-off: Patches Lost
--------------------------------

The first sign-off run on the final database failed DRC and LVS on the GDS,
after 25 minutes of its run::

    FAIL  lvs          6 of 7 items passed, 1332 s
            fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS: on M2 at 80.934 22.563 um, ...
    FAIL  drc          2 of 9 items passed, 1516 s
            fail rule/M2.S.6: 1441 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 4361 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
            fail rule/V1.M2.EN.2: 33130 of 'enclosure of V1 by M2 on one side : 5nm' ...
            fail rule/V1.S.3: 233 of 'Min. corner-to-corner spacing between two V1 instances ...' ...

(with M2.S.2 on 21 and M4.S.2 on 4 edges as well). The markers lay all over
the die, in 105 of its 20 um squares. Counted with OpenROAD's wire decoder,
the routed database held 192,825 of the router's patch rectangles, and the
threshold stage's database and the final one held none. The threshold stage
(``flow/scripts/vt_repair.tcl``, new since run f4, whose GDS passed DRC)
extracted the routed database in its own session and wrote it afterwards,
and the extraction had left the patches out of every wire it read; the
routing stage writes its database before it extracts for that reason, which
the threshold stage did not follow. Run f5's sign-off ran only its slack and
clock checks, so no earlier run saw it.

Commit 6899108 makes the stage's swaps again on a copy of the routed
database that no extraction has read, checks that the copy holds every
patch, and writes that copy. The sign-off run was stopped, the fix pulled
into the same checkout, and ``make signoff_closed SIGNOFF_ARGS=--record
THREADS=8 SIGNOFF_JOBS=10`` run again there. Make's content stamps rebuilt
only the threshold stage and what follows it::

    ECO: 333 threshold swaps, no cell moved, resized or added, no net changed
    ECO: patches 192825 routed, 0 after extraction, 192825 written with 333 swaps

with the same swaps and the same timing as before, and the final database
then held all 192,825 patches. This second sign-off (run rel7b) is the one
that the figures below and ``runs/signoff.csv`` come from. Its checkout was
at commit 6899108, so it is not one run from an empty build folder: every
stage up to the detailed route ran from empty at commit 53b14b8, whose stage
inputs are those of commit 6899108 except the threshold stage's script.

3.2 Second Sign-off (Run rel7b)
-------------------------------

The sign-off command ran in full with ten jobs in 1 h 37 min and ended::

    SIGNOFF PASS cuero_lzd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run with ``--record``, which wrote the 18
figures of ``runs/signoff.csv`` instead. Its figures line read::

    synth_cells=88573 die_area_um2=70136 core_area_um2=67803 cell_area_um2=11415 wire_length_um=1.1003e+06
    power_mw=78.606 period_ns=1.176 setup_slack_ns=0.014531 hold_slack_ns=0.004573 timed_endpoints=59702

The main items, from the run's report:

==============================  =============================================================
Item                            Result
==============================  =============================================================
Setup, func, SS / TT / FF       +14.5 / +175.9 / +233.8 ps; the worst SS path runs from the
                                command buffer's window into the command decoder
Hold, func, SS / TT / FF        +14.9 / +15.9 / +4.6 ps
Setup and hold, shift           setup +71.5 ps at SS; hold as in func
Clock pin slew, TT              55.1 ps at most, 0 of 10,681 pins over 60 ps
Port register skew, core_clk    48.7 ps at SS, 45.1 ps at TT, 43.6 ps at FF (at most 58.8 ps)
Static IR drop                  VDD 1.62%, VSS 1.67% (at most 2.5%), estimates on the
                                specification's SRAM power
Power                           78.6 mW at SS on the workload, 52.5 mW of it the SRAMs'
                                (estimate)
DRC, LVS                        no violation; no wire of the database missing from the GDS
Electrical                      no slew or capacitance violator at any corner
Routing                         0 violations, 1,100,345 um of wire, 1,258,321 vias
Mutants, coverage               27 of 30 and 20 of 20; 99.1% of lines, 99.0% of branches
Goals                           9.58 bytes per cycle, far-match latency 14 cycles,
                                die 70,136 um2 (at most 70,500)
==============================  =============================================================

The clock slew at TT, the item that runs f4 and f5 missed (120.4 ps on 35
pins, 99.3 ps on one), passes with the registers on branch nets buffered
(commit ba78e41); its pending row was removed at commit 53b14b8, before the
run.

3.3 The Project's Own Checks
----------------------------

After the sign-off command, on the final database::

    check_floorplan: PASS
    check_targets: PASS
    scan_shift: PASS, 10 chains, 10667 flops, 1335 shifts, 73 s
    reset_sim: PASS, 26 s

and ``banned_cells`` counted 5,104 instances of the kit update's banned
cells (3,702 RVT, 141 LVT, 1,261 SLVT), which the kit update ECO replaces
(run k5). ``make signoff_closed`` ended with rc 0.

4 What Happened After
=====================

A hand-off make in the same checkout, started with ``-o`` on the closed
final database, took the final stage's grouped outputs for out of date and
began to write them again; it was stopped, and make removed the database,
DEF and netlist that it had begun. They were written again by the same
stage from the same fill database. The new netlist equals the copy that
sign-off had exported from the original database, the SPEF differs only in
its date line, the SDC only in the order of two derate lines, and the
stage's figures are the same. The GDS that sign-off read was not touched.
The hand-off views were then built in a scratch folder (run k5).

5 Not Checked
=============

The run is not one ``make signoff`` from an empty build folder: the
threshold stage and everything after it ran again at commit 6899108 in the
same build folder (section 3.1). ``make signoff`` as a whole, with the ECO
beside the closed design, did not run; the ECO ran as ``make eco`` and
``make signoff_eco`` in the same checkout (run k5).
