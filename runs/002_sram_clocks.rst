Run 2: SRAM clocks ahead of their registers, chains restitched along the tree
=============================================================================

Run 1 needed 7,230 hold buffers. Its SRAMs were in fact balanced with the registers, not late. On a clock-tree
run with the old chains, 4,826 hold buffers sat on scan links and only 38 at SRAM inputs: 31% of links that joined
flops on different clock leaves needed buffers, against 3% on one leaf. Two changes followed:

- After the tree is built, each scan chain keeps its flops and both ends and is stitched again leaf by leaf, so
  shift links share their clock path.
- Each SRAM's clock gate moves up its tree branch until the SRAM is about 40 ps ahead of the registers that feed
  it at SS, as the plan asks, with a delay buffer where a step overshoots.

The RTL was a copy taken after the array side and the port-gate change had landed, so setup moved for reasons
of its own between the runs (the new RTL placed 2,698 more cells).

.. image:: 002_final.png

=========================  ==================================  ==================================
Stage                      Run 1                               Run 2
=========================  ==================================  ==================================
placed, WNS / TNS          -26.6 ps / -0.88 ns                 -14.7 ps / -0.10 ns
after the tree             -34.3 ps, 4,514 hold buffers        -64.0 ps, 1,036 hold buffers
global route overflow      29                                  21
router violations          0                                   0
final WNS / TNS at SS      -14.3 ps / -0.02 ns                 -62.0 ps / -10.4 ns
final hold at FF           -9.2 ps                             -5.6 ps
cells                      99,786                              96,815 (1,969 hold buffers)
=========================  ==================================  ==================================

Clock figures of run 2 from ``make clock-report`` (one session per corner, the flow's extraction):

- insertion delay 355 to 378 ps at SS, 224 to 241 ps at FF
- port registers against the mean arrival at SS: input stream -3.7 to +3.8 ps, TREADY -2.3 ps, output stream
  -6.9 to +15.9 ps, APB within 1 ps
- SRAMs ahead of their registers by 28.5 to 49.4 ps at SS (row store 0 at 28.5 ps, 1.5 ps outside the plan's 30 to
  50 ps) and 15.3 to 31.0 ps at FF

The failing setup paths are all arithmetic stages in the RTL, 17 to 18 cells deep:

======================================  ==========  ============  ==========================================
Endpoints                               Worst (ps)  Endpoints     Path
======================================  ==========  ============  ==========================================
``u_requant.product_*``                 -62         75            26 x 16-bit multiply in one stage
``u_axis_in.ready``, ``count``          -59         3             ``s_axis_tvalid`` through 6 cells
``u_dot_array.u_column*.u_mac``         -50         311           weight select ahead of the 8 x 8 multiply
``u_pool.u_mac``, ``mean_*``            -39         59            multiply operands and the mean's multiply
``u_upsampler.out_data``                -35         31            bilinear sum and rounding
``u_depthwise.product``                 -20         13            tap register into the multiply
======================================  ==========  ============  ==========================================

Hold at FF failed by 5.6 ps on 176 bits of the input stream, whose capture registers sit at the pins with no
logic in front. A 30 ps input hold margin in the flow added up to five buffers an input and cost 114 ps of setup,
so it was not kept. Two causes remain open: ``at_mean_arrival`` picked a different reference register with one
corner loaded than with two, and the SRAMs count in the flow's mean arrival.

The RTL stages above are pipelined for the next run. A full sign-off run on this layout is recorded in
``003_first_signoff.rst``.
