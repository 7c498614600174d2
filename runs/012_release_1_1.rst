Release 1.1: the band clock tree, from B4 to the release run
============================================================

Band run B3 passed every sign-off check but IR: its SRAM taps stood seven together beside one branch, and VSS
dropped 2.52% there. Runs B4 to B8 spread the taps, moved the gated classes and the late SRAMs, and each was
judged by sign-off's timing run and the clock report on sign-off's extraction, and B4, B6 to B8 by sign-off's IR
check too. B7 became release 1.1. B9 to B11, after the release run, tested causes of the SRAM inputs' hold
cells and of the clock power, and B12 to B15 made the third attempts at those two misses and one more at the
mean insertion delay. None of B8 to B15 was kept. The record of B1 to B3 is *Band clock tree: release 1.0
measured, the tree built, and where it stands*.

Runs B4 to B11
--------------

Two trials were judged only at the tree stage, with the clock report on placement estimates, and not kept:

- Each SRAM tap straight across the band from its SRAM's pin. The branch nets got longer, and 14 SRAMs came out
  over the lift threshold; their taps, lifted onto the root drivers where they stood, made the root's wire 51 ps
  long, and the register arrivals spread over 59.5 ps.
- A branch's taps in two rows across it, 6 um apart, with lifted taps left in the rows: every register under the
  root that fed those taps arrived 3.4 ps later (16 region drivers compared with B3's). Lifted taps now stand
  beside their branch, where the root's wire runs anyway.

Figures from the clock report on sign-off's extraction of each layout (``make clock-report`` after ``make eco``),
sign-off's timing run for the ECO (``eco_parasitics``), and sign-off's IR check (``--only ir``, its own ``--out``).
Skew leaves out the capture registers. An SRAM offset is how far its clock runs ahead of the mean of the registers
that feed it, at SS.

====  =============================  ======  =========  ======  ============  ===========  ==========  =========
Run   What changed                   Mean    Skew       Cross-  SRAM          Setup SS /   IR VDD /    ECO cells
                                     SS      SS / FF    corner  offsets       hold FF      VSS
                                     (ps)    (ps)       (ps)    (ps)          (ps)
====  =============================  ======  =========  ======  ============  ===========  ==========  =========
B3    (release 1.0's record)         268.0   29.5 /     15.9    19.7 to 44.7  +9.1 /       2.29 /      0
                                             31.6                             +12.1        2.52%
B4    taps in rows 6 um apart,       268.6   30.0 /     15.8    31.4 to 43.2  +7.2 / +7.5  2.25 /      0
      lifted taps beside the branch          30.5                                          2.34%
B5    gated classes aimed 3 ps       270.0   24.1 /     16.6    27.3 to 43.9  .. / ..      ..          2
      later                                  29.1
B6    taps 10 um apart, 8 um off     269.3   24.9 /     16.8    26.2 to 47.0  +17.5 /      2.23 /      0
      the node                               28.1                             +6.8         2.30%
B7    taps lifted from 5 ps late     270.4   24.8 /     16.9    31.3 to 45.3  +11.7 /      2.23 /      0
      (release 1.1)                          28.5                             +6.7         2.39%
B8    lifted taps 10 um towards the  271.8   24.7 /     17.0    32.5 to 45.7  +13.0 /      2.24 /      0
      root driver (not kept)                 28.6                             +8.0         2.28%
====  =============================  ======  =========  ======  ============  ===========  ==========  =========

Runs B9 and B11 (hold cells at the SRAM inputs, below) were judged by ``make hold-cells`` on their final layout
alone, and run B10 (clock power, below) by the clock report on placement estimates and sign-off's IR check with
its power run.

B3's mean is sign-off's own figure; the release run showed that the clock report and sign-off's clock check agree
on the mean (270.4 ps both). B5's timing and IR were not read before the next run overwrote them.

What each run showed:

- B4: with the taps spread, VSS fell from 2.52% to 2.34% and its worst point moved to another tap. The array's
  gated registers were the earliest at both corners and set the skew, just over 30 ps at both.
- B5: the gated classes aimed 3 ps later (6 ps in the tree step's own session) took the skew to 24.1 and 29.1 ps,
  for 1.4 ps on the mean and 0.8 ps on the cross-corner range, since the balance slows them with smaller gates,
  whose delay moves more between the corners.
- B6: taps 10 um apart and 8 um off the node left VSS at 2.30%; weight bank 2 read 9 ps later at sign-off than in
  the trim's own session and fell to 26.2 ps ahead.
- B7: a tap over 5 ps late in the trim (not 8) goes a level up. Weight bank 2's tap did, and every SRAM lies
  within 30 to 50 ps. That tap stands beside branch 2 and made the worst VSS point (2.39%); the extra lifted tap
  also added 1.1 ps to the mean, which ends 0.4 ps above the target.
- B8: the lifted taps 10 um along the root's wire towards the root driver cut VSS to 2.28%, but added another
  1.4 ps to the mean; not kept.

The release run
---------------

``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=8`` ran in a fresh clone of commit 7b78024 that has the
specification's lock beside it, with ``build/`` linked to an empty folder (HOME was not emptied). It took 69.5
minutes: synthesis, the flow to GDS, sign-off's timing run for the ECO, the ECO (no change: no stream register
under 5 ps of hold, no other endpoint under 1 ps), the whole sign-off run with the release bars, and the
project's own scripts. The final DEF came out byte for byte the same as B7's, built in the project's checkout.

.. image:: 012_final.png
   :width: 480

Verdict::

    SIGNOFF PASS aspp_head: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  lock         3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 2.2326 % (at most 2.4), 15.6 mV at clock_top_1_1 (283.5, 135.81)
            drop/VSS 2.387 % (at most 2.4), 16.7 mV at clock_sram_tap_14 (242.622, 135.54)
    PASS  power        4 of 4 items passed
            total 137.1 mW on the run test=workload +load_period_ns=10, mode func, corner TT
    PASS  mutants      2 of 2 items passed
            note: survivor 2 (all): rtl/aspp_dot_array.sv:56: u_dot_array.sum_valid stuck at 1
            note: survivor 22 (all): rtl/aspp_clock_gate.sv:9: u_dot_array.u_clock_gate.enable stuck at 1
            note: survivor 107 (control): rtl/aspp_line_buffer.sv:51: u_line_buffer.read_hit[11] inverted
            note: survivor 109 (control): rtl/aspp_depthwise.sv:184: bit 2 of u_depthwise.record_count's reset
                  value inverted
    PASS  drc          3 of 3 items passed
            note: the deck ran on 200 of the die's 999 windows; --seed draws others

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are from its release run (commit 8dae93e) and, for the clock report, clock power and
hold cells, from the project's scripts on that run's layout (band tree record). Release 1.1's are from the release
run above.

===================================================  =====================  =====================  ===========  ======
Figure                                               Release 1.0            Release 1.1            Target       Met?
===================================================  =====================  =====================  ===========  ======
mean insertion delay of ``clk``, SS / FF (ps)        350.9 / 228.5          270.4 / 194.7          270 at SS    no
skew at SS / FF, capture registers aside (ps)        31.4 / 31.0            24.8 / 28.5            30           yes
capture registers against the mean, SS / FF (ps)     -8.9 / +5.2            -15.6 / -8.6           stated
cross-corner shift, all registers (ps)               -16.3 to +7.6 (23.8)   -7.6 to +9.3 (16.9)    15           no
stream inputs: setup at SS / hold at FF (ps)         +0.4 / +4.8            +23.9 / +9.8           5 / 5        yes
ECO cells on the stream inputs                       322 buffers, 234       none                   50           yes
                                                     swaps
SRAM clock offsets at SS (ps)                        34.3 to 46.2           31.3 to 45.3           30 to 50     yes
hold delay cells, flow: SRAM inputs / stream         189 / 1,066 / 322 /    335 / 519 / 179 /      no class     no
capture / registers / scan inputs / logic            1,001 / 60             769 / 144              grows
hold delay cells, total flow + ECO                   2,638 + 322            1,946 + 0
clock network power (mW)                             13.59                  16.01                  13.59        no
total power (mW)                                     134.7                  137.1                  134.7        no
static IR drop VDD / VSS                             2.16 / 2.18%           2.23 / 2.39%           not above    no
worst setup SS / hold FF, func (ps)                  +0.4 / +4.8            +11.7 / +6.7           met          yes
worst setup SS, shift (ns)                           +4.46                  +4.46                  met          yes
SLVT share                                           18.6%                  17.4%                  32%          yes
placed standard cells                                98,520                 97,366
grid share of M2 to M7 tracks                        5.5%                   5.5%
router and sign-off DRC                              0                      0
mutants caught (all, control)                        28 of 30, 18 of 20     28 of 30, 18 of 20
===================================================  =====================  =====================  ===========  ======

The input stream's window, setup at SS plus hold at FF at the block's pins, grows from 5.2 ps to 33.7 ps at
block level, with no ECO. The RTL, outline, pins and port budgets did not change.

The clock tree of release 1.0 (left, ``make clock-picture`` on its release layout) and of release 1.1 (right):

.. image:: 011_stock_clock_tree.png
   :width: 400

.. image:: 012_clock_tree.png
   :width: 400

Runs B12 to B15
---------------

Each run is B7's flow with one change, built to GDS from synthesis in a checkout of its own (7 threads; B15 8),
and judged as B4 to B8 were: sign-off's timing run and ``make eco`` (no ECO cell in any of them), the clock
report on sign-off's extraction, ``make hold-cells``, and, for B12 to B14, sign-off's IR check (``--only ir``,
its own ``--out``). That check writes the power table but not sign-off's clock power figure, so the clock power
below is the clock power script's sum over the table; the script's comparison with sign-off's own figure was
not made for these runs.

====  ==============================  ======  =========  ======  ============  ==========  =======  ==========  ===========
Run   What changed                    Mean    Skew       Cross-  SRAM          Hold cells  Clock    IR VDD /    Setup SS /
                                      SS      SS / FF    corner  offsets       SRAM in /   power    VSS         hold FF
                                      (ps)    (ps)       (ps)    (ps)          all         (mW)                 (ps)
====  ==============================  ======  =========  ======  ============  ==========  =======  ==========  ===========
B7    (release 1.1)                   270.4   24.8 /     16.9    31.3 to 45.3  335 /       16.01    2.23 /      +11.7 /
                                              28.5                             1,946                2.39%       +6.7
B12   SRAM taps and gates sized for   271.2   24.8 /     17.0    29.9 to 45.7  367 /       16.00    2.23 /      +10.5 /
      the least loss of lead from             28.8                             1,972                2.35%       +6.4
      SS to FF
B13   leaf clusters of at most 30     272.6   25.1 /     15.8    20.5 to 45.4  352 /       15.30    2.34 /      +11.2 /
      registers on BUFx6f                     30.2                             2,369                2.43%       +6.8
B14   the tree builder's cells LVT    276.6   25.4 /     18.4    30.2 to 49.9  319 /       15.89    2.26 /      +30.4 /
                                              31.6                             2,200                2.27%       +0.9
B15   region target 13 ps below the   269.1   26.2 /     16.3    23.8 to 46.8  352 /       ..       ..          +19.0 /
      latest free region (12)                 30.7                             1,911                            +2.3
====  ==============================  ======  =========  ======  ============  ==========  =======  ==========  ===========

- B12, hold cells (third attempt): the lifted SRAMs' lead shrinks most from SS to FF, so the trim chose, of the
  tap and gate sizes that keep its SS offset within 3 ps, the pair whose lead shrinks least. The trim's own
  session read the shrink of the 28 SRAMs between 10 and 20 ps, and the choice cut it by at most 3.8 ps
  (weight bank 3's 20.2 ps not at all). A smaller shrink was partly bought with a smaller SS lead, so the fast
  corner's lead did not grow, and the SRAM inputs took 367 cells. The sizes of a tap and a gate hardly move the
  share of wire in the path, which sets the shrink. Row-store bank 0 fell 0.1 ps under the window. Not kept.
- A fourth idea was stopped at the trim: the four SRAM branches as BUFx24 in place of BUFx12f, so that fewer taps
  run late. The trim then lifted 19 taps instead of 8: the branch's load is light, and a tap is late by its
  long way to the gate, which the branch's size does not shorten.
- B13, clock power (second attempt): at the clock's 1.41 GHz, a BUFx12f of SLVT takes 3.4 fJ a cycle at 30 fF
  and 2.5 fF at its input, a BUFx6f 1.7 fJ and 1.3 fF (kit Liberty, TT), at 10 ps more delay at SS. Clusters
  of at most 30 registers on BUFx6f cut the leaf level's internal power from 3.73 to 3.25 mW and the clock
  power by 0.71 mW, to 15.30 mW. The mean rose by 2.2 ps, FF skew reached 30.2 ps, row-store bank 1 fell to
  20.5 ps ahead, the hold cells grew to 2,369 (stream capture 779), and VSS reached 2.43% at an array cluster's
  buffer, above the specification's 2.4%. Not kept.
- B14, clock power (third attempt): release 1.0's leaf cells were LVT, whose energy a cycle is about 15% below
  SLVT's. The tree builder then took larger LVT cells, the leaf level's internal power stayed at 3.77 mW, and the
  clock power fell by 0.12 mW only, for a mean of 276.6 ps and 31.6 ps of skew at FF. Not kept.
- B15, mean insertion delay: region 0 (1,159 free registers) stays 10.3 ps late at its fastest driver, and the
  target for the others lies 12 ps under it. 13 ps took the mean to 269.1 ps, under the target, but FF skew to
  30.7 ps, and line-buffer bank 0, lifted, to 23.8 ps ahead: its sign-off arrival was 18 ps later than the
  trim's session read it. Not kept. How far the lifted SRAMs move between the trim's estimate and sign-off
  (B6: 9 ps; B15: 18 ps) makes every change to the tree a gamble on the SRAM window; a second trim on
  global-route parasitics was not tried.

What limits the misses
----------------------

- Mean insertion delay, 0.4 ps over: the gated classes' aim and the lifted SRAM taps trade against it. B4 met the
  mean (268.6 ps) with skew at 30.0 and 30.5 ps; aiming the gated classes 3 ps later met the skew and cost 1.4 ps
  (B5); each tap lifted onto a root driver loads the root that feeds about half the registers (B6 to B8, from 269.3
  to 271.8 ps). The top's wires run at the kit's least width on M6 and M7 (the plan's double width cannot be built
  on them), and the trunk alone takes 23.6 ps of wire at SS. B15 met the mean (269.1 ps) with a target 1 ps
  lower, but broke the FF skew and the SRAM window.
- Cross-corner range: the gated classes pass a clone of their gate, whose delay falls more from SS to FF than the
  free registers' long top wires do, and the capture registers' lead shrinks from 15.6 ps at SS to 8.6 ps at FF.
  The depthwise clones end +8 to +9 ps and the capture registers -7.6 ps. Slowing the gated classes (B5) widened
  the range; weighing FF into the balance and balancing again at global route (band tree record) did not narrow it.
- Hold cells: the SRAM inputs (189 to 335) and logic endpoints (60 to 144) grew while the others fell. The pool
  SRAM takes 165 as in release 1.0 (166); the growth lies at the SRAMs whose taps went a level up (weight banks 2
  and 3: 118 against 18; line-buffer banks 0, 1, 10 and 11: 46 against 2). Their small lifted tap drives the long
  way to the gate, and their lead shrinks more from SS to FF than the others' (bank 11: 33.3 ps at SS, 20.8 ps at
  FF; weight bank 0, not lifted: 41.4 and 33.7 ps). Run B9 tested another cause, delay cells put in by the tree
  step's hold repair before the trim: it took the SRAM-input cells on single-load chains out in the trim's
  session, but found 4, since the global-route step's repair puts in nearly all of them (at the tree step only 4
  stood before SRAM inputs), and it ended with 371; not kept. Run B11 gave the lifted taps larger cells (BUFx8 to
  BUFx16f, for a faster way out at FF): 338 cells, the same; not kept. That repair adds cells wherever hold is
  under its 15 ps margin, so the SRAM inputs of the lifted SRAMs stand a few ps under it before repair. The logic
  class moved between 77 and 227 cells over B9 to B15 without a change aimed at it, and was not looked into
  further. The third attempt, B12, sized each SRAM's tap and gate for the least loss of lead from SS to FF and
  ended with 367; the share of wire in a lifted SRAM's path, which the sizes hardly move, sets that loss. The
  miss stays, with release 1.1's 335 SRAM-input cells as its best release figure (B14 reached 319 with a tree
  that misses three other targets).
- Clock power: the switching power at the registers' clock pins, leaf level and gate clones together, is release
  1.0's (7.00 mW against 6.94). The growth is the internal power of the extra upper levels (+0.95 mW), the
  switching of the top's and SRAM taps' long wires (+0.75 mW), and the internal power of the larger leaf buffers
  and the clones (+0.63 mW). Run B10 limited the tree builder's cells to BUFx12f and smaller: clock power
  15.93 mW (0.08 mW less), skew at FF 30.9 ps on placement estimates, VSS 2.35%; not kept. The upper levels are
  what takes the insertion delay from 351 to 270 ps, so clock power and the mean insertion delay pull against
  each other here. The second and third attempts went at the leaf level's internal power: cells of half the
  energy (B13, 15.30 mW) cost 2.2 ps of mean, the FF skew, the SRAM window and VSS; LVT cells (B14) saved
  0.12 mW. The miss stays at release 1.1's 16.01 mW; the best figure of a layout that meets the other targets
  is B7's own.
- IR drop: both rails pass the specification's 2.4%, but stay above release 1.0's. The worst points lie on the
  top's cells over the array's half of the band; B8's placement of the lifted taps takes VSS to 2.28% but costs
  the mean.

The project's own scripts
-------------------------

On the same build, in the same ``make signoff``:

=======================  =================================================================================
Script                   Result
=======================  =================================================================================
four-state reset         passes
floorplan and scan       passes at the floorplan and on the placed layout: 17 chains, all 19,019 scan flops
Vt mix                   passes: SLVT 17.4% of 97,366 cells
grid track share         5.5% of the M2 to M7 track length
clock report             passes at SS and FF (SRAM offsets); the comparison fails on the mean insertion delay
                         (270.4 ps against 270) and the cross-corner range (16.9 ps against 15)
clock power              16.010 mW, matching sign-off's 16.010 mW
scan shift               passes: 17 chains of the cloned netlist
equivalence              passes in both steps: the placed netlist against the RTL, and the final netlist
                         against the placed one register by register
views                    built and read back (LEF, GDS, SDC of both modes); the port-arc comparison fails on
                         4 arcs, all pessimistic: ``m_axis_tready`` hold by 5.9 ps at SS and 3.5 ps at FF,
                         in both modes
IR maps                  drawn (``012_ir_vdd.png``, ``012_ir_vss.png``)
=======================  =================================================================================

``make hold-cells`` and ``make port-slack`` ran on the same build after the run. Each timing model is written in
a session with one corner loaded, since with several loaded the fast view takes the slow clock to output. We read
that arc in the models of the release run: ``m_axis_tvalid`` at the smallest load and slew gives 247.4 ps in the
FF models of both modes against 369.1 ps in the SS model.

DRC on further draws
--------------------

Sign-off's deck draws 200 of the die's 999 windows on each run. On the release layout (the release run's DEF and
GDS, in the clone) the drc group ran again with four further seeds, each with its own ``--out``:

=========  ===========  ===========================================================================
Seed       Windows      Result
=========  ===========  ===========================================================================
release    200          PASS; 148,173 markers in the 13 rules that stock blocks break, not judged
11         200          PASS; 147,013 such markers
12         200          PASS; 153,721 such markers
13         200          PASS; 150,864 such markers
14         200          PASS; 147,422 such markers
=========  ===========  ===========================================================================

How far the five draws overlap was not worked out, so they cover between 200 and 999 windows of the die.

Not checked here: the windows that no draw took, the power and IR drop with SRAM views other than typical, IR drop
at the slow corner's supply, and a top balanced to the new insertion delays.
