==================================================
Run n1: Closed Flow on the Held Outline
==================================================

1 Purpose
=========

Run m1 placed the spares on a die sized from the synthesized area, which the
revision ties had moved away from release 1.0's. This run takes the flow
from synthesis to GDS at 8 threads with release 1.0's outline held, the
spare groups covering the signal ports too, and the clock's hold uncertainty
on the reserve pins (commits ba38f79 and 1565959).

2 Failures and Fixes
====================

The first start held 334.854 x 209.520 um, which is run m1's die and not
release 1.0's. Run m1's record had given the two figures the wrong way
round. Release 1.0's die is 335.178 x 209.250 um, as the bump sources and
run rel7 give it. The run was stopped in global placement, the setting was
corrected and the record of run m1 with it.

The second start stopped at the end of global placement::

    Error: global_place.tcl, 56 spare_cells: no free site near 180.072 208.598

The port at that point stands on the north edge between two buffer macros,
and the site search looked only 40 rows and 20 um either side. A port is now
covered at the nearest span where a group can stand, the search widens to
160 rows and 60 um where macros leave no room, and the cover step stops on a
point that no group can reach instead of looping. Global placement also
writes its database before the spares, so that the spare step can be
repeated alone. An untimed trial of the fix (CI's placement) gave 76 groups
and a farthest cell or port of 39.9 um, and the spare check passed on it.

3 Results
=========

The floorplan held the outline at 52.01% starting utilization::

    Floorplan: outline held at 335.178 x 209.250 um; utilization 52% would give 67820 um2 of core
    Floorplan: cells 9834 um2, macros 25432 um2, core 330.858 x 204.930 um, die 335.178 x 209.250 um

Global placement made 76 groups, 2 more than run m1, since the ports now
count::

    spare_cells: u_datapath.u_command_decoder  489 registers, 14 groups, farthest register 18.7 um
    spare_cells: u_datapath.u_chunk_planner    203 registers,  5 groups, farthest register 13.5 um
    spare_cells: u_datapath.u_job_control       82 registers,  1 groups, farthest register 19.8 um
    spare_cells: u_datapath.u_output_packer    922 registers, 13 groups, farthest register 18.8 um
    spare_cells: u_ring_node                    85 registers,  2 groups, farthest register 13.0 um
    spare_cells: standard-cell area           91041 cells and 1135 ports, 41 groups, farthest cell or port 39.7 um
    spare_cells: 76 groups, 1064 spare cells and 76 tie cells, 1.17% of 91041 logic cells

The spare check passed all 26 items on the global placement, with every
standard cell within 39.7 um of a group.

Detailed routing left 35,048, 8,216, 6,370, 231 and 4 markers after its
iterations 0 to 4, and then 1 marker through iteration 60::

    violation type: Metal Spacing
        srcs: net:_080846_ net:_080861_
        bbox = (253.6750, 180.0260) - (253.6920, 180.0270) on Layer M1

The flow's own final report, with the flow constraints that carry the
reserve, reads::

    Timing final    SS: setup WNS 6.9 ps, TNS 0.0 ps, hold WNS 6.2 ps
    Timing final    FF: setup WNS 234.3 ps, TNS 0.0 ps, hold WNS -1.5 ps

and it lists five pins over the 320 ps slew limit at SS, all on one net::

    _153666_/B                            320.00  352.41  -32.41 (VIOLATED)
    _153112_/B                            320.00  351.45  -31.45 (VIOLATED)
    _153384_/B                            320.00  349.47  -29.47 (VIOLATED)
    _153936_/B                            320.00  341.17  -21.17 (VIOLATED)
    place14676/A                          320.00  325.57   -5.57 (VIOLATED)

4 Diagnosis
===========

The slew misses are all on ``net31040``, driven by a ``BUFx24`` of the
electrical repair at (228, 98) um, whose seven loads stand 40 to 90 um away
with 34.5 fF of wire. The repair on global routes had already left them at
338 ps on its estimate. Its electrical repair runs before the setup repair,
which may size a driver up in place of a buffer or remove a buffer, and
nothing brought the changed nets back inside the margin. The kit update ECO
met the same kind of net in run k5. The closed flow's setup repair now keeps
every buffer and an electrical repair follows it, as the ECO's has done since
run k6.

The hold miss at FF is from ``out_tready`` to
``u_datapath.u_output_packer.almost_full``, -1.46 ps. The output packer's
registers carry the reserve, so the setup repair had moved this short port
path to SLVT, and hold fell by about 13 ps from the global-route estimate
(11.4 ps worst) to extraction. Run m1, whose reserve pins had no hold
uncertainty in the flow, ended at -11.8 ps at FF. The threshold stage after
detailed routing now also swaps cells of a path under 0 ps hold at FF to
their slower twin, where the setup at SS through the cell keeps the margin.

The M1 spacing marker between two signal nets was not analysed. A new
detailed route follows from the changed repair in any case.

5 Not Run
=========

The closed database fails on slew and hold in the flow's own report and has
one routing marker, so it is not a candidate for release. The sign-off run
of ``cuero_lzd`` was started and stopped after its placement (4 of 4) and
equivalence (6 of 6) checks. No own check ran on the final database.

6 Kit Update ECO and Run n2
===========================

The kit update ECO ran on this database to qualify it with the spares. Its
swap and repair stages passed, and its guide stage stopped::

    Error: eco_guides.tcl, 38 4 signal nets have no guides, first u_ring_node.u_metal_revision.tie_high\[0\]

The open cell of each revision pair drives a net of one pin, which has
nothing to route. Such nets are now counted apart (commit 99230f4), and the
restarted stage passed::

    Guides repaired: 107685 signal nets with 1074105 guides, 0 without, 4 of one pin

Its detailed route reached 6,041 markers after iteration 1 and was then
stopped by the kernel's out-of-memory killer at 20.2 GB, with the metal-only
trial of section 7 (21.3 GB) and two flow runs beside it. It was not run
again, since this database is not a release candidate.

Run n2 took the fixes of commit 8d62f92 from this run's global route, in a
separate checkout. The second electrical repair on global routes found 19
nets over the margin and buffered them with 25 cells, and the stage's final
report lists no slew violator::

    [INFO RSZ-0034] Found 19 slew violations.
    [INFO RSZ-0038] Inserted 25 buffers in 19 nets.
    Timing repaired SS: setup WNS -32.7 ps, TNS -1614.4 ps, hold WNS 19.3 ps
    Timing repaired FF: setup WNS 218.1 ps, TNS 0.0 ps, hold WNS 11.4 ps

Its detailed route kept the same marker between the same two nets, because
the placement was this run's::

    violation type: Metal Spacing
        srcs: net:_080846_ net:_080861_
        bbox = (253.6750, 179.8830) - (253.6920, 179.8840) on Layer M1

The two nets are the outputs of ``_158355_`` (``MAJIxp5``) and the abutting
``_158340_`` (``NAND5xp2``). ``NAND5xp2`` draws its output 9 nm from its
west edge. Detailed placement now keeps one free site west of each of its 88
instances (commit 903b84d), and run n3 starts from this run's global
placement with every fix. Run n2 was stopped during its threshold stage.
