Run 3: a buffer at every port, input registers at the pins
==========================================================

The first run of the flow from the committed RTL after the arithmetic stages were pipelined (requantizer,
column multipliers, pooling multiplies, upsampler, depthwise multiply) and the input port lost the logic ahead of
its registers. Synthesis also kept the reset synchronizers' borders.

Flow changes:

- A new step before resizing gives every port a buffer and keeps it (497 from the placer, 21 added, among them
  the 17 scan outputs), and moves the stream buffers and the input capture registers to their pins. The core
  reset synchronizer, which drives TREADY's gate, moves near the west edge.
- The stream inputs' hold is repaired 5 ps beyond the usual margin, in the flow's own constraints only.
- ``make eco`` repairs setup and hold on the routed database with the sign-off's extracted parasitics and reroutes
  the touched nets, into its own database and GDS.

========================  ============  ============  ==========  ==========  =======  ===========
Stage                     WNS (ps)      TNS (ns)      Hold (ps)   Overflow    DRC      Cells
========================  ============  ============  ==========  ==========  =======  ===========
synthesis (estimate)      -83           ..            ..          ..          ..       89,030
placed                    +2.5          0             ..          ..          ..       98,567
after the tree            -42.3         ..            +1.0        ..          ..       ..
final                     +2.3          0             -5.4        24          0        100,977
ECO on the final          +0.2          0             -5.6        ..          0        +836
========================  ============  ============  ==========  ==========  =======  ===========

The flow's hold figure includes the extra 5 ps on the stream. A partial sign-off run on a copy of the final layout
read -0.1 ps of setup at SS on ``s_axis_tdata[199]`` into ``u_axis_in.capture_data[199]``, +2.3 ps of hold at FF,
+29.8 ps of hold at SS and +103 ps of setup at FF, before it was stopped. The ECO layout was not judged.

What remains on the input stream: launch counts from the reference register's late clock and capture from the
capture register's early clock with no common-path credit, so the 5% derate on about 440 ps of tree costs about
44 ps of each input path. The extra hold margin costs about twice its size in setup at SS.
