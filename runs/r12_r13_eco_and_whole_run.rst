===========================================================================
Runs r12 and r13: Kit Update ECO of the Mended RTL and a Whole Run
===========================================================================

1 Purpose
=========

Run r11 signed off ``cuero_lzd`` of the RTL with the four mends, on a build
folder carried on from run r10's detailed route. Run r12 runs the kit update
ECO on that closed database and the sign-off of ``cuero_lzd_eco``, and builds
the hand-off views from the ECO's final database. Run r13 is one ``make
signoff`` from a clean checkout and an empty build folder, which is to pass
both halves.

2 Set-up
========

Run r12: a clone of 2aafd41 at the path of runs r10 and r11 (the synthesis
stamp holds the RTL's absolute paths), with ``build`` linked to a copy of run
r11's build folder, ran ``make signoff_eco THREADS=8 SIGNOFF_JOBS=4
SIGNOFF_ARGS=--record`` from 19:36. The clock pin stage and the threshold
stage had changed since 534a982 in comments only, and the stages read each
script's content, so make rebuilt the closed flow from the clock pin stage
on. ``make handoff THREADS=3`` then ran in the same folder beside the
sign-off.

Run r13: a clean clone of 2aafd41 in its own folder, with ``build`` linked to
an empty folder, ran ``make signoff THREADS=8 SIGNOFF_JOBS=4
SIGNOFF_ARGS=--record`` from 21:05, beside run r12's detailed route and
sign-off.

3 Closed Stages of Run r12
==========================

The rebuilt clock pin stage found the same 2 of 11,025 register clock pins
over 60 ps at SS (``queue_tag[1]`` 63.2 ps, ``queue_tag[9]`` 60.6 ps), gave
them the same buffer (20.9 and 21.0 ps after), and the threshold stage made
the same 284 setup and 6 hold swaps. The final netlist and DEF are byte for
byte those of run r11 (the same md5 sums), so run r11's sign-off (SIGNOFF
PASS, 28 checks passed) is that of the closed database of this code. The
flow's final timing: +7.5 ps setup and +14.4 ps hold at SS, +3.2 ps hold at
FF.

4 ECO Stages of Run r12
=======================

All figures are the flow's, at the raised capacitance of the kit update.

=====================================  ===========  ===========  ===========
Stage                                  Setup SS     TNS SS       Hold FF
=====================================  ===========  ===========  ===========
Closed database, raised capacitance    -28.7 ps     -0.14 ns     +4.2 ps
Swap, legalized, global routes         -177.1 ps    -51.58 ns    -16.7 ps
Repair on global routes                -8.9 ps      -0.03 ns     +15.0 ps
Detailed route, extracted              -25.0 ps     -0.10 ns     +3.6 ps
Threshold stage, final                 +10.0 ps     0            +3.6 ps
=====================================  ===========  ===========  ===========

- The closed database held 5,036 banned instances. The swap, with every
  replacement proved against Liberty, added 6,168 cells, removed 3,084 and
  resized 1,952; after the swap the global routes read 11 slew violators
  at SS (worst -115.3 ps).
- The repair on global routes ended with 0 slew and 0 capacitance
  violators at SS and FF, 189 hold cells added; against the closed database
  7,299 cells added, 3,084 removed, 2,175 resized, 502 threshold swaps.
  Legalization moved 707 cells (largest 26.0 um); 0 overflowed routing
  cells.
- The detailed route from the repair's guides ended with 0 violations after
  5 iterations (36,632 markers at the first); the checker then found 7 M1
  markers, 5 cells were mirrored and 16 nets routed again, and the next
  check found 0. Peak memory 22.8 GB.
- The threshold stage made 65 setup swaps to SLVT and no hold swap.
- The final database: 108,775 logic cells, SLVT 9.00% of logic cells,
  12,239 um2 of logic, utilization 56.1%, 0 banned instances; the check
  against the closed database found the die, core, 19 macros and 1,196 pin
  shapes unchanged.

5 Sign-off
==========

``signoff run signoff/cuero_lzd_eco.toml`` with ``--record`` ran from
22:07 to 23:24 beside run r13 and ended SIGNOFF PASS cuero_lzd_eco: 29
passed; not applicable: antenna, rebuilt, levels, faults, record. It wrote
the ECO's 18 figures into ``runs/signoff.csv``.

======================================  ==================================
Item                                    Sign-off figure
======================================  ==================================
Setup, func, SS / TT / FF               +11.4 / +197.0 / +248.0 ps
Setup, shift, SS                        +105.5 ps
Hold, func, SS / TT / FF                +21.4 / +16.7 / +3.6 ps
Worst slew, SS                          293.3 ps (limit 320)
Clock pin slew, TT                      38.3 ps, 0 of 11,025 pins over 60
Port register skew, core_clk, SS        49.0 ps (limit 58.8)
Frozen ports, pins, pin order, outline  0 changes each
IR drop, VDD / VSS                      1.78% / 1.71% (estimate)
Power, workload, SS                     80.18 mW (estimate)
DRC, LVS, equivalence                   pass (LVS: 0 of 110,535 nets open)
Bench, mutants, coverage, rtl           17 of 17; 27 of 30, 20 of 20;
                                        99.4% / 99.4%; 7 of 7
======================================  ==================================

The worst hold path at FF runs from the history's ``east_line[61]`` to the
scan input of the copy engine's ``recent_valid[7]`` (+3.6 ps); the flow's
threshold stage had read +3.6 ps as well, above its 3 ps margin, so it
made no hold swap.

The project's own checks on the ECO's database then passed, and ``make
signoff_eco`` ended with rc 0 at 23:26:

::

   check_floorplan: PASS
   check_targets: PASS            (SLVT 9.00% of 108,775 logic cells; 280 fabric bits, 0 misses)
   scan_shift: PASS, 10 chains, 11011 flops, 1378 shifts, 76 s
   banned_cells: PASS (0 against at most 0)
   reserve report: 0 register inputs under 65 ps
   check_spares: PASS

6 Hand-off Views
================

``make handoff`` on run r12's ECO database first stopped in the SPEF
read-back at SS: the timer listed the outputs of the metal revision field's
four TIEHIx1 cells as unannotated drivers. Each drives a net with no load
and no wire, which the extraction leaves out. Commit 21562c5 counts such
drivers apart, as the tree's dummy loads, and names them in the record; on
a copy of the SS SPEF without one loaded net's parasitics the read-back
failed, naming that net's driver (rc 1). With that change every view read
back (rc 0):

::

   model     cuero_lzd_SS.lib    1137 pins as in the abstract, out_tvalid 828.0 ps after core_clk, lit_tvalid required 1080.9 ps after it, read OK
   model     cuero_lzd_TT.lib    1137 pins as in the abstract, out_tvalid 624.3 ps after core_clk, lit_tvalid required 1141.7 ps after it, read OK
   model     cuero_lzd_FF.lib    1137 pins as in the abstract, out_tvalid 507.3 ps after core_clk, lit_tvalid required 1166.2 ps after it, read OK
   spef      cuero_lzd_SS.spef   every driven net with a load annotated at SS, none partly; 1320 cell outputs without a net, 4 driving no load (the metal revision TIEHIx1 cells), read OK
   sdc       cuero_lzd_func.sdc  clocks core_clk,fab_clk,ring_clk, worst setup 11.4 ps and hold 21.4 ps at SS, read OK
   sdc       cuero_lzd_shift.sdc clocks core_clk,fab_clk,ring_clk, worst setup 105.5 ps and hold 31.5 ps at SS, read OK

The GDS (335.178 x 209.250 um, as the abstract), the abstract (1,135
signal and 2 supply pins), both netlists and the TT and FF SPEF read back
as well.

In the same folder ``make clock_report CLOCK_SOURCE=build/eco/6_final``
measured the insertion delays on the ECO's database (``core_clk`` over
10,380 flops: mean 485.2 ps at SS, 353.4 ps at TT, 279.9 ps at FF) and
``make fabric_report`` the fabric stage on the closed final database (worst
setup at SS: input +83.1 ps, output +71.0 ps); the integration notes give
both.

7 Run r13
=========

Run r13 went through every stage of the closed flow with the same figures
as runs r10 and r11:

=================================  ===========  ===========  ===========
Stage                              Setup SS     TNS SS       Hold FF
=================================  ===========  ===========  ===========
Detailed placement                 -148.0 ps    -29.24 ns    -6.1 ps
Clock tree, after repair           -44.6 ps     -2.98 ns     +8.6 ps
Global routes, before repair       -446.3 ps    -72.41 ns    -18.1 ps
Repair on global routes            -41.1 ps     -1.35 ns     +15.0 ps
Detailed route, extracted          -32.6 ps     -0.42 ns     -0.1 ps
Threshold stage, final             +7.5 ps      0            +3.2 ps
=================================  ===========  ===========  ===========

Global routing had 0 overflow and the router ended with 0 violations; the
clock pin stage found the same 2 of 11,025 pins over 60 ps and gave them the
same buffer, and the threshold stage made the same 284 setup and 6 hold
swaps. The closed final database stood 2 h 38 min after the start (23:43),
with a final netlist and DEF byte for byte those of runs r11 and r12; the
SPEF differs only in its date line, and the GDS in 1,304 bytes, which were
not traced. make then ran the closed sign-off and the kit update ECO beside
each other. The closed sign-off ended SIGNOFF PASS cuero_lzd, 28 passed,
6 not applicable, with every figure of its report equal to run r11's (only
the RTL simulation's run time differs), and the project's own checks passed
(check_floorplan, check_targets, the scan shift over 10 chains and 11,011
flops, the reset run, banned_cells, the reserve report with 0 inputs under
65 ps, check_spares), 4 h 12 min after the start. The kit update ECO had
reached its detailed route, with the same figures as run r12 so far (-177.1
ps after the swap on global routes), when this record was written; the run
is to be taken on from its build folder, and the whole command's verdict is
not known.
