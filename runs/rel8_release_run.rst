==========================================================
Run rel8: Release Run from an Empty Build Folder
==========================================================

1 Purpose
=========

Run rel7 built the closed design from an empty build folder, but its
sign-off passed only after the threshold stage onward ran again at a later
commit (run rel7b). This run builds the closed design again from a clean
clone at commit 6f59227 with an empty build folder, judges it with the
release bars, and then runs the kit update ECO in the same build folder, so
that every result of the release comes from one build folder at one commit.

2 Closed Flow
=============

A clean clone of commit 6f59227, with ``build`` a link to an empty folder,
ran::

    make signoff_closed "SIGNOFF_ARGS=--record --release" THREADS=8 SIGNOFF_JOBS=7

Every stage from synthesis to GDS ran, from 20:18 to 21:59, 1 h 41 min with
eight threads beside the ECO round of run k6. The stage times were:

=====================================  ========
Stage                                  Minutes
=====================================  ========
Synthesis                              3.6
Floorplan, macros and power grid       1.8
Global placement (timing-driven)       17.9
Detailed placement with repair         2.9
Clock tree                             5.2
Global route                           3.9
Repair on global routes                13.2
Detailed route (9 iterations)          41.0
Threshold swaps on extracted wires     6.9
Fill, final views and GDS              4.8
=====================================  ========

The detailed route read the same markers per iteration as run rel7::

    Number of violations: 50795 -> 11592 -> 9875 -> 532 -> 44 -> 4 -> 3 -> 3 -> 0

and the threshold stage the same figures as run rel7b::

    ECO: pass 0, 41 endpoints under the margin, 329 cells swapped to SLVT
    ECO: pass 1, 1 endpoints under the margin, 4 cells swapped to SLVT
    ECO: patches 192825 routed, 0 after extraction, 192825 written with 333 swaps
    Timing final    SS: setup WNS 14.5 ps, TNS 0.0 ps, hold WNS 14.9 ps
    Timing final    FF: setup WNS 234.5 ps, TNS 0.0 ps, hold WNS 4.4 ps

The final netlist (``6_final.v``) and DEF (``6_final.def``) have the same
MD5 sums as run rel7b's; the SPEF differs only in its ``*DATE`` line and the
written SDC only in the order of two SRAM derate lines. The flow repeats
exactly at eight threads.

The sign-off command stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since ``--release`` and ``--record`` may not be given together. The
project's checks then ran on the final database and passed::

    check_floorplan: PASS
    check_targets: PASS
    scan_shift: PASS, 10 chains, 10667 flops, 1335 shifts, 61 s
    reset_sim: PASS, 25 s

and ``banned_cells`` counted the 5,104 instances that the ECO replaces.
