=================
Cuero-LZD Runs
=================

1 Run Table
===========

Every run that decided something is listed below with the stage it reached.
Slack is at the SS corner with 5% derates and the specification's
uncertainty unless the note says otherwise. Hold is the worst of SS and FF.
Area is that of every cell together with the 19 SRAM macros, whose own area
is 25,432 um2.
A dash marks a figure that the stage does not give. Each run has its own
record in this folder.

Release 1.0 is the code of commit 6f59227, whose records were added at
commit 1d03193: run rel8 built
and signed off both configurations with the release bars at that commit,
run k6 wrote the kit update ECO's figures into ``runs/signoff.csv``, and run
rel7b the closed design's, which run rel8 repeats exactly.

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
   * - p4
     - e75da72
     - placement
     - -220.5
     - -44.7
     - +4.0
     - -
     - -
     - 35,641
     - RTL timing round 3 with a one-hot near select, taken out after
   * - b2
     - fa8a7dc
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - second review's cases; 12 runs pass, mutants 27 of 30, coverage 99.4%
   * - p5
     - 1526711
     - placement
     - -135.9
     - -1.7
     - +5.7
     - -
     - -
     - 36,176
     - merge loop from the last merge; worst path in the literal buffer
   * - k1
     - 7537f1d
     - checks
     - -
     - -
     - -
     - -
     - -
     - -
     - own target checks, scan shift and reset simulations; 4,834 banned instances
   * - f1
     - f4fddf6
     - sign-off
     - -144.9
     - -21.0
     - -7.3
     - 0
     - 1
     - 36,409
     - p3 netlist to GDS; sign-off FAIL on slack, slew, clocks, IR
   * - f2
     - 97ca54f
     - global route
     - -46.2
     - -1.4
     - +15.0
     - 0
     - -
     - 37,099
     - frozen RTL, repaired on global routes; detailed routing not ended
   * - p6
     - 56ca2d7
     - placement
     - -116.9
     - -4.0
     - +5.0
     - -
     - -
     - -
     - merge loop narrowed, packer one cycle behind (latency 14 across a line); four threads; taken out again in 1cf360e
   * - b3
     - c4a8fa1
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - CI in a clean checkout; keep error before START on each stream; 9.58 bytes per cycle, latency 13, mutants 27 of 30 and 20 of 20, coverage 99.4%
   * - f3
     - efa9a70
     - detailed route
     - -49.7
     - -2.1
     - +15.0
     - 0
     - 116
     - 37,319
     - make signoff; router at 116 markers after 11 iterations, all at the literal buffer's read-data pins; sign-off not reached
   * - g2
     - e56b41d
     - global route
     - -
     - -
     - -
     - 0
     - -
     - -
     - probe on f3's tree: buffer channel's M3, M5 and M7 at 25-30 guides per routing cell against about 30 tracks; a 40% cut moves the read data over the literal buffer
   * - p7
     - 4aa5575
     - detailed route
     - -87.3
     - -2.4
     - +15.0
     - 0
     - -
     - 37,462
     - buffer channel 20 um (branch fp-channel, not merged); placed -177.6 ps; repaired on global routes; stopped in the router's first iteration
   * - f4
     - e56b41d
     - sign-off
     - -45.4
     - -0.80
     - -2.9
     - 0
     - 0
     - 37,343
     - make signoff to its end on f3's tree; router clean after 10 iterations; SIGNOFF FAIL on slack (62 endpoints), hold -2.9 ps SS on scan_in[5], clock slew and port skew; FF hold, slew and IR met
   * - e1
     - 19d98b6
     - route ECO
     - -15.1
     - -0.02
     - +8.5
     - 0
     - -
     - -
     - repair on f4's extracted parasitics (714 cells); the router then routed every net over the kept wires (2.9 million markers) and was stopped
   * - f5
     - 6e58808
     - final, sign-off slack
     - +1.1
     - 0
     - +6.7
     - 0
     - 0
     - 37,193
     - closure pass: merge loop narrowed, budgets on each stage's parasitics, fabric fence 45 um east, tree leaves split and gates delayed, threshold swaps; sign-off slack passes; two clock gates swapped to SLVT broke the scan shift check
   * - f5b
     - 61fb23b
     - final
     - +4.6
     - 0
     - +6.3
     - 0
     - 0
     - 37,193
     - f5's routed database with the swap stage fixed (no clock gate swapped, 5 ps margin, 248 swaps); scan shift PASS; one clock pin 99.3 ps at TT in a one-corner session
   * - f6
     - 06be604
     - repair on global routes
     - -30.5
     - -0.79
     - +12.0
     - 0
     - -
     - -
     - next pass from main with registers on branch nets buffered (ba78e41); placement equal to f5's; no clock pin over 60 ps at SS on estimated wires after the tree (f5: 12); repaired on global routes to -30.5 ps, -0.79 ns, hold +19.3 ps at SS; ended in the detailed route (11,268 markers after iteration 1) when the machine was replaced
   * - rel7
     - 53b14b8
     - final, sign-off
     - +14.5
     - 0
     - +4.4
     - 0
     - 0
     - 37,207
     - release run from a clean clone with an empty build folder (make signoff_closed, 8 threads); stages to the route equal f6's; 9 router iterations in 56 min; sign-off failed DRC and LVS: the threshold stage wrote its database after extraction, which had dropped the router's 192,825 patches
   * - rel7b
     - 6899108
     - final, sign-off
     - +14.5
     - 0
     - +4.6
     - 0
     - 0
     - 37,207
     - rel7's build from the threshold stage on, with the patches kept; SIGNOFF PASS cuero_lzd (28 passed), setup +14.5 ps at SS, hold +4.6 ps at FF, clock pin slew 55.1 ps at TT, IR 1.67%; own checks pass; runs/signoff.csv written
   * - k5
     - 6899108
     - ECO final, sign-off
     - +5.2
     - 0
     - +8.9
     - 0
     - 0
     - 37,592
     - kit update ECO on rel7's closed database, whole round: 5,104 banned to 0, every net routed again from the repair's guides (8 iterations, 0 violations); cuero_lzd_eco sign-off: slack, DRC, LVS, frozen pass, electrical fails on 30 pins over the 320 ps slew limit on one net; hand-off views built and read back
   * - m1
     - 4060798
     - final, GDS
     - +5.6
     - 0
     - -11.8
     - 0
     - 0
     - 37,217
     - closed flow of release 1.1 with 74 spare groups and the 65 ps reserve (flow constraints); 0 DRT markers; every control-unit input at or above the reserve on the extracted final database; hold is the flow's own FF figure, not sign-off's; die 334.854 x 209.520 um against 335.178 x 209.250 um in release 1.0, so the outline is not yet held; no sign-off run
   * - n1
     - 1565959
     - final, GDS
     - +6.9
     - 0
     - -1.5
     - 0
     - 1
     - 37,269
     - closed flow of release 1.1 on release 1.0's held outline, 76 spare groups (ports covered); flow's own figures with the reserve; 5 pins over the 320 ps slew limit on one net, hold -1.5 ps at FF (out_tready to almost_full), 1 M1 spacing marker after 60 router iterations; not a release candidate; sign-off stopped after placement and equivalence passed; kit update ECO stopped at guides (one-pin revision nets, fixed in 99230f4), then out of memory in its detailed route
   * - n2
     - 8d62f92
     - detailed route
     - -32.7
     - -1.61
     - +11.4
     - 0
     - 1
     - -
     - n1's global route with the slew repair after setup repair (19 nets, 25 buffers, no slew violator left on global routes) and the hold swaps; figures are the repair stage's on global routes; the same M1 marker as n1 (NAND5xp2 output 9 nm from its west edge, padded in 903b84d); stopped in the threshold stage
   * - mt1
     - 903b84d
     - metal-only trial
     - +6.9
     - 0
     - -1.5
     - -
     - 1
     - -
     - revision change 0 to 1 on a copy of n1's closed routed database with the kit's own views, digest skipped; 2 nets rerouted, 25 other nets' wires changed by the router; every one of 1,084,694 instances kept its master, origin and orientation; the one marker is n1's own; 1 h 12 min at 4 threads, 21.5 GB; no sign-off
   * - rc1
     - 7fdb846
     - repair on global routes
     - -31.4
     - -1.57
     - +15.0
     - 0
     - -
     - 37,279
     - make signoff in a clean clone with an empty build folder and HOME; every database from global placement to the repair on global routes byte for byte n3's, which reuses n1's global placement; stopped in detailed routing as a repeat of n3
   * - n3
     - 903b84d
     - final, sign-off
     - +7.6
     - 0
     - +1.5
     - 0
     - 4
     - 37,279
     - closed flow from n1's global placement with the fixes of 8d62f92 and 903b84d; router 0 markers after 9 iterations (NAND5xp2 marker gone); cuero_lzd SIGNOFF FAIL on routing (4 M1 spacing markers at two A2O1A1Ixp33 cells that the router's checker finds on the routed database), clocks (port skew 76.4 ps at SS at the spare flop starting chain 0) and record (1.0's figures); check_spares fails reach (two repeaters 44.8 um from a group); fixed in 857f65c and 4b77318; slack and hold are sign-off's
   * - k7
     - 903b84d
     - ECO final
     - +11.3
     - 0
     - +4.9
     - 0
     - 0
     - 37,636
     - kit update ECO on n3's closed database: 6,890 cells added, 3,056 removed, 2,139 resized; router 0 markers after 5 iterations; flow's figures at the raised capacitance; 2 h 32 min at 8 threads beside the closed sign-off; cuero_lzd_eco SIGNOFF FAIL, 26 passed (setup +14.4 ps, hold +4.1 ps): routing (2 M1 markers of the same kind), clocks (port skew at the spare flop as n3, clock pin slew 81.2 ps at TT on 9 pins under the raised capacitance) and record; not the production base, since n3's fixes change the closed flow
   * - n4
     - d0fc8d4
     - clock tree
     - -29.0
     - -
     - +15.0
     - -
     - -
     - -
     - n3's fixes from global placement (global placement before the spares byte for byte n3's): 78 spare groups, chains start and end on functional registers; port registers after the tree worst +73.8 ps at SS (8 copy-engine registers on one leaf); the one-level move put them inside the window at SS and beyond it at FF (+63.2 ps, estimate), so it is not yet a fix; stopped after the tree
   * - mt2
     - f86a5ce
     - metal-only trial
     - -
     - -
     - -
     - -
     - 0
     - -
     - revision change 0 to 1 by make signoff_metal on k7's kit-updated database against a scratch digest (record n3, section 7): start matched, 3 edits, 2 nets routed, 1 other net's wires changed, 2, 2, 2, 0 markers, every instance unchanged; 40 min of routing at 8 threads, 21.7 GB
   * - b5
     - decf38c
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - function checks with the RTL mends and their tests: bench 17 of 17 items, 9.78 bytes per cycle, latency 14 cycles; mutants 27 of 30 and 20 of 20 (survivors 3, 13, 21 as in b4); coverage 99.1% of lines, 99.0% of branches; the same bench at db6ccf8 (tests without the mends) fails 3 items, one for each mend
   * - n5
     - 113c35b
     - final
     - +8.0
     - 0
     - +4.3
     - 0
     - 0
     - 37,275
     - closed flow of the RTL before the mends, separate checkout; late port registers' leaf buffers one level up the tree (8fa2ccc): worst +45.3 ps at SS and +35.9 ps at FF after the tree (estimate, was +73.8 ps); router 0, its checker 5 M1 markers, 4 cells mirrored and their nets routed again, then 0 M1 markers; not signed off
   * - r1
     - b56f6a4
     - final, sign-off
     - +7.2
     - 0
     - +3.4
     - 0
     - 0
     - 37,466
     - make signoff from a clean clone with the RTL mends of 298c17e to 2162e08; flow 2 h 8 min; 4 M1 markers mirrored away; SIGNOFF FAIL cuero_lzd, 26 passed (setup +7.2 ps SS, hold +3.4 ps FF, routing and port skew pass, 78.74 mW estimate), failed clocks (clock pin slew 65.7 ps at TT on 10 copy-engine pins, a wide leaf with a dummy load) and record (1.0's figures); own checks pass; ECO stopped at the swap
   * - r2
     - 926af0e
     - detailed route
     - -57.2
     - -
     - +15.0
     - 0
     - -
     - -
     - r1's placement with wide leaves that hold a dummy load split (17 leaves, 37 buffers); figures of the repair on global routes; stopped in the routing stage's second route by the end of this work
   * - r3
     - 951177a
     - detailed route
     - -27.4
     - -0.22
     - -5.9
     - 0
     - 0
     - 37,462
     - make signoff from a clean clone, no build of r1 or r2 left; repeats r2 to the global routes (repair -57.2 ps, lit_tvalid enable through five HB1xp67 wire repeaters, 791 HB wire repeaters); router 0, 7 M1 markers, 6 cells mirrored, then 0; extracted figures; threshold stage crashed in the timer after 236 swaps (seven RVT/SLVT pairs with different arcs); no sign-off
   * - r4
     - 22027ab
     - clock tree
     - -83.3
     - -8.22
     - +2.6
     - -
     - -
     - -
     - branch stage-load: beat registers without a load enable; bench 17 of 17, mutants pass; another placement (-183.4 ps placed, history bank 8 address paths); stopped after the tree (r3: -54.3 ps, -0.15 ns)
   * - r5
     - a60dbc5
     - global route repair
     - -44.4
     - -1.63
     - +15.0
     - 0
     - -
     - -
     - branch grt-hold-cells: HB*xp67 barred from the electrical and setup repair on global routes, free for hold repair, on a copy of r3's global routes; 20 HB wire repeaters (r3: 791); worst path literal window to copy engine; not routed
   * - r3b to r3e
     - 623ee84, 95af8cd, b0a188f, 422e32a
     - threshold stage
     - -
     - -
     - -
     - 0
     - 0
     - -
     - threshold stage again on r3's routed database: r3b twins of matching timing arcs only, r3c timing invalidated after each pass, r3d the route stage's SPEF read back, r3e as r3d on 4 threads; each made the same 236 swaps in 16 passes and crashed in the hold repair's first pass (r3f); changes reverted in d26baa2 and fa9abc1; a probe outside the flow made the same swaps without a crash, last endpoint +4.97 ps before the 16th pass, none under 5 ps after it
   * - r3f
     - 8a2ca97
     - threshold stage
     - +5.1
     - 0
     - +2.3
     - 0
     - 0
     - 37,462
     - threshold stage on r3's routed database outside make, 4 threads: the crash of r3 to r3e was in the first hold pass, which read a hold end's points after a swap and a setup query had freed them; 8a2ca97 reads every end's cells first; 242 swaps (236 setup, 6 hold), rc 0; flow's timing, extracted
   * - r6
     - 8a2ca97
     - final, sign-off
     - +6.8
     - 0
     - +2.3
     - 0
     - 0
     - 37,462
     - make signoff --record on a copy of r3's build to the detailed route (input hashes equal, stages kept); threshold stage as r3f; cuero_lzd SIGNOFF FAIL, 25 passed: clocks (port skew 60.2 ps on 15 literal port registers, slew 62.3 ps at TT on 2 pins, one leaf) and rtl (an optimising second read of the RTL, 1,429 registers unmatched); own checks pass; figures of the sign-off
   * - r6b
     - 8a2ca97
     - sign-off, rtl only
     - -
     - -
     - -
     - -
     - -
     - -
     - signoff --only rtl on r6's final database beside the ECO's route: PASS, 7 of 7 items, 25 of 36,139 points on random cycles
   * - r7
     - 2abb358
     - clock pin stage
     - -27.4
     - -0.21
     - -5.9
     - 0
     - 0
     - 37,462
     - clock pin stage outside make on r6's routed database: 2 of 11,024 register clock pins over 60 ps at SS (70.5, 70.4 ps, one leaf) moved to leaves 4.5 and 5.9 um away, now 27.3 and 28.1 ps; router 0, 0 M1 markers; leaf's port registers' clock 4.9 ps earlier; figures before the threshold swaps
   * - r8
     - 2abb358
     - final, GDS
     - +5.1
     - 0
     - +2.3
     - 0
     - 0
     - 37,462
     - make gds in a clean clone on a copy of r6's build to the detailed route: clock pin stage as r7, threshold stage as r6 (242 swaps); flow's timing; rc 0 in 53 min; not signed off
   * - r9
     - fcce63a
     - route, clock pin stage
     - -48.0
     - -0.14
     - +2.7
     - 0
     - 0
     - 37,615
     - make gds from a clean clone with an empty build folder (earlier builds gone): repair on global routes -43.2 ps, router 0, 0 M1 markers, extracted -48.0 ps (cmd_tvalid load enable); clock pin stage found 37 of 11,025 pins over 60 ps at SS (leaf 50 of the register tree 215.1 ps, 183.8 um of wire for 20 loads within 37.4 um), planned 33 moves and stopped on a copy-engine pin that no leaf within 30 um could take; rc 2, no GDS, not signed off
   * - r13
     - 2aafd41
     - final, sign-off; ECO running
     - +7.5
     - 0
     - +3.2
     - 0
     - 0
     - 37,639
     - make signoff SIGNOFF_ARGS=--record from a clean clone with an empty build folder, beside r12: every closed stage as r10 and r11 (placed -148.0 ps, repaired on global routes -41.1 ps, 0 overflow, router 0 violations, extracted -32.6 ps, the same pin buffer and 284 + 6 threshold swaps); final netlist and DEF byte for byte r11's and r12's, 2 h 38 min after the start; SIGNOFF PASS cuero_lzd (28 passed, 6 not applicable, figures equal to r11's) and own checks pass, 4 h 12 min after the start; kit update ECO in its detailed route at landing, no verdict for the whole command
   * - r12b
     - 21562c5
     - own check
     - -
     - -
     - -
     - -
     - -
     - -
     - the hand-off SPEF read-back (handoff_read_netlist.tcl of 21562c5) on a copy of r12's SS SPEF without the parasitics of one net with two loads (a history capture register's QN): FAIL, that driver named, rc 1, no record written
   * - r12
     - 2aafd41
     - ECO, sign-off, hand-off
     - +10.0
     - 0
     - +3.6
     - 0
     - 0
     - 38,031
     - make signoff_eco SIGNOFF_ARGS=--record on a copy of r11's build folder (same clone path): closed flow rebuilt from the clock pin stage (scripts changed in comments only), final netlist and DEF byte for byte r11's; kit update ECO: 5,036 banned instances replaced (6,168 added, 3,084 removed, 1,952 resized), -28.7 ps closed at the raised capacitance, -177.1 ps swapped on global routes, -8.9 ps repaired, router 0 violations, 7 M1 markers to 0, extracted -25.0 ps, hold +3.6 ps FF, 65 SLVT swaps; SIGNOFF PASS cuero_lzd_eco (29 passed, 5 not applicable), runs/signoff.csv ECO rows written (80.18 mW, estimate); own checks pass (rc 0); make handoff stopped on the metal revision TIEHIx1 outputs (no load, no wire), every view read back at 21562c5
   * - r11b
     - db6a17f
     - own check
     - -
     - -
     - -
     - -
     - -
     - -
     - make check_targets with the reset-cone bound of 69bd8d1 on a copy of r11's final database whose fabric reset gate on fab_in_data[6] takes queue_tag[10]'s output in place of the reset: FAIL, 279 registers, 1 miss (rc 2)
   * - r11
     - 534a982
     - final, sign-off
     - +7.5
     - 0
     - +3.2
     - 0
     - 0
     - 37,639
     - make signoff SIGNOFF_ARGS=--record on a copy of r10's build folder (same clone path), redoing the clock pin stage (1c25d73: the pins' buffer on their leaf, 20.9 and 21.0 ps, clock +12.9 and +14.4 ps at FF) and the threshold stage (534a982: 6 hold swaps under 3 ps at SS and FF; hold +14.4 ps SS, +3.2 ps FF); SIGNOFF PASS cuero_lzd (28 passed, 6 not applicable), runs/signoff.csv cuero_lzd rows written (79.14 mW, estimate); own checks: check_targets failed 33 fabric bits on the reset cone's bound, passed at 69bd8d1 on the same database, the others passed; ECO half stopped for time
   * - r10
     - 09693c5
     - final, sign-off
     - +5.6
     - 0
     - -1.9
     - 0
     - 0
     - 37,639
     - make from a clean clone with an empty build folder (ffb9792 to the route, then make signoff at 09693c5): placement, tree and global routes as r9c; extracted -32.6 ps, hold -0.1 ps FF; clock pin stage 2 of 11,025 pins over 60 ps (r9: 37), both on a head_clk leaf with no other leaf in reach, given a buffer hung above the leaf: 21.7 ps, but clock 17 ps earlier at FF; cuero_lzd SIGNOFF FAIL on slack only: hold at FF -1.94 ps on the two pins' scan shift paths, hold at SS -1.86 ps from scan_in[7] (flow +0.05 ps, other mean-arrival reference register); rtl 7 of 7; ECO half stopped
   * - r9c
     - e191096
     - repair on global routes
     - -41.1
     - -1.35
     - +15.0
     - 0
     - -
     - -
     - make cts grt on r9's placement with leaves split for loads behind a macro: 38 leaves split (33 for a macro), 51 buffers; leaf 50's five far loads on their own buffer, its guide no longer round the command buffer macro; after the tree -44.6 ps, hold +8.6 ps FF, port registers 0 beyond 58.8 ps; global routes before repair -446.3 ps, hold -18.1 ps FF (r9: -605.7, -46.2); figures of the repair on global routes (r9: -43.2 ps); not routed in detail
   * - r9b
     - fcce63a
     - probe, route
     - -
     - -
     - -
     - -
     - 0
     - -
     - outside make on r9's routed database, 8 threads: the wires of the four leaves with pins over 60 ps destroyed and routed again (incremental global route, detailed route to 0 violations), whole design extracted: leaf 50 184.5 um of wire (r9: 183.8), worst pin 219.4 ps (no SDC read); the route does not mend the leaf
   * - b6
     - 0eebe9f
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - function checks with the stream input of fcce63a and the test of a keep error in a later block: bench 17 of 17, 9.78 bytes per cycle, latency 14 cycles; mutants 27 of 30 and 20 of 20; coverage 99.1% and 99.0%; the same bench with the stream input of 09cbc9b fails the errors item (cases err_keep_later_ofs and err_keep_later_cmd: the bad stream took 1 beat behind its illegal beat, no out_tlast in 2,000 cycles, STATUS 0x001)
   * - b7
     - 0f5db45
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - function checks with case lastheld in the backpressure run (job end while two output beats wait under out_tready low, then 16 jobs with out_tready raised 0 to 15 cycles after the last block's command beat), 4 jobs: bench 17 of 17, 9.78 bytes per cycle, latency 14 cycles; mutants 27 of 30 and 20 of 20; coverage 99.4% of lines (1,233 of 1,240) and 99.4% of branches (486 of 489), the packer's lines 188 and 253 reached; a copy of the packer with the last flag at count + 1 (issue 34's fault) fails the backpressure item (the beat with byte 26 without out_tlast), bench 16 of 17, and passes the bench of ffb9792, 17 of 17
   * - rel9
     - 5374e1e
     - final, sign-off
     - +14.5
     - 0
     - +4.6
     - 0
     - 0
     - 37,207
     - one make signoff SIGNOFF_ARGS=--record from a clean clone with an empty build folder (code of 6f59227); final netlist and DEF byte for byte rel7b's and rel8's; SIGNOFF PASS cuero_lzd (28 passed), runs/signoff.csv unchanged by its --record; own checks pass; its ECO half still running at landing
   * - rel8
     - 6f59227
     - final, ECO final, sign-off with the release bars
     - +14.5
     - 0
     - +4.6
     - 0
     - 0
     - 37,207
     - release run from a clean clone with an empty build folder: every stage to GDS in 1 h 41 min at 8 threads, final netlist and DEF byte for byte rel7b's; SIGNOFF PASS cuero_lzd with --release (29 passed, the record's 18 figures compared); own checks pass; the ECO's round in the same folder, its databases byte for byte k6's; SIGNOFF PASS cuero_lzd_eco with --release (30 passed) on them; release 1.0
   * - k6
     - 6f59227
     - ECO final, sign-off
     - +5.8
     - 0
     - +8.8
     - 0
     - 0
     - 37,593
     - kit update ECO on rel7b's closed database with the repair keeping the closed flow's buffers and repairing slew with its margin after the timing repair; 0 slew violators after extraction (k5: 30); 6 router iterations to 0 in 32 min; SIGNOFF PASS cuero_lzd_eco (29 passed); own checks pass; runs/signoff.csv rows for cuero_lzd_eco written; hand-off views built and read back
   * - p8
     - 6e58808
     - repair on global routes
     - -23.6
     - -0.35
     - +14.8
     - 0
     - -
     - 37,155
     - f5's netlist placed at a density of 0.60 against 0.55; placed -100.7 ps against -154.4 ps; 596 port registers beyond 58.8 ps after the tree; not routed
   * - k2
     - 59ee35c
     - ECO swap
     - -
     - -
     - -
     - -
     - -
     - -
     - kit update cell swap on f4's database; 5,401 banned instances to 0, netlists proved equal; not legalized or routed
   * - e2
     - 6e3c8c2
     - route ECO
     - -15.1
     - -0.02
     - +8.5
     - 0
     - -
     - -
     - e1's repair with the guides of kept nets cut; the router's first pass still found 4.65 million markers and crashed
   * - e3
     - 8f29914
     - threshold swaps
     - +0.2
     - 0
     - -1.9
     - -
     - -
     - 37,343
     - 628 SLVT swaps on f4's extracted parasitics, no cell moved; hold is scan_in[5] at SS, read with the reference fix of 36223fe
   * - k3
     - e06a8f1
     - ECO global route
     - -238.5
     - -23.5
     - -0.8
     - 0
     - -
     - -
     - kit update ECO on f4's database to global route, 4 threads; 5,401 banned to 0; repaired on incremental routes to -15.5 ps / +15.0 ps hold, lost on the fresh global route (81 slew violators), 11,983 um2 of logic cells; detailed route not run
   * - k4
     - 168d4e3
     - ECO guides
     - -12.7
     - -0.02
     - +15.0
     - 0
     - -
     - 37,776
     - k3's swap repaired on every failing endpoint (727) and kept as the detailed route's guides, no fresh global route; 3 endpoints fail at SS, no slew violator, guides on all 110,303 signal nets; overflow is the repair's last incremental route's; detailed route not run
   * - b4
     - f0e6867
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - surviving mutants 3, 13 and 21 traced against the design over 48 runs each; 21 equivalent, 3 and 13 differ only in values the interface leaves undefined; mutants 27 of 30 and 20 of 20

2 RTL Freeze
============

The RTL is frozen at commit c424fcb, the RTL of the first full pass. Its bench
passes all 12 runs, coverage reaches 99.4% of lines and 99.4% of branches
with no exclusion, and mutants reach 27 of 30 and 20 of 20 (run b2 and the
same run repeated on that commit). From then on each RTL change names in its
commit message the report, review or failing test that calls for it. The
changes after the freeze are listed below.

=========  ==========================================================  =========================
Commit     Change                                                      Reason
=========  ==========================================================  =========================
425a921    literal window selected from the prefetch in parallel       worst path of run p5,
           with the take, no shifter after the 64:1 select             -135.9 ps at SS
97ca54f    change of 425a921 taken out for run f2                      f2 lays out c424fcb
417f368    change of 425a921 brought back for run f3                   worst placed path of
                                                                       runs p5 and f2
9235e1f    merge loop narrowed and the output packer fed from a        run f4's 62 failing
           registered copy of the merge (prepared at 6c25717,          endpoints at sign-off,
           placed in run p6), far-match latency 14 cycles              all in the merge loop
8a73da7    metal revision field: four tie-cell pairs in the ring       release 1.1 (spares and
           node, read at address 0x00C, revision 0                     metal-only ECOs)
298c17e    literal buffer: 32-byte staging word between the macro      a literal run off a
           and the prefetch slots, so the window is refilled at any    16-byte boundary took
           read position                                               294 cycles against 221
352f930    the decoder's keep error of the block, masked by the        a keep error on the
           block counts, ends a command's wait for literals            command or offset stream
                                                                       hung a block sent one
                                                                       stream after another
9802e62    ``ring_out_valid`` straight from the node's register,       the asynchronous gate
           ``ring_out_data`` without reset, the false path to          could drop the valid
           ``ring_out_valid`` removed                                  between ring edges
=========  ==========================================================  =========================
