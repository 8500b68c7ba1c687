==============================================
Run p5: Placement After the Merge-Loop Rework
==============================================

1 Purpose
=========

Placement at the SS corner of two further RTL timing rounds, after run p3
left the slice 197 ps short of the period on RTL paths. Each round was placed
with ``make synth && make place THREADS=6`` in its own checkout. Run p4 placed
the third round (commit e75da72 with a one-hot near select that was then
taken out), and run p5 the fourth round (commit 1526711 without the history
change of that commit). The placement of the frozen RTL in run f2 is the
third figure.

2 Results
=========

The placement lines of run p5 were::

    Timing placed   SS: setup WNS -135.9 ps, TNS -1734.2 ps, hold WNS 22.2 ps
    Timing placed   FF: setup WNS 221.0 ps, TNS 0.0 ps, hold WNS 5.7 ps
    Design area 36176 um^2 53% utilization.

The figures of the three placements and of run p3 are listed below.

===========================  ========  ========  ========  ==========
Figure                       p3        p4        p5        f2
===========================  ========  ========  ========  ==========
SS WNS (ps)                  -197      -220.5    -135.9    -124.2
SS TNS (ns)                  -81       -44.7     -1.7      -25.2
FF hold (ps)                 +2.5      +4.0      +5.7      +1.2
Design area (um2)            35,696    35,641    36,176    36,258
===========================  ========  ========  ========  ==========

The path groups of run p5, worst first, were::

    -135.9  13 u_literal_buffer.consume_byte_step -> u_literal_buffer.window_data
     -67.3   2 u_datapath.u_history.waiting_bank -> u_datapath.u_copy_engine.queue_count
     -57.2   6 u_datapath.u_copy_engine.merged_lanes -> u_datapath.u_copy_engine.queue_data
     -56.7   5 u_datapath.u_forward_align.lane_near_column -> u_datapath.u_output_packer.entry_data
     -47.9   1 lit_tvalid -> u_literal_buffer.u_input.beat_data

3 Diagnosis and Fixes
=====================

Run p4 moved the decoder-to-planner hand-over off the critical paths: the
planner's join test reads registered sums, and each queued command carries
its match's reachability. A one-hot near select tried in the same round made
the merge loop 73 ps worse, because its AND-OR tree gathers all 64 window
bytes over long wires, and it was taken out before the round was committed.
Run p5 picks the near bytes and the chunk's first window line one edge before
the merge, and takes only the bytes that the previous merge writes at that
edge from a 16-byte register of the last merge. The loop then selects among
16 bytes instead of 64. The write queue's head select depends only on its
registered count. The decoder and planner groups of run p3 no longer fail.

The worst path of run p5 is a five-level shifter after the literal buffer's
64:1 prefetch select. Commit 425a921 selects the window after a take directly
from the prefetch. It came after the RTL freeze and is kept out of run f2, so
that the first full pass lays out the frozen RTL.

4 Open
======

The issue's bound of about -60 ps at placement is not met. The best
placement, run f2 of the frozen RTL, reads -124.2 ps at SS. The repair after
the clock tree brings it to -78.4 ps and the repair on global routes to
-46.2 ps (run f2). Placements of one RTL vary by up to about 100 ps in
these runs, so a single placement ranks the rounds only roughly.
