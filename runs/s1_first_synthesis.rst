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

4 Not Checked
=============

The count of a 12-lane build was estimated, not synthesized.
