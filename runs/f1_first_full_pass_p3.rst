=================================================
Run f1: First Pass to GDS on the p3 Placement
=================================================

1 Purpose
=========

The first pass through every stage after placement and through the whole
sign-off, run on the placement of run p3 (RTL of commit 7537f1d) while the
later RTL rounds were still open. It tried the new stages (clock tree, repair
on global routes, detailed routing, fill, final views, GDS) and the sign-off
configuration before the frozen RTL reached them in run f2. Its RTL predates
the fixes of the second review, so the function checks that compare with the
current RTL do not apply to it.

2 Layout
========

The stages ran with the scripts of commit f4fddf6 at six threads. The stage
lines were::

    Timing tree     SS: setup WNS -465.6 ps, TNS -2842075.2 ps, hold WNS -55.0 ps
    Timing routed   SS: setup WNS -504.9 ps, TNS -255967.0 ps, hold WNS -12.3 ps
    Timing repaired SS: setup WNS -114.2 ps, TNS -17067.6 ps, hold WNS 20.7 ps
    Router violations: 1
    Antenna violations: 0 nets
    Timing final    SS: setup WNS -144.9 ps, TNS -21005.4 ps, hold WNS 12.0 ps
    Timing final    FF: setup WNS 207.3 ps, TNS 0.0 ps, hold WNS -7.3 ps
    Size   final   : 1061944 instances, 94058 logic cells, 955882 fill cells, area 36409 um2

Global routing left no overflow and used 22% of the tracks, M6 the most at
33%. Detailed routing took about two hours at six threads, 35 minutes of it
in the first iteration, and ended with one violation. The tree's first
figures (-465.6 ps) came from the scan enable's old constraint, which counted
the tree's latency at the launch only. The constraint was corrected (commit
a9d7933) before the repair.

The routed picture of this run showed M4 to M7. M6 carried the bank data and
the fabric bus across both wings, and M7 ran in the wings' pin channels and
over the stream buffers. The picture in doc/ has since been made from a later
run.

3 Sign-off
==========

The sign-off command ran in full on the final database, in two runs for the
time each took. The verdicts were::

    PASS  lock, size, design, placement, coverage, lvs, grid, bench, macros, corners,
          exceptions, sdc, constrained, structure, equiv, crossings, power
    FAIL  slack        setup/func/SS: -0.1449 ns; 578 of 32937 endpoints miss, by 21.01 ns in all
                       hold/func/FF and hold/shift/FF: -0.007301 ns, 1 endpoint (write queue tag
                       into a bank's address)
    FAIL  electrical   slew: 65 pins over 0.32 ns at SS, 50 at FF, worst 0.3572 ns
    FAIL  clocks       port_skew/func/SS/core_clk: 0.071252 ns (at most 0.0588), 13 of 926
                       port registers; clock slew at TT 115 ps (at most 60), 9 pins
    FAIL  parasitics   571 nets without parasitics, the scan enable's tree
    FAIL  ir           VDD 4.1552 % (at most 2.5) at the east edge, VSS 3.1929 %
    FAIL  gatesim, rtl against the current RTL, which this netlist predates

The figures and their causes are listed below.

=================  ===============================  ==============================================
Check              Figure                           Cause and next step
=================  ===============================  ==============================================
slack, setup       -144.9 ps, 578 endpoints         RTL paths of the p3 netlist, which later
                                                    rounds removed; run f2 repaired to -46.2 ps
slack, hold        -7.3 ps at FF, 1 endpoint        a bank address from the write queue; the
                                                    repair's 15 ps margin was lost to extraction
electrical         65 pins, worst 357 ps            long nets after repair; a slew margin on the
                                                    repair after detailed routing
clocks, port skew  71 ps against 58.8 ps            13 literal input registers on a late leaf
clocks, slew       115 ps at TT on 9 pins           leaves driving long wires into the history
parasitics         571 nets                         scan enable's tree nets and cells shared
                                                    names, which broke the SPEF; renamed in
                                                    commit 851a468
ir                 VDD 4.16%, VSS 3.19%             the grid between bumps at the die's east and
                                                    west edges; denser M8 and M9 or more straps
=================  ===============================  ==============================================

The design review's finding R9 asked for sign-off's hold in ``shift`` at FF.
It reads -7.3 ps on the same single endpoint as in ``func``, and every shift
path between scan flops passes. The shift reports also show register paths
clocked through the clock gates with ``scan_en`` held at 1, for example from
``u_forward_align.order_chunk`` through ``u_order_field_gate`` to
``u_forward_align.align_line`` through ``u_align_field_gate`` (+5.0 ps of
hold at FF), which is the evidence for finding R17.

4 Open
======

A second sign-off run of the layout checks on the same database gave::

    PASS  drc          3 of 3 items passed, 2768 s
    N/A   antenna      the kit has no antenna rules

The router's one remaining violation is an M1 spacing error between two
abutting cells at (149.02, 117.83). The routing and clocks checks of that run
had not ended when this record was written.
