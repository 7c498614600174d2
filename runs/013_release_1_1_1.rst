Release 1.1.1: the timing models timed as sign-off times the block
===================================================================

Release 1.1 (commit 7b78024) passed sign-off, but its timing models failed the project's port-arc comparison on
4 arcs: the ``m_axis_tready`` hold arc of the model was 5.9 ps above the block's at SS and 3.5 ps at FF, in both
modes. Release 1.1.1 is release 1.1's layout with models that pass that comparison. The flow, the constraints and
the layout did not change: the final DEF is band run B7's (SHA-256 afa9dea0...).

The cause
---------

Both sides of the comparison were timed on the release 1.1 views at SS in func mode, first as the comparison
times them and then with every derate taken out and the clock port undriven, so that only the delay calculation
differs. The block side is OpenSTA on the netlist and SPEF; the model is written by the layout tool.

======================================  ================  ================
``m_axis_tready`` hold, SS, func (ps)   derated           no derate
======================================  ================  ================
block (OpenSTA)                         176.3             151.7
model (layout tool)                     182.6             157.3
model minus block                       +6.3              +5.6
======================================  ================  ================

The difference is there without the derates. The worst path runs from the port through a buffer, an AO21 and
two repair buffers to ``_142104_``, an OAI22xp33_ASAP7_75t_L, and into ``u_axis_out.spare_data[25]``. At the
output of the buffer that drives the OAI22 both timers read the same arrival (97.1 ps). Through the
OAI22 OpenSTA reads 16.8 ps, the smallest of its conditional arcs from B1 at an input slew of 42.9 ps and
0.52 fF; the layout tool read 12.3 ps. Its delay report on that arc takes 5.1 ps off the delay and 4.9 ps off
the slew for inputs that switch together. Two inputs of that gate carry the port's signal, and the layout tool
times such inputs as switching together by default, which shortens min delays. OpenSTA, and with it sign-off's
timing run in OpenROAD, takes them one by one.

A model written with the inputs taken one by one (the setting in ``tools/model_timing.tcl``) in the same session
had the row of the hold table at a clock slew of 20 ps move from 183.8 ps to 178.0 ps. The model writer now
sources ``tools/model_timing.tcl``, which holds that setting, and stops if it is not given (seen once:
``MODEL FAIL: MODEL_TIMING names no file``).

The release run
---------------

``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=8`` ran in a fresh clone of commit c18dd09 that has the
specification's lock beside it, with ``build/`` linked to an empty folder (HOME was not emptied). It took 75.2
minutes: synthesis, the flow to GDS, sign-off's timing run for the ECO, the ECO (no change), the whole sign-off
run with the release bars, and the project's own scripts. The final DEF is B7's, byte for byte.

Verdict::

    SIGNOFF PASS aspp_head: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  lock         3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed

Sign-off's figures equal release 1.1's: setup +11.7 ps, hold +6.7 ps, total power 137.1 mW, clock power
16.01 mW, IR drop 2.387% on VSS, the same four surviving mutants (2, 22, 107, 109).

The project's own scripts, on the same build:

=======================  =================================================================================
Script                   Result
=======================  =================================================================================
four-state reset         passes
floorplan and scan       passes at the floorplan and on the placed layout
Vt mix                   passes: SLVT 17.4% of 97,366 cells
grid track share         5.5% of the M2 to M7 track length
clock report             passes at SS and FF; the comparison fails on the mean insertion delay (270.4 ps
                         against 270) and the cross-corner range (16.9 ps against 15), as in release 1.1
clock power              16.010 mW, matching sign-off's 16.010 mW
scan shift               passes: 17 chains
equivalence              passes in both steps (EQUIVALENT, EQUIVALENT)
views                    built and read back; the port-arc comparison passes: every model arc within 2 ps
                         (clk) and 20 ps (pclk)
=======================  =================================================================================

The ``make signoff`` target exits 2, since the clock report's comparison fails; that failure is the two misses of
release 1.1's clock tree targets that stay listed.

Port arcs, model minus block, before and after:

=========================  ==========================  ==========================
Arc                        Release 1.1 (7b78024)       Release 1.1.1 (c18dd09)
=========================  ==========================  ==========================
``m_axis_tready`` hold SS  +5.9 ps                     +0.1 ps
``m_axis_tready`` hold FF  +3.5 ps                     +0.2 ps
APB inputs hold SS         -7.6 to -1.8 ps             -7.8 to -2.2 ps
APB inputs setup SS        +4.9 to +18.1 ps            +4.5 to +18.1 ps
=========================  ==========================  ==========================

The APB arcs stay within the 20 ps tolerance of ``pclk``; their hold optimism stays under the 8 ps hold
uncertainty. Joint input switching is a real effect on min delays, so a top timed by a tool that applies it reads
``m_axis_tready`` hold up to about 6 ps worse than sign-off does; the integration notes say so.

Not checked here: a top's timing with these models, and the other arcs of the layout tool's own timing that
joint switching moves (the flow's repairs keep using it).
