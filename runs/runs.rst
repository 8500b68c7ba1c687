=================
Cuero-LZD Runs
=================

1 Run Table
===========

Every run that decided something is listed below with the stage it reached.
Slack is at the SS corner with 5% derates and the specification's
uncertainty unless the note says otherwise. Hold is the worst of SS and FF.
A dash marks a figure that the stage does not give. Each run has its own
record in this folder.

.. list-table::
   :header-rows: 1
   :widths: 6 9 12 10 12 9 9 6 12 25

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Note
   * - s1
     - d8f6cfb
     - synthesis
     - +167
     - 0
     - -8.7
     - -
     - -
     - 33,128
     - no wires, ideal clocks; 79,996 instances
   * - p1
     - d8f6cfb
     - placement
     - -2,913
     - -12,011
     - +6.7
     - -
     - -
     - 35,653
     - scan_en chained; worst RTL path -343 ps
   * - g1
     - d8f6cfb
     - global route
     - -1,615
     - -6,240
     - -6.7
     - 0
     - -
     - -
     - scan_en chained; worst RTL path -584 ps
   * - b1
     - 88049e9
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - 9.59 bytes per cycle, latency 13, mutants 27 of 30
   * - p2
     - b96d6d4
     - placement
     - -495
     - -262
     - +5.3
     - -
     - -
     - 35,667
     - first netlist; scan_en tree +25 ps; all misses on RTL paths
   * - s3
     - 7537f1d
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 33,353
     - 82,381 instances, SLVT 11.6%
   * - p3
     - 7537f1d
     - placement
     - -197
     - -81
     - +2.5
     - -
     - -
     - 35,696
     - RTL timing rounds 1 and 2; early sign-off PARTIAL, all its checks pass
