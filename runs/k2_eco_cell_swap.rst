=====================================
Run k2: Cell Swap of the Kit Update
=====================================

1 Purpose
=========

The first step of the kit update ECO, run at commit 59ee35c on a copy of run
f4's final database with two threads. ``eco/swap_banned.tcl`` replaces every
instance of a cell that the late kit update bans by allowed cells of the same
function, and leaves the new cells at the old cell's place for the
legalization, routing and repair that follow it in the ECO round. Those later
steps were not run here.

2 Replacements
==============

The smallest XOR and XNOR take the next drive on the same pins. Each AOI and
OAI gate of five or more inputs becomes an AND, OR, AO or OA gate that feeds
an inverting gate of four inputs or fewer, which drives the old output net.
The table below gives each replacement of ``eco/banned_mappings.tcl`` that
run f4's database needed, with its instance count there.

=================  ==================================  =========
Banned cell        Replacement                         Instances
=================  ==================================  =========
XNOR2xp5           XNOR2x1                             1,390
XOR2xp5            XOR2x1                              396
A2O1A1O1Ixp25      AOI21xp33 of AO21x1, C and D        1,181
OAI311xp33         NAND3xp33 of OR3x1, B1 and C1       680
AOI311xp33         NOR3xp33 of AND3x1, B and C         561
OAI221xp5          NAND2xp5 of OA22x2 and C            551
AOI221xp5          NOR2xp67 of AO22x1 and C            437
OAI222xp33         OAI21xp33 of C1, C2 and OA22x2      64
OAI32xp33          OAI31xp33 of A1 to A3 and OR2x2     63
AOI32xp33          AOI31xp33 of A1 to A3 and AND2x2    41
OAI321xp33         OAI31xp33 of A1 to A3 and OA21x2    14
AOI221x1           NOR2x1 of AO22x1 and C              9
AOI321xp33         AOI31xp33 of A1 to A3 and AO21x1    9
AOI222xp33         AOI21xp33 of C1, C2 and AO22x1      3
AOI33xp33          AOI31xp33 of A1 to A3 and AND3x1    1
OAI33xp33          OAI31xp33 of A1 to A3 and OR3x1     1
=================  ==================================  =========

The table also maps the eight banned compound gates that the design does not
use. XOR2x1 and XNOR2x1 are 0.648 um wide against 0.486 um for the xp5 cells
(and 0.594 um for the x2 cells), so each resized instance also waits for the
legalization. The kit has no allowed latch, so the swap stops on any latch
that is not a clock gate. Run f4's database holds none.

3 Proof of Each Replacement
===========================

``eco/prove_mappings.tcl`` (``make eco_mappings``, and at the start of every
swap) reads each banned cell's function from the kit's Liberty in Yosys. It
reads the replacement's cells from the updated kit alone, so a banned or
missing cell fails there. A SAT miter over all inputs then compares the two in
each flavour::

    prove_mappings: banned kit cells without a replacement: DHLx1 DHLx2 DHLx3 DLLx1 DLLx2 DLLx3
    prove_mappings: PROVED OAI311xp33_ASAP7_75t_R = OR3x1 + NAND3xp33
    prove_mappings: PASS, 72 replacements proved in 3 flavours

A copy of the table with OAI311xp33's OR3x1 turned into AND3x1 failed with a
counterexample, and ``make eco_swap`` on that copy stopped before it read the
database::

    prove_mappings: FAIL OAI311xp33_ASAP7_75t_R = {AND3x1 {A A1  B A2  C A3  Y n1}} ...
      \in_A1 0  \in_A2 1  \in_A3 1  \in_B1 1  \in_C1 1  \trigger 1
    Error: swap_banned.tcl, 18 child process exited abnormally

Two more bad copies failed as well. A replacement that left out pin A3 gave
``No matching port in gate module was found for \A3``, and XNOR2xp5 in place
of XNOR2x1 gave ``XNOR2xp5 is replaced by banned cell XNOR2xp5``.

4 Swap on Run f4's Database
===========================

``make eco_swap`` took two minutes. The table below gives the banned
instances before and after it, by group.

====================================  ======  =====
Group                                 Before  After
====================================  ======  =====
XOR2xp5 and XNOR2xp5                  1,786   0
AOI and OAI of five or more inputs    3,615   0
Latches                               0       0
Total                                 5,401   0
====================================  ======  =====

::

    swap_banned: cells added 7230, removed 3615, resized 1786, nets touched 21834
    banned_cells: PASS (0 against at most 0)

The last line is ``make banned_cells_none`` on the written database. Every new
cell keeps the flavour of the cell it replaces. The 7,230 added cells are
6,216 RVT, 32 LVT and 982 SLVT, twice the decomposed cells of each flavour.
Standard-cell area grows by 306 um2 (2.7%) to 11,857 um2, and the instances
by 3,615. ``build/eco/1_swap_nets.txt`` lists the 21,834 nets whose pins
changed, the 3,615 new ones among them.

5 Netlist Equivalence
=====================

``eco/netlist_equiv.tcl`` (``make eco_equiv``) compares the netlists of the
database before and after the swap, both written by OpenROAD without the
fill and tap cells. Gates take their Liberty functions in Yosys. Flip-flops,
clock gates and macros are black boxes, which are cut into inputs and outputs
of the same names on both sides. ABC then proves the single-output miter in
combinational equivalence, in 4.5 minutes in all::

    build/eco/1_swap_miter : i/o =  13666/      1  and =  225278  lev =   83
    Networks are equivalent.  Time =     3.47 sec
    netlist_equiv: PASS, build/eco/1_swap.v equals build/eco/0_start.v

A copy of the swapped netlist with one new NOR2xp67 turned into NAND2xp67
failed::

    Networks are NOT EQUIVALENT.  Time =     0.10 sec
    netlist_equiv: FAIL, build/eco/fault/1_swap_fault.v differs from build/eco/0_start.v

A first attempt with Yosys's own ``equiv_simple`` took about 2 s for each of
the hundred thousand matched nets and was stopped.

6 Sign-off Configuration
========================

``signoff/cuero_lzd_eco.toml`` includes the locked ECO limits and the bump
sources of the closed layout. It names the updated extraction rules for SS,
TT and FF and keeps the kit's Liberty views, because equiv and gatesim read
the synthesized netlist, which still holds the banned cells. Its ``[frozen]``
table starts from the closed database and keeps ports, pins, pin order and
outline. Macro places are not kept there, since the placement item also
fails on each removed cell. ``signoff validate`` reads it as valid.

7 Open
======

- Legalization with the unchanged cells locked, the incremental route and the
  repair at the raised capacitance were not run, so slack, slew and IR after
  the ECO are not known.
- The new cells overlap their neighbours until they are legalized.
- The floorplan check does not yet compare macro places with the closed
  database.
