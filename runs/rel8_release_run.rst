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

3 Sign-off of ``cuero_lzd`` with the Release Bars
=================================================

In the same folder::

    make signoff_closed SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_JOBS=7

rebuilt nothing, ran the sign-off command from 22:05 to 23:11 beside run
k6's sign-off and this run's ECO round, and ended::

    SIGNOFF PASS cuero_lzd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the release bars the record check compares the run's figures with
``runs/signoff.csv`` (run rel7b's rows) and passed all 18. Of the 110
figures in the run's report, 109 equal run rel7b's; the one that differs is
the RTL simulation's time (1.25 s against 1.50 s). The project's checks
passed again (check_floorplan, check_targets, the scan shift and the reset
run). The closed design's figures are therefore those of the README's
table, which names run rel7b and commit 6899108 for them.

4 Kit Update ECO
================

In the same folder ``make eco THREADS=8`` built the updated kit and ran the
ECO's round on this run's closed database. The swap and the repair ran from
22:10 to 22:33, and their databases have the same MD5 sums as run k6's. The
detailed route was killed by the kernel at 22:43, out of memory, while two
sign-off runs and another flow shared the machine; ``make eco`` again at
22:58 went on from the route, which reached no violation in the same six
iterations as run k6::

    Number of violations: 40194 -> 7935 -> 6500 -> 206 -> 11 -> 0
    Slew   extracted SS: 0 slew violators (worst slack none), 0 capacitance violators (worst slack none)
    ECO: patches 195784 routed, 0 after extraction, 195784 written with 15 swaps
    Timing final    SS: setup WNS 5.8 ps, TNS 0.0 ps, hold WNS 17.4 ps
    Timing final    FF: setup WNS 213.7 ps, TNS 0.0 ps, hold WNS 8.8 ps
    Banned final   : 0 instances
    Frozen final   : die, core, 19 macros and 1196 pin shapes as in the closed database
    Cells  final   : 7314 added, 3119 removed, 2155 resized, 221 threshold swaps against the closed database

The GDS was written at 23:45. The ECO's final netlist and DEF have the same
MD5 sums as run k6's.

5 Sign-off of ``cuero_lzd_eco`` with the Release Bars
=====================================================

With the commit that records run k6's figures (5374e1e) pulled into the
clone, which changes no input of any stage::

    make signoff_eco SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_JOBS=7

rebuilt nothing, ran the sign-off command from 23:46 to 00:55 beside
another flow, and ended::

    SIGNOFF PASS cuero_lzd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the 18 figures of run k6's rows and passed. Of the
115 figures in the report, 114 equal run k6's; the RTL simulation's time
differs (1.28 s against 1.39 s). The project's checks on the ECO's database
passed::

    check_floorplan: PASS
    check_targets: PASS
    scan_shift: PASS, 10 chains, 10667 flops, 1335 shifts, 62 s
    banned_cells: PASS (0 against at most 0)

6 Result
========

Both configurations pass with the release bars at commit 6f59227, from one
build folder that began empty, and nothing is open in ``signoff/pending``.
This is release 1.0. The build ran as five make commands, not as one
``make signoff``: the first asked the sign-off command for ``--record`` and
``--release`` together, which it refuses, and the ECO's route was once
stopped by the kernel. Each later command rebuilt nothing that an earlier
one had built.

7 Run rel9: ``make signoff`` as One Command
===========================================

A clean clone of commit 5374e1e, whose stage inputs are those of 6f59227,
with ``build`` a link to an empty folder, ran::

    nice -n 10 make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=6

from 22:59, beside run rel8's sign-offs and a CI run. The closed flow wrote
the GDS at 00:38. Its final netlist and DEF have the same MD5 sums as runs
rel7b and rel8, and the detailed route read the same markers per iteration.
The sign-off of ``cuero_lzd`` ended at 01:45::

    SIGNOFF PASS cuero_lzd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of its 110 figures 109 equal run rel8's (the RTL simulation's time
differs), its ``--record`` left ``runs/signoff.csv`` unchanged, and the
project's checks passed (check_floorplan, check_targets, the scan shift of
10 chains and 10,667 flops, the reset run). The same command's ECO round,
beside that sign-off, had routed its first iterations with run k6's markers
(40194, 7935) and was still running, with the ECO's sign-off after it, when
this record landed.
