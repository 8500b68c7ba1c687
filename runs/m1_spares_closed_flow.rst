=====================================================
Run m1: Closed Flow with Spare Groups and Reserve
=====================================================

1 Purpose
=========

Release 1.1 adds spare cell groups, the metal revision ties and a 65 ps
setup reserve on the five control units' registers to the closed flow. This
run takes the flow from synthesis to GDS with them, at 8 threads, to see
whether the spares legalize and route and whether timing repair holds the
reserve.

2 First Try and Fix
===================

The first try stopped in the repair stage after global routing::

    [WARNING DPL-0005] Overlap check failed (2).
     spare_g60_tie (TIELOx1_ASAP7_75t_L) overlaps spare_g60_flop0 (SDFHx2_ASAP7_75t_R)
     spare_g73_tie (TIELOx1_ASAP7_75t_L) overlaps spare_g73_flop0 (SDFHx2_ASAP7_75t_R)
    [ERROR DPL-0033] detailed placement checks failed.

Repair had sized two spare flops from ``SDFHx1`` up to ``SDFHx2``, and every
member of a group was FIRM, so detailed placement could move neither the
flop nor its tie cell. Holding the flops ``dont_touch`` through repair was
tried next and stopped placement at once::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_g69_flop0/SI' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _001499_

The flop therefore ends its group's row and is left PLACED, so that
detailed placement can move it when repair sizes it up. The logic spares and
tie cells stay FIRM and ``dont_touch``. Threshold swaps now skip every spare.
The run was then restarted from global placement.

3 Results
=========

Global placement gave 74 groups, 1,036 spares and 74 tie cells, 1.14% of
91,166 logic cells::

    spare_cells: u_datapath.u_output_packer    922 registers, 13 groups, farthest register 18.6 um
    spare_cells: standard-cell area           91166 cells, 41 groups, farthest cell 39.4 um

Detailed routing ended with 0 markers. Its iterations 0 to 4 and the three
passes after them left 44,432, 8,957, 6,998, 241, 8, 5, 5 and 0 markers. The flow's own
final report reads::

    Timing final    SS: setup WNS 5.6 ps, TNS 0.0 ps, hold WNS -3.8 ps
    Timing final    FF: setup WNS 229.0 ps, TNS 0.0 ps, hold WNS -11.8 ps
    Area   final   : logic cells 11425 um2, cells and macros 37217 um2, utilization 54.9%

These figures use the flow's constraints, which carry the reserve. The
reserve report on the extracted final database, with the sign-off
constraints of the functional mode, reads:

==============================  ======  ===========  =================
Unit                            Inputs  Worst slack  Under 65 ps
==============================  ======  ===========  =================
Command decoder                    489      90.2 ps  0
Chunk planner                      203      83.5 ps  0
Job control                         82     135.1 ps  0
Output packer                      920      72.3 ps  0
Ring node                           85   5,154.5 ps  0
==============================  ======  ===========  =================

Release 1.0's closed database had 121 control-unit inputs under a 60 ps
reserve, with 14.5 ps the worst in the command decoder.

4 Open
======

The die came out 334.854 x 209.520 um, against 335.178 x 209.250 um in
release 1.0, found by the bump source check before sign-off. Release 1.1
must keep 1.0's outline, so the floorplan must be held to it before the
release run. No sign-off, own check or kit update ECO ran on this database.
The flow's hold figures (-3.8 ps at SS, -11.8 ps at FF) are its own report's
and were not judged by sign-off.
