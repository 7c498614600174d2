Runs 8 and 9: stream handshakes from registers, and a port reference on the finished tree
=========================================================================================

Run 4's whole sign-off run missed one endpoint::

    fail output_setup/func/SS: -0.004629 ns (at least 0), u_core_reset_sync/stage_second$_DFF_P_/QN
          to s_axis_tready; 1 of 168 endpoints miss

The path ran from the synchronizer's second stage through the port-select OR, the AND-OR bypass cell and the AND in
the input port, then the port buffer. Four attempts had moved these cells without removing them.

Run 8: registers at the pins
----------------------------

The RTL change (commit da68c1f) drives ``s_axis_tready`` and ``m_axis_tvalid`` from one register each, with only
the port buffer after it. The reset gate now sits on the register's D side and takes the synchronizer's second
stage, which is the logic's reset of the next cycle. The first stage could have kept the old cycles exactly, but
it may be metastable, so the ports now close on the edge at which the logic enters reset, one edge later than
before. The interface document and the bench's reset view were corrected with it. PREADY keeps its gate, with the
same cycles as before. The flow step that moved the core reset synchronizer to the west edge was replaced by one
that places each stream output register next to its port buffer.

Sign-off, ``--only slack,clocks,electrical`` on a copy of run 8::

    fail setup/func/SS: -0.001087 ns, s_axis_tdata[4] to u_axis_in.capture_data[4]$_DFF_P_/D; 1 of 42571 endpoints
    fail hold/func/FF: -0.002618 ns, s_axis_tdata[97] to u_axis_in.capture_data[97]$_DFF_P_/D; 18 of 42568 endpoints

TREADY now has 90 ps to spare. The input stream took over as the worst path, in both setup and hold. The flow's
own final report showed the cause. Its hold path at FF counted the input delay from
``u_dot_array.u_column[5].u_mac.sum[7]`` at 191 ps, while the registers' mean at FF was 213 ps. The flow reads the
SDC once after the tree (``POST_CTS_TCL``), and the budgets' reference register is picked there. The SRAM clock
gates were moved up their branches after that pick, which shifts the tree above them, and we take that as the
reason the register no longer stood at the mean. Its arrival at the time of the pick was not recorded. The flow therefore padded the stream inputs for about 20 ps more hold than sign-off asks, and the
same buffers cost setup at SS.

Run 9: the SDC read again on the finished tree
----------------------------------------------

- The clock-tree step reads the SDC again after the SRAM gates have moved and the chains are reordered, so the
  reference is picked on the tree that timing repair works on.
- The SRAM gate step takes its targets again and sets every gate again, up to four passes, since each move shifts
  the tree above it and with it other SRAMs' registers (see the run record on SRAM clock offsets).
- The flow repairs setup with 5 ps of margin (``SETUP_SLACK_MARGIN``), as it had 15 ps for hold.

=====================================  ==============  ==============  ==============
Figure                                 Run 4           Run 8           Run 9
=====================================  ==============  ==============  ==============
setup, func, SS (sign-off, ps)         -4.6            -1.1            +5.9
hold, func, FF (sign-off, ps)          +5.7            -2.6            +8.8
TREADY output setup, SS (ps)           -4.6            +90.3           +86.1
m_axis_tvalid output setup, SS (ps)    ..              +203.2          +175.8
worst path                             TREADY          stream input    stream input
standard cells                         97,479          98,976          97,868
hold buffers                           ..              3,751           2,357
clock insertion, SS mean (ps)          380             332             365
=====================================  ==============  ==============  ==============

Sign-off figures are from ``--only slack,clocks,electrical`` on copies of runs 8 and 9, and run 4's from its whole
run. The cell counts leave out taps, fill and decap. Insertion is the project's clock report on the flow's own
extraction. The shift mode reads the same hold figures as func at FF, and +4.46 ns of setup at SS.

In run 9 every worst path in both modes is an input stream bit into its capture register: setup at SS and hold at
FF leave 5.9 and 8.8 ps. Launch counts from the reference register's late clock and capture from the capture
register's early clock with no common path, so the 5% derates take about a tenth of the insertion delay out of this
window at each corner.

Run 9s: SLVT clock buffers, not kept
------------------------------------

Run 9s built the same tree from the SLVT versions of the same five buffers. The mean insertion at SS fell from
365 to 291 ps and at FF from 227 to 201 ps, and setup at SS rose to +15.7 ps. But the flow's hold repair did not
close the input stream at FF, and sign-off read -9.0 ps of hold there on 160 endpoints
(``s_axis_tdata[102]``). The skew between the earliest and latest register also rose from 30 to 50 ps at SS.
The LVT tree of run 9 stays. A faster tree would pay once the input hold is repaired in a way that does not cost
the same path's setup.

Not run on these copies: DRC, LVS, IR, power, the bench on netlists, crossings and equivalence. These come with
the whole sign-off run.
