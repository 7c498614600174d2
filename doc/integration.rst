Integration notes for the ASPP head
===================================

The ASPP head is one flat hard block in ASAP7. It takes an encoder map on a 256-bit AXI4-Stream from the west,
returns the upsampled result on a 128-bit AXI4-Stream to the east, and is programmed over APB4 from the south. It
runs at 1.41 GHz (709 ps) at SS, 0.63 V, 100 C, with the APB port on its own 100 MHz clock. The die is
366.768 x 262.71 um and holds 28 SRAMs and 98,869 standard cells, not counting taps, fill and decaps. Power comes
from package bumps over the block, which land on its own M9 straps.

The layout handed off is release 1.4, rebuilt by the release run from a clean checkout of commit c3bc678 (run
record "Release 1.4: frame starts settled when they are taken"). It is release 1.3's design, flow and clock tree
with the line writer's two input-side faults mended, built again from synthesis: the free and capture registers
hang on tied-on clock gates beside the gated ones, the tree is balanced at SS and FF, and a post-route trim sets
the flavour of the region-level clock cells. The outline, pins, modes and port budgets are release 1.1's. The
release run, ``make signoff SIGNOFF_ARGS=--release``, gave SIGNOFF PASS (see "Open items" for what stays open).
The mean clock arrival is release 1.3's within 0.2 ps, so a top balanced to release 1.3 needs no re-balance; one
balanced to release 1.2 must re-balance (section "Clocks").

Pins
----

Every signal pin is a 0.024 x 0.084 um rectangle on the die edge, on the layer's track grid. The input stream is
on the west edge and the output stream on the east edge, both within the middle logic band between the two SRAM
rows. APB, clocks, resets and test pins are on the south edge. Positions are along the edge from the die's lower
left corner, as placed in the release layout. Bits of a bus are placed in order, with bit 0 lowest.

================================================  =====  =====  =====  ==========================================
Port                                              Dir    Side   Layer  Position along the edge (um)
================================================  =====  =====  =====  ==========================================
``s_axis_tdata[255:0]``                           in     west   M4     y = 93.756 to 167.196, 0.288 pitch
``s_axis_tvalid``, ``s_axis_tlast``               in     west   M4     y = 167.484, 167.772
``s_axis_tuser[2:0]``                             in     west   M4     y = 168.060 to 168.636
``s_axis_tready``                                 out    west   M4     y = 168.924
``m_axis_tdata[127:0]``                           out    east   M4     y = 93.036 to 166.188, 0.576 pitch
``m_axis_tvalid``, ``m_axis_tlast``               out    east   M4     y = 166.764, 167.340
``m_axis_tuser[2:0]``                             out    east   M4     y = 167.916 to 169.068
``m_axis_tready``                                 in     east   M4     y = 169.644
``pclk``, ``presetn``                             in     south  M5     x = 148.044, 148.428
``apb_paddr[11:0]``                               in     south  M5     x = 148.812 to 153.036, 0.384 pitch
``apb_psel``, ``apb_penable``, ``apb_pwrite``     in     south  M5     x = 153.420, 153.804, 154.188
``apb_pwdata[31:0]``                              in     south  M5     x = 154.572 to 166.476
``apb_pstrb[3:0]``                                in     south  M5     x = 166.860 to 168.012
``apb_pprot[2:0]``                                in     south  M5     x = 168.396 to 169.164
``apb_prdata[31:0]``                              out    south  M5     x = 169.548 to 181.452
``apb_pready``, ``apb_pslverr``                   out    south  M5     x = 181.836, 182.220
``rst_n``, ``clk``                                in     south  M5     x = 224.268, 226.188
``scan_en``, ``test_mode``                        in     south  M5     x = 228.108, 230.028
``scan_in[16:0]``, ``scan_out[16:0]``             in,    south  M5     in pairs 0.96 apart (see "Scan")
                                                  out
================================================  =====  =====  =====  ==========================================

The placement is written in ``flow/pins.tcl``, which finds the middle band from the core and the 84 um SRAM rows,
so the positions above move only with the outline. The script has not changed since run 4. We read all 524 pins
of the DEF of release 1.0 (run 14's ECO), and each has the layer, size and position in the table. The PINS
section of release 1.1's DEF is the same, line for line. Ports, protocols and registers
are specified in the interface page (*Interface of the ASPP head*, section "Ports").

Clocks
------

``clk`` and ``pclk`` are asynchronous to each other. The only crossing is inside the APB bridge, through two-stage
synchronizers, so the top declares the two clocks asynchronous. In scan shift both clocks run at 10 ns.

The table gives the clock tree's insertion delay from the pin to the registers, from the project's clock report on
the release 1.4 layout with sign-off's extraction of it, in the release run (the ECO and the power recovery stage
change no clock net). Skew is the spread between the earliest and the latest register.

=======  ======  =========  ==========  =========  ==========  ========  ==================  ==================
Clock    Corner  Registers  Earliest    Mean       Latest      Skew      Mean, release 1.3   Mean, release 1.2
=======  ======  =========  ==========  =========  ==========  ========  ==================  ==================
clk      SS      18,927     254.1 ps    270.1 ps   285.6 ps    31.5 ps   270.3 ps            271.1 ps
clk      FF      18,927     175.7 ps    187.3 ps   196.7 ps    21.0 ps   187.3 ps            191.7 ps
pclk     SS      93         91.9 ps     92.7 ps    93.9 ps     2.0 ps    93.1 ps             92.6 ps
pclk     FF      93         61.3 ps     62.4 ps    64.0 ps     2.7 ps    62.3 ps             62.1 ps
=======  ======  =========  ==========  =========  ==========  ========  ==================  ==================

The mean of ``clk`` moved by 0.2 ps at SS and less than 0.1 ps at FF from release 1.3, so a top balanced to
release 1.3 needs no re-balance; from release 1.2 the FF mean moved by 4.4 ps, more than 3 ps, so a top balanced
to release 1.2 must re-balance to these figures. The timing models say the same in their first line from commit
d990746; the release run's models still carried release 1.3's note. Without the input stream's 261
capture registers, which are clocked ahead on purpose, the skew of ``clk`` is 25.7 ps at SS and 21.0 ps at FF,
and the registers' shift between the corners spans 25.3 ps. The registers at
the ports stand against their clock's mean arrival as below (same report, negative is earlier than the mean).

===================  =====  =========  =================  =================
Ports                Clock  Registers  SS (ps)            FF (ps)
===================  =====  =========  =================  =================
input stream         clk    261        -16.0 to +1.2      -9.7 to -3.9
``s_axis_tready``    clk    1          -4.5               -0.7
output stream        clk    133        -5.1 to -1.0       -3.2 to +2.4
``m_axis_tready``    clk    270        -5.1 to -1.0       -3.2 to +2.4
APB inputs           pclk   53         -0.5 to +0.6       -0.7 to +0.5
APB outputs          pclk   36         -0.8 to +0.3       -1.1 to +0.3
===================  =====  =========  =================  =================

Every register's region-level cell is a clock gate: a copy of its class's gate, or a gate with its enable tied
on (the free registers and the capture registers), so a top sees no difference between the classes at the
ports. The SRAMs are clocked 8.2 to 44.6 ps ahead of the registers that feed them at SS, and 10 of them fall
below the 30 ps that the clock report asks for (the line buffer's banks 0 to 3, 10 to 14 and 16). At FF they
stand -18.0 to +20.7 ps from their registers. Hold into them is met at sign-off with the flow's delay cells. This is
internal to the block.

Port budgets
------------

The block's constraints count every port budget from the mean clock arrival at the block's registers (the
insertion delay above), so the top balances its tree to that point. The uncertainty is 21 ps for setup and 8 ps
for hold on every clock, with 5% OCV. Input drivers are ``BUFx2_ASAP7_75t_L`` and output loads 5 fF. The table
gives the time outside the block (the SDC's input and output delay), the time left inside, how much of it the
block uses at SS (inside less the setup slack), and the worst hold slack at FF. The input and output streams are
data, valid, last and user.

=======================  ========  ========  ========  ===========  ===========
Ports                    Outside   Inside    Used      Setup slack  Hold slack
                                                       SS           FF
=======================  ========  ========  ========  ===========  ===========
input stream             460 ps    249 ps    236.5 ps  +12.5 ps     +11.0 ps
``s_axis_tready``        460 ps    249 ps    156.0 ps  +93.0 ps     +53.5 ps
output stream            320 ps    389 ps    234.6 ps  +154.4 ps    +50.7 ps
``m_axis_tready``        320 ps    389 ps    358.6 ps  +30.4 ps     +35.5 ps
APB inputs               5 ns      5 ns      0.50 ns   +4.50 ns     +26.2 ps
APB outputs              5 ns      5 ns      0.41 ns   +4.59 ns     +71.3 ps
``rst_n``                354.5 ps  354.5 ps  268.7 ps  +85.8 ps     +36.8 ps
``presetn``              5 ns      5 ns      0.24 ns   +4.77 ns     +45.0 ps
=======================  ========  ========  ========  ===========  ===========

Every slack in the table is sign-off's, from the release run's timing in the functional mode with its own
extraction of the release layout, taken by port group with ``make port-slack``. The input stream uses 236.5 ps of
its 249 ps and keeps +11.0 ps of hold at FF with no ECO cell: its window between setup at SS and hold at FF is
23.5 ps at block level, against 5.2 ps in release 1.0 (+0.4 and +4.8 ps after 322 delay buffers and 234 port
buffer swaps).

Sign-off lists only the worst path into each endpoint, which hides a port's path wherever another path into the
same register is worse. In release 1.0 that hid an ``m_axis_tready`` path at one register, and a session of our
own in OpenSTA showed it better than the figure in the table. That session was not repeated on release 1.1.

In scan shift every port has half of the 10 ns period outside the block. Sign-off on the release layout reads a
worst setup slack at SS of +4.50 ns at the inputs and +4.62 ns at the outputs (a scan output) in that mode, and the same hold at
FF as in the functional mode.

Resets
------

Both resets are active low, may be asserted asynchronously, and take effect and release on an edge of their own
clock through a two-stage synchronizer. Both clocks must run while either reset is low. The sequence and what each
port does meanwhile are specified in *Interface of the ASPP head*, sections "Resets" and "Minimum reset lengths".

===========  =============================================================
Reset        Minimum time low
===========  =============================================================
``rst_n``    the longer of 4 ``clk`` and 4 ``pclk`` periods (40 ns)
``presetn``  the longer of 4 ``pclk`` and 4 ``clk`` periods (40 ns)
===========  =============================================================

At power-up we start both clocks, hold both resets low for at least 40 ns and release them in either order. After
reset ``CTRL.ENABLE`` is 0, so software loads the weights and scales over APB and then sets it. A reset of one
domain alone is allowed at any time.

Scan
----

The block has full scan with 17 chains, stitched by location. Chains 0 to 15 are on ``clk`` and chain 16 on
``pclk``. Lengths and polarity were traced from the release layout's netlist with ``scripts/scan_chains.py``
(release 1.4 run); chain 8 gained the line writer's new flop and turned inverting. An inverting chain delivers the complement of the bit shifted in.

=====  =====  ========  ==========  ==================  =================
Chain  Clock  Flops     Inverting   ``scan_in`` at x    ``scan_out`` at x
=====  =====  ========  ==========  ==================  =================
0      clk    1,182     no          12.012              12.972
1      clk    1,183     yes         34.764              35.724
2      clk    1,183     yes         57.564              58.524
3      clk    1,183     yes         80.364              81.324
4      clk    1,183     yes         103.164             104.124
5      clk    1,183     yes         125.916             126.876
6      clk    1,183     yes         143.388             144.348
7      clk    1,183     yes         185.964             186.924
8      clk    1,183     yes         194.316             195.276
9      clk    1,183     yes         217.068             218.028
10     clk    1,183     yes         239.868             240.828
11     clk    1,183     yes         262.668             263.628
12     clk    1,183     yes         285.468             286.428
13     clk    1,183     yes         308.220             309.180
14     clk    1,183     yes         331.020             331.980
15     clk    1,183     yes         353.820             354.780
16     pclk   93        yes         139.404             140.364
=====  =====  ========  ==========  ==================  =================

All 19,020 scan flops are on a chain. For shift, ``test_mode`` and ``scan_en`` are 1 and ``rst_n`` and ``presetn``
are held at 1, and both clocks run at 100 MHz. ``scan_en`` opens the clock gates, and ``test_mode`` takes the
reset pins straight to the logic and enables the scan outputs, which are 0 while it is 0. In functional operation
``scan_en`` and ``test_mode`` must be 0. The project's scan shift simulation passed every chain of the release
layout's netlist, with the clock tree's copies of the gates, in the release run.

Power connection and bumps
--------------------------

The block has one supply, VDD, and its ground, VSS. It has no supply pins at its edge and no ring. The package
bumps sit over the block on a 50 um array from the die's lower left corner, at (25 + 50i, 25 + 50j) um, VDD where
i + j is even and VSS where it is odd. Each bump is a 16 um square pad that feeds every M9 strap of its rail whose
middle lies under it, two or three straps. That gives 35 bumps (18 VDD, 17 VSS) and 36 VDD and 34 VSS feed
points, which are sign-off's power sources (``signoff/bumps.toml``). Release 1.1.1 fed every strap that a pad
touched (38 and 40 points); with the wider straps of release 1.2 a pad would only graze some of them.

========  ======  ======  ======  ======  ======  ======  ======
y \\ x    25      75      125     175     225     275     325
========  ======  ======  ======  ======  ======  ======  ======
225       VDD     VSS     VDD     VSS     VDD     VSS     VDD
175       VSS     VDD     VSS     VDD     VSS     VDD     VSS
125       VDD     VSS     VDD     VSS     VDD     VSS     VDD
75        VSS     VDD     VSS     VDD     VSS     VDD     VSS
25        VDD     VSS     VDD     VSS     VDD     VSS     VDD
========  ======  ======  ======  ======  ======  ======  ======

The top's bump array must match this map in pitch, phase and rail. M9 is the block's top metal and runs over the
whole core, so a top cannot bring its own straps over the block. A top that feeds it in another way, for example
from straps on the pad layer, must land only on M9 straps of the right rail and run its own IR analysis.

Power grid as built
-------------------

The table lists the straps of release 1.2, read from its DEF. M1 to M7 are as in release 1.0 (run 4) and 1.1;
M8 and M9 are wider from release 1.2 on, since they carried most of the worst drop (section "Static IR drop").
Positions are strap centres from the die's lower left corner. Each rail repeats at the pitch, and the two rails of
a layer interleave.

=====  ===========  ========  ========  ====================  ====================  ==========
Layer  Direction    Width     Pitch     First VSS centre      First VDD centre      Straps,
                                                                                    VSS and VDD
=====  ===========  ========  ========  ====================  ====================  ==========
M1     horizontal   0.018 um  0.54 um   y = 1.08              y = 1.35              483, 483
M2     horizontal   0.018 um  0.54 um   on the M1 rails       on the M1 rails       483, 483
M5     vertical     0.12 um   5.4 um    x = 1.380             x = 1.572             71, 71
M6     horizontal   0.288 um  5.4 um    y = 1.593             y = 1.977             49, 49
M7     vertical     0.544 um  10.8 um   x = 2.080             x = 3.424             34, 34
M8     horizontal   2.0 um    6.0 um    y = 2.08              y = 5.08              44, 43
M9     vertical     3.0 um    8.0 um    x = 2.38              x = 6.38              46, 45
=====  ===========  ========  ========  ====================  ====================  ==========

- M1 and M2 rails follow every cell row and stop at the SRAMs. M2 is joined to M1 along the whole rail and to M5
  through stacked vias where they cross.
- M5 to M9 run over the SRAMs as well as the logic. One M5 pair stands off its pitch (gaps of 3.624 and 1.776 um
  instead of 5.4 um).
- The M6 to M7 vias are arrays of 3 x 2 cuts at pitches of 0.34 and 0.08 um, and the M8 to M9 vias 17 x 25 or
  17 x 26 cuts at a 0.114 um pitch, both set to meet the cut spacing rules. M5 to M6 has 2 cuts and M7 to M8
  26 x 7.
- The straps of M8 and M9 are 1 um apart, the spacing rule of metal over 1 um wide; M8 may be at most 2 um
  wide.
- SRAM grid: each SRAM's supply pins are M4 stripes, joined by two-cut vias to every core M5 strap that crosses
  them (about 10,500 vias a rail over the 28 SRAMs). The SRAMs have a 1 um halo with no cells.
- M8 and M9 carry nothing but power. Their straps end inside the core, so nothing of the grid reaches the die
  edge.

The grid's share of the M2 to M7 tracks inside the core, from ``scripts/grid_tracks.tcl`` on the DEF of the
release layout (the same figures as release 1.0's):

=======  ==========  ======
Layer    Direction   Share
=======  ==========  ======
M2       horizontal  7.0%
M3       vertical    0.1%
M4       horizontal  0.0%
M5       vertical    6.3%
M6       horizontal  13.2%
M7       vertical    11.6%
M2-M7    all         5.5%
=======  ==========  ======

The only M4 supply metal is inside the SRAMs, which the script does not count, and M3 carries only the small
landing patches of the stacked vias.

Static IR drop
--------------

The figures in this section come from the release 1.4 run. Sign-off computes the static drop of each rail at the
typical corner (0.70 V), with the power of the heavier of the bench's two workloads, fed at the bump points above.
The specification asks for at most 3% per rail at 1.25 times that power, and static drop is linear in current, so
the limit at the workload's own power is 2.4%; releases 1.2 to 1.4 aim at 15.0 mV (2.14%).

The heavier workload is a window of the bench's full 64 x 40 frame (``test=full_frame``, weights loaded at the
100 MHz APB clock), from the array's first pixel of row 18, column 18 to its last of row 21, column 45, where
every tap reads the map. On release 1.1.1's layout it drew 0.9 mW more than the 8 x 8 workload (``test=workload``)
that sign-off used before. Power by kind, from ``make power-split`` on the release run's two sign-off power
runs (the full frame's split in the release run, the 8 x 8 workload's afterwards in the release run's clone):

==========================================  ================  =================
Kind (mW)                                   8 x 8 workload    full frame window
==========================================  ================  =================
register internal power, clock pins too     24.7              24.9
logic internal power                        5.2               5.3
switching of wires and pins                 12.0              12.2
hold delay cells                            0.1               0.1
clock network                               14.5              14.5
SRAMs, with the specification's access      72.6              73.0
leakage of registers and logic              0.07              0.07
total                                       129.2             130.0
==========================================  ================  =================

Release 1.1.1 drew 137.1 mW on the 8 x 8 workload, with 30.2 mW of register internal power and 16.0 mW in the
clock network; the clock gates of release 1.2 took most of the difference, and release 1.4 draws what releases
1.2 and 1.3 drew, its clock network 0.2 mW more. The 8 x 8 figures come from sign-off's
power run with ``signoff/aspp_head_8x8.toml`` on the same layout.

The SRAMs count at the specification's figures, each accessed every cycle, at 1.8 mW for each of the 23 SRAMs of
256 x 128, 3.2 mW for each of the four of 256 x 256 and 1.2 mW for the 64 x 256, on top of what their Liberty
views state. The SRAM views are typical only and the SRAM figures are the specification's, so power and IR drop
are estimates.

======  ==================  ===================  ===================  ==================  ====================
Rail    Worst drop, 1.0x    % of 0.70 V          % of 0.63 V          Worst drop, 1.25x   % of 0.70 V, 1.25x
        (130.0 mW)          (sign-off's figure)  (estimate)           (162.5 mW)
======  ==================  ===================  ===================  ==================  ====================
VDD     12.2 mV             1.74%                1.93%                15.2 mV             2.17%
VSS     12.1 mV             1.73%                1.92%                15.1 mV             2.16%
limit   15.0 mV (aim)       2.4%                                                          3%
======  ==================  ===================  ===================  ==================  ====================

Both rails pass, below release 1.1.1's drop (15.6 and 16.7 mV) and above release 1.3's (9.5 and 9.0 mV), also as a
share of the slow corner's 0.63 V.

The same millivolts taken as a share of the slow corner's 0.63 V are an estimate that mixes the typical corner's
current with the slow corner's supply; sign-off has not computed the drop at 0.63 V.

Where the worst drop lies (release 1.4 run): all four worst points are SRAM root tap buffers of the clock tree
in the middle of the band, where five or more of the tree's tap and branch buffers stand within 10 um.

- VDD: 12.2 mV at (58.3, 134.7) um, at ``clock_sram_tap_0`` at the west end of the band; 10.1 mV at
  ``clock_sram_tap_17`` at (150.5, 133.7).
- VSS: 12.1 mV at (241.9, 135.0) um, at ``clock_sram_tap_12``; 11.8 mV at ``clock_sram_tap_18`` at (150.1, 133.9).

``make ir-layers`` on the release run's layout puts most of each drop into the lowest layers: M2, V1 and M1
carry 7.1 of the 12.2 mV at the worst VDD point and 4.3 of the 12.1 mV at the worst VSS point, where M9 and M8
carry 1.2 and 4.1 mV.

``make ir-maps`` draws the maps into ``build/ir_maps`` from the ``ir`` folder of a sign-off run, by default the
whole run's (``IR_MAPS_INPUT`` picks another, and ``IR_MAPS_RUN`` names it in the titles), and ``make ir-layers``
splits the drop at each rail's two worst points by layer.

.. image:: ../runs/019_ir_vdd.png
   :width: 640

.. image:: ../runs/019_ir_vss.png
   :width: 640

Routing over the block
----------------------

Signals inside the block use M1 to M7, and M8 and M9 carry its power mesh alone. A top must not route any of its
own wires over the block, on any layer up to M9. Its only connections are the signal pins on the edges and the
bumps above. The LEF abstract blocks M1 to M7 over the whole outline and shows the M8 and M9 straps as the VDD
and VSS pins.

Views and how to rebuild them
-----------------------------

``make views`` writes the hand-off views of a routed layout into ``build/views/``. By default it reads the layout
after the power recovery stage, the one judged, and ``VIEW_LAYOUT`` names any other folder that holds ``1_2_yosys.v`` and
``6_final.{def,gds,odb}``. The figures in this section come from the views of the release 1.4 layout, built and
read back by the release 1.4 run, except where a paragraph names another.

=====================================  ====================================================================
File                                   Contents
=====================================  ====================================================================
``aspp_head.gds``                      the flow's final GDS, with the 28 SRAMs as the kit's empty cells
``aspp_head.lef``                      abstract of 366.768 x 262.71 um with the 524 signal pins on the die
                                       edge (396 on M4, 128 on M5), VDD and VSS as pins on their M8 and M9
                                       straps, and blockages on M1 to M7 over the whole outline
``aspp_head.v``                        netlist without taps, fill and decaps
``aspp_head.pg.v``                     netlist with every cell and with VDD and VSS ports
``SS.spef``, ``FF.spef``               sign-off's extraction of the layout (the same file, since ASAP7 has
                                       one set of extraction rules)
``aspp_head.func.sdc``,                each mode's constraints as flat SDC, with its written reason above
``aspp_head.shift.sdc``                each exception
``aspp_head_func_SS.lib``,             timing models, one for each mode and corner
``aspp_head_func_FF.lib``,
``aspp_head_shift_SS.lib``,
``aspp_head_shift_FF.lib``
``port_arcs.rst``                      the port-arc comparison below
=====================================  ====================================================================

Each timing model is written in a session of its own with that corner's libraries alone, so the FF model carries
FF delays: its clock-to-output arcs match the block's own FF timing within 0.7 ps. The clock ports are left
undriven there, so that the top counts its own clock driver once, and the data inputs keep the BUFx2 driver under
which the block was closed. Written a second time on the release 1.3 layout from constraints without any
driving cell (``make views`` with the model constraints' ``set_driving_cell`` line left out, at commit
9c6a682), the four models came out byte for byte the same, so a data input's driver enters no arc. The setup and hold arcs carry the block's 5% derates, but the clock to output arcs do
not, so the top must keep its usual 5% cell derate on the block's instance and set no check derate on it. The
models inherit the SRAMs' typical-only timing (the constraints derate the SRAMs twice as much as the cells), so
paths through the SRAMs are estimates at SS and FF too.

Each flat SDC is written by OpenSTA from the project SDC with the mode fixed, on the netlist and SPEF with SS and
FF loaded together. Its port budgets count from the clock pin of the register nearest the mean clock arrival at
both corners (``-reference_pin``), so it applies to the block's netlist in flat timing. Sign-off picks that
register for each corner, so a port's slack in the flat file can differ from sign-off's by a ps or two (1.5 ps on
run 4).

Every view is read back once: the LEF with the technology LEF, the GDS with KLayout, each Liberty model by OpenSTA
as the one cell of a top, and each SDC by OpenSTA with the netlist and SPEF. The netlist and SPEF are read in the
block's own arc sessions, and ``aspp_head.pg.v`` is not read back. On run 4 the SDC files gave no warning and a
clean ``check_setup``, and so did those of both release runs. In shift mode these sessions read copies of the register libraries without the condition on
the clock gates' falling arc, as sign-off does, because otherwise the registers behind the open gates go untimed.

The port-arc comparison times both sides in OpenSTA under the project SDC of the mode, with propagated clocks and
with the port delays counted from the clock port, so that the delays drop out of both sides. The block's side
reads the netlist and SPEF. The model's side reads one corner's model as the only cell of a top with the block's
ports, keeps the cell derate and leaves out the block's path exceptions, which name its registers. An input's arc
is its setup or hold time at the pin, and an output's arc its clock to output delay. The tolerance is 2 ps on the
arcs of ``clk`` and 20 ps on those of ``pclk``, and an arc that only one side has fails too. On run 4 every core
clock arc matched within 1.1 ps. On the release 1.1 run the comparison failed on 4 arcs, all on the pessimistic
side: ``m_axis_tready`` hold by 5.9 ps at SS and 3.5 ps at FF, in both modes. The cause lay in the timers: the
layout tool, which writes the models, times a gate's inputs that carry one signal as switching together, and
OpenSTA, which times the comparison's block side and, inside OpenROAD, sign-off's timing run, takes them one by
one. On the worst ``m_axis_tready`` hold path an OAI22xp33
has two inputs on the port's signal, and the layout tool read it 5.1 ps faster at SS. The models are now written
with the inputs taken one by one (``tools/model_timing.tcl``), and the comparison passes on the release 1.1
layout (``make views`` at commit 6481c17) and on the release 1.2 layout in its release run. A top timed by a tool that takes such inputs together reads the
block's hold on ``m_axis_tready`` up to about 6 ps worse than sign-off did. The APB inputs pass the bridge's
decode logic to several registers. On the release 1.4 layout the comparison fails on one port, ``apb_pwdata[4]``:
the model's setup arc is 20.13 ps pessimistic at SS, against the 20 ps tolerance of ``pclk``. Every APB input's
setup arc is pessimistic there (+5.7 to +20.1 ps at SS, +3.3 to +8.2 ps at FF) and every hold arc optimistic (up
to 8.7 ps at SS and 6.7 ps at FF); on release 1.3 the miss was ``apb_paddr[3]``'s setup arc, 21.34 ps, whose net
is long (15.5 fF, with 105 ps of slew at SS behind the BUFx2 driver). The cause inside the model was not found. A
top that times the APB inputs from the model reads their hold up to 6.7 ps better at FF than the block's own
timing does, under the 8 ps hold uncertainty of ``pclk``; it should keep that uncertainty or time the ports flat.

Model minus block on the release 1.4 layout, smallest to largest over the group's ports (ps):

=============  =====  ==============  ==============  ==============  ==============
Ports          Check  func SS         func FF         shift SS        shift FF
=============  =====  ==============  ==============  ==============  ==============
input stream   setup  -0.1 to +0.3    -0.2 to +0.5    -0.1 to +0.1    -0.2 to +0.4
input stream   hold   -0.2 to +0.1    -0.3 to +0.2    -0.2 to +0.1    -0.3 to +0.2
stream ready   max    +0.5 to +0.5    +0.4 to +0.4    +0.5 to +0.5    +0.4 to +0.4
stream ready   min    -0.1 to -0.1    +0.0 to +0.0    -0.1 to -0.1    +0.0 to +0.0
output stream  max    +0.4 to +0.6    +0.3 to +0.6    +0.4 to +0.6    +0.3 to +0.6
output stream  min    -0.0 to +0.1    -0.1 to +0.2    -0.0 to +0.1    -0.1 to +0.2
output ready   setup  -0.1 to -0.1    +0.1 to +0.1    -0.1 to -0.1    +0.1 to +0.1
output ready   hold   +0.1 to +0.1    +0.1 to +0.1    +0.1 to +0.1    +0.1 to +0.1
APB inputs     setup  +5.7 to +20.1   +3.3 to +8.2    +5.7 to +20.1   +3.3 to +8.2
APB inputs     hold   -8.7 to -1.8    -6.7 to -1.8    -8.7 to -1.8    -6.7 to -1.8
APB outputs    max    -0.4 to +0.6    -0.2 to +0.4    -0.2 to +0.6    -0.0 to +0.4
APB outputs    min    -0.5 to +0.2    +0.0 to +0.2    -0.3 to +0.3    +0.0 to +0.3
resets         setup  +0.5 to +5.9    +0.8 to +5.2    none            none
resets         hold   -4.9 to -0.3    -4.1 to -0.3    none            none
test           setup  -0.0 to +0.3    -0.1 to +0.3    -0.0 to +0.3    -0.1 to +0.3
test           hold   -0.2 to +0.2    -0.3 to +0.2    -0.2 to +0.2    -0.3 to +0.2
test           max    none            none            +0.3 to +0.8    +0.3 to +0.7
test           min    none            none            -0.1 to +0.6    +0.1 to +0.3
=============  =====  ==============  ==============  ==============  ==============

"none" marks ports that the mode holds constant (scan outputs in func, resets in shift).

Open items and estimates
------------------------

- The release 1.4 run passed sign-off on the release layout in both modes, with +12.5 ps of setup at SS and
  +10.1 ps of hold at FF at the worst, and no ECO cell on the stream. The tree meets the skew (25.7 ps at SS,
  21.0 ps at FF, against 30) and the mean (270.1 ps, against 275), but not the cross-corner range (25.3 ps
  against 18); 10 SRAMs are clocked 8.2 to 30.0 ps ahead against 30 to 50 ps, and the layout has 4,724 hold
  delay cells against 1,946. Sign-off's own clock, port skew, clock slew and hold checks pass.
- The mean clock arrival is release 1.3's within 0.2 ps; it moved by 4.4 ps at FF from release 1.2 (191.7 to
  187.3 ps), so a top balanced to release 1.2 must re-balance; release 1.2's was within 3 ps of release 1.1.1's
  (section "Clocks").
- The timing model's ``apb_pwdata[4]`` setup arc differs from the block's own timing beyond the comparison's
  tolerance, and every APB input's arcs lean the same way (section "Views and how to rebuild them").
- IR drop passes sign-off's 2.4% on both rails with about a quarter of it to spare, also as a share of 0.63 V
  (section "Static IR drop"). Power and IR are estimates because the SRAM views are typical only and their power
  is the specification's figure.
- The layout has no supply pins of its own. The abstract makes them from the M8 and M9 straps, and no top has
  been checked against it yet.
- Sign-off's DRC deck runs on 200 of the die's 999 windows a draw. The release 1.4 layout passed the release run's
  draw, as releases 1.2 and 1.3 did; release 1.1's passed four further seeds (run record of release 1.1), and no
  further seed was drawn on releases 1.2 to 1.4.
- Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not timed as a mode of its own. Only the functional mode
  and scan shift are.
