==================================
Run p7: Wider Buffer Pin Channel
==================================

1 Purpose
=========

The second answer to the stop of run f3's detailed router at the literal
buffer's corner: the pin channel between the command and literal buffers
widened from 10 to 20 um, with the channel's capacity cut of commit e56b41d
as well. It ran on branch fp-channel (commit 4aa5575, not merged) from f3's
synthesized netlist with six threads, beside run f4, and was stopped in the
first iteration of detailed routing once run f4 had routed clean.

2 Results
=========

The floorplan keeps the die of run f3 (334.908 x 209.250 um, 52.00%), and
the buffer group spans x 124.09 to 210.80 um instead of 129.06 to 205.77 um.
Both of the project's layout checks pass on the placed database::

    check_floorplan: PASS
    ok    SLVT 7397 of 93875 logic cells, 7.88% against at most 32.0% (LVT 25611, RVT 60867)
    check_targets: PASS

The table below sets the stage figures beside run f3's (f3 up to the clock
tree) and run f4's (f4 from global routing on, on f3's clock tree). Slack is
at SS, hold is the worst of SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Runs f3 and f4
     - Run p7
   * - Placed
     - -271.0 ps, -56.4 ns (f3)
     - -177.6 ps, -14.1 ns
   * - After the tree
     - -74.3 ps, -4.0 ns (f3)
     - -50.9 ps, -1.4 ns
   * - Repaired on global routes
     - -37.1 ps, -1.1 ns (f4)
     - -87.3 ps, -2.4 ns
   * - FF hold after repair
     - +14.2 ps (f4)
     - +15.0 ps
   * - Hold cells
     - 600 (f4)
     - 1,079
   * - Instances after repair
     - 115,220 (f4)
     - 116,445
   * - Router, iteration 0
     - 54,688 markers (f4)
     - 55,796 markers

3 Outcome
=========

Run f4 routed to no violation with the 10 um channel and the capacity cut
alone, so the wider channel is not taken into the pass. Its placement
timing is better, but after the repair on global routes it ends 50 ps worse
than f4, so the branch stays as a measured option for the next floorplan
change and is not merged.
