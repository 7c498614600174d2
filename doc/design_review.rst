Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who read only the requirements
and the plan. A second set of cases was raised later from a reading of the plan. Each row below gives the failing
case, its severity, the fix, and the bench run or flow run that covers it. Bench runs are named by their
plusargs (``+test=NAME``). The state column says what has been run so far; the run records are in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 20 10

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - Back-to-back frames of one camera with 21 rows or fewer: the second frame latched the pooled-vector buffer
       after its own vector was written, and used it.
     - high
     - Per-camera pointer and valid bit; a frame latches them when its first pixel enters the array, after the
       previous frame of its camera has written its vector; it writes its own vector only after its latch, into the
       other buffer.
     - ``sizes`` (8x8, 1x1 and 64x20 back to back, first frame after reset), ``pooling``, ``workload``
     - passes (bench, commit cf7d80f for the 64x20 frames)
   * - Registers behind a closed clock gate missed the synchronous core reset (upsampler gated mid-frame).
     - high
     - Every functional clock gate is held open while its domain's reset is asserted.
     - ``reset_core`` (reset while the output side idles, then a checked frame); gate-level runs from random
       starts in sign-off
     - passes (bench, commit 423a317)
   * - COLUMNS values that do not divide 64 miss the map time (336 cycles a pixel at 10 against 307).
     - high
     - COLUMNS is used only at 2, 4 or 8; the throughput goal stays 3,072 / COLUMNS.
     - ``workload`` (FIGURE pixel_cycles against the specification's goal of 384)
     - passes: FIGURE pixel_cycles 384 (bench, commit 423a317)
   * - The early SRAM clock does not cover the SRAMs' 50 ps hold at FF.
     - medium
     - SRAM clock pins on a balanced subtree of their own; hold buffers budgeted in size and channels; hold
       repaired with a margin; offsets measured at SS and FF.
     - first clock-tree run's offset and skew report; sign-off hold at FF in both modes
     - the project's clock report passes at both corners from run 12 on (34.8 to 45.8 ps ahead at SS); hold
       into the SRAMs at FF met in both modes
   * - TREADY, TVALID and PREADY completed a transfer on the reset edge.
     - medium
     - TREADY and TVALID come from registers whose D side is gated with the logic's reset of the next cycle, so
       they are 0 from the edge at which the logic enters reset. PREADY is ANDed with the APB side's
       synchronized reset terms.
     - ``reset_core``, ``reset_apb``, ``reset_sweep``
     - passes (bench, commit da68c1f)
   * - The pooled vector overflowed the 24-bit accumulator.
     - medium
     - The pooled vector is added in the requantizer's bias adder (26-bit sum), never in the accumulator.
     - ``pooling`` (extreme pooled values and weights)
     - passes (bench, commit 423a317)
   * - The size rule counted synthesized cells against a placed target.
     - medium
     - COLUMNS is chosen on the placed count; the locked cell count is a ceiling only.
     - trial synthesis and placement counts in ``runs/``
     - counts of runs 1 to 4 in ``runs/``; planned size corrected to about 97,000
   * - Core sized from Liberty areas instead of LEF footprints.
     - low
     - Core sized from the LEF footprints (45,031 um2) and the tap cells.
     - the floorplan check script on the placed design
     - 62.7% at the floorplan of the frozen RTL (run 4), from a core sized at 62.0%

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 20 10

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - An asynchronously asserted reset drives clock-gate enables, synchronous resets and port gates, and can
       emit a runt clock pulse into a weight SRAM or corrupt another word during a write.
     - high
     - Both resets assert and release through a two-stage synchronizer on their own clock; the minimum reset
       length counts the synchronizer and the gate's latch.
     - ``reset_core``, ``reset_sweep``; the reset crossing in sign-off
     - passes (bench, commit 423a317; crossings in sign-off on run 4)
   * - With small maps the next frame's sums overwrite the means that the pooling layer still reads.
     - high
     - A frame's last pixel is not accepted while the pooling unit holds the means of an earlier frame.
     - ``pooling`` (three quick 8x8 frames of one camera)
     - passes (bench, commit 423a317)
   * - A frame latched its pointer before the wait that should protect it.
     - high
     - The latch happens when the frame's first pixel enters the array, which is after the wait.
     - ``pooling`` (source pauses before the last beat)
     - passes (bench, commit 423a317)
   * - After a truncated frame the datapath never became idle, so weights could not be reloaded.
     - medium
     - Clearing CTRL.ENABLE completes the open frame with zeros at once and delivers its output; later beats are
       dropped with TREADY high, and so are the beats still waiting in the input side, a frame start among them
       opening no frame and completing none.
     - ``malformed`` (ENABLE cleared in mid-frame); ``frame_starts`` cases A and B (a frame start waiting at the
       clear)
     - passes (bench, commits 423a317 and e1f4ec6)
   * - The TREADY budget left out the clock insertion delay.
     - medium
     - Port budgets count from the mean clock arrival; the input registers sit at the west edge on an early
       branch of the tree; insertion and skew at the port registers are measured after the tree.
     - the clock-tree run's port-register report; sign-off port budgets
     - TREADY is driven from a register at its pin since commit da68c1f and has 86 ps to spare at SS (run 9,
       sign-off's extraction); the input capture registers' clock is placed against the mean by the flow

Review of the clock-tree plan for release 1.1
---------------------------------------------

These cases were raised against the plan for a new clock tree. The tree is built as the band tree, released as
release 1.1 (run records "Band clock tree: release 1.0 measured, the tree built, and where it stands" and
"Release 1.1: the band clock tree, from B4 to the release run"); the figures below are from the release 1.1 run,
with the clock report on sign-off's extraction of its layout, unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 20 10

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1. With gate clones at the leaves, gated registers pass a gate that ungated ones do not, which spends the
       skew and shifts the two groups between the corners.
     - high
     - The array's gate is cloned into each leaf in place of the leaf buffer; the gated classes' drivers hang a
       level higher, on branches of their own, and are balanced against the free regions before repair.
     - the clock report's class and cross-corner tables; sign-off hold at FF
     - open: skew 24.8 ps at SS and 28.5 ps at FF (met, target 30); cross-corner range 16.9 ps (target 15),
       gated mean +4.0 ps and ungated -3.3 ps; hold met at FF (+6.7 ps)
   * - R2. A top over the whole die puts region drivers over the SRAM rows, with unequal loads, and leaves out the
       trunk from the pin.
     - high
     - The top runs over the logic band from a trunk at the pin; 16 region drivers of equal register count stand
       at their registers' centres; nodes stand midway between their children.
     - the clock report's region driver table at SS and FF
     - done: every region driver lies in the band; their outputs arrive within 215.0 to 224.6 ps at SS, the
       small region 3 (84 registers) apart at 245.3 ps
   * - R3. Moving the capture leaves and SRAM gates after balancing undoes the matched top.
     - high
     - The capture registers get a region driver of their own, balanced 20 ps ahead of the target; each SRAM
       gate gets a tap of its own; nothing is moved after balancing, and the SRAM taps and gates are sized in the
       next step.
     - stream setup at SS and hold at FF with at most 50 ECO cells; the clock report's SRAM offsets
     - done: stream inputs met with no ECO cell (setup +23.9 ps at SS, hold +9.8 ps at FF); SRAM offsets 31.3 to
       45.3 ps at SS, all 28 within 30 to 50 ps
   * - R4. The block's mean clock arrival is part of its interface; a top balanced to release 1.0 clocks the new
       block early.
     - medium
     - The new insertion delays go into the integration notes and the timing models, with a note that the top
       must re-balance.
     - the integration notes' clock table; the views' port-arc comparison on the new layout
     - done: the integration notes give the new insertion delays (270.4 ps at SS, 194.7 ps at FF) and the note
       to re-balance; the release 1.1 run wrote the models and ran the comparison, which failed on 4 arcs, all
       pessimistic, because the layout tool timed two inputs on one signal as switching together; with the
       models written as sign-off times (commit 6481c17) the comparison passes on the release layout
   * - R5. The clock power cut had no source.
     - medium
     - Clock power is split into leaf level, upper tree and gates from sign-off's power run, by the same script
       for both trees.
     - ``make clock-power`` on both layouts
     - open: release 1.0 13.59 mW of 134.7 mW; release 1.1 16.01 mW of 137.1 mW (gates 1.89 mW, upper tree
       4.83 mW, leaf level 9.29 mW), so the target is not met; smaller tree-builder cells saved 0.08 mW (band
       run B10), leaf cells of half the energy 0.71 mW at the cost of the mean, skew, SRAM window and VSS (B13),
       and LVT leaf cells 0.12 mW (B14); the growth lies in the upper levels that cut the insertion delay, and
       the miss stays listed after these three attempts

Review of the power and IR plan for release 1.2
-----------------------------------------------

These cases were raised against the plan for release 1.2, which recovers power and IR margin by clock gates,
threshold moves after the ECO and a stronger grid where the drop is spent. The figures are from the release 1.2
run on commit 8c764dd (run record "Release 1.2: power recovery and IR margin"), with the clock report on
sign-off's extraction of its layout, unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 20 10

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - P1. A gate at a free leaf has no stage to replace, so its registers come late by the gate's delay and the
       rest must slow to match.
     - high
     - Each new gate is a gated class like the depthwise one, cloned at the region drivers that hold its
       registers on the branches one level higher, and balanced with the others before timing repair
       (``flow/clock_classes.tcl``).
     - the clock report's skew, mean and cross-corner figures; sign-off hold at FF
     - open: eight gated classes now hold 12,374 of 18,926 registers and run about 9 ps ahead of the free
       ones at FF, against level at SS; after runs G1 to G9 on the balance's aims the mean is 271.1 ps (target
       275) and the stream closes with no ECO cell, but the skew is 32.4 ps at SS and 36.1 ps at FF (target 30),
       the cross-corner range 26.9 ps (target 18), two SRAMs sit 25.8 and 28.2 ps ahead (target 30 to 50) and the
       hold delay cells grew to 2,620 (target 1,946); sign-off hold at FF is met (+10.4 ps). Release 1.3 (rows C1
       to C5) gives every path the same stages: skew 19.9 ps at SS and 27.2 ps at FF and mean 270.3 ps are met,
       the range is 24.0 ps, 11 SRAMs fall outside 30 to 50 ps and the hold cells are 3,783, which stay open
   * - P2. Moving the clock top or the SRAM taps at the worst points breaks the skew, the SRAM window or the mean.
     - high
     - The top and the taps stay where the balance puts them. The drop is split by layer at the two worst points
       of each rail (``make ir-layers``), and M9 and M8, which carried 54 to 59% of it, are widened to 3.0 and
       2.0 um; M5 to M7 are unchanged.
     - the layer split before and after; sign-off's IR check
     - done: the top and taps kept their places; on release 1.1.1 M9 carried 5.9 to 6.7 mV and M8 2.3 to 3.0 mV
       of the 15.4 to 16.7 mV at the four points; with the wider straps (run W1) M9 carried 2.0 and 2.5 mV and M8
       1.4 and 1.3 mV of 9.0 and 10.4 mV; the release run's drop is 9.1 mV on VDD and 8.6 mV on VSS (1.30 and
       1.23%), against the 15.0 mV target; grid share unchanged at 5.5%
   * - P3. The plan's estimates did not reach its power targets.
     - medium
     - Power is split by unit and kind from sign-off's power run by one script for both releases
       (``make power-split``); the estimate is checked against it before the work, and the target is 132 mW.
     - the split before and after, in the run record
     - done: on release 1.1.1 the registers' internal power was 30.2 mW, the logic's leakage 0.18 mW and M8 and
       M9 most of the drop, so the estimate was low on gating and high on threshold moves; release 1.2 draws
       129.2 mW on the 8 x 8 workload (target 132), register internal power 24.7 mW, clock network 14.3 mW
   * - P4. A bank picked for keeping its value may still load every cycle, and the 8 x 8 workload leaves the taps
       at rates 12 and 18 outside the map.
     - medium
     - Banks are chosen by the share of cycles in which their RTL load enable is off (``make enable-share``), and
       power is also taken over a window of the full 64 x 40 frame where every tap reads (``make
       power-window``); sign-off's power run takes the heavier workload.
     - the enable-off share of every bank; power and IR of both workloads
     - done: the five gated banks are off in 66.7 to 99.9% of the cycles, and the banks that load every cycle
       were left alone; the full frame drew 138.0 mW against 137.1 mW on release 1.1.1, so sign-off's power run
       takes it; on release 1.2 it draws 130.0 mW against 129.2 mW
   * - P5. A recovery stage whose floors equal the targets lands below them at sign-off, and nothing repairs it.
     - medium
     - The stage's floors are the targets plus its measured difference from sign-off's extraction (3.2 ps of
       setup, 6.2 ps of hold), and in release 1.2 at least the flow's 15 ps hold margin, a term that release 1.3
       drops (row C3); it is accepted on sign-off's timing at SS, TT and FF.
     - the stage's estimate against sign-off's extraction; sign-off setup and hold
     - done: on release 1.1.1's layout (run P1) the stage read setup within 3.2 ps and hold within 6.2 ps of
       sign-off; on release 1.2 sign-off's timing after the stage has setup +10.2 ps at SS and hold +10.4 ps at FF,
       met at SS, TT and FF in both modes; in the release 1.3 run the stage read setup within 4.5 ps and hold
       within 7.1 ps of sign-off, its floors were 14.5 and 12.1 ps, and sign-off has setup +14.6 ps and hold +6.3
       ps, met at SS, TT and FF in both modes

Review of the release 1.3 clock plan
------------------------------------

These cases were raised against the plan for release 1.3, which gives the gated tree the same stages on every
path and balances it at both corners. Figures are from the release 1.3 run (run record "Release 1.3: the gated
clock tree at both corners"), with the clock report on sign-off's extraction, unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 20 10

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - C1. Matching only the region-level cell breaks the mean: a clone's cell or a buffer matched to its delay
       on the free path as it stands adds 15 to 28 ps to 6,291 registers.
     - high
     - The free and capture registers' region drivers are clock gates of the clones' kind with the enable tied
       on and the test enable kept, on the gated branches beside the clones (``flow/clock_regions.tcl``); the
       level-1 and level-2 nodes go. The timing sessions read run-time copies of the register libraries in
       which a tied-on gate passes a rising edge. The array's leaf clones were not matched to the leaf buffers.
     - ``make clock-stages`` before and after; the clock report's mean, skew and range at sign-off
     - done for the structure: gated minus free shift -1.7 ps (release 1.2: the gated paths lost 11.6 ps more
       from SS to FF), mean 270.3 ps at SS (target 275), skew 19.9 and 27.2 ps at SS and FF (target 30);
       open for the leaf level, where the array's clones were left as they are
   * - C2. The cross-corner budget leaves out the capture registers, whose 28 ps lead at SS fell to 14 ps at FF.
     - high
     - The FF lead that the stream's hold needs is stated (10 ps, from release 1.2's +11.7 ps of hold at a 14 ps
       lead), the SS lead set from it (14 ps), and the capture driver is a tied-on gate on a branch like the
       others, balanced to both leads.
     - the clock comparison's range with the capture shift beside it; stream setup at SS and hold at FF
     - open: the capture registers lead by 11.9 ps at SS and 1.4 ps at FF; their path is wire-heavy and keeps its delay at
       FF, and on the branch the driver cannot be made earlier (runs C3 to C12; fed from the root net it
       delayed every region below it, run C10); the range is 24.0 ps (target 18) with a capture shift of
       -10.6 ps; the flow's hold repair pads the stream, and the ECO adds no cell to it
   * - C3. The hold-cell target has no margin: release 1.2's 2,620 cells need 674 of the 683 added ones to go.
     - high
     - Cells counted by path class (``make hold-cells``) and the repairing step's estimate compared with
       sign-off's by class (``make hold-compare``); hold repair waits for global routing and aims by class at
       5 ps plus the measured estimate error (18 ps at the capture registers, 6 ps at the SRAM inputs, 10 ps
       elsewhere); the power recovery's floor follows the same rule.
     - ``make hold-cells`` by class before and after; sign-off hold at FF in both modes
     - open: 3,783 cells (target 1,946), most of the growth on the SRAM inputs, whose SRAMs come
       after their registers at FF (offsets -23.1 to +25.2 ps), and on the capture registers; sign-off hold at FF
       +6.3 ps in both modes
   * - C4. The region balance runs in the tree step's session and before the SRAM trim changes the tree.
     - medium
     - The balance runs again in a fresh session before global routing. The SRAM branches hang on SRAM roots of
       their own, so that the trim's lifted taps load no register path, and the trim runs after the balance.
       The top's double-width rule, which the router wrote at the least width, is gone.
     - the balance's mean against sign-off's; the clock trim stage's region means on sign-off's extraction
     - partly done: on the database written after global routing the balance's own model reads the mean at
       270.6 and 185.9 ps and the skew at 19.8 and 28.4 ps, against sign-off's 270.3 and 187.3 ps and 19.9 and
       27.2 ps, within 1.4 ps at both corners; the SRAMs are not held: the trim's own session set all but a few
       within 5 ps of its aim, where a fresh session reads them 6.8 to 41.4 ps ahead and sign-off 0.5 to 43.4
       ps, so 11 fall outside 30 to 50 ps
   * - C5. The hold ECO would act on slacks from before a post-route trim.
     - medium
     - The clock trim stage (``flow/clock_flavour.tcl``, ``make trim``) changes only the flavour of region-level
       cells, timed with sign-off's extraction of the routed layout; sign-off's slack run is made again on its
       result and feeds the ECO, whose log names its inputs.
     - the ECO's input named in its log; sign-off hold at FF after the ECO
     - done: the ECO read sign-off's timing of the trimmed layout (its log names the files); the stage changed 2
       cells, since the three flavours move a region by more than its error
