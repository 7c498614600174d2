Runs 5 to 7: core resized to 62.0%, and the TREADY gate moved, not kept
=======================================================================

After the pipelining the floorplan of run 4 holds 14,489 um2 of cells and taps, so the outline sized at the first
synthesis reads 62.7% instead of 62.0%. Run 5 sized the core again from that figure: 366.714 x 261.9 um (die
368.874 x 264.06 um), 62.0%, nothing else changed.

=====================  ===========  ===========  ===========
Stage, WNS at SS (ps)  Run 4        Run 5        Run 6
=====================  ===========  ===========  ===========
detailed placement     ..           -392.6       -389.2
final (flow)           -8.8         -105.9       -42.8
=====================  ===========  ===========  ===========

The worst placed path of run 5 was ``s_axis_tready``: the core reset synchronizer's port gate reached the TREADY pin
over a long wire with slew buffers, 620 ps after the clock against a required time of 228 ps. The step that moves
the synchronizer next to the TREADY pin had found only its registers and plain gates, not the bypass cells that
had just become instantiated kit cells, so the AND-OR cell that drives the port gate stayed where the placer put
it. Run 6 moved the bypass cells too (11 cells instead of 7), but the placed figure barely changed, since the
port gate itself and the slew buffers on its output are the placer's and stay far from the pin. Its final worst
path moved to the pooling unit's multiply, -42.8 ps.

Decision: the outline of runs 1 to 4 stays (core 364.608 x 260.55 um, die 366.768 x 262.71 um), which the frozen
RTL fills to 62.7% at the floorplan. Run 4 is rebuilt bit for bit from the committed files (the same DEF checksum),
and it is the layout that is signed off. Placing the port gate with its synchronizer is left for later work.

Run 7 kept run 4's outline and moved the TREADY port gate too: up to four cells back from the TREADY port buffer,
between the pin and the synchronizer (2 cells moved). The placed worst slack was still -333 ps and the final one
-94 ps (the flow's figures), against -8.8 ps for run 4, so the step was not kept. The placement of this corner of
the block moves far with small changes, and the next attempt should fix the gate, the synchronizer and the port
buffer together and hold them with a fence rather than move them once before resizing.
