==============================================
Run n3: Closed Candidate and its Kit Update ECO
==============================================

1 Purpose
=========

Run n3 takes the closed flow with the fixes of commits 8d62f92 (electrical
repair after the setup repair on global routes, hold swaps at FF in the
threshold stage) and 903b84d (a free site west of each NAND5xp2) from
detailed placement to GDS, then the kit update ECO and the sign-off of
``cuero_lzd``, in a separate checkout at 8 threads. It started from run n1's
global placement, whose stage inputs are unchanged since commit 1565959.

2 Same Flow From a Clean Checkout
=================================

Run rc1 ran ``make signoff`` in a clean clone of commit 7fdb846 with an
empty build folder and an empty HOME, beside run n3. Its global placement,
detailed placement, clock tree, global route and repair databases
(``3_1_gpl.odb`` to ``5_2_repair.odb``, the guides too) are byte for byte
those of runs n1 and n3; its netlist differs from theirs only in the source
paths of the ``src`` attributes. Run rc1 was stopped in detailed routing,
since it repeated run n3.

3 Closed Flow
=============

The repair on global routes (restarted for n3 in the previous session)
buffered no net over the slew limit after the setup repair::

    Timing repaired SS: setup WNS -31.4 ps, TNS -1571.5 ps, hold WNS 16.9 ps
    Timing repaired FF: setup WNS 219.7 ps, TNS 0.0 ps, hold WNS 15.0 ps
    Area   repaired: logic cells 11487 um2, cells and macros 37279 um2, utilization 55.0%

Detailed routing at 8 threads (77 min beside run rc1) left 43,222, 8,845,
6,800, 259, 6, 2, 1, 1 and 0 markers after its iterations 0 to 8: the
NAND5xp2 marker of runs n1 and n2 is gone. The threshold stage then made
125 swaps to SLVT for setup and one swap to a slower threshold for hold at
FF::

    Timing extracted SS: setup WNS -20.6 ps, TNS -128.9 ps, hold WNS 3.8 ps
    Timing extracted FF: setup WNS 236.5 ps, TNS 0.0 ps, hold WNS -2.7 ps
    Timing final    SS: setup WNS 7.6 ps, TNS 0.0 ps, hold WNS 3.7 ps
    Timing final    FF: setup WNS 236.5 ps, TNS 0.0 ps, hold WNS 1.7 ps
    Size   final   : 1084476 instances, 102156 logic cells, 969961 fill cells, SLVT 8.95% of logic cells

These are the flow's figures with the 65 ps reserve on the control units'
inputs. The reserve report on the final database lists no control-unit
register input under 65 ps (worst 75.8 ps in the output packer, 77.3 ps in
the command decoder).

4 Sign-off of cuero_lzd
=======================

``make signoff_closed THREADS=8 SIGNOFF_JOBS=6`` in run n3's checkout
(outside the project's parent folder, so the lock was not compared) ended::

    SIGNOFF FAIL cuero_lzd (not signed off): 25 passed; failed: routing, clocks, record;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +7.6 ps and hold +1.5 ps, power 77.84 mW (estimate) and DRC,
LVS, equivalence, slack, electrical and IR passing. The three failures:

- routing: four M1 spacing markers at two A2O1A1Ixp33 cells (``_119338_``
  at 108.04, 92.39 um and ``_120846_`` at 161.55, 92.29 um), between each
  output pin and the wire that reaches its C pin. The router's last
  iteration counted no violation, but its own checker finds them on
  ``5_3_route.odb``, ``5_4_eco.odb`` and ``6_1_fill.odb`` alike. Over the
  whole die the same checker lists 504 markers, 5 of them on M1; the rest,
  on M2 to M6, are confirmed neither by sign-off's routing check nor by the
  kit's DRC deck, which passed.
- clocks: port skew at SS, 76.4 ps over the mean against 58.8 ps, at
  ``spare_g70_flop0``, the spare flop at the start of chain 0 in the die's
  south-west corner (2 of 928 port registers over), and 65.0 ps at TT (1 of
  928). The clock tree stage's own report had shown it: 9 port registers
  beyond the window at SS after the tree, worst +92.0 ps.
- record: ``runs/signoff.csv`` holds release 1.0's figures, and the wire
  length and excepted endpoints differ from them. The release run's
  ``--record`` rewrites them.

The project's checks: check_floorplan, check_targets, the scan shift (10
chains, 10,743 flops, 1,345 shifts), the reset run and the reserve report
passed; ``check_spares`` failed one of its 27 items::

    FAIL  101008 standard cells within 40 um of a group, farthest 44.8 um: wire25860 to spare_g33;
          beyond 2: wire25860 44.8 um, wire25858 44.2 um

Both are repeaters that the repair put at the west edge (2.3 to 5.6 um,
180 to 183 um), beside bank 0's macro, where global placement had no cell.

5 Kit Update ECO
================

``make eco`` on run n3's closed database (the same checkout, at 8 threads):
setup at SS -124.5 ps after the swap at the raised capacitance, repaired to
-0.5 ps on incremental routes with no slew violator; detailed routing from
the repair's guides left 36,785, 6,357, 4,997, 128 and 0 markers after
iterations 0 to 4; on extraction::

    Timing extracted SS: setup WNS 4.8 ps, TNS 0.0 ps, hold WNS 5.5 ps
    Timing extracted FF: setup WNS 234.7 ps, TNS 0.0 ps, hold WNS 4.9 ps
    Frozen extracted: die, core, 19 macros and 1196 pin shapes as in the closed database
    Cells  extracted: 6890 added, 3056 removed, 2139 resized, 284 threshold swaps against the closed database

and after 16 more SLVT swaps setup +11.3 ps at SS, hold +4.9 ps at FF. The
whole round took 2 h 32 min beside the closed sign-off.

``make signoff_eco THREADS=8 SIGNOFF_JOBS=4`` on run k7's database took
2 h 43 min beside the metal-only trial and ended::

    SIGNOFF FAIL cuero_lzd_eco (not signed off): 26 passed; failed: routing, clocks, record;
      not applicable: lock, antenna, rebuilt, levels, faults

with setup +14.4 ps and hold +4.1 ps, power 78.79 mW (estimate), and
frozen, DRC, LVS, slack, electrical and IR passing. The failures:

- routing: two M1 spacing markers at ``_146283_`` (140.20, 153.95 um),
  between its pin and the wire of ``net23180``, of the same kind as the
  closed design's four, which the ECO's own route left.
- clocks: port skew at SS (71.5 ps) and TT (59.5 ps) at ``spare_g70_flop0``,
  as in the closed design, and clock pin slew at TT: 81.2 ps against 60 ps
  at ``u_datapath.u_copy_engine.recent_data[358]``, 9 of 10,757 clock pins
  over, in both modes. The closed design's clock pins met it, so the likely
  cause is the kit update's raised capacitance on the tree's wires, which
  the ECO round does not resize; not yet traced. Release 1.0's ECO read
  53.9 ps there.
- record: release 1.0's figures.

The ECO's own checks: check_floorplan, check_targets, the scan shift (10
chains, 10,743 flops), banned cells (0 of at most 0) and the reserve report
(no control-unit input under 65 ps, worst 82.2 ps) pass; check_spares_eco
fails only the reach, on the closed design's two repeaters.

6 Digest on the Kit Update ECO's Database
=========================================

``make production_digest`` with the digest and instance list in a scratch
folder (not the committed digest) wrote run k7's digest in 4 min 52 s::

    instances        1076905
    standard_cells   105990
    macros           19
    fillers          958556
    taps             12340

with 15 base layers of the GDS. ``make production_digest_check`` then
matched the same database and GDS, and failed on a copy of the database
with one filler moved by one site, naming it::

    Instances that differ: 1, the first 1 by name:
      FILLER_758_6124 production FILLERxp5_ASAP7_75t_L 332856 206820 R0, database FILLERxp5_ASAP7_75t_L 332910 206820 R0
    Error: production_digest.tcl, 199 .../moved.odb and build/eco/6_final.gds differ from the production digest .../digest.txt in 1 lines

7 Metal-only Trial on the Kit Update ECO's Database
===================================================

``make signoff_metal`` in run n3's checkout, with the scratch digest of
section 6 in place of the committed one (``DIGEST_FILE`` and ``DIGEST_LIST``
on the command line), ran the revision change on run k7's database: the
start matched the digest, the patched RTL was synthesized, and the change
list's 3 edits were applied and routed::

    Instances    1076905, none added, removed, moved, resized or turned
    Nets routed again (2)
      revision_bit0_high                                 2 pins
      u_ring_node.metal_revision\[0\]                    1 pins
    Other nets whose wires the router changed (1)
      net23180
    Router violations  0

with 2, 2, 2 and 0 markers after the router's iterations 0 to 3, and every
instance's master, origin and orientation as in the start. The route took
about 40 min at 8 threads, beside the ECO's sign-off, and peaked at 21.7
GB. On k7's database the nets that the spare-gate change names keep the
loads that its change list expects (``_158174_/A`` with ``_158176_/A2`` and
``_158179_/D``; ``_158174_/Y`` with ``_158175_/C`` and ``_158178_/B``).
This is a trial on a base that is not the production one. Its sign-off
(``cuero_lzd_metal``) was still running when this record landed: design,
crossings, coverage, equivalence, frozen (5 of 5: base layers, ports,
pins, pin order and outline), placement and gatesim had passed.

8 Fixes
========

Commit 857f65c, with 4b77318 and the commit that lands this record:

- The spare groups also cover a grid of the free sites (4 um pitch) within
  the reach less the pitch. On run n3's global placement the spare step
  alone then gave 78 groups (two more, at 5.3, 182.1 um and 225.7, 37.4 um),
  1,092 spares, 1.20% of 91,041 logic cells, farthest grid point 35.9 um.
- The scan chains start and end on functional registers: the nearest one
  of the run takes the end's place, and the spare flops follow it.
- The clock tree stage moves the clock pin of a port register later than
  the window less 10 ps, at any corner, to its leaf buffer's input, one level
  and never past a clock gate. On run n3's placement (stage run alone) the
  first pass moved 17 clock pins, the spare flop from +92.0 ps to +73.8 ps at
  SS and eight copy-engine registers from +73.9 ps at SS to within the limit
  there (+61.4 to +63.2 ps at FF); a second pass loaded the upper nets with
  the moved sinks' wires and left five other port registers about 10 ps
  later, up to +59.5 ps at SS, so the stage makes one pass.
- The routing stages (closed and kit update ECO) run the router's checker
  over the die after the router and route the signal nets of its markers on
  M1 again from incremental guides, at most twice, then report what is left.

These change the closed flow from global placement on, so run n3's
databases are not the production base, and no digest was written from
them. Run n4 takes the fixes from global placement.

9 Trials of the Fixes
=====================

Each fix ran alone on run n3's databases before run n4 took them:

- The spare step on n3's global placement, as above.
- The clock tree stage on n3's detailed placement at 4 threads: the first
  version compared offsets in seconds with a limit in ps and moved nothing;
  corrected, its passes are the figures of section 8.
- The routing check and reroute on n3's routed database at 4 threads. The
  checker listed 504 markers, 6 of them on M1 (the four of sign-off, one on
  ``_048085_`` and one between ``_041283_`` and ``net21828``), and the 7
  signal nets in them were routed again: 13 min 42 s of pin access, then 54,
  3 and 0 markers after the router's iterations 0 to 2. The second check
  found 3 markers on M1 of 500: ``_120846_``'s and ``_048085_``'s were gone,
  ``_119338_``'s two markers and ``_041283_``'s were back, since the router
  gives the same pin access again. The second reroute pass was stopped. A
  pass costs about 45 min at 4 threads, most of it the router's pass over
  the whole die.
- Commit d0fc8d4 therefore mirrors the cell at each M1 marker in its site
  (R0 and MY, MX and R180), once, before its nets are routed again. On n3's
  routed database the mirror kept each cell's box and left a FIRM spare
  alone, and the marker parse named ``_119338_``, ``_120846_`` and
  ``_113073_`` for the five M1 markers round them. Run n4's routing stage is
  its first whole trial.

