=================================================
Run e2: Repair on Extracted Parasitics, Guides Cut
=================================================

1 Purpose
=========

The second run of the rerouted repair on extracted parasitics (stage 5_4_eco),
on run f4's routed database in a copy of its build folder, with eight threads.
Run e1 had laid every net a second time over its kept wires. The stage was
changed to take the global-route guides off every net that keeps its wires,
so that the router would read those wires as initial routing and lay tracks
for the rerouted nets alone. The script was the stage of commit 6e3c8c2 with
that change.

2 Results
=========

The repair was the same as run e1's, and the guides were cut as planned::

    Timing repaired SS: setup WNS -15.1 ps, TNS -15.1 ps, hold WNS 16.0 ps
    ECO: 714 new or resized cells
    ECO: wires of 1587 nets removed
    ECO: 104041 nets keep their wires, 1600 nets to route
    [INFO DRT-0184] Done with 17900 vertical wires in 12 frboxes and 13220 horizontal wires in 8 frboxes.

Track assignment then took only the rerouted nets, against all nets in run
e1. The router's first iteration, which leaves nets with initial routing
alone, still found markers over the whole die and ended at 4.65 million, and
the connectivity check that follows it stopped the tool with a segmentation
fault::

    Completing 20% with 0 violations.
    Completing 30% with 1798795 violations.
    Completing 60% with 2910964 violations.
    Completing 100% with 4654624 violations.
    Error2: bp.y() >= ep.y()( 112329 24795 ) ( 112329 24795 )
    Error: net37529 2 pin not visited #guides = 6
    Error: checkConnectivity break, net _000001_
    make: *** [flow/route.mk:136: .../5_4_eco.odb] Segmentation fault

The stage took 50 minutes to the fault, with a peak of 26 GB.

3 Diagnosis
===========

Both runs reach about 2.9 million markers at 60% of the first iteration, with
and without guides on the kept nets, so the markers do not come from the new
tracks. They come from the router's reading of the routed wires back from the
database: 189 zero-length segments (``Error2``) and kept nets whose pins it no
longer finds connected. This OpenROAD build does not take a routed ASAP7
block of this size back into the detailed router.

4 Outcome
=========

The rerouted repair is dropped. Run e2's repair made 701 of its 705 changes
by threshold swaps, which keep each cell's layout and its wires, so the stage
5_4_eco now repairs on extracted parasitics by threshold swaps alone and does
not reroute (run e3). A change that needs new wires, such as the kit update's
cell replacements, needs a full detailed route after it.
