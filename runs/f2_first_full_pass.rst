=============================
Run f2: First Full Pass
=============================

1 Purpose
=========

The first pass of the frozen RTL (commit c424fcb) from a clean checkout,
with ``make synth place check_floorplan cts grt`` and then ``make gds``, as
``make signoff`` runs them. The front stages ran at commit 3f8d76c with eight
threads and the later stages at commit 97ca54f, whose stage inputs up to
global routing are the same, with ten and then eight threads.

2 Results
=========

Synthesis gave 87,839 instances, 10,557 flops, 31 clock gates and 19 macros,
with SLVT at 9.8% of the instances. The floorplan and placement lines were::

    Floorplan: cells 9709 um2, macros 25432 um2, core 330.210 x 204.660 um, die 334.530 x 208.980 um
    Floorplan: utilization 52.00%, die aspect 1.601
    Timing placed   SS: setup WNS -124.2 ps, TNS -25195.0 ps, hold WNS 22.2 ps
    Timing placed   FF: setup WNS 233.1 ps, TNS 0.0 ps, hold WNS 1.2 ps
    check_floorplan: PASS
    check_targets: PASS

The clock tree reached the registers with the arrivals below (SS)::

    core_clk: core_clk sram         19 sinks  SS  min  423.2  mean  453.4  max  481.4  spread   58.2 ps
    core_clk: core_clk            2783 sinks  SS  min  416.6  mean  470.2  max  503.5  spread   86.9 ps
    core_clk: gated               7131 sinks  SS  min  402.9  mean  439.6  max  491.9  spread   89.1 ps
    fab_clk: fab_clk               282 sinks  SS  min  226.5  mean  232.2  max  247.6  spread   21.1 ps

The figures after each stage are listed below.

=====================  ==========  ==========  ==========  ===========  ==========
Stage                  SS WNS      SS TNS      Hold (ps)   Overflow     Area (um2)
=====================  ==========  ==========  ==========  ===========  ==========
placement              -124.2 ps   -25.2 ns    +1.2 FF     -            36,258
tree, repaired         -78.4 ps    -11.2 ns    +10.8 FF    -            36,947
global route           -520.7 ps   -72.4 ns    -18.7 FF    0            36,947
repaired on routes     -46.2 ps    -1.4 ns     +15.0 FF    0            37,099
=====================  ==========  ==========  ==========  ===========  ==========

The figure on global routes before repair is dominated by slew on long nets,
which the electrical repair removed. The repair added 4,127 hold cells after
the tree and 704 on global routes. No net breaks the antenna rule before
detailed routing.

3 Diagnosis
===========

The first start of global placement stopped on 10,574 scan-enable pins that
the timer's constraint check counted as untimed, although the static bound
timed them. A zero input delay at the core clock's source edge marks the paths
as clocked (commit 3f8d76c). The first detailed routing at ten threads was
killed by the machine's memory limit during its second iteration, beside two
sign-off runs, and was started again at eight threads alone.

4 Open
======

Detailed routing, fill, the final views, the GDS, the sign-off command and the
project's own checks on this pass had not ended when this record was written,
so ``make signoff`` has not yet run to its end on the frozen RTL. Setup at SS
is 46.2 ps short on global routes, and run f1 shows what the sign-off still
finds on an older netlist of the same flow: slew, clock slew, port skew and IR
drop.

The IR sources in the sign-off configuration follow the M9 strap positions of
the p3 floorplan, and this pass's die is 2.4 um wider and 1.6 um taller, so
the points must be checked against its straps before its IR result is read.
