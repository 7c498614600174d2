Release 1.3: the gated clock tree at both corners
=================================================

Release 1.2 took power and IR margin back with eight gated classes of ``clk``, and its tree missed its own skew,
cross-corner and hold-cell budgets. This record gives the measurement of release 1.2 that the work started
from, the runs that decided the new tree, and the release run. Function, RTL, outline, pins, modes, port
budgets, the grid, the eight gated classes and the power recovery stage are unchanged.

Release 1.2 measured
--------------------

All figures are from release 1.2's judged layout (after the power recovery stage) and sign-off's extraction
of it, read with ``make clock-stages``, ``make hold-cells``, ``make hold-compare`` and ``make
slack-histogram``. Arrivals in this section are the late ones, with the constraints' 5% derate, so they stand
about 22 ps above the clock report's mean (293.0 against 271.1 ps at SS).

**Stage by stage.** Mean delay a register sees in each kind of stage, cell and wire, at SS and FF (ps):

====================================  ============  ============  ============  ============
Stage, cell + wire                    free SS       free FF       gated SS      gated FF
====================================  ============  ============  ============  ============
trunk                                 27.6 + 24.5   16.7 + 25.3   27.6 + 24.5   16.7 + 25.3
root driver                           35.8 + 24.9   23.4 + 26.1   35.9 + 26.1   23.5 + 27.5
level 1 and 2 nodes, or branch        67.0 + 12.0   43.5 + 12.2   30.2 + 5.9    17.8 + 5.8
balance delay buffers                 0.5           0.3           37.9 + 0.2    22.9 + 0.2
region driver, or gate clone          29.4 + 4.4    17.6 + 4.7    42.1 + 5.0    22.7 + 5.5
leaf levels                           48.6 + 3.5    29.8 + 3.9    47.6 + 3.4    28.4 + 3.7
====================================  ============  ============  ============  ============

From SS to FF the gated paths lose 11.6 ps more than the free ones, and 11.5 ps of it is cell delay. The gate
clone keeps 0.54 of its SS delay at FF where a region buffer keeps 0.60 (7.6 ps), and the small balance buffers
(0.60) with the gated branch stand where the free path has two BUFx24 nodes (0.65), 3.8 ps. The wires differ by
0.1 ps. The array's leaf clones (ICGx4) lose 18.3 ps from SS to FF against about 9.3 ps for a leaf buffer, most
of the array's 8 ps over the free registers. The capture driver's path holds 75.7 ps of wire, which does not
shrink, so its 30.4 ps lead at SS falls to 15.2 ps at FF.

**The tree step against sign-off.** Skew over all registers but the capture registers, late arrivals:

=========================================================  =============  =============
Source                                                     SS             FF
=========================================================  =============  =============
sign-off's extraction of the final layout                  36.1 (293.5)   38.8 (206.5)
fresh session, placement estimate of the final layout      31.1 (295.4)   33.9 (207.1)
fresh session, placement estimate of the tree step's base  24.7 (293.1)   29.3 (204.7)
=========================================================  =============  =============

For the earliest and latest register at SS, sign-off reads 11.9 ps more skew than the tree step's database:
7.7 ps on the root nets' wires, of which the SRAM trim's four lifted taps on ``clock_top_0_0_net`` make 5.4 ps
(3.75 fF at its far west end) and the extraction against the estimate 2.3 ps; 3.3 ps in cells; 1.0 ps on leaf
nets. At FF the same split gives 6.0, 2.2 and 2.7 ps. The tree step's own figures (its ``Region balance`` lines)
sit 21 to 34 ps below a fresh session's estimate of its own database, by branch: 22 to 23 ps under the branches
near the root drivers and 28 to 34 ps under the far ones and the capture driver. So it balanced on figures that
already had the far branches about 7 ps early. The cause inside that session was not found.

**Hold delay cells by path class**, with sign-off's hold slack at FF at their endpoints:

===============================  =====  =========  ==========  =========
Class                            Cells  Endpoints  Worst (ps)  Mean (ps)
===============================  =====  =========  ==========  =========
capture (stream inputs)          519    260        11.7        15.8
SRAM inputs                      366    373        21.6        46.0
scan                             680    611        12.7        27.4
gated to free                    325    286        14.4        20.6
gated to another gate            313    308        23.1        28.6
launched by capture registers    284    393        20.1        30.3
other register classes           112    113        17.1        ..
rest and mixed                   21     273        ..          ..
total                            2,620  2,617      ..          ..
===============================  =====  =========  ==========  =========

Global routing's repair, which placed 1,590 of the cells with its own global-route estimate, read hold against
sign-off (estimate minus sign-off, mean and 95th percentile, ps): capture +11.9 and +12.6, SRAM inputs -8.4 and
+0.8, scan +1.9 and +9.8, gated to free +7.5 and +10.3, gated to another gate -2.8 and -0.8, launched by capture
registers +0.8 and +3.7, array -1.0 and +5.4. Every endpoint was padded to 15 ps at that estimate.

**Setup slack at SS**, func mode:

==========================================  ================  ===============
                                            before recovery   after recovery
==========================================  ================  ===============
worst                                       22.9 ps           10.2 ps
endpoints within 5 / 10 / 20 ps of worst    18 / 63 / 546     453 / 735 / 1,381
endpoints under 20 ps                       0                 725
==========================================  ================  ===============

The five worst paths before the stage are adder chains of the upsampler, the array and the line writer (18 to 22
stages, 22.9 to 23.6 ps); after it, the requantizer's ``rounded`` to ``block`` select logic (17 stages, three
of the five), an array product (21 stages) and a depthwise lane (20 stages), all at 10.2 to 10.3 ps.

**The plan's estimates against these figures.**

- Mean: the plan put the free registers on the gated path near the gated classes' 272.6 ps. The gated classes
  carry 37.9 ps of balance delay buffers (late arrivals), set there to hold FF level, so a tree with like stages
  needs no such lag and its mean is bound by its latest regions, not by 272.6 ps.
- Cross-corner range: the plan's capture term of about 8 ps and a spread of the rest of 15 to 18 ps. The
  capture registers shift 15.2 ps late-arrival units between the corners, more than the plan's 8 ps, because
  their path is wire-heavy; the rest of the range is the 11.6 ps gated-free divergence, which like stages remove.
- Hold cells: the plan counted 683 cells on register paths. The register-to-register classes hold 1,034 (202 of
  them behind logic), the capture endpoints 519, the SRAM inputs 366 and scan 680. Gated-to-free (325) follows
  the divergence, and the SRAM inputs were padded about 8 ps beyond need on average.

What was built
--------------

- **Like stages (C1).** The free registers' 16 region drivers and the capture registers' driver are ICG gates
  with the enable held high by a TIEHI cell and the test enable on the clones' net, on the same four branches
  as the clones; the halving's level-1 and level-2 nodes are removed once nothing hangs on them
  (``flow/clock_top.tcl``, ``flow/clock_regions.tcl``). The timer passes no rising edge through such a gate, so
  the flow and the project's timing scripts read copies of the register libraries without the condition on the
  gate's falling arc. The equivalence check's second step takes library gates as enables (it had ended
  with no answer on the unmatched tied-on gates; see tools/README.rst), and the scan shift of all 17 chains passes on the netlist. The
  array's leaf clones were not matched to the leaf buffers, and the leaf groups were not changed.
- **Capture lead (C2).** Stated at 10 ps at FF, from release 1.2's +11.7 ps of stream hold at a 14 ps lead, and
  14 ps at SS for stages that keep 0.7 of their delay. The capture driver is a tied-on gate on its branch and
  the balance aims at both leads. It reaches 11.9 ps at SS and only 1.4 ps at FF: its path is wire-heavy, and on
  the branch it cannot be made earlier (fed from the root net, C10, its long wire delayed every region below).
- **Two-corner balance (C4).** Size (ICGx3 to ICGx5, buffers for the array's drivers) and threshold flavour of
  every region-level cell, by the least squared error against a slow and a fast target together, on nominal
  arrivals (``flow/clock_balance.tcl``). The tree step runs it with sizes and flavours; the step before global
  routing runs it again in a fresh session with delay buffers, and then the SRAM trim. The SRAM branches hang on
  two SRAM roots of their own beside the root drivers, so a lifted tap loads no register's path. The top's
  double-width rule is gone.
- **Post-route trim (C5).** ``make trim`` sets the region-level cells' flavours on sign-off's extraction of the
  routed layout, which a flavour change leaves exact, and undoes itself if setup falls. Sign-off's slack run is
  then made again on its result and feeds the ECO, whose log names its inputs. On C12 and C13 it changed 2
  cells: one flavour step moves a region further than its remaining error.
- **Hold by class (C3).** Hold repair waits for global routing. Its aims are 5 ps plus the estimate's error
  measured on release 1.2 (95th percentile): 18 ps at the capture registers and 6 ps at the SRAM inputs, by a
  clock uncertainty on their clock pins for the repair alone, and 10 ps elsewhere. The power recovery's hold
  floor is 5 ps plus its measured error, without the flow's margin. The design repair runs once more after the
  hold repair, for the slew of its cells.
- The power recovery stage runs after all of this, on the final tree, with its floors as before.

Runs
----

Each run rebuilt the layout from the tree step (or from global routing, where only its hook changed) with the
flow as it then stood. The flow changes of runs C1 to C11 are described here and were not committed as code;
C12's are commit 8c276b4, C13's commit 77c0642 and C14's commit 7ca5bea. Figures are sign-off's extraction read by the clock report where a run got that far,
and the balance's own lines otherwise.

- **C1.** Region drivers of the free and capture registers became clock gates with the enable tied on, on the
  branches beside the clones, and the level-1 and level-2 nodes went; the balance aimed at SS and FF together.
  It read late arrivals at SS and early ones at FF, both with the 5% derates, and so set targets of 290.8 and
  166.8 ps. The SRAM trim lifted 12 taps onto the root nets. Stopped after the route; the units were wrong.
- **C2.** The balance worked on nominal arrivals (late over 1.05, early over 0.95) with the slow target at most
  268 ps. The SRAMs now came late against the faster registers and 22 taps went onto the root nets, which
  spread the regions to 261 to 323 ps before the second balance. Stopped at global routing.
- **C3.** An SRAM root beside the root drivers, on the trunk's net, fed the SRAM branches. Sign-off: mean 259.4
  ps, skew 25.0 ps at SS and 31.0 ps at FF, cross-corner range 22.3 ps, gated minus free shift -1.0 ps. The
  capture registers led by 6.3 ps at SS and lagged by 0.6 ps at FF, and all 28 taps had gone onto the SRAM root,
  whose load left the SRAMs late. Hold at FF -3.9 ps into one SRAM before the ECO.
- **C4 and C5.** An SRAM trunk beside the registers' trunk at the clock pin: its long wires to the four
  branches left the SRAMs 40 to 112 ps late. C5 also lifted the region cells still late at their fastest onto
  the root nets, and each lift delayed every region below that root, so that 20 were lifted. Both stopped at
  global routing.
- **C6.** SRAM branches on the root drivers again, with the region lifts taken from the arrivals before any
  lift: five lifts still left regions up to 33 ps over the target. Stopped at global routing; region lifts
  were dropped.
- **C7.** C3's SRAM root, no region lifts, the slow target at most 280 ps. Sign-off: mean 265.8 ps, skew 27.1
  and 23.6 ps, range 33.0 ps (the capture registers -13.2 to +19.8 ps), SRAM offsets at SS -4.4 to +28.5 ps, and
  4,634 hold delay cells, 1,849 of them on the SRAM inputs. The balance and sign-off agreed region by region
  within a standard deviation of 3.4 ps at SS and 2.3 ps at FF.
- **C8.** A second lift onto the trunk's net for SRAMs still late on the root: nine such taps delayed every
  register by about 13 ps. Stopped.
- **C9.** Two SRAM roots, one for each half, the second balance ahead of the SRAM trim, the trim's aim 48 ps
  (late arrivals): 11 taps went two levels up and moved every register about 15 ps later (the clock trim stage
  read a mean of 306.1 ps). Stopped after the trim stage.
- **C10.** SRAM branches on the root drivers as in release 1.2, the trim ahead of the balance, and the capture
  driver fed from the root net: its long wire and 15 lifted taps spread the regions to 257 to 330 ps. Stopped.
- **C11.** C9 again (the same layout); stopped for C12.
- **C12.** C9 with one lift at most. The first release run on it failed sign-off's clock slew at TT (region 2's
  seven registers at 77.3 ps against 60, driven straight by an RVT ICGx2) and its output slew at SS (eight of the
  hold repair's BUFx2 cells at 346 to 348 ps against 320, each driving ten pins).
- **C13.** C12 without the ICGx2 sizes in the balance, and with the design repair run once more after global
  routing's hold repair (it resized six cells), commit 77c0642. The second release run on it failed sign-off's
  output slew at SS on six other BUFx2 hold cells at 346 to 348 ps, which the power recovery had moved to RVT.
- **C14.** C13 with the power recovery taking back any move that leaves a pin over its slew limit (it took back
  six) and the ECO making a cell over its limit stronger (it found none), commit 7ca5bea. The tree is C13's.

=================================  ============  ===========  ============  ===========  ===========  ========
Figure, sign-off extraction        release 1.2   C3           C7            C12          C13          target
=================================  ============  ===========  ============  ===========  ===========  ========
mean insertion delay at SS         271.1         259.4        265.8         267.5        270.3        275
skew at SS / FF, capture aside     32.4 / 36.1   25.0 / 31.0  27.1 / 23.6   20.6 / 29.4  19.9 / 27.2  30 / 30
cross-corner range, all registers  26.9          22.3         33.0          23.6         24.0         18
gated minus free shift             about 9       -1.0         -2.5          -0.5         -1.7         ..
capture lead at SS / FF            28.0 / 14.0   6.3 / -0.6   15.7 / 3.4    13.0 / 2.4   11.9 / 1.4   14 / 10
SRAM offsets at SS                 25.8 to 47.7  ..           -4.4 to 28.5  2.5 to 46.9  0.5 to 43.4  30 to 50
hold delay cells, flow and ECO     2,620         ..           4,634         4,034        3,783        1,946
=================================  ============  ===========  ============  ===========  ===========  ========

C12's tree figures are from the clock trim stage's layout on the extraction that the stage read, C13's from
its final layout (the ECO and the power recovery stage change no clock cell); C7's hold cells were counted
before the ECO.

Where the tree stands
---------------------

The balance's own model against sign-off, on C13 (the clock report in a fresh session on the database written
after global routing, with placement estimates, against sign-off's extraction of the final layout):

========================================  ===============  =============  ==========
Figure                                    balance's model  sign-off       difference
========================================  ===============  =============  ==========
mean at SS / FF                           270.6 / 185.9    270.3 / 187.3  0.3 / 1.4
skew at SS / FF, capture registers aside  19.8 / 28.4      19.9 / 27.2    0.1 / 1.2
cross-corner range, all registers         24.9             24.0           0.9
SRAM offsets at SS                        6.8 to 41.4      0.5 to 43.4    ..
========================================  ===============  =============  ==========

The registers' tree is estimated within 1.4 ps of sign-off on skew, mean and range at both corners. The
SRAMs are not. Inside its own session the trim set every SRAM but four within 5 ps of its aim, while a fresh
session's estimate of the database written right after global routing reads them 6.8 to 41.4 ps ahead (C12:
10.0 to 42.9 ps). On C12's
final layout the fresh estimate and sign-off read the SRAM clock pins within 6 ps of each other (line buffer
bank 1: 279.3 against 285.0 ps, late arrivals), so what misleads the trim is the same session state that put the
tree step's own balance 21 to 34 ps off in release 1.2, not the wire model. A trim in a session of its own after
global routing was not tried.

The hold cells grew to 3,783 on C13 (4,034 on C12), 1,395 of them on the SRAM inputs by the endpoint they
delay. Those SRAMs sit -23.1 to +25.2 ps from their registers at FF, so the repair padded their inputs, and
sign-off then reads 27.2 ps of hold at the worst SRAM input and 89.6 ps on average: on C12 the global-route
estimate differed from sign-off there by -25.6 to +24.8 ps (5th and 95th percentiles), too widely for a class aim
to help. The capture registers took 777 cells at an aim of 18 ps that release 1.2's error set; on C12 the estimate
read them 3.6 ps low instead of 11.9 ps high, so the aim was about 16 ps too high for this tree. The
register-to-register classes fell from 1,034 to 582, gated to free from 325 to 8.

Not tried: the SRAM trim in a fresh session after global routing; aims set from C12's own hold comparison; the
array's leaf clones matched to the leaf buffers; a dedicated branch for the capture driver near its root.

Release runs
------------

Two release runs, ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=8`` in a fresh clone with ``build/``
empty and the lock beside it, were started and stopped once sign-off had failed a check:

- On commit 13e8370 (C12's flow), from 23:33: sign-off failed ``electrical`` (eight BUFx2 hold cells at 346 to
  348 ps of output slew at SS against 320 ps) and ``clocks`` (77.3 ps of clock slew at TT against 60 ps at the
  seven registers of region 2). Lock, design, structure, grid, equivalence, crossings, bench, coverage, LVS,
  parasitics, corners, slack, exceptions, constrained and sdc had passed; the rest had not run.
- On commit 77c0642 (C13), from 00:35, after a rebuild that gave the same final DEF as the project's checkout:
  sign-off failed ``electrical`` on six other hold cells, which the power recovery had moved to RVT (346 to 348
  ps). Lock, size, placement, design, structure, grid, crossings, equivalence, bench, coverage, parasitics,
  slack, corners, LVS and power passed. The whole run was then killed by the system (``Killed`` in its log, at a
  time when two other sign-off runs of the project's checkout ran beside it), before the clocks, mutants,
  gate-level, IR and DRC checks reported, so the clock slew fix was not judged there. The project's scripts that
  read its results then failed for want of them; the reset check, the scan shift and the equivalence check in
  its two steps passed, and the views were written and read back, but their port-arc comparison failed on the
  model's ``apb_paddr[3]`` setup arc at SS, 21.34 ps pessimistic against the 20 ps tolerance for ``pclk``.

The record, ``runs/signoff.csv``, was written by a run of its own with ``--record`` on C14's layout in the
project's checkout (commit d54b86c), since sign-off refuses ``--record`` in a release run. On C14's layout,
sign-off's ``electrical`` check passes (13 of 13) and so does ``clocks`` (16 of 16), clock slew at TT among it.

The release run
---------------

A third run, on commit 9c6a682 (tag ``release-1.3``), ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=8``
in a fresh clone with ``build/`` linked to an empty folder and the specification's lock beside the clone, with
no other run beside it, started at 03:51 and rebuilt the block from synthesis to GDS by 03:59, the trim, ECO
and power recovery by 04:16; sign-off ended at 05:07 and the project's scripts at 06:15. The routed DEF and the final DEF are the same files, bit for bit, as C14's in the
project's checkout (final DEF 2221d829), so the record run's figures are the release layout's. The trim changed
2 cells, the ECO added 1 delay cell (on an endpoint that is not a stream input) and no stream cell, and the
power recovery (floors 14.5 ps of setup and 12.1 ps of hold, from its largest estimate errors of 4.5 and 7.1
ps) moved 20,344 cells to slower flavours and took 339 moves back, 6 of them for slew. Sign-off gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 388 s
    PASS  slack        36 of 36 items passed, 391 s
    PASS  clocks       16 of 16 items passed, 1351 s
        slew/func/TT  55.837 ps (at most 60); 0 of 19019 pins over
    PASS  power        4 of 4 items passed, 2064 s
        total  130 mW on the run test=full_frame +load_period_ns=10, mode func, corner TT
    PASS  ir           2 of 2 items passed, 2366 s
        drop/VDD  1.3623 % (at most 2.4), 9.54 mV at clock_array_14 (307.152, 158.49)
        drop/VSS  1.2827 % (at most 2.4), 8.98 mV at clock_sram_tap_5 (59.346, 129.06)
    PASS  gatesim      22 of 22 items passed, 2597 s
    PASS  drc          3 of 3 items passed, 2991 s
    PASS  mutants      2 of 2 items passed, 3037 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS aspp_head: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Worst slack in both modes: setup +14.6 ps at SS (func), hold +6.3 ps at FF (a stream input), hold +15.1 ps and
setup +85.6 ps at TT. The surviving mutants are release 1.2's four (2, 22, 107 and 109).

==========================================  =======================  =======================  ===============  ====
Figure                                      Release 1.2              Release 1.3              Target           Met?
==========================================  =======================  =======================  ===============  ====
skew at SS / FF, capture registers aside    32.4 / 36.1 ps           19.9 / 27.2 ps           30 ps            yes
cross-corner range, all registers           26.9 ps                  24.0 ps                  18 ps            no
capture registers' shift, SS to FF          ..                       -10.6 ps                 reported
SRAM clock offsets at SS                    25.8 to 47.7 ps          0.5 to 43.4 ps           30 to 50 ps      no
SRAM clock offsets at FF                    ..                       -23.1 to +25.2 ps        reported
mean insertion delay SS / FF                271.1 / 191.7 ps         270.3 / 187.3 ps         275 ps at SS     yes
balance's skew and mean against sign-off    8 to 9 ps apart          within 1.4 ps            3 ps             yes
stream setup SS / hold FF, ECO cells        +29.4 / +11.7 ps, 0      +14.8 / +6.3 ps, 0       5 / 5 ps, 50     yes
hold delay cells, flow + ECO                2,620 + 0                3,782 + 1                1,946            no
clock network power, 8 x 8                  14.3 mW                  14.3 mW                  14.8 mW          yes
total power, 8 x 8 workload                 129.2 mW                 129.2 mW                 132 mW           yes
total power, full frame window              130.0 mW                 130.0 mW                 beside it
static drop VDD / VSS, full frame           9.1 / 8.6 mV             9.5 / 9.0 mV             15.0 mV          yes
worst setup SS / hold FF, both modes        +10.2 / +10.4 ps         +14.6 / +6.3 ps          +10 / +5 ps      yes
setup / hold at TT                          +83.8 / +19.7 ps         +85.6 / +15.1 ps         met              yes
SLVT share                                  4.9% of 98,029           4.6% of 99,208           32%              yes
throughput, DRC                             384 cycles, none         384 cycles, none         384, none        yes
coverage, lines / branches                  99.811 / 99.704%         99.811 / 99.704%         1.2 or better    yes
mutants caught                              28 of 30, 18 of 20       28 of 30, 18 of 20       1.2 or better    yes
==========================================  =======================  =======================  ===============  ====

The tree figures are the clock report's on sign-off's extraction, in the release run. The 8 x 8 figures are
sign-off's power run with ``signoff/aspp_head_8x8.toml`` on the release layout (``make power-8x8`` in the release
run: 129.2 mW). The hold cells are ``make hold-cells``: 1,394 on the SRAM inputs, 777 on the capture registers,
556 between registers, 393 on scan inputs and 662 on other logic endpoints, with the ECO's one cell on an SRAM
input.

The project's scripts in the release run, which ended with exit 2 on the listed misses:

====================================  ==========================================================================
Script                                Result
====================================  ==========================================================================
four-state reset check                RESET-X PASS
floorplan and scan check              passed, at the floorplan (62.6%) and after placement (62.9%)
Vt mix                                VT-MIX PASS: SLVT 4.6% of 99,208 cells, limit 32%
grid share                            5.5% of the M2 to M7 track length
clock report, SS                      FAIL: 11 SRAMs under 30 ps ahead (the line buffer's banks 0 to 3 and 10 to
                                      16, 0.5 to 27.2 ps)
clock report, FF                      PASS
clock comparison                      FAIL: cross-corner range 24.0 ps, above 18 ps; skew and mean pass
clock power                           PASS: 14.288 mW against sign-off's 14.288 mW
hold delay cells                      FAIL: 3,783 in all, above 1,946
power split                           PASS: 130.0 mW by unit and by kind against sign-off's 130.0 mW
IR layer split                        VSS PASS; VDD FAIL: the shares at ``clock_array_14`` summed to 9.22 mV
                                      against the drop of 9.54 mV (96.7%, against a 3% tolerance)
power window                          PASS: the configuration holds the measured window
8 x 8 power run                       PASS: 129.2 mW (``signoff/aspp_head_8x8.toml``)
scan shift                            SCAN-SHIFT PASS: 17 chains
equivalence, two steps                both steps EQUIVALENT (placed netlist against the RTL, final against placed)
views, readback, port arcs            READ-LEF, READ-GDS and READ-SDC PASS; PORT-ARCS FAIL on ``apb_paddr[3]``
                                      setup at SS, +21.34 ps against the 20 ps tolerance of ``pclk``
IR maps                               both rails drawn (``runs/018_ir_vdd.png``, ``runs/018_ir_vss.png``)
====================================  ==========================================================================

The IR layer split took each layer's share from one solve with that layer's resistance raised by 5%, which
reads every share low, since the current turns away from the layer made worse; the sums at the four points
were 96.7 to 99.2% of the drop. The script now takes a central difference (raised and lowered by 5%, commit
c27557c), and ``make ir-layers`` from that commit, on the release run's layout and sign-off run, gives (mV):

=====  ==============================  ========  ======  ======  ======  ======  ===============
Rail   Point                           Drop      M9      M8      M2      M1      V2 to V4 and M5
=====  ==============================  ========  ======  ======  ======  ======  ===============
VDD    ``clock_array_14``              9.54 mV   2.00    1.28    1.72    1.19    1.01
VDD    leaf of region 11               8.69 mV   2.13    1.47    1.06    0.73    1.05
VSS    SRAM tap ``clock_sram_tap_5``   8.98 mV   0.86    0.46    1.71    1.10    3.37
VSS    ``clock_array_14``              8.73 mV   2.25    1.31    1.15    0.80    0.95
=====  ==============================  ========  ======  ======  ======  ======  ===============

The shares sum to 99.9 to 100.3% of the drop at the four points. At the VDD points and the second VSS point M9
and M8 carry 34 to 41% of the drop, as in release 1.2 (37 to 45%). The worst VSS point is new: it lies at the west end of
the band among the SRAM roots' tap buffers (``clock_sram_tap_0``, ``_1``, ``_4`` and ``_5`` and
``clock_gated_branch_0``, five BUFx12f cells within 10 um, 0.85 mA in all), where M2 to M5 and their vias
carry 5.1 mV of the 8.98 mV and M9 only 0.86 mV: a local crowding of the clock cells that release 1.3 added,
not the straps.

The port-arc miss is the one of the second release run, on the same arc and by the same 21.34 ps: the model's
setup arc of ``apb_paddr[3]`` is pessimistic at SS and its hold arc 8.9 ps optimistic at SS and 6.8 ps at FF.
The port's net is long (15.5 fF, with 105 ps of slew at SS behind the constraints' BUFx2 driver); whether
that is the cause inside the model writer was not found out. The models were written a second time on C14's layout from constraints without any driving cell, and
came out byte for byte the same, so the data inputs' driver enters no arc; each model is written in a session
with its own corner's libraries alone, and the FF models' clock-to-output arcs match the block's own FF timing
within 0.5 ps.

.. image:: 018_final.png
   :width: 480

.. image:: 018_clock_tree.png
   :width: 640

.. image:: 018_ir_vdd.png
   :width: 640

.. image:: 018_ir_vss.png
   :width: 640

What is met and what is not
---------------------------

Met at sign-off on the release layout: the skew at both corners, the mean, the balance's agreement with sign-off,
the stream with no ECO cell, clock and total power, the static drop, the worst setup and hold in both modes at
SS, TT and FF, the Vt mix, throughput and DRC; bench, coverage and mutants at release 1.2's figures, equivalence
in two steps, the 17-chain scan shift and the reset check. Missed, each after more than three attempts (runs C1
to C14) and listed in ``signoff/pending``: the cross-corner range (24.0 ps against 18), 11 SRAM offsets at SS,
the hold delay cells (3,783 against 1,946), and the views' port-arc comparison on one APB arc.
