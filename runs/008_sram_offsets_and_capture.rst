Runs 10 to 14: SRAM clock offsets, and the input stream's capture clock
=======================================================================

SRAM clock offsets
------------------

The project's clock report failed on run 4 at SS: line-buffer SRAMs 0 to 8 were 3 to 23 ps ahead of their
registers and weight bank 0 55 ps, against the plan's 30 to 50 ps. Run 8 still read +12.9 to +56.1 ps. The
clock-tree step's own log showed the cause. It set each SRAM's gate once, in name order, against a target taken
just before, and each move puts the gate's load on a net higher up the tree, which shifts the registers below that
net and so the targets of SRAMs already set. Line-buffer bank 0 was set against registers at 360.8 ps and bank 1,
a few moves later, against the same kind of registers at 388.7 ps (late arrivals, placement estimates).

Three changes followed, one a run:

=====  ======================================================  ========================  ====================
Run    Change in the clock-tree step                           Worst setting error (ps)  Offsets at SS (ps)
=====  ======================================================  ========================  ====================
8      one pass, as before                                     ..                        +12.9 to +56.1
9      up to four passes, targets taken again on each          59.3 (bank 14)            +34.3 to +91.1
10     a gate moved too far gets a chain of delay buffers      10.9                      +26.8 to +53.8
11     each SRAM's gate trimmed between LVT, RVT and SLVT      7.1                       +36.4 to +57.1
12     run 11's step on a new synthesis                        5.9                       +34.8 to +45.8
=====  ======================================================  ========================  ====================

Offsets are the project's clock report on the flow's extraction of the final layout, midway between early and
late arrivals. The setting error is the step's own, in late arrivals on placement estimates. Bank 14 in run 9
had been moved up too far in an earlier pass, and a single delay buffer could not bring it back. From run 12 on
the clock report passes at both corners. The offsets still move by up to 8 ps between the tree step's estimates
and the routed layout, which the tolerance of 4 ps leaves room for.

At the offsets of runs 9 to 11, sign-off's SS extraction showed the window's edges are not tight for this tree.
On run 9, setup into the SRAM inputs at SS kept at least 65 ps (weight bank 0) and 123 ps on bank 14, 91 ps ahead.
Hold into the SRAM inputs at FF kept at least 13 ps (pooled-vector SRAM) with hold buffers. The tap read register
(``u_line_buffer.read_data``) is bound by the bank-select path at +32.8 ps, not by the SRAM clock. The window stays
as the plan states it.

The input stream's capture clock
--------------------------------

Every worst path of runs 9 to 12 is an input stream bit into its capture register. The window between setup at
SS and hold at FF is narrow: launch counts from the reference register's late clock, capture from the capture
register's early clock, and each ps of hold delay at FF costs about two at SS. Where the tree clocks the capture
registers late, the window closes. Run 12 rebuilt the tree after a new synthesis, the capture registers came 9 to
16 ps late at FF, and sign-off read::

    fail hold/func/FF: -0.018705 ns (at least 0), s_axis_tdata[184] to u_axis_in.capture_data[184]$_DFF_P_/D;
          261 of 42568 endpoints miss

The same endpoints kept 13.9 to 25 ps of setup at SS. The flow's hold repair had inserted buffers there and taken
them back, since they cost setup that its 5 ps margin would not give (RSZ-0064 and its note that the slack was
taken back).

Run 13 sized the twelve leaf buffers that clock the capture registers and gave them a threshold voltage
against a target 4 ps ahead of the mean. That moved the capture registers' mean from 22.6 to 11.7 ps late (late
arrivals, placement estimates), and the flow's hold at FF from -15.2 to -12.1 ps. Run 14 first moves each of
these leaves up its branch, a tree buffer at a time, and then sizes it: 12 moves up, and the mean came to 0.7 ps
of its target.

=====================================  ==============  ==============  ==============
Figure                                 Run 12          Run 13          Run 14
=====================================  ==============  ==============  ==============
capture registers against the mean,    +6.9 to +16.5   ..              -0.6 to +8.8
FF (ps)
capture registers against the mean,    -2.6 to +9.1    ..              -16.5 to -1.5
SS (ps)
flow setup at SS (ps)                  +8.3            +12.2           +11.9
flow hold at FF (ps)                   -15.2           -12.1           -5.0
=====================================  ==============  ==============  ==============

The capture registers' position against the mean differs between SS and FF by about 10 ps after the move,
since the moved leaves drive longer wires, whose delay does not shrink at FF as the cells' does.

Run 15 added a step after global routing that put delay buffers in front of each capture register still short of
6 ps of hold, as far as its setup kept 6 ps on the flow's estimates. It measured a BUFx2 at 15.4 ps of setup for
8.5 ps of hold (SLVT) to 24.0 for 11.4 (RVT), and placed 41 of them. Sign-off then read -7.7 ps of hold on 127
endpoints, no better than run 14. On these paths the flow's estimate reads setup about 5.6 ps under sign-off's and
hold 2.8 ps over it, so the step left alone registers that sign-off would have let it fix. Of the 243 capture
registers under 5 ps of hold in sign-off, 238 had enough setup for a delay at two ps of setup a ps of hold. The
step was dropped, and the repair moved to the ECO stage, which times these paths on sign-off's own extraction
(run record on the ECO).

Run 16s built run 14's tree from SLVT buffers, as run 9s had. Insertion fell from 347 to 291 ps at SS, but the
skew between the earliest and latest register rose from 35 to 51 ps, the capture registers came up to 26 ps late,
and eight SRAMs left the plan's window. The LVT tree stays.
