===========================================
Run p2: Scan-Enable Tree and Fabric Fence
===========================================

1 Purpose
=========

Placement of the first netlist (run s1) again, with the scan enable buffered
as a tree, the fabric registers fenced at the centre and the constraints of
commit b96d6d4, to separate the flow's faults from the RTL's.

2 Diagnosis
===========

In run p1 ``repair_design`` had buffered the 9,754 loads of ``scan_en`` as a
serial chain of about 80 buffers, 4,033 ps long. The placement stage now
clusters the scan-enable sinks by location and inserts a tree of 584 buffers
in three levels before repair. The 280 fabric registers had been placed in
the west edge column; a fence at the core's centre holds them at mid-height
as the plan wants.

Three settings of timing-driven global placement were compared on the same
netlist:

=============================  ============  ===========================
Global placement               Run time      Placed SS WNS / TNS
=============================  ============  ===========================
not timing-driven              2.0 min       -1,184 ps / -1,286 ns
one timing-driven round        17.4 min      -529 ps / -395 ns
two timing-driven rounds       22.1 min      -495 ps / -262 ns
=============================  ============  ===========================

Two rounds are kept, which puts the flow through placement at about 35
minutes on four threads.

3 Results
=========

The placement stage reported::

    Timing placed   SS: setup WNS -494.9 ps, TNS -261932.6 ps, hold WNS 21.6 ps
    Timing placed   FF: setup WNS 219.5 ps, TNS 0.0 ps, hold WNS 5.3 ps

By clock group at SS, ``core_clk`` was at -495 ps over 1,918 endpoints,
``fab_clk`` at +76 ps and ``ring_clk`` at +5,268 ps. The scan-enable path was
at +25 ps, with +97 ps of hold at FF. ``check_floorplan`` passed and the early
sign-off ended ``SIGNOFF PARTIAL`` with lock, placement, constrained,
exceptions and sdc passing.

4 Open
======

Every failing path is an RTL path of the first netlist, the worst in the
chunk planner. The RTL changes of commits a5dddba and later are placed in
the next run. The scan enable's bound uses ``-ignore_clock_latency``, and
whether the latency that ``at_mean_arrival`` adds after the tree leaves it
positive is not yet checked.
