=================================================
Run k4: Kit Update ECO on the Repair's Own Guides
=================================================

1 Purpose
=========

Run k3 repaired the swapped database at the raised capacitance to -15.5 ps
of setup at SS on the repair's incremental global routes, and then lost it
in a fresh global route of the whole block (-238.5 ps, 81 slew violators).
A repair holds only for the routes that it was judged on. The closed flow
routes in detail from the guides that the repair's last incremental route
saves in the database, and the ECO now does the same.

Two changes were made at commit 168d4e3. Stage 3 (``eco/eco_guides.tcl``)
no longer routes. It loads ``2_repair.odb``, fails unless every signal net
has guides, checks antennas, reads timing on those guides and writes them
out as ``3_guides.guide``. The detailed route stage loads ``2_repair.odb``
and follows the same guides. Setup repair now works on every failing
endpoint, not the worst 10%.

The run used the scratch copy of run k3 with f4's closed database. Stage 1
was not run again, as in k3. The stages were run as follows::

    make -o build/cuero_lzd/6_final.odb -o build/eco/1_swap.odb eco_repair THREADS=3
    make -o build/cuero_lzd/6_final.odb -o build/eco/1_swap.odb eco_guides THREADS=4

The repair stage took 57 minutes, against 47 in k3, and the guide stage 5
minutes. The detailed route was not started, because the machine's router
capacity was taken by another run.

2 Repair on Every Failing Endpoint
==================================

The electrical repair and the 727 failing endpoints were as in run k3.
Setup repair then worked on all of them and reached +0.2 ps at SS::

    [INFO RSZ-0099] Repairing 727 out of 727 (100.00%) violating endpoints...
        final |  22 |  446 |  7 |  0 | 24 | +0.0% |  0.164 |  0.0 |  0.0 |  0 | ...
    [INFO RSZ-0051] Resized 446 instances: 120 up, 0 up match, 0 down, 326 VT
    Timing setup    SS: setup WNS 0.2 ps, TNS 0.0 ps, hold WNS -1.9 ps

Hold repair added 154 buffers for 201 endpoints, and the second hold round
found none. Legalizing the hold buffers and routing their nets again left
three endpoints failing at SS, all in the forward aligner's order index and
the output byte counter::

    Legal  timing  : 96995 cells locked, 10541 free, 164 moved, mean 0.47 um, largest 17.39 um
    Route  timing  : 0 overflowed routing cells
    Timing repaired SS: setup WNS -12.7 ps, TNS -22.0 ps, hold WNS 22.0 ps
    Cells  repaired: 8310 added, 3635 removed, 1968 resized, 263 threshold swaps against the closed database

The worst path runs from ``u_history.select_chunk[82]`` to
``u_forward_align.order_near_index[41]`` (-12.7 ps) through two of the
swap's decompositions, and 12 of its 21 logic cells are not yet SLVT. The
threshold swaps after extraction (``flow/scripts/vt_repair.tcl``) work on
such paths.

3 Guides
========

Stage 3 found guides on every signal net, no antenna violation, and the
repair's own figures::

    Guides repaired: 110303 signal nets with 1155592 guides, 0 without
    Antenna violations: 0 nets
    Timing guides   SS: setup WNS -12.7 ps, TNS -22.0 ps, hold WNS 22.0 ps
    Slew   guides   SS: 0 slew violators (worst slack none), 0 capacitance violators (worst slack none)
    Timing guides   FF: setup WNS 205.0 ps, TNS 0.0 ps, hold WNS 15.0 ps
    Slew   guides   FF: 0 slew violators (worst slack none), 0 capacitance violators (worst slack none)

The check was seen to fail on run k3's repaired database in two scratch
sessions, each with the guides of net ``_005000_`` removed. Removed before
the route check, the router found no routes, and removed after it, the count
stopped the stage::

    Error: ... 2_repair.odb holds no global routes
    Error: ... 1 signal nets have no guides, first _005000_

The same stage on k3's repaired database read -15.5 ps at SS and +15.0 ps
of hold at FF, the figures that the repair printed, so timing on the loaded
guides is timing on the repair's routes.

The global router counts overflow only for nets that it routes, and its
congestion map is empty for guides read from the database (GUI-0072), so
stage 3 does not measure overflow. The overflow in the table is that of the
repair's last incremental route that routed nets, after the hold buffers.

4 Results
=========

The table below compares run k3 and this run at the raised capacitance on
global routes. Hold is the worst of SS and FF, and area counts logic cells
without fill.

==============================  ==================  ==================  ==================
Figure                          k3, repair's        k3, fresh           k4, repair's
                                routes              global route        guides
==============================  ==================  ==================  ==================
Setup repair reach              10% of 727          10% of 727          727 of 727
Setup WNS at SS (ps)            -15.5               -238.5              -12.7
Setup TNS at SS (ns)            -0.22               -23.5               -0.02
Failing endpoints at SS         32                  -                   3
Hold WNS at SS / FF (ps)        +22.0 / +15.0       +14.1 / -0.8        +22.0 / +15.0
Slew violators at SS / FF       0 / 0               81 / 51             0 / 0
Overflowed routing cells        0                   0                   0
Logic cell area (um2)           11,983              11,983              11,984
SLVT share of logic cells       12.10%              12.10%              10.49%
Banned instances                0                   0                   0
==============================  ==================  ==================  ==================

5 Open
======

- Detailed route, extraction, threshold swaps, fill, final views and GDS
  were not run. Router iterations, markers, nets rerouted, extracted slack
  and IR drop are not known.
- Three endpoints fail at SS on the guides, by up to 12.7 ps, after the
  hold round. Whether the threshold swaps clear them at extraction with the
  updated rules is not known.
- Overflow is not measured on the loaded guides themselves.
- Stage 1 was not run again after ``eco/eco_setup.tcl`` changed in run k3,
  and ``make eco`` was not run as a whole.
