================================================
Run p3: Placement After Two Rounds of RTL Timing
================================================

1 Purpose
=========

Synthesis and placement of commit 7537f1d through ``make synth`` and ``make
ci-flow`` at six threads, the same commands that CI runs. The RTL carries
two rounds of timing changes (commits a5dddba and 7537f1d) and the flow the
scan-enable tree and the fabric fence of run p2.

2 Results
=========

Synthesis counted 82,381 instances (10,095 flops, 30 clock gates, SLVT 11.6%)
and 33,353 um2 with macros. The stages reported::

    Floorplan: cells 9179 um2, macros 25432 um2, core 327.834 x 203.040 um, die 332.154 x 207.360 um
    Floorplan: utilization 52.00%, die aspect 1.602
    Fanout tree: net25722, 584 buffers
    Timing placed   SS: setup WNS -197.0 ps, TNS -80952.2 ps, hold WNS 14.6 ps
    Timing placed   FF: setup WNS 207.0 ps, TNS 0.0 ps, hold WNS 2.5 ps
    Design area 35696 um^2 54% utilization.
    check_floorplan: PASS
    SIGNOFF PARTIAL cuero_lzd (not signed off): 5 passed; ...

The early sign-off passed lock, placement, exceptions, constrained and sdc.
The chains hold 1,180 or 1,181 flops each on ``core_clk``, 280 on ``fab_clk``
and 355 on ``ring_clk``. The flow took 8 minutes of synthesis and about 35
minutes from floorplan to the early sign-off.

The figures against run p1 are listed below. Slack is at SS with placement
parasitics and ideal clocks.

==============================  ==============  ==============
Figure                          p1 (d8f6cfb)    p3 (7537f1d)
==============================  ==============  ==============
WNS, all paths                  -2,913 ps       -197 ps
WNS, RTL paths                  -343 ps         -197 ps
TNS                             -12,011 ns      -81 ns
Failing endpoints               more than 9,000 1,058
Hold, FF                        +6.7 ps         +2.5 ps
==============================  ==============  ==============

3 Diagnosis
===========

The paths left, grouped by start and end, are led by these:

========  ======  ===============================================================
Slack     Paths   Start and end
========  ======  ===============================================================
-197 ps   33      decoded command to the planner's chunk register
-159 ps   54      near lane index to the packer's FIFO entry
-159 ps   121     decoded command to the decoder's command register
-153 ps   31      decoded command to the planner's length limit
-151 ps   20      near lane index to the write queue data
-148 ps   66      near lane index to the merge window
-142 ps   15      offsets used to the decoder's last offset
========  ======  ===============================================================

Three loops remain: the decoder's hand-over of the next command into the
planner's chunk arithmetic, the decoder's offset accounting, and the merge
loop's near select feeding the window, the write queue and the packer's
lane rotation in the same cycle. The first round removed the command window
and ``out_tready`` paths, the second the literal window, the literal write
rotation and the history select. Between two placements of almost the same
RTL the decoder and planner figures moved by up to 130 ps, so those are also
sensitive to where the placer puts the decoder relative to the buffers.

4 Open
======

The issue's bound of about 5% of the period (-60 ps) is not met. The next
changes are a registered hand-over from the decoder to the planner with the
chunk sums formed from registered fields, the offset accounting moved a
cycle ahead, and the packer's lane rotation taken in parallel with the merge
from the window and the aligned source rather than after it.
