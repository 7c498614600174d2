Run 1: first pass to GDS
========================

The first full-size run of the flow, on the RTL as it stood while the array side was still being written (the
working tree of that hour, not a commit). Synthesis gave 82,892 cells with 16,607 registers at 709 ps. The core
was sized from that synthesis: 13,480 um2 of cells, 45,031 um2 of SRAM footprints and about 347 um2 of taps at 62%
give 364.6 x 260.6 um (ratio 1.399).

.. image:: 001_trial_placed.png

=============================  ==========  ==========  ========================================
Stage                          WNS (ps)    TNS (ns)    Cells (no taps, no SRAMs)
=============================  ==========  ==========  ========================================
placed                         -26.6       -0.88       91,898, SLVT 11.7%
after the clock tree           -30.3       ..          97,069 (771 clock buffers, 4,514 hold)
final, extracted               -15.5       -0.024      99,786 (7,230 hold buffers)
=============================  ==========  ==========  ========================================

Detailed routing ended with no router violations. Hold at FF was -7.7 ps on ``s_axis_tdata[189]`` into
``u_axis_in.entry_data[1][189]``.

The worst placed paths were all arithmetic stages doing too much in one cycle:

- ``u_requant.total_mult`` to ``product_high``: -26.6 ps, a fanout-26 OR2 ahead of about 20 levels of adder cells
- ``u_dot_array.u_column[*]`` adder tree (``pair_sum`` to ``sum``): -15.6 ps
- ``u_pool.u_mac`` adder tree: -14.4 ps
- ``u_upsampler.out_data``: -10.7 ps

The tap read from the line-buffer SRAMs to ``u_line_buffer.read_data`` had +80 ps placed and +58 ps after the
tree, so the registered one-hot select met the plan's budget.

What it decided:

- Each SRAM sits behind its own clock gate, so the tree clocked the SRAMs 49 to 60 ps after the registers that
  feed them at SS, the opposite of the plan, and hold repair added 7,230 buffers. The next run moves each SRAM's
  gate up its tree branch.
- The tree's insertion delay of about 410 ps with the 5% derate took about 40 ps from every port budget, and the
  port gates sat behind the whole reset fanout tree (``s_axis_tready`` -44.7 ps after the tree). The reset
  synchronizer was changed so that the port gates hang off its output register alone.
- At 8 columns the block lands at about 100,000 cells, above the planned 82,000. The throughput goal of 384 cycles
  a pixel needs 8 columns, so we keep 8 and correct the planned size in the documents.

Not checked in this run: sign-off's own timing, IR drop, DRC and LVS, and equivalence.
