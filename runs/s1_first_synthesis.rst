=====================================
Run s1: First Synthesis of the Slice
=====================================

1 Purpose
=========

The first synthesis of the full RTL at ``LANES`` = 16 counts the cells and
sets the lane count. It ran through the flow's synthesis stage (``make
synth``) on commit d8f6cfb, and the same RTL was synthesized again at commit
179e249 after the datapath's first timing changes.

2 Results
=========

The counts of both netlists are listed below. Macros are the 19 SRAMs.

==========================  ===========  ===========
Figure                      d8f6cfb      179e249
==========================  ===========  ===========
Instances                   79,996       80,916
Flip-flops                  9,768        9,907
Buffers                     8,019        8,017
Clock gates                 29           30
SLVT share                  8.2%         9.3%
Cell area (um2)             about 7,700  7,696
Area with macros (um2)      33,128       33,128
==========================  ===========  ===========

The synthesis-only timing report (``make synth-timing``, no wires, ideal
clocks) gave these lines at SS::

    worst slack max 166.88
    worst slack min -8.73
       166.9      3  u_command_buffer.u_blocks.read_index[*]/QN -> u_command_buffer.u_fifo.window_count[*]/D
       174.0     20  out_tready -> u_datapath.u_output_packer.entry_bytes[*]/D

3 Lane Count
============

The plan estimated about 50,000 instances and 7,000 um2 of standard cells.
The cell area came out as planned, but the instance count is 60% higher,
because ASAP7 maps the select networks onto many small cells (NAND2xp33,
NOR2xp33 and AOI211xp5 make up a quarter of the instances) and the mapper
adds about 8,000 buffers.

In this RTL the lane count bounds the chunk length, while the window select,
the aligner, the literal window and the output packer are built 16 bytes
wide. A 12-lane build would narrow only the lane-proportional part of those
units and leave the buffers, the 2,048 bank read registers, the write queue
and the control unchanged, so the count would stay far above 50,000. The
model puts the sustained rate at 12 lanes at 8.96 bytes per cycle against
9.87 at 16 (the RTL reached 95% of the model), which would leave about 7% of
margin on the required 8. ``LANES`` therefore stays at 16, and the
specification's planned size is corrected to about 81,000 instances.

4 Twelve-Lane Build
===================

The frozen RTL of commit f0e6867 was synthesized once more with the default of
``LANES`` in the top set to 12 and every other input unchanged (flow settings,
don't-use list, constraints and Yosys 0.69). Both netlists are counted from the
flow's cell statistics (Yosys ``stat -liberty``), the 16-lane one from the
release build of the same RTL. As in section 2, the cell area is the chip area
less the Liberty area of the 19 macros, and the area with macros adds their
LEF area of 25,432 um2. The loop slack is the worst setup slack at SS into the
copy engine's ``merged_lanes``, ``window``, ``recent_data`` and ``queue_data``
registers, read in the session of ``make synth-timing``. The bench ran as
``signoff run signoff/cuero_lzd.toml --only lock,design,bench``.

The two builds compare as follows.

==================================  ===========  ===========
Figure                              16 lanes     12 lanes
==================================  ===========  ===========
Instances                           88,389       88,814
Flip-flops                          10,557       10,557
Buffers                             9,219        9,273
Clock gates                         31           31
SLVT share                          11.0%        10.0%
Cell area (um2)                     9,027        9,035
Area with macros (um2)              34,459       34,468
Worst setup slack (ps)              +291.9       +292.2
Merge loop slack (ps)               +380.8       +380.2
Workload rate (bytes per cycle)     9.58         8.71
Far match latency (cycles)          13           13
Bench runs passed                   12 of 12     9 of 12
==================================  ===========  ===========

The 12-lane count is 0.5% above the 16-lane count. The lane count bounds only
the chunk length, so the 16-byte selects, the aligner, the literal window, the
output packer, the bank read registers and the control are built alike in
both, and the flip-flop count is the same. ``LANES`` therefore stays at 16.

At 12 lanes the workload and the far match latency pass, and three runs fail::

    fail run/test=latency: BENCH FAIL case peak took 3617 cycles, outside the 1815 to 1823 that the chunk rules allow
    fail run/test=ring: BENCH FAIL ID: register 000 reads 4c5a010c, expected 4c5a0110
    fail run/test=reset_ring_fabric: BENCH FAIL ID after ring reset: register 000 reads 4c5a010c, expected 4c5a0110

The ID register's low byte is the lane count, and the testbench expects 0x10.
The committed cases carry the cycle counts of the reference model at 16 lanes.
In a scratch copy, not committed, with the model at 12 lanes and the ID value
0x4C5A010C, the peak case gives 3,617 cycles by the chunk rules, equal to the
RTL, but the joins case gives 795 cycles against the RTL's 809, outside its
bound of 803. A 12-lane build would therefore need the ID value and the cycle
counts for 12 lanes in the bench, and the 14 cycles on the joins case traced.

5 Not Checked
=============

The 12-lane build was not placed. Neither its 425 extra cells nor the 14
cycles on the joins case at 12 lanes were traced to their source.
