====================================
Run p1: First Placement of the Slice
====================================

1 Purpose
=========

The first placement of the full netlist (run s1, commit d8f6cfb) on the
designed floorplan, with scan flops swapped in before sizing and ten chains
stitched by location after global placement. The flow scripts are those of
commit 8615dc2.

2 Results
=========

The floorplan stage reported::

    Floorplan: cells 8855 um2, macros 25432 um2, core 326.052 x 202.230 um, die 330.372 x 206.550 um
    Floorplan: utilization 52.00%, die aspect 1.599

The placement stage reported::

    Design area 35653 um^2 54% utilization.
    Timing placed   SS: setup WNS -2912.9 ps, TNS -12010933.0 ps, hold WNS 23.6 ps
    Timing placed   FF: setup WNS -925.9 ps, TNS -2236078.0 ps, hold WNS 6.7 ps

The power grid check found every shape connected on VDD and VSS,
``check_placement`` was clean, and ``check_floorplan`` passed. The chains hold
1,139 or 1,140 flops each on ``core_clk``, 280 on ``fab_clk`` and 355 on
``ring_clk``.

3 Diagnosis
===========

The worst paths all start at ``scan_en``. ``repair_design`` buffered its
9,754 loads as a serial chain of about 80 buffers, and the chain takes
4,033 ps against the one-period bound. The worst RTL paths, from a path
listing at placement, were these:

========  ======  ===============================================================
Slack     Paths   Start and end
========  ======  ===============================================================
-343 ps   3       command decoder state to the command window count
-316 ps   25      decoded command to the planner's end position
-254 ps   13      near lane index to the output register
-206 ps   108     literal window consume to the literal window data
-177 ps   451     ``out_tready`` to the window enables of the merge loop
========  ======  ===============================================================

The 280 fabric registers were placed in the west edge column instead of at
the centre at mid-height, which the plan wants.

4 Fixes That Followed
=====================

The scan enable gets a buffer tree built by location before repair, the
fabric registers a region at the centre, and the RTL paths are shortened in
the command window loop, the planner's position arithmetic, the packer's
lane rotation and the stall, which is taken from registered state only.
