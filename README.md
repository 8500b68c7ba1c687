# Cuero-LZD

Cuero-LZD is the split-stream LZ decoder slice of a console SoC's storage-to-memory decompressor. It takes one
decompression job at a time, receives each block's literal, command and offset streams already entropy-decoded on
three AXI4-Stream inputs, copies matches from a 64 KB history held in sixteen SRAM banks, and streams the plain data
to the DMA write engine on a 128-bit AXI4-Stream. It is one flat block on ASAP7 at 850 MHz with 19 SRAM macros and
16 copy lanes, configured over the chip's register ring, and it carries the I/O fabric's 280-bit pipeline stage.

![Floorplan of the placed slice](doc/layout.png)

The picture shows the placed slice of run r1 (commit b56f6a4, the RTL with its mends; run r3's placement draws the same picture) with its 78 spare groups (white
squares) and the metal revision ties (black) beside the ring node. The sixteen history banks stand
in two wings (even banks west, odd banks east) with their read registers in the wings' pin channels, and the literal,
command and offset buffer macros stand at the north edge. The standard cells are coloured by unit, and the 280
registers of the fabric stage (magenta) sit 45 um east of the centre at mid-height. Synthesis keeps hierarchical names on flops
only, so each other cell takes the unit of the flops that it drives. Ticks outside the outline mark the pins by
interface. Release 1.0 (run rel7) has the same floorplan without the spares. `doc/layout_routed.png` shows the signal routing of run r6's GDS (the closed design of this code, not signed off), one panel for each layer from M2 to M7,
with the power rails and straps left out. Both pictures are generated files, which `make layout_picture` and
`make routed_picture` write to the build folder.

**Release 1.0, tagged `v1.0`: both configurations are signed off.** The release is the code of commit 6f59227, whose
runs rel8 and k6 give the figures below; the tagged commit adds only their records. `cuero_lzd`, the closed design,
ended SIGNOFF PASS in run rel7b (commit 6899108) and in the release run rel8 (commit 6f59227, with the release bars,
`--release`). `cuero_lzd_eco`, the kit update ECO on the closed database, ended SIGNOFF PASS in run k6 (commit 6f59227)
and in run rel8 with the release bars. The project's own checks pass on both final databases. Nothing is in
`signoff/pending`.

The RTL was frozen at commit c424fcb; two changes after the freeze are in, the literal window (commit 417f368) and the
narrowed merge loop (commit 9235e1f, far-match latency 14 cycles, the specification's limit). Run rel8 took a clean
clone of commit 6f59227 with an empty build folder through every stage to GDS (`make signoff_closed`, 1 h 41 min of
flow with eight threads) and the project's checks. Its final netlist and DEF are byte for byte those of run rel7b,
whose sign-off wrote the closed design's figures in `runs/signoff.csv`: the flow repeats exactly at eight threads. The
sign-off command refuses `--record` and `--release` together, so in the same folder `make signoff_closed
SIGNOFF_ARGS=--release` then ran the sign-off alone (make rebuilt nothing), and `make eco` and `make signoff_eco
SIGNOFF_ARGS=--release` ran the ECO round and its sign-off. The ECO's databases there are byte for byte those of run k6,
whose sign-off wrote the ECO's figures in `runs/signoff.csv`.

Run k6 fixed the one miss of run k5, the ECO's first whole round: 30 pins over the 320 ps slew limit at SS (353 ps), all
loads of one net. The ECO's setup repair had removed a buffer of the closed flow, which put its 29 loads about 80 um
away on its driver's net, and the global routes' estimate put that net at 305.8 ps, under the limit, while extraction
put it at 353 ps. Commit 6f59227 keeps every buffer of the closed flow and repairs slew with the electrical repair's
margin again after the timing repair; the route stage then read no slew violator, and the sign-off's worst slew is
274.5 ps. The hand-off views are built from run k6's ECO database and each read back.

Run rel9 ran `make signoff SIGNOFF_ARGS=--record` from a clean clone of commit 5374e1e (the code of 6f59227) with
an empty build folder. Its closed flow gave a final netlist and DEF byte for byte those of runs rel7b and rel8, and its
sign-off of `cuero_lzd` ended SIGNOFF PASS with 28 checks passed. The record of release 1.0's check in issue 16 gives
the whole command: a clean clone of commit d5fd484 with an empty build folder ran one `make signoff` on 15 cores in
4 h 45 min (peak 21.4 GB), with `cuero_lzd` SIGNOFF PASS (28 passed), `cuero_lzd_eco` SIGNOFF PASS (29 passed) and the
project's checks passing.

## State of the design (not signed off)

Since release 1.0 the block has gained spare cells, a metal revision field and a metal-only ECO flow (Cuero-LZD
Specification, sections 8.5, 8.6 and 13), and four RTL mends. The closed design of this code, `cuero_lzd`, ended
SIGNOFF PASS in run r11 (`make signoff SIGNOFF_ARGS=--record` on run r10's routed database, commit 534a982; 28 checks
passed, 6 not applicable), and the project's own checks passed on its final database (`check_targets` at commit
69bd8d1, whose reset-cone bound run r11's first pass of the check had cut short). Later commits change only comments
and documents. `cuero_lzd_eco`, the kit update ECO on
that layout, has not run: its half of `make signoff` was stopped for time, so `make signoff` as a whole is not yet seen
to pass. Release 1.0's figures below stay those of `v1.0`.

The RTL mends, each with its bench test, are listed below. The tests fail on the RTL before the mends (bench 14 of 17
items at commit db6ccf8, which holds the first three tests and not their mends; bench 16 of 17 with the stream input
of commit 09cbc9b under the fourth test) and pass after them.

| Change | Commit | Test in the bench |
|---|---|---|
| A command that waits for stream input of its block ends the job with the keep error (code 7) while a keep error stands on any stream of the block, so a block sent one stream after another no longer hangs when the bad beat is on the command or offset stream | 352f930 | `errors`: cases `err_keep_wait_ofs` and `err_keep_wait_cmd` end ERROR, code 7, position 0, within 2,000 cycles (before: no `out_tlast`, STATUS BUSY) |
| The literal buffer reads the next word into a 32-byte staging word ahead of the prefetch slots, so a literal run at any byte offset of the literal stream runs at `LANES` bytes per cycle | 298c17e | `latency`: runs starting at literal bytes 1, 9 and 43 and a delta run at offset 13 within the cycle count of Specification 6.7 (before: 294 cycles against at most 221 for the first) |
| A stream whose bad beat lies in a later block than the decoder's (it still holds a completed block that the decoder has not ended) takes and drops its beats until the decoder ends that block, so a job whose later block has the keep error no longer hangs when the streams are sent one after another; the decoder reports it at the bad block, or the beat is the next job's (Interface Specification 4.2 and 7) | fcce63a | `errors`: cases `err_keep_later_ofs` and `err_keep_later_cmd`, whole streams sent one after another in two orders, end ERROR, code 7, position 16, 37 or 38 core cycles after START (before: the bad stream stops, no `out_tlast`, STATUS BUSY) |
| `ring_out_valid` comes straight from the ring node's register and changes only at `ring_clk` edges; a frame held at a ring reset's assertion leaves whole; the false path from the ring reset to `ring_out_valid` is removed | 9802e62 | `reset_ring_fabric`: a held frame at an assertion 5.6 ns and 7.9 ns into the cycle, and a monitor of `ring_out` changes between edges in every run |

The function checks of commit decf38c under sign-off (run b5): bench 17 of 17 items, 9.78 bytes per cycle on the
workload (release 1.0: 9.58), far-match latency 14 cycles, mutants 27 of 30 (90%) and 20 of 20 in control with the
three survivors of run b4, coverage 99.1% of lines and 99.0% of branches. With the fourth mend and its test (run b6,
stream input of fcce63a, bench of 0eebe9f) the same figures came out: bench 17 of 17, 9.78 bytes per cycle, 14 cycles,
mutants 27 of 30 and 20 of 20, coverage 99.1% and 99.0%.

The bench's `backpressure` run also runs case `lastheld`, whose last block has no commands and is sent while both
output beats wait under `out_tready` low, so `out_tlast` must come on the waiting beat with the final byte (Interface
Specification 4.3). It then runs the same job 16 times with `out_tready` raised 0 to 15 cycles after that block's
command beat. This test has no RTL mend: it covers the output packer's last flag on a beat behind the head, which no
other run reaches; a copy of the packer that puts the flag at `count + 1` instead of `count - 1` fails it (bench 16 of
17, the beat with the final byte without `out_tlast`). With it (run b7, commit 0f5db45)
the function checks under sign-off gave bench 17 of 17 items, 9.78 bytes per cycle, 14 cycles, mutants 27 of 30 and
20 of 20, coverage 99.4% of lines and 99.4% of branches. Its limits: the job raised after 10 cycles is the only one
that reaches two waiting beats with one leaving in the same cycle, and the bench cannot see at the ports whether a
pipeline change moves that case out of the 0 to 15 cycle window; three waiting beats at the job end are reached by no
run; the coverage bar (90%) still passes with three branches not reached (chunk planner lines 91 and 284, command
decoder line 362); every run uses seed 1.

The layout work since release 1.0 stands as follows.

| Item | State | Run, commit |
|---|---|---|
| Spare groups and check | 78 groups, 1,092 spares on a free-site grid; `make check_spares` failed on run n3's database only on the reach (two repeaters 44.8 um from a group), which the grid of 857f65c covers; on the final databases of runs r1 and r6 it passes, farthest cell 35.9 um from a group | n3, 903b84d; r1, b56f6a4; r6, 8a2ca97 |
| Outline | held at release 1.0's 335.178 x 209.250 um | n1, 1565959 |
| Port registers on the clock tree | a late port register's leaf buffer takes its input one level up the tree; worst +45.3 ps at SS and +35.9 ps at FF after the tree (estimate), from +73.8 ps | n5, 8fa2ccc |
| M1 markers after routing | the routing stage runs the router's checker, mirrors the cell at each M1 marker in its site and routes its nets again: 5 markers to 0 in run n5, 4 markers and 3 mirrored cells in run r1 | n5, r1; d0fc8d4 |
| Clock pin slew after the kit update | run k7's 81.2 ps at TT traced on run n5: a leaf with a dummy load escaped the wide-leaf split and kept two registers 85 um from its driver, 65 ps at SS closed, 85 ps on the ECO's global routes; such leaves are now split (16 leaves, 34 buffers on run n5's placement, where 8 and 18 were) | n5; 926af0e |
| Closed design with the RTL mends | `cuero_lzd` SIGNOFF FAIL, 26 passed: setup +7.2 ps at SS, hold +3.4 ps at FF, routing, port skew, DRC, LVS, IR and power (78.74 mW, estimate) pass; failed clocks (clock pin slew 65.7 ps at TT on 10 copy-engine pins, a wide leaf with a dummy load, before 926af0e) and record (release 1.0's figures); own checks pass (check_spares reach 35.9 um); kit update ECO not run | r1, b56f6a4 |
| Closed design with every fix above | run r3's routed database (-27.4 ps at SS, -5.9 ps hold at FF extracted) taken on by run r6: the threshold stage, whose crash in runs r3 to r3e was its hold repair reading paths that a swap had freed (mended in 8a2ca97, run r3f), made 236 setup and 6 hold swaps; final database +5.1 ps at SS, +2.3 ps hold at FF in the flow's timing, 102,828 logic cells, 8.58% SLVT; `cuero_lzd` SIGNOFF FAIL, 25 passed: setup +6.8 ps at SS, hold +2.3 ps at FF, DRC, LVS, routing, equiv, gatesim, IR 1.66% and power 78.77 mW (estimates) pass; failed clocks (port skew 60.2 ps against 58.8 on 15 literal port registers, clock pin slew 62.3 ps at TT on 2 pins, all of one leaf) and rtl (passed alone in run r6b on the same files); own checks pass | r6, 8a2ca97; r6b |
| Clock pins over the slew limit after routing | a stage after the detailed route moves each register clock pin over 60 ps of slew at SS to the nearest other leaf of its tree within 30 um and routes the changed nets again; on run r6's routed database it moved the 2 pins of run r6's failure (70.5 ps to 27.3 ps at SS). A pin that no other leaf takes gets a BUFx4 of its own at the nearest free sites, on its leaf's net, as the tree stage splits a wide leaf: in run r11 the copy engine's `queue_tag[1]` and `queue_tag[9]` (63.2 and 60.6 ps) went to 20.9 and 21.0 ps, their clock +28.6 and +30.0 ps later at SS and +12.9 and +14.4 ps at FF, router 0 violations, 0 M1 markers, with the stage's timing equal to the route stage's. Hung one level higher (run r10) the pins' clock came 17 ps earlier at FF and their scan shift paths missed hold by 1.9 ps | r7, 2abb358; r10, 09693c5; r11, 1c25d73 |
| Kit update ECO on run r6's closed database | 6,158 cells added, 3,079 removed, 1,994 resized by the swap; routed with 0 markers; extracted -24.5 ps at SS, hold -4.7 ps at FF; the threshold stage's setup and hold swaps (93 and 2) gave +5.7 ps at SS, +0.5 ps hold at FF in the flow's timing; `cuero_lzd_eco`'s sign-off passed 19 checks (size, structure, bench, design, coverage, equiv, frozen, crossings, grid, gatesim, mutants, rtl, LVS, electrical, parasitics, slack, corners, placement and DRC, with `rtl` 7 of 7 in the whole run), and was stopped with this work before its verdict | r6, 8a2ca97 |
| Layout of the RTL with the four mends | from an empty build folder (run r10): placed -148.0 ps at SS; leaves with loads behind a macro split (38 leaves, 51 buffers); repair on global routes -41.1 ps at SS, hold +15.0 ps at FF; router 0 violations, 0 M1 markers after the checker's pass; extracted -32.6 ps at SS, hold -0.1 ps at FF; 2 of 11,025 register clock pins over 60 ps at SS (run r9: 37). Run r10's closed sign-off failed only slack: hold at FF on the two pins' scan shift paths (-1.94 ps) and hold at SS on `scan_in[7]` to a scan input (-1.86 ps), a port path that the flow read at +0.05 ps because its timer took another register as the mean-arrival reference for the input delay. The threshold stage now swaps on the worst hold path at SS and FF of every endpoint under 3 ps; run r11 on r10's routed database: 6 hold swaps, final +7.5 ps at SS, hold +14.4 ps at SS and +3.2 ps at FF in the flow's timing | r10, 09693c5; r11, 534a982 |
| Two fixes of the `lit_tvalid` path, not on `main` | beat registers without a load enable (bench 17 of 17, mutants pass; its new placement read -83.3 ps after the tree against run r3's -54.3, stopped); hold buffers barred from the repair on global routes except its hold repair (-44.4 ps at SS against -57.2, TNS -1.63 ns against -1.07, not routed) | r4, 22027ab; r5, a60dbc5 |
| Metal-only flow | `make metal_eco` and `make signoff_metal` with the change folders `tests/cases/metal_revision` and `tests/cases/metal_spare_gates` stay in the tree, outside `make signoff` and CI. They need the production database of a signed-off layout and its committed digest, and ran at commit 113c35b on run k7's database against a scratch digest (run mt2) | mt2, 113c35b |

Open: the kit update ECO and the sign-off of `cuero_lzd_eco` on the RTL with all four mends, and one `make signoff`
from a clean checkout that passes both halves; `cuero_lzd` passed in run r11 (SIGNOFF PASS, 28 checks), on a build folder
that held run r10's stages up to the detailed route and redid the clock pin and threshold stages and the rest. With its
new bound the target check fails on a copy of run r11's final database whose fabric reset gate for `fab_in_data[6]`
takes a copy-engine register's output in place of the reset (1 miss of 280, run r11b). The clock pin stage runs only after the detailed route, about two hours of flow
at eight threads from synthesis, and CI stops after placement, so no output of CI can show a fault of that stage or of
the threshold stage; `make signoff` shows it, and the stage's fallback was seen to stop on a bad input (no free site
within reach, run r10). Records: `runs/r9_keep_later_layout.rst`, `runs/r10_r11_clock_pin_buffer.rst`. Run r6's whole
sign-off failed `rtl` on the same files that passed it alone (run r6b); run r10's whole sign-off passed it (7 of 7).
The longest path of runs r1 to r3, the load enable from
`lit_tvalid` to the literal stream input's beat registers (in run r9 its twin from `cmd_tvalid`), has two fixes laid out part of the way (runs r4 and r5),
neither on `main`. Two weaknesses found by review are listed and not mended. The COMMAND_PENDING bit of a STATUS
response reads the command crossing's acknowledge synchronizer, which the ring reset clears asynchronously, so a
STATUS response that leaves at the first edge of a ring reset can carry either value of that bit. The status
crossing's capture enable is gated by the core reset synchronizer's output, so a core reset that asserts just before
a capture edge could leave the holding register partly captured. The test of the fourth mend sees the stream take
its beats while the decoder still holds its completed block; it presents no beat after the decoder has ended that
block, so the stream's `tready` staying low from then on rests on the other keep-error cases, and the sign-off's
mutant draw of run b6 put no mutant on the changed line.

## Targets and results

Each figure names the run and the commit that made it; the table below gives release 1.0's. Runs are recorded in
`runs/`. `runs/signoff.csv` holds the figures that the sign-off command's `--record` wrote: for `cuero_lzd` those of run
r11 (commit 534a982, the RTL with the four mends: setup +7.5 ps, hold +3.2 ps, 79.14 mW as an estimate, 9.78 bytes per
cycle), for `cuero_lzd_eco` still those of run k6 (release 1.0), since the kit update ECO has not run on run r11's
layout. Figures that rest on the SRAM models, which have a typical view only, are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Sign-off of `cuero_lzd` | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable; with the release bars SIGNOFF PASS, 29 passed (the record's figures compared) | rel7b, 6899108; rel8, 6f59227 |
| Sign-off of `cuero_lzd_eco` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable; with the release bars SIGNOFF PASS, 30 passed (the record's figures compared) | k6, 6f59227; rel8, 6f59227 |
| Sustained rate on the workload | at least 8 bytes per cycle | 9.58 bytes per cycle | rel7b, 6899108 |
| Far-match latency | at most 14 cycles | 14 cycles | rel7b, 6899108 |
| Bench under sign-off | BENCH PASS on every run | 17 of 17 items | rel7b, 6899108 |
| Mutants | 85% of all, 70% in control | 27 of 30 (90%), 20 of 20; the three survivors traced (run b4) | rel7b, 6899108 |
| Coverage | 90% of lines and branches | 99.1% of lines, 99.0% of branches | rel7b, 6899108 |
| Core clock, setup | 850 MHz, 35 ps uncertainty | +14.5 ps at SS, +175.9 ps at TT, +233.8 ps at FF (func); shift +71.5 ps at SS | rel7b, 6899108 |
| Hold | 8 ps uncertainty | +14.9 ps at SS, +15.9 ps at TT, +4.6 ps at FF | rel7b, 6899108 |
| Fabric clock, port budgets | 500 ps each way at 1.0 GHz | met at sign-off; worst input +77.5 ps and output +81.2 ps at SS in the flow's timing (`make fabric_report`) | rel7, 53b14b8 |
| Clock pin slew | at most 60 ps at TT | 55.1 ps, 0 of 10,681 pins over | rel7b, 6899108 |
| Port register skew | within 58.8 ps of the mean (core_clk) | 48.7 ps at SS, 45.1 ps at TT, 43.6 ps at FF | rel7b, 6899108 |
| Starting utilization | 52% | 52.00% | rel7, 53b14b8 |
| Outline | at most 70,500 um2, about 1.6:1 | 335.178 x 209.250 um, 70,136 um2, 1.602 | rel7b, 6899108 |
| SLVT share | at most 32% of instances | 9.68% of logic cells | rel7b, 6899108 |
| Instances | about 88,000 (corrected from 50,000) | 88,592 after synthesis (sign-off counts 88,573); 101,400 logic cells routed | rel7, 53b14b8 |
| Global routing | no overflow | 0 overflow | rel7, 53b14b8 |
| Detailed routing | no violation | 0 violations after 9 iterations; 0 at sign-off | rel7b, 6899108 |
| Static IR drop | 2.5% per rail | VDD 1.62%, VSS 1.67% (estimate: SRAM power is the specification's figure) | rel7b, 6899108 |
| Power | reported | 78.6 mW at SS on the workload, 52.5 mW of it the SRAMs' (estimate) | rel7b, 6899108 |
| DRC, LVS, equivalence, crossings, routing rules | clean | pass; antennas N/A (the kit has no antenna rules) | rel7b, 6899108 |
| Port budgets, exceptions, constraints | as the specification's limits | design 14 of 14, sdc 24 of 24, constrained 19 of 19, exceptions 3 of 3 | rel7b, 6899108 |
| Kit update ECO | no banned instance, every limit met, no macro or pin moved | 5,104 banned instances to 0 (7,314 cells added, 3,119 removed, 2,155 resized); at the raised capacitance setup +5.8 ps at SS, +150.9 ps at TT, +213.1 ps at FF, hold +17.4 / +15.3 / +8.8 ps, worst slew 274.5 ps, clock pin slew 53.9 ps, port skew 42.9 ps; no port, pin, outline or macro moved; DRC and LVS clean; IR 1.61% and power 79.6 mW (estimates) | k6, 6f59227 |
| CI | about 20 minutes | 13 minutes | ci11, 6e00f3f |

The checks that the project writes itself run under `make signoff` after the sign-off command:
`flow/scripts/check_floorplan.tcl` and `flow/scripts/check_targets.tcl` (utilization, outline, pin sides, macro
places against the macro stage, macro orientation, keep-outs, chains, routing layers, SLVT share, fabric stage), `checks/scan_shift.py` (a shift through
all ten chains of the netlist), `checks/reset_sim.py` (a four-state Icarus run of the synthesized netlist in which no
control output is unknown after reset) and `flow/scripts/banned_cells.tcl`. Each was seen to fail on a faulty input
(run k1). On run rel7b's final database check_floorplan, check_targets, the scan shift (10 chains, 10,667 flops) and
the reset run pass, and `banned_cells` counts the 5,104 instances that the kit update ECO replaces. On run k6's ECO
database check_floorplan (against the closed macro stage), check_targets, the scan shift and `banned_cells` with a
limit of 0 pass.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking top-level testbench and the behavioural SRAM models |
| `model/` | Python reference model, encoder, workload corpus and the case generator |
| `tests/cases/` | bench inputs generated by `model/make_cases.py`, and the small top that the hand-off read-back links |
| `constraints/` | the flow's SDC and the sign-off modes `func` and `shift` |
| `flow/` | synthesis settings and the project's own Tcl stages after synthesis |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list (empty: nothing is held open there; see the README's status) |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and run records |

## Tools

The project needs these tools installed: `signoff` (the project's sign-off command), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform in `$FLOW_HOME`, Yosys with the slang front end, Verilator 5,
Icarus Verilog, KLayout with its Python module, and Python 3.11. Only `SIGNOFF PASS` from `signoff` counts as signed
off.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model self-test, lock, design, bench, mutants and coverage under sign-off, and beside it synthesis, floorplan and placement with the floorplan and target checks and the early sign-off (13 minutes in run ci11, see below) |
| `make bench` | the bench under sign-off |
| `make synth` | synthesis to `build/cuero_lzd/1_synth.v` |
| `make place` | floorplan, power grid and placement to `build/cuero_lzd/3_place.odb` |
| `make cts grt` | clock tree and global route from the placed database |
| `make gds` | repair on global routes, detailed routing, fill, final views and GDS |
| `make clock_sinks` | after detailed routing, each register clock pin over 60 ps of slew at SS on the route stage's extracted wires moves to the nearest other leaf of its tree within 30 um, or, where no such leaf takes it, to a BUFx4 of its own on its leaf's net at the nearest free sites within 10 um, and the changed nets are routed again; each moved pin's slew and clock arrival before and after are logged (run r7: 2 pins of one leaf, 70.5 ps to 27.3 ps; run r11: 2 pins to a new buffer, 63.2 ps to 20.9 ps); the threshold swaps read its database |
| `make vt_repair` | repair on extracted parasitics after detailed routing by threshold swaps alone, with no cell moved and no wire changed: to SLVT on the worst setup path at SS of every endpoint under 5 ps, then to a slower threshold on the worst hold path at SS and FF of every endpoint under 3 ps; in the default chain (`ROUTE_ECO=1`), runs e3 and r11 |
| `make signoff` | the closed design and the kit update ECO: every stage from a clean checkout to GDS with the sign-off command in full on `cuero_lzd` and the project's own checks (`make signoff_closed`), and beside it the kit update ECO on that final database with the sign-off command on `cuero_lzd_eco` and the own checks on the ECO's database (`make signoff_eco`); `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make bump_sources` | rewrites the IR sources in `signoff/cuero_lzd_bumps.toml` from the layout's M9 straps; `make signoff` stops if the committed file differs |
| `make handoff` | from the kit update ECO's final database: GDS, abstract, Liberty models at SS, TT and FF, the netlist, SPEF per corner and each mode's SDC under `build/cuero_lzd/handoff`, with the closed database's netlist beside them, each read back by KLayout, OpenROAD or OpenSTA, with the record in `handoff.rpt` (ran on run k6's ECO database with run rel7b's closed netlist, every view read back) |
| `make fabric_report` | setup and hold slack of each fabric port at SS and FF on the final database, in `reports/6_final_fabric.rpt` |
| `make clock_report` | the insertion delay of each clock at SS, TT and FF (minimum, mean and maximum over its registers, and over the SRAM macros for `core_clk`), one corner a session on the final database's parasitics, in `reports/6_final_clock_<corner>.rpt`, for the integration notes |
| `make kit_update` | the late kit update's platform under `build/kit_update` |
| `make eco` | the kit update ECO from the final database: cell swap with proved mappings, repair at the raised capacitance, detailed route from the repair's guides, threshold swaps, fill and final views under `build/eco` (whole round in runs k5 and k6, on run rel7's closed database, and in run rel8) |
| `make lint` | Verilator lint of the RTL |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` holds every result and is never committed; `make` rebuilds it from the committed files.

## Continuous integration

`.ci/run` installs what it lacks and runs `make ci`, which runs the function checks and the layout side by side.
The function checks (6 jobs) run beside synthesis, which uses one core. The layout chain then runs with 8 threads,
and the early sign-off judges the global placement (4 jobs) while detailed placement runs. The floorplan and target
checks need legal rows, so they read the detailed placement. CI places without the two timing-driven rounds of
global placement (`GPL_TIMING_DRIVEN=0`), which repair and rebuffer the whole netlist on about one core: they decide
slack, which CI does not judge, and took 35 of its 57.5 minutes in run ci6. Everything CI checks of the layout
(constraints, supplies, macros, taps, pins, chains, utilization) is the same in that placement, and `make signoff`
places with both rounds. The table below gives the minutes of each part in three clean checkouts with an empty
HOME, on 15 cores shared with other runs.

| Part | Cores | ci5, 6e3c8c2 | ci6, 416044e | ci7, 2166f1c |
|---|---|---|---|---|
| Function checks (lock, design, bench, coverage, mutants) | 6 jobs | 5.8 | 7.5 | about 7 |
| Synthesis | 1 | 13.1 | 9.4 | 6.8 |
| Floorplan and macros | 8 threads | 0.3 | 0.3 | 0.2 |
| Power grid (most of it `check_power_grid`) | 8 threads | 3.2 | 2.9 | 3.1 |
| Global placement | 8 threads | 28.6 | 35.4 | 4.5, without the timing-driven rounds |
| Detailed placement with repair | 8 threads | 5.4 | 8.9 | 9.8 |
| Early sign-off | 4 jobs | 3.9 after placement | 6.0 beside placement | 5.7 beside placement |
| Floorplan and target checks | 8 threads | 0.6 | 0.6 | 0.5 |
| Whole run | | about 58 | 57.5 | 25.0 |

Synthesis ran Yosys twice before ci6, since ORFS's make made both outputs of one rule under the jobserver; it now
runs once. Detailed placement and its repair are now the longest part, and synthesis the next. Run ci7 ended with
rc 0; the function checks gave design 14 of 14, bench 17 of 17, coverage 3 of 3 and mutants 2 of 2, and the layout
gave check_floorplan and check_targets PASS and the early sign-off 4 of 4 groups passed. Run ci8, of commit cc43332
in the same way, ended with rc 0 after 21.8 minutes. Runs ci9 (commit 53b14b8) and ci10 (commit 1c68b93) ended with
rc 0 after 16 and 15 minutes, beside a layout run on the same machine, with the same verdicts and the bench at 9.58 bytes
per cycle and a far-match latency of 14 cycles. Run ci11 (commit 6e00f3f), beside a sign-off run, ended with rc 0 after
13 minutes. Run ci12 (commit 8a2ca97) ended with rc 0 after 22.5 minutes and run ci13 (commit 2abb358) after
24.5 minutes, each beside layout runs. Run ci14 (commit 3cfd6a9, the fourth mend and its test) ended with rc 0 after
11.2 minutes beside run r9's repair on global routes, with bench 17 of 17, coverage 3 of 3 and mutants 2 of 2 items,
and run ci16 (commit a92f78d, with the tree stage of e191096, which CI does not reach) after 11.4 minutes. Run ci17
(commit 09693c5, with the bench test `lastheld`) ended with rc 0 after 10.6 minutes, run ci18 (commit 37c777d) after
17.5 minutes beside run r11's sign-off, and run ci20 (commit fdf152a, with the target check of 69bd8d1) after
14.4 minutes.
