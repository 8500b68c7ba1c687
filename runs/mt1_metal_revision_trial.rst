===================================================
Run mt1: Metal-Only Flow Trial on a Routed Database
===================================================

1 Purpose
=========

The metal-only flow of commit 659e414 had run whole only on a small trial
layout. This run applies the revision change (tests/cases/metal_revision,
revision 0 to 1) to a copy of run n1's closed routed database, to see
whether the router takes this design's routed wires back and reroutes only
the touched nets, and how long and how much memory it takes. It is a trial
and not the production flow. Run n1's closed database holds banned cells, so
the kit's own views stand in for the kit update's, and the start was not
checked against a digest (``make metal_views`` with a scratch build folder,
4 threads).

2 Results
=========

The change list moved the load of revision bit 0 to a new net driven by
its ``TIEHIx1``. The flow's report reads::

    Instances    1084694, none added, removed, moved, resized or turned
    Edits
      net        revision_bit0_high
      connect    u_ring_node.u_metal_revision.u_bit0_high/H u_ring_node.u_metal_revision.tie_high\[0\] -> revision_bit0_high
      connect    _141284_/A1                              u_ring_node.metal_revision\[0\] -> revision_bit0_high
      removed    u_ring_node.u_metal_revision.tie_high\[0\] (no pin left)
    Spares used
      none
    Nets routed again (2)

Detailed routing took the routed database back. It left 3 markers after
iterations 0 to 2 and 1 from iteration 3 to 60, the M1 spacing marker that
run n1's start already held between ``_080846_`` and ``_080861_``. The
router changed the wires of 25 other nets, most of them round that marker,
together with one clock net (``delaynet_16_core_clk``) and one spare tie
net, as the sign-off documentation warns. The instance comparison found
every one of the 1,084,694 instances, fillers included, with the start's
master, origin and orientation. The final timing equals the start's to the
reported 0.1 ps (setup +6.9 ps at SS, hold -1.5 ps at FF, run n1's own
figures).

The whole ``make metal_views`` took 1 h 12 min at 4 threads beside two flow
runs, with resynthesis beside the route, most of it the router's pin access
and track assignment over the whole design, and it peaked at 21.5 GB. The
final check read::

    Nets   final   : 3 nets with other pins than in the start
    Cells  final   : 1084694 instances, pins and outline as in the start

The GDS was written. The kernel stopped the kit update ECO's detailed route
running beside it for memory (run n1, section 6).

3 Findings
==========

The router works on the whole design however small the change, so a
metal-only change costs about an hour and over 20 GB. The release run must
leave room for it beside the sign-offs. The 25 other rerouted nets mean that
the frozen check and the sign-off's timing, not the change list, bound what
a metal-only change alters. The trial's start had one routing marker, which
the router kept; the production database must have none.

4 Digest
========

A digest of the trial's start and of run n1's GDS was written to a scratch
file by ``make production_digest`` in 4 min 8 s. The metal-only result
matched it, instances and all 15 base layers::

    Production digest: 1084694 instances and 15 base layers written to .../check_final/production_digest.txt
    Production digest: .../rev/6_final.odb and .../rev/6_final.gds match .../digest.txt

A copy of the start with one filler (``FILLER_0_2``) moved by one site
failed the check::

    Differs: instance_sha256 is 5408a65b...c4ab in production, 95e8e8fe...1f19 in the database
    Error: production_digest.tcl, 199 .../moved.odb and build/cuero_lzd/6_final.gds differ from the production digest .../digest.txt in 1 lines

The failing check could not name the moved filler, because the full
instance list of the scratch digest was not where the check looks for it.

5 Not Run
=========

No sign-off ran, and the spare-gate change was not applied. The production
database of release 1.1 does not exist yet, so the committed digest is not
written.
