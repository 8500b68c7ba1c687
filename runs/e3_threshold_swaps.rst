==============================================
Run e3: Threshold Swaps on Extracted Parasitics
==============================================

1 Purpose
=========

The first run of stage 5_4_eco as a repair by threshold swaps alone
(``make vt_repair``, flow script vt_repair.tcl), on run f4's routed database in
a copy of its build folder, with six threads, at commit 8f29914. Runs e1 and
e2 showed that the detailed router does not take this routed block back in,
and that 701 of the 705 changes of their repair were threshold swaps, which
keep each cell's layout and every wire.

2 Results
=========

The stage first read the constraints again on its own extraction (commit
36223fe), and its figures moved to sign-off's: SS hold read -1.9 ps at
``scan_in[5]`` where the flow had read +16.0 ps, and the fabric group's setup
-4.9 ps where it had read -0.6 ps (sign-off: -2.9 ps and -5.7 ps). The
resizer's own swap move stopped the tool with a segmentation fault in
``grt::GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``, since
no global route was loaded. The stage therefore swaps cells itself: each pass
takes the worst path at SS of every failing endpoint and swaps each of its
cells that is not yet SLVT to its SLVT twin::

    Timing routed   SS: setup WNS -45.4 ps, TNS -808.4 ps, hold WNS -1.9 ps
    ECO: pass 0, 63 failing endpoints, 578 cells swapped to SLVT
    ECO: pass 1, 2 failing endpoints, 11 cells swapped to SLVT
    ECO: pass 5, 1 failing endpoints, 6 cells swapped to SLVT
    Timing repaired SS: setup WNS 0.2 ps, TNS 0.0 ps, hold WNS -1.9 ps
    Timing repaired FF: setup WNS 218.3 ps, TNS 0.0 ps, hold WNS 5.2 ps
    Size   repaired: 115220 instances, 102861 logic cells, 0 fill cells, SLVT 10.87% of logic cells
    ECO: 628 threshold swaps, no cell moved, resized or added, no net changed

The stage took 11 minutes. The figures before and after are listed below.

=========================  ===========  ===========
Figure                     f4 routed    e3
=========================  ===========  ===========
SS setup WNS (ps)          -45.4        +0.2
SS setup TNS (ns)          -0.81        0
fab_clk setup at SS (ps)   -4.9         +14.5
SS hold WNS (ps)           -1.9         -1.9
FF hold WNS (ps)           +5.2         +5.2
SLVT share of logic cells  10.26%       10.87%
=========================  ===========  ===========

3 Outcome
=========

The stage is in the default chain (``ROUTE_ECO=1``), and since commit c98a051
it swaps to a setup margin of 5 ps, so that the difference between the flow's
timing and sign-off's has room. It does not touch hold: the hold at
``scan_in[5]`` is repaired before routing, now that the flow reads it as
sign-off does. A swap leaves the wires as they are, so the stage fails if any
cell moved, changed its footprint or changed a connection.

4 Sign-off
==========

The swapped database went through fill, the final views and GDS, and the
sign-off command's slack and clock checks ran on it
(``signoff run signoff/cuero_lzd.toml --only slack,clocks``, four jobs). Its
worst setup slack at SS in func mode was +0.218 ps, against +0.2 ps in the
flow, and both setup rows of the pending list (the merge loop and
``fab_out_data[76]``) were reported as no longer failing::

    fail pending/setup/func/SS: nothing fails under the pending row cuero_lzd:slack:setup/func/SS: remove the row
    fail pending/output_setup/func/SS: nothing fails under the pending row cuero_lzd:slack:output_setup/func/SS: remove the row
    fail hold/func/SS: -0.002852 ns (at least 0), scan_in[5] to u_datapath.u_history.waiting_chunk[21]$_DFF_P_/SI

The hold at ``scan_in[5]`` and the clock misses of run f4 remain on this
database, since the swaps touch neither. They are repaired in the clock tree
and the repair on global routes of the next full pass.
