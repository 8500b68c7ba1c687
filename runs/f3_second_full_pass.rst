==============================
Run f3: Second Full Pass
==============================

1 Purpose
=========

The first run of ``make signoff`` to its end on the whole design. The RTL is
the frozen RTL with the literal-window change of commit 417f368. The flow
adds the fixes that run f1's sign-off called for: clock drivers sized to the
clock-pin slew, a slew margin of 40% on global routes, SRAM views without
power tables for sign-off, and IR sources from the layout's straps under the
bump map. The stages ran in a clean checkout with twelve threads
(``make signoff THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``), at commit
cbbe090 up to global routing and at commit efa9a70 from the repair on global
routes on, with ``ROUTE_ECO=0``, which c4a8fa1 made the default.

2 Results
=========

Synthesis gave 88,389 cells. The floorplan, placement and target checks
read::

    Floorplan: cells 9795 um2, macros 25432 um2, core 330.588 x 204.930 um, die 334.908 x 209.250 um
    Floorplan: utilization 52.00%, die aspect 1.601
    ok    SLVT 7412 of 93645 logic cells, 7.91% against at most 32.0% (LVT 25442, RVT 60791)
    check_floorplan: PASS
    check_targets: PASS

The clock tree reached the registers with the arrivals below (SS). Every
port register lies within 23 ps of its clock's mean arrival::

    core_clk: core_clk            2783 sinks  SS  min  438.6  mean  470.4  max  494.0  spread   55.4 ps
    core_clk: gated               7131 sinks  SS  min  391.2  mean  453.1  max  514.7  spread  123.5 ps
    fab_clk: fab_clk               282 sinks  SS  min  224.1  mean  232.8  max  248.4  spread   24.2 ps
    core_clk  SS  port registers   440  worst  +23.0 ps from the mean, 0 beyond 58.8 ps
    fab_clk   SS  port registers   280  worst   -8.7 ps from the mean, 0 beyond 50.0 ps

The figures after each stage are listed below.

=====================  ==========  ==========  ==========  ===========  ==========
Stage                  SS WNS      SS TNS      Hold (ps)   Overflow     Area (um2)
=====================  ==========  ==========  ==========  ===========  ==========
placement              -271.0 ps   -56.4 ns    +7.1 FF     -            36,260
tree, repaired         -74.3 ps    -4.0 ns     +6.1 FF     -            -
global route           -708.1 ps   -92.2 ns    -13.4 FF    0            36,970
repaired on routes     -49.7 ps    -2.1 ns     +15.0 FF    0            37,319
=====================  ==========  ==========  ==========  ===========  ==========

3 Diagnosis
===========

The placed figure is dominated by the merge loop: paths from the copy
engine's ``merged_lanes`` into the output packer's entries, the write queue,
the window and the recent lines read -271 ps on 185 endpoints and -196 ps on
196 endpoints. Earlier placements of the same loop read -50 to -57 ps (run
p5). The repair after the tree brings the design to -57.3 ps.

Three starts of the tree stage stopped on script errors (``all_fanout`` is
not an OpenROAD command, and ``repair_timing`` stopped on EST-0104 after
``replace_cell``), each fixed in the next commit. The clock gates all drive
128 registers or more, so the tree builder buffers every gated branch, and no
gate was sized before the tree. On the built tree 25 drivers stepped up.

The first repair on global routes took a hold margin of 25 ps. It inserted
4,483 hold buffers in 65 minutes, and the incremental global route then
stopped with congestion (GRT-0116). The stage ran again with 15 ps in a copy
of the build folder, with four threads, and gave the same setup figures
before hold repair, 470 hold cells and no overflow. That database continued
the run.

Detailed routing ran with twelve threads. Its first iterations went from
54,953 markers to 13,612 and 11,498, and then to 348 after the sixth and 299
after the eighth and ninth, 154 after the tenth and 116 after the eleventh.
The eighth iteration took 3.5 minutes on one thread, since every marker lies
in one window, and the tenth and eleventh about ten minutes each. The
markers after the eighth iteration were::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      8      0      8      0      8      0      3      0
    EOL                  2      0      6      0      0      0      8      0      3      0      0
    Metal Spacing        2      0      9      0      3      0      6      0      4      0      0
    Short                7      3     44      0      8      2     21      3     21      0      3
    eolKeepOut           6      0     18      0     21      0     42      0     30      0      0

All 299 markers lie between x 150 and 160 um and y 150 and 170 um, and 359
of their sources are nets ``u_literal_buffer.read_data``: the 256 read-data
pins of the literal buffer's SRAM on its M4 pin edge. Runs f1 and f2 routed
that edge cleanly, so the cause is the cells placed against it in this pass.
The literal-window change takes the read data into a new prefetch select,
and the 40% slew margin adds repair buffers there.

The banned-cell count of the late kit update on the database repaired on
global routes (``make banned_cells BANNED_DATABASE=build/cuero_lzd/5_2_repair.odb``)
is 5,400 instances, against 4,834 on run p3's placement::

    type                RVT    LVT   SLVT  total
    A2O1A1O1Ixp25       988      6    187   1181
    OAI311xp33          558      0    122    680
    XNOR2xp5            643     93    653   1389
    XOR2xp5             172     50    174    396
    total              3851    157   1392   5400

4 Open
======

The router had not converged when this record was written, at 116 markers
after eleven of its 64 iterations, so fill, the
final views, the GDS and the sign-off command did not run, and ``make
signoff`` has still not run to its end. The markers name read-data bits
from all over the bus (7, 13, 15, 70, 111), so the nets leave the west pin
edge and turn round the macro's south-west corner at (155.8, 159.8) um
towards their loads, which are placed below the macro up to 43 um east of
the pin edge (read_data[7] at 198.8, 155.5 um), while global routing saw no
overflow there. The next pass needs a reduced global-routing capacity round
that corner (set_global_routing_region_adjustment) or a partial placement
blockage that moves the read logic beside the pin edge, and the repair on
extracted
parasitics (``make route_eco``) has to run once before it joins the chain.

Not run in this pass: the repair on extracted parasitics, the sign-off
command, the project's own checks after sign-off, the hand-off views and the
IR analysis with the new bump sources and SRAM views.
