Release 1.4: frame starts settled when they are taken
=====================================================

Release 1.3 carried two faults of the input side, both in the line writer. This record gives each fault, the
bench test that shows it, the RTL change, the layout built again from synthesis with it (run F1), and the release
run. Outline, pins, modes, port budgets, the grid, the clock tree and its flow, the ECO and the power recovery
stage are release 1.3's; the constraints changed in one comment.

The faults
----------

**A frame start right after a short last row counted as EARLY_START.** A row that ends with tlast before W is
filled with zeros, and a frame is complete after H rows, so a frame start behind a short last row starts no
frame early. The line writer's beat decision took a frame start at the head as an early start ahead of the
padding of the row, without asking whether that row was the frame's last. Whenever the frame start reached the
line writer while the last row's zeros were still being written, it counted EARLY_START (ERROR 0x9 where 0x1 was
due). Now a frame start behind the last row's zeros waits for them, as it does behind the zeros of a closing
frame, and then opens its frame.

**A frame start that waited in the input side when ENABLE was cleared had two outcomes.** The line writer acted
on a frame start before it took the beat from its buffer: it opened the frame (FRAMES_IN, the frame queue's push)
while the beat waited for a row slot, and counted EARLY_START while the beat waited behind the zeros of the frame
that it completed. Clearing ENABLE then dropped the same beat and counted it as DROPPED. With the line buffer
full this sent a frame of zeros of a frame that was never received; behind the zeros it lost a frame start that
had been counted as completing the frame before. Now the frame start's frame is loaded (size, camera, scale)
when the beat reaches the head, and the frame opens, is pushed to the tap fetcher and is counted, with
EARLY_START where it completed the frame before, in the cycle in which its pixel is taken. A frame start dropped
at a clear has no other effect. The push follows the take, so it carries the row and slot that the take
allocated. STATUS.FRAME_OPEN still reads 1 while a loaded frame start waits, as in release 1.3; the bench's
size changes wait on it before they clear ENABLE.

The bench's new run ``test=frame_starts`` holds five cases, each read back through the counters and ERROR, and
every output frame compared with the reference:

.. list-table::
   :header-rows: 1
   :widths: 40 36 12

   * - Case
     - Release 1.3's RTL
     - Release 1.4's RTL
   * - 4 x 1, row 0 of one pixel, the next frame start after 0 to 8 idle cycles
     - EARLY_START at gaps 0 to 6 (EARLY_STARTS 1 to 7, ERROR 0x9)
     - passes
   * - 16 x 2, last row of one pixel, the next frame start after 10 idle cycles
     - EARLY_START (EARLY_STARTS 8)
     - passes
   * - 4 x 2, five frames with short last rows, the input backed up behind a held output
     - not reached (the run stops after 20 errors)
     - passes
   * - A: 4 x 40 fills the line buffer, the next frame start and one beat wait 2,000 cycles, then the clear
     - with the first fault mended: FRAMES_IN and FRAMES_OUT one too many, a frame of zeros of camera 2
     - passes
   * - B: 64 x 4, a frame start and one beat, then a frame start that waits behind 254 zeros when the clear
       lands
     - with the early start still counted at the decision: EARLY_STARTS 1, ERROR 0xd
     - passes

Beats that wait in the input side at a clear are held out of the reference by the bench (``defer_input``) and
counted there as dropped when the clear lands, since the reference takes the register model's ENABLE at each
accepted beat. Case B reads STATUS after the clear and fails unless frame A was still open, so the case cannot
pass by the clear landing too late. The two intermediate RTLs (release 1.3's with the first fault mended, and
this release's with EARLY_START counted at the decision) were built outside the repository for these runs
alone. All twelve bench runs pass (release run: 26.3 s of simulation in all, against sign-off's 40).

Frames of one pixel take 441 cycles each at 8 columns, where release 1.3 took 439: a frame's last pixel waits
while the pooling unit holds the previous frame's means, and the tap fetcher now sees the frame when its pixel is
taken, two cycles later than before. This was measured with the bench's workload test changed to 1 x 1 frames,
one camera and four cameras in turn, in a copy outside the repository; 2 x 1 and 1 x 2 frames run at 384 cycles a
pixel on both RTLs, and the 64 x 40 map and the full frame's power window are unchanged (``make power-window``
passes).

Two items of the flow and constraints changed with them. ``make equivalence`` fails at once where the layout has
no final netlist newer than its placement, where it printed a note, checked the placed netlist alone and passed;
it was seen to fail on a layout with a placement and no final netlist. The shift mode's comments in the
constraints give the clock gates to ``scan_en``, their test enable, and leave ``test_mode`` the reset
synchronizer bypass and the scan outputs.

Run F1: the layout from synthesis
---------------------------------

The RTL change adds one register and moves the line writer's logic, so the layout was built again from synthesis
with release 1.3's flow, unchanged (``make power`` in the project's checkout at commit 6a697a3's inputs, 43
minutes on 8 threads beside a mutants run). No earlier ECO script or patch is left unused: the clock trim, the
stream ECO and the power recovery are stages of the flow and ran on this layout.

The flow's own figures on the way, each stage read against sign-off's extraction where the stage uses it:

====================================  ==========================================================================
Stage                                 Result
====================================  ==========================================================================
synthesis                             84,231 cells (release 1.3: 85,527)
detailed routing                      no violation; 1,113,760 um of wire
clock trim                            no cell of another flavour; regions' means spread 18.7 ps at SS and 18.3
                                      ps at FF; worst setup +16.2 ps before and after
sign-off's timing of the trimmed      setup +12.5 ps at SS, hold +0.1 ps at FF
layout
stream ECO                            1 delay cell, on an endpoint that is not a stream input; no stream cell
sign-off's timing after the ECO       setup +12.5 ps, hold +8.8 ps
power recovery                        floors 13.9 ps of setup and 11.9 ps of hold; 17,473 cells moved to
                                      slower flavours (7,241 SLVT to LVT, 8,085 LVT to RVT, 2,147 SLVT to
                                      RVT), 228 moves taken back, 1 of them for slew
====================================  ==========================================================================

Sign-off's record, ``runs/signoff.csv``, was written by a run of its own with ``--record`` on this layout in the
project's checkout (commit c3bc678; checks bench, size, placement, slack, power, routing, exceptions,
constrained, goals: setup +12.5 ps, hold +10.1 ps, 130.03 mW), since sign-off refuses ``--record`` in a release
run. ``electrical`` (13 of 13) and ``clocks`` (16 of 16) passed on the same layout in a run beside it, and so
did the early run on the placed layout and ``make layout-check``.

The release run
---------------

``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=8`` on commit c3bc678 (tag ``release-1.4``), in a fresh clone
with ``build/`` linked to an empty folder and the specification's lock beside the clone, started at 17:49 and
rebuilt the block from synthesis to GDS by 17:58, the trim, ECO and power recovery by 18:16; sign-off ended at
19:12 and the project's scripts at 20:35 (166 minutes in all). The final DEF is the same file, bit for bit, as run
F1's in the project's checkout (71609654), so the record run's figures are the release layout's. Sign-off gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 350 s
    PASS  electrical   13 of 13 items passed, 405 s
    PASS  slack        36 of 36 items passed, 409 s
    PASS  coverage     3 of 3 items passed, 768 s
    PASS  clocks       16 of 16 items passed, 1170 s
        slew/func/TT  43.615 ps (at most 60); 0 of 19020 pins over
    PASS  power        4 of 4 items passed, 2179 s
        total  130 mW on the run test=full_frame +load_period_ns=10, mode func, corner TT
    PASS  ir           2 of 2 items passed, 2618 s
        drop/VDD  1.7359 % (at most 2.4), 12.2 mV at clock_sram_tap_0 (58.32, 134.73)
        drop/VSS  1.7283 % (at most 2.4), 12.1 mV at clock_sram_tap_12 (241.866, 135)
    PASS  gatesim      24 of 24 items passed, 2841 s
    PASS  drc          3 of 3 items passed, 3261 s
    PASS  mutants      2 of 2 items passed, 3398 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS aspp_head: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Worst slack in both modes: setup +12.5 ps at SS (func, a stream input), hold +10.1 ps at FF, hold +16.5 ps and
setup +82.6 ps at TT. The surviving mutants are release 1.3's four, numbered 2, 22, 109 and 111 in this draw
(107 and 109 before), since the line writer's new text added two control mutants ahead of them, both caught.
Coverage misses the same three lines as before, the closing state's drop of a beat that is not a frame start.

===========================================  =======================  =======================  ===============  ====
Figure                                       Release 1.3              Release 1.4              Target           Met?
===========================================  =======================  =======================  ===============  ====
skew at SS / FF, capture registers aside     19.9 / 27.2 ps           25.7 / 21.0 ps           30 ps            yes
cross-corner range, all registers            24.0 ps                  25.3 ps                  18 ps            no
capture registers' shift, SS to FF           -10.6 ps                 -10.2 ps                 reported
SRAM clock offsets at SS                     0.5 to 43.4 ps           8.2 to 44.6 ps           30 to 50 ps      no
SRAM clock offsets at FF                     -23.1 to +25.2 ps        -18.0 to +20.7 ps        reported
mean insertion delay SS / FF                 270.3 / 187.3 ps         270.1 / 187.3 ps         275 ps at SS     yes
stream setup SS / hold FF, ECO cells         +14.8 / +6.3 ps, 0       +12.5 / +11.0 ps, 0      5 / 5 ps, 50     yes
hold delay cells, flow + ECO                 3,782 + 1                4,723 + 1                1,946            no
clock network power, 8 x 8                   14.3 mW                  14.5 mW                  14.8 mW          yes
total power, 8 x 8 workload                  129.2 mW                 129.2 mW                 132 mW           yes
total power, full frame window               130.0 mW                 130.0 mW                 beside it
static drop VDD / VSS, full frame            9.5 / 9.0 mV             12.2 / 12.1 mV           15.0 mV          yes
worst setup SS / hold FF, both modes         +14.6 / +6.3 ps          +12.5 / +10.1 ps         +10 / +5 ps      yes
setup / hold at TT                           +85.6 / +15.1 ps         +82.6 / +16.5 ps         met              yes
SLVT share                                   4.6% of 99,208           4.4% of 98,869           32%              yes
throughput, DRC                              384 cycles, none         384 cycles, none         384, none        yes
coverage, lines / branches                   99.811 / 99.704%         99.812 / 99.706%         1.3 or better    yes
mutants caught                               28 of 30, 18 of 20       28 of 30, 18 of 20       1.3 or better    yes
===========================================  =======================  =======================  ===============  ====

The tree figures are the clock report's on sign-off's extraction, in the release run. The 8 x 8 figures are
sign-off's power run with ``signoff/aspp_head_8x8.toml`` on the release layout (``make power-8x8`` in the release
run: 129.21 mW), split afterwards in the release run's clone with ``make power-split`` and ``make clock-power``.
The hold cells are ``make hold-cells``: 2,394 on the SRAM inputs, 780 on the capture registers, 350 between
registers, 383 on scan inputs and 816 on other logic endpoints, with the ECO's one cell on an SRAM input.

The project's scripts in the release run, which ended with exit 2 on the listed misses:

====================================  ==========================================================================
Script                                Result
====================================  ==========================================================================
four-state reset check                RESET-X PASS
floorplan and scan check              passed, at the floorplan (62.5%) and after placement (62.9%), 19,020 scan
                                      flops on the 17 chains
Vt mix                                VT-MIX PASS: SLVT 4.4% of 98,869 cells, limit 32%
grid share                            5.5% of the M2 to M7 track length
clock report, SS                      FAIL: 10 SRAMs under 30 ps ahead (the line buffer's banks 0 to 3, 10 to 14
                                      and 16, 8.2 to 30.0 ps)
clock report, FF                      PASS
clock comparison                      FAIL: cross-corner range 25.3 ps, above 18 ps; skew and mean pass
clock power                           PASS: 14.495 mW against sign-off's 14.495 mW
hold delay cells                      FAIL: 4,724 in all, above 1,946
power split                           PASS: 130.0 mW by unit and by kind against sign-off's 130.0 mW
IR layer split                        PASS on both rails (central difference), sums 100.0 to 100.2% of the drop
power window                          PASS: the configuration holds the measured window
8 x 8 power run                       PASS: 129.21 mW (``signoff/aspp_head_8x8.toml``)
scan shift                            SCAN-SHIFT PASS: 17 chains
equivalence, two steps                both steps EQUIVALENT (placed netlist against the RTL, final against placed)
views, readback, port arcs            READ-LEF, READ-GDS and READ-SDC PASS; PORT-ARCS FAIL on ``apb_pwdata[4]``
                                      setup at SS, +20.13 ps against the 20 ps tolerance of ``pclk``
IR maps                               both rails drawn (``runs/019_ir_vdd.png``, ``runs/019_ir_vss.png``)
====================================  ==========================================================================

``make ir-layers`` in the release run (mV):

=====  ===============================  ========  ======  ======  ======  ======  ======
Rail   Point                            Drop      M9      M8      M2      V1      M1
=====  ===============================  ========  ======  ======  ======  ======  ======
VDD    ``clock_sram_tap_0``             12.15 mV  0.74    0.43    3.03    2.14    1.97
VDD    ``clock_sram_tap_17``            10.11 mV  1.20    0.80    2.31    1.17    1.50
VSS    ``clock_sram_tap_12``            12.10 mV  2.47    1.60    2.20    0.64    1.44
VSS    ``clock_sram_tap_18``            11.81 mV  1.36    0.58    3.26    0.99    2.15
=====  ===============================  ========  ======  ======  ======  ======  ======

The drop rose by 2.6 mV on VDD and 3.1 mV on VSS from release 1.3. All four worst points are the tree's SRAM root
tap buffers in the middle of the band, each with five or more tap and branch buffers within 10 um (0.86 to 1.68 mA
in all), where M2, V1 and M1 carry 35 to 59% of the drop and M9 and M8 a tenth to a third. Release 1.3's worst VSS
point was such a cluster too; on this placement both rails' worst points lie at such clusters. Spreading them was
not tried.

.. image:: 019_final.png
   :width: 480

.. image:: 019_clock_tree.png
   :width: 640

.. image:: 019_ir_vdd.png
   :width: 640

.. image:: 019_ir_vss.png
   :width: 640

The layout and clock tree pictures were drawn from run F1's layout in the project's checkout, the same final
DEF as the release run's, and name the release run.

What is met and what is not
---------------------------

Both faults are mended and their tests pass, and the layout of the mended RTL passed sign-off with the release
bars. Met on the release layout: the skew at both corners, the mean, the stream with no ECO cell, clock and total
power, the static drop, the worst setup and hold in both modes at SS, TT and FF, the Vt mix, throughput and DRC;
bench, coverage and mutants at release 1.3's figures, equivalence in two steps, the 17-chain scan shift and the
reset check. Missed and listed in ``signoff/pending`` with this run's figures, with release 1.3's tree and flow:
the cross-corner range (25.3 ps against 18), 10 SRAM offsets at SS, and the hold delay cells (4,724 against
1,946). The views' port-arc comparison misses on one APB arc, ``apb_pwdata[4]``'s setup at SS by 0.13 ps
over its 20 ps tolerance; on release 1.3 it missed on ``apb_paddr[3]``. Every APB input's model arc now leans
the same way (setup +5.7 to +20.1 ps at SS, hold up to 8.7 ps optimistic), where release 1.3's ranged from
-0.1 ps; the cause was not looked into. The release run's models open with release 1.3's insertion-delay note;
commit d990746 gives release 1.4's.
