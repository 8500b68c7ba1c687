# Cuero-LZD

Cuero-LZD is the split-stream LZ decoder slice of a console SoC's storage-to-memory decompressor. It takes one
decompression job at a time, receives each block's literal, command and offset streams already entropy-decoded on
three AXI4-Stream inputs, copies matches from a 64 KB history held in sixteen SRAM banks, and streams the plain data
to the DMA write engine on a 128-bit AXI4-Stream. It is one flat block on ASAP7 at 850 MHz with 19 SRAM macros and
16 copy lanes, configured over the chip's register ring, and it carries the I/O fabric's 280-bit pipeline stage.

![Floorplan of the placed slice](doc/layout.png)

The picture shows the placed slice of run r1 (commit b56f6a4, the RTL with its mends; the later runs place the same floorplan) with its spare groups (white
squares) and the metal revision ties (black) beside the ring node. The sixteen history banks stand
in two wings (even banks west, odd banks east) with their read registers in the wings' pin channels, and the literal,
command and offset buffer macros stand at the north edge. The standard cells are coloured by unit, and the 280
registers of the fabric stage (magenta) sit 45 um east of the centre at mid-height. Synthesis keeps hierarchical names on flops
only, so each other cell takes the unit of the flops that it drives. Ticks outside the outline mark the pins by
interface. `doc/layout_routed.png` shows the signal routing of the closed GDS of runs r11 and r12 (the closed design
of this code, signed off), one panel for each layer from M2 to M7,
with the power rails and straps left out. Both pictures are generated files, which `make layout_picture` and
`make routed_picture` write to the build folder.

## State of the design

**Both configurations of this code are signed off; one `make signoff` from a clean checkout has not yet been seen to
end.** `runs/signoff.csv` holds the figures that the sign-off command's `--record` wrote in runs r11 and r12.

| Configuration | Verdict | Run, commit |
|---|---|---|
| `cuero_lzd`, the closed design | SIGNOFF PASS, 28 checks passed, 6 not applicable; the project's own checks pass (`check_targets` at 69bd8d1) | r11, 534a982 |
| `cuero_lzd_eco`, the kit update ECO on that closed database | SIGNOFF PASS, 29 checks passed, 5 not applicable; the project's own checks on the ECO's database pass (`make signoff_eco` rc 0) | r12, 2aafd41 |
| Hand-off views from the ECO's final database | GDS, abstract, models at SS, TT and FF, both netlists, SPEF and both modes' SDC, each read back (`make handoff` rc 0) | r12, 21562c5 |

Run r11 ran on a build folder that held run r10's stages, from a clean checkout, up to the detailed route. Run r12
ran at 2aafd41 on a copy of run r11's build folder; the clock pin and threshold stages' scripts had changed only in
comments, so make rebuilt the closed flow from the clock pin stage on, and the rebuilt final netlist and DEF are byte
for byte those of run r11: run r11's sign-off is that of this code's closed database. Run r12 then ran the kit update
ECO on it and signed off `cuero_lzd_eco`. Run r13, one `make signoff SIGNOFF_ARGS=--record` from a clean clone of
2aafd41 with an empty build folder, reached the closed final database 2 h 38 min after its start with a final netlist and
DEF byte for byte those of runs r11 and r12 (the SPEF differs only in its date line). Its closed half ended SIGNOFF
PASS cuero_lzd (28 passed, 6 not applicable, every figure equal to run r11's) with the project's own checks passing,
4 h 12 min after the start; its kit update ECO was in its detailed route when this state was written, so the whole
command has no verdict yet.

Release 1.0 is the code of commit 6f59227, whose records were added at commit 1d03193: run rel8 signed off both
configurations there with the release bars, and run k6 wrote its ECO's figures (records `runs/rel8_release_run.rst`
and `runs/k6_eco_slew_fix.rst`). Since then the block has gained spare cells, a metal revision field and a metal-only
ECO flow (Cuero-LZD Specification, sections 8.5, 8.6 and 13), and four RTL mends.

The RTL mends, each with its bench test, are listed below. The tests fail on the RTL before the mends (bench 14 of 17
items at commit db6ccf8, which holds the first three tests and not their mends; bench 16 of 17 with the stream input
of commit 09cbc9b under the fourth test) and pass after them.

| Change | Commit | Test in the bench |
|---|---|---|
| A command that waits for stream input of its block ends the job with the keep error (code 7) while a keep error stands on any stream of the block, so a block sent one stream after another no longer hangs when the bad beat is on the command or offset stream | 352f930 | `errors`: cases `err_keep_wait_ofs` and `err_keep_wait_cmd` end ERROR, code 7, position 0, within 2,000 cycles (before: no `out_tlast`, STATUS BUSY) |
| The literal buffer reads the next word into a 32-byte staging word ahead of the prefetch slots, so a literal run at any byte offset of the literal stream runs at `LANES` bytes per cycle | 298c17e | `latency`: runs starting at literal bytes 1, 9 and 43 and a delta run at offset 13 within the cycle count of Specification 6.7 (before: 294 cycles against at most 221 for the first) |
| A stream whose bad beat lies in a later block than the decoder's (it still holds a completed block that the decoder has not ended) takes and drops its beats until the decoder ends that block, so a job whose later block has the keep error no longer hangs when the streams are sent one after another; the decoder reports it at the bad block, or the beat is the next job's (Interface Specification 4.2 and 7) | fcce63a | `errors`: cases `err_keep_later_ofs` and `err_keep_later_cmd`, whole streams sent one after another in two orders, end ERROR, code 7, position 16, 37 or 38 core cycles after START (before: the bad stream stops, no `out_tlast`, STATUS BUSY) |
| `ring_out_valid` comes straight from the ring node's register and changes only at `ring_clk` edges; a frame held at a ring reset's assertion leaves whole; the false path from the ring reset to `ring_out_valid` is removed | 9802e62 | `reset_ring_fabric`: a held frame at an assertion 5.6 ns and 7.9 ns into the cycle, and a monitor of `ring_out` changes between edges in every run |

The function checks under sign-off in runs r11 and r12 gave bench 17 of 17 items, 9.78 bytes per cycle on the
workload, far-match latency 14 cycles, mutants 27 of 30 (90%) and 20 of 20 in control, and coverage 99.4% of lines
and 99.4% of branches. The bench's `backpressure` run also runs case `lastheld`, whose last block has no commands and
is sent while both output beats wait under `out_tready` low, so `out_tlast` must come on the waiting beat with the
final byte (Interface Specification 4.3). It then runs the same job 16 times with `out_tready` raised 0 to 15 cycles
after that block's command beat. It covers the output packer's last flag on a beat behind the head, which no other run
reaches; a copy of the packer that puts the flag at `count + 1` instead of `count - 1` fails it (bench 16 of 17, the
beat with the final byte without `out_tlast`; run b7, commit 0f5db45). Its limits: the job raised after 10 cycles is
the only one that reaches two waiting beats with one leaving in the same cycle, and the bench cannot see at the ports
whether a pipeline change moves that case out of the 0 to 15 cycle window; three waiting beats at the job end are
reached by no run; the coverage bar (90%) still passes with three branches not reached (chunk planner lines 91 and
284, command decoder line 362); every run uses seed 1.

The layout flow's own stages and checks since release 1.0 stand as follows.

| Item | State | Run, commit |
|---|---|---|
| Spare groups and check | groups of 14 spares on a grid of free sites after global placement: 79 groups, 1,106 spares in runs r10 to r13 (78 and 1,092 in CI's placement, which has no timing-driven rounds); `make check_spares` failed on run n3's database only on the reach (two repeaters 44.8 um from a group), which the grid of 857f65c covers; it passes on the final databases of runs r11 and r12 | n3, 903b84d; r11, r12 |
| Outline | held at release 1.0's 335.178 x 209.250 um | n1, 1565959 |
| Port registers on the clock tree | a late port register's leaf buffer takes its input one level up the tree; worst +45.3 ps at SS and +35.9 ps at FF after the tree (estimate), from +73.8 ps | n5, 8fa2ccc |
| M1 markers after routing | the routing stage runs the router's checker, mirrors the cell at each M1 marker in its site and routes its nets again: 5 markers to 0 in run r10, 7 markers to 0 with 5 mirrored cells in run r12's ECO route | r10; r12; d0fc8d4 |
| Leaves with a dummy load or loads behind a macro | the tree stage splits them (run r10: 38 leaves, 51 buffers); clock pin slew at TT at sign-off 40.4 ps closed and 38.3 ps after the kit update, 0 of 11,025 pins over 60 ps | r10; r11; r12; 926af0e, e191096 |
| Clock pins over the slew limit after routing | a stage after the detailed route moves each register clock pin over 60 ps of slew at SS to the nearest other leaf of its tree within 30 um and routes the changed nets again; a pin that no other leaf takes gets a BUFx4 of its own at the nearest free sites within 10 um, on its leaf's net. In runs r11 and r12 the copy engine's `queue_tag[1]` and `queue_tag[9]` (63.2 and 60.6 ps) went to 20.9 and 21.0 ps, their clock +28.6 and +30.0 ps later at SS and +12.9 and +14.4 ps at FF | r7, 2abb358; r11, 1c25d73 |
| Threshold stage | after the detailed route, swaps to SLVT on the worst setup path at SS of every endpoint under 5 ps, then to a slower threshold on the worst hold path at SS and FF of every endpoint under 3 ps, with no cell moved and no wire changed: 284 setup and 6 hold swaps in the closed flow of run r11, 65 and 0 in run r12's ECO | r11, 534a982; r12 |
| Layout of the RTL with the four mends | from an empty build folder (run r10): placed -148.0 ps at SS; repair on global routes -41.1 ps at SS, hold +15.0 ps at FF; router 0 violations; extracted -32.6 ps at SS, hold -0.1 ps at FF; 2 of 11,025 register clock pins over 60 ps at SS. Final database after the clock pin and threshold stages (run r11): +7.5 ps at SS, hold +14.4 ps at SS and +3.2 ps at FF in the flow's timing, 104,560 logic cells, 8.58% SLVT | r10, 09693c5; r11, 534a982 |
| Kit update ECO on run r11's closed database | 5,036 banned instances replaced with proved mappings (6,168 cells added, 3,084 removed, 1,952 resized); at the raised capacitance the closed database read -28.7 ps at SS, the swapped one -177.1 ps on global routes; repair on global routes -8.9 ps at SS, hold +15.0 ps at FF; router 0 violations; extracted -25.0 ps at SS, hold +3.6 ps at FF; 65 threshold swaps; final +10.0 ps at SS, hold +3.6 ps at FF in the flow's timing, 108,775 logic cells, 9.00% SLVT, 0 banned instances, die, core, macros and 1,196 pin shapes as in the closed database | r12, 2aafd41 |
| Hand-off read-back | nets that drive no load (the metal revision field's four unused TIEHIx1 cells) are counted apart from unannotated drivers; a SPEF without one loaded net's parasitics fails the read-back | r12, 21562c5 |
| Two fixes of the `lit_tvalid` path, not on `main` | beat registers without a load enable (bench 17 of 17, mutants pass; its new placement read -83.3 ps after the tree against run r3's -54.3, stopped); hold buffers barred from the repair on global routes except its hold repair (-44.4 ps at SS against -57.2, TNS -1.63 ns against -1.07, not routed) | r4, 22027ab; r5, a60dbc5 |
| Metal-only flow | `make metal_eco` and `make signoff_metal` with the change folders `tests/cases/metal_revision` and `tests/cases/metal_spare_gates` stay in the tree, outside `make signoff` and CI. They need the production database of a signed-off layout and its committed digest, and ran at commit 113c35b on run k7's database against a scratch digest (run mt2); they have not run on run r12's database | mt2, 113c35b |

Open:

- One `make signoff` from a clean checkout and an empty build folder that passes both halves (run r13's closed half passed, with its own checks; its ECO half had not ended).
- The metal-only flow's production digest of a signed-off ECO database is not committed, so `make signoff_metal`
  has not run on this layout.
- The longest path of runs r1 to r3, the load enable from `lit_tvalid` to the literal stream input's beat registers
  (in run r9 its twin from `cmd_tvalid`), has two fixes laid out part of the way (runs r4 and r5), neither on `main`.
- Two weaknesses found by review are listed and not mended. The COMMAND_PENDING bit of a STATUS response reads the
  command crossing's acknowledge synchronizer, which the ring reset clears asynchronously, so a STATUS response that
  leaves at the first edge of a ring reset can carry either value of that bit. The status crossing's capture enable is
  gated by the core reset synchronizer's output, so a core reset that asserts just before a capture edge could leave
  the holding register partly captured.
- The test of the fourth mend sees the stream take its beats while the decoder still holds its completed block; it
  presents no beat after the decoder has ended that block, so the stream's `tready` staying low from then on rests on
  the other keep-error cases, and the sign-off's mutant draw of run b6 put no mutant on the changed line.
- The clock pin stage and the threshold stage run only after the detailed route, about two hours of flow at eight
  threads, and CI stops after placement, so no output of CI can show a fault of those stages; `make signoff` shows
  it. The clock pin stage's fallback was seen to stop on a bad input (no free site within reach, run r10), and the
  target check with its reset-cone bound fails a copy of run r11's final database whose fabric reset gate for
  `fab_in_data[6]` takes a copy-engine register's output (1 miss of 280, run r11b).

## Targets and results

Each figure names the run and the commit that made it. The closed design's figures are those of run r11's sign-off
(commit 534a982; run r12 rebuilt the same final netlist and DEF at 2aafd41), the kit update ECO's those of run r12's.
Runs are recorded in `runs/`, and `runs/signoff.csv` holds the figures that both sign-offs' `--record` wrote. Figures
that rest on the SRAM models, which have a typical view only, are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Sign-off of `cuero_lzd` | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | r11, 534a982 |
| Sign-off of `cuero_lzd_eco` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable | r12, 2aafd41 |
| Sustained rate on the workload | at least 8 bytes per cycle | 9.78 bytes per cycle, closed and ECO | r11, 534a982; r12, 2aafd41 |
| Far-match latency | at most 14 cycles | 14 cycles | r11, 534a982; r12, 2aafd41 |
| Bench under sign-off | BENCH PASS on every run | 17 of 17 items | r11, 534a982; r12, 2aafd41 |
| Mutants | 85% of all, 70% in control | 27 of 30 (90%), 20 of 20; the three survivors traced (run b4) | r11, 534a982; r12, 2aafd41 |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.4% of branches | r11, 534a982; r12, 2aafd41 |
| Core clock, setup | 850 MHz, 35 ps uncertainty | closed: +7.5 ps at SS, +168.4 ps at TT, +216.8 ps at FF (func), shift +102.7 ps at SS; ECO: +11.4 ps at SS, +197.0 ps at TT, +248.0 ps at FF, shift +105.5 ps at SS | r11, 534a982; r12, 2aafd41 |
| Hold | 8 ps uncertainty | closed: +13.5 ps at SS, +12.0 ps at TT, +3.2 ps at FF; ECO: +21.4 ps at SS, +16.7 ps at TT, +3.6 ps at FF | r11, 534a982; r12, 2aafd41 |
| Fabric clock, port budgets | 500 ps each way at 1.0 GHz | met at sign-off; worst fabric output +71.0 ps at SS (closed) | r11, 534a982 |
| Clock pin slew | at most 60 ps at TT | closed 40.4 ps, ECO 38.3 ps; 0 of 11,025 pins over | r11, 534a982; r12, 2aafd41 |
| Port register skew | within 58.8 ps of the mean (core_clk) | closed 45.9 ps at SS, 36.8 ps at TT, 31.4 ps at FF; ECO 49.0, 36.9 and 30.6 ps | r11, 534a982; r12, 2aafd41 |
| Starting utilization | 52% | 52.13% at the floorplan (setting 52%) | r11, r12 (check_targets) |
| Outline | at most 70,500 um2, about 1.6:1 | 335.178 x 209.250 um, 70,136 um2, 1.602 | r11, 534a982 |
| SLVT share | at most 32% of instances | 8.58% of logic cells closed, 9.00% after the ECO | r11, 534a982; r12, 2aafd41 |
| Instances | about 88,000 (corrected from 50,000) | 88,240 after synthesis; 104,560 logic cells routed, 108,775 after the ECO | r11, 534a982; r12, 2aafd41 |
| Global routing | no overflow | 0 overflow, closed and ECO | r13, 2aafd41; r12, 2aafd41 |
| Detailed routing | no violation | 0 violations; 0 at sign-off | r10, 09693c5; r12, 2aafd41 |
| Static IR drop | 2.5% per rail | closed VDD 1.71%, VSS 1.68%; ECO VDD 1.78%, VSS 1.71% (estimates: SRAM power is the specification's figure) | r11, 534a982; r12, 2aafd41 |
| Power | reported | closed 79.14 mW at SS on the workload, 52.5 mW of it the SRAMs'; ECO 80.18 mW (estimates) | r11, 534a982; r12, 2aafd41 |
| DRC, LVS, equivalence, crossings, routing rules | clean | pass; antennas N/A (the kit has no antenna rules) | r11, 534a982; r12, 2aafd41 |
| Port budgets, exceptions, constraints | as the specification's limits | design 14 of 14, sdc 24 of 24, constrained 19 of 19, exceptions 3 of 3 | r11, 534a982; r12, 2aafd41 |
| Kit update ECO | no banned instance, every limit met, no macro or pin moved | 5,036 banned instances to 0 (7,299 cells added, 3,084 removed, 2,175 resized against the closed database); at the raised capacitance every slack, slew, capacitance and clock limit met (worst slew 293.3 ps against 320); no port, pin, outline or macro moved (`frozen` 4 of 4, and the flow's check of 19 macros and 1,196 pin shapes); DRC and LVS clean | r12, 2aafd41 |
| CI | about 20 minutes | 11.2 minutes, rc 0, from a clean clone with an empty HOME | ci21, 21562c5 |

The checks that the project writes itself run under `make signoff` after the sign-off command:
`flow/scripts/check_floorplan.tcl` and `flow/scripts/check_targets.tcl` (utilization, outline, pin sides, macro
places against the macro stage, macro orientation, keep-outs, chains, routing layers, SLVT share, fabric stage), `checks/scan_shift.py` (a shift through
all ten chains of the netlist), `checks/reset_sim.py` (a four-state Icarus run of the synthesized netlist in which no
control output is unknown after reset), `flow/scripts/banned_cells.tcl` and `make check_spares`, and the reserve
report lists the control units' register inputs under the metal-fix reserve. The first five were each seen to fail on
a faulty input (run k1), `check_spares` on run n3's database and the target check's reset-cone bound on a faulty copy
of run r11's database (run r11b). On run r11's final database they pass (`check_targets` at 69bd8d1), and `banned_cells` counts the instances that
the kit update ECO replaces. On run r12's ECO database check_floorplan (against the closed macro stage),
check_targets, the scan shift (10 chains, 11,011 flops), `banned_cells` with a limit of 0 and `check_spares` pass,
and the reserve report finds 0 register inputs under 65 ps.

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
| `make clock_sinks` | after detailed routing, each register clock pin over 60 ps of slew at SS on the route stage's extracted wires moves to the nearest other leaf of its tree within 30 um, or, where no such leaf takes it, to a BUFx4 of its own on its leaf's net at the nearest free sites within 10 um, and the changed nets are routed again; each moved pin's slew and clock arrival before and after are logged (run r7: 2 pins of one leaf, 70.5 ps to 27.3 ps; runs r11 and r12: 2 pins to a new buffer, 63.2 ps to 20.9 ps); the threshold swaps read its database |
| `make vt_repair` | repair on extracted parasitics after detailed routing by threshold swaps alone, with no cell moved and no wire changed: to SLVT on the worst setup path at SS of every endpoint under 5 ps, then to a slower threshold on the worst hold path at SS and FF of every endpoint under 3 ps; in the default chain (`ROUTE_ECO=1`), runs r11 and r12 |
| `make signoff` | the closed design and the kit update ECO: every stage from a clean checkout to GDS with the sign-off command in full on `cuero_lzd` and the project's own checks (`make signoff_closed`), and beside it the kit update ECO on that final database with the sign-off command on `cuero_lzd_eco` and the own checks on the ECO's database (`make signoff_eco`); `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make bump_sources` | rewrites the IR sources in `signoff/cuero_lzd_bumps.toml` from the layout's M9 straps; `make signoff` stops if the committed file differs |
| `make handoff` | from the kit update ECO's final database: GDS, abstract, Liberty models at SS, TT and FF, the netlist, SPEF per corner and each mode's SDC under `build/cuero_lzd/handoff`, with the closed database's netlist beside them, each read back by KLayout, OpenROAD or OpenSTA, with the record in `handoff.rpt` (run r12: on its ECO database with the closed netlist of runs r11 and r12, every view read back) |
| `make fabric_report` | setup and hold slack of each fabric port at SS and FF on the final database, in `reports/6_final_fabric.rpt` |
| `make clock_report` | the insertion delay of each clock at SS, TT and FF (minimum, mean and maximum over its registers, and over the SRAM macros for `core_clk`), one corner a session on the final database's parasitics, in `reports/6_final_clock_<corner>.rpt`, for the integration notes |
| `make kit_update` | the late kit update's platform under `build/kit_update` |
| `make eco` | the kit update ECO from the final database: cell swap with proved mappings, repair at the raised capacitance, detailed route from the repair's guides, threshold swaps, fill and final views under `build/eco` (run r12, on run r11's closed database) |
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
17.5 minutes beside run r11's sign-off, run ci20 (commit fdf152a, with the target check of 69bd8d1) after
14.4 minutes, and run ci21 (commit 21562c5, the hand-off read-back's change; later commits change only documents and
run records) after 11.2 minutes beside run r13, with design 14 of 14, bench 17 of 17, coverage 3 of 3 and mutants 2
of 2 items, and the layout's early sign-off, floorplan, target and spare checks passing.
