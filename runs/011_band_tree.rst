Band clock tree: release 1.0 measured, the tree built, and where it stands
=========================================================================

Release 1.0's input stream closes only after an ECO of 322 delay buffers and 234 port-buffer swaps, and the cause
lies in its clock tree: 351 ps of insertion at SS and branches that shift against each other between the corners.
The plan's section "Release 1.1: the clock tree" asks for a tree built for it. We measured release 1.0 with the
extended clock report, built the band tree under ``CLOCK_TREE=band`` and ran it through sign-off. The default build
stays release 1.0's layout, which rebuilds bit for bit from the committed files.

Release 1.0, measured
---------------------

``make clock-report`` and ``make clock-power`` on the release run's layout (clean clone of commit 8dae93e, sign-off's
extraction and its power run on the workload). The report fails on it, as it should::

    CLOCK-COMPARE FAIL: mean clk insertion delay at SS is 350.9 ps, above 270 ps
    CLOCK-COMPARE FAIL: clk skew at SS without the capture registers is 31.4 ps, above 30 ps
    CLOCK-COMPARE FAIL: clk skew at FF without the capture registers is 31.0 ps, above 30 ps
    CLOCK-COMPARE FAIL: cross-corner shift over all clk registers spans -16.3 to +7.6 ps (23.8 ps), above 15 ps

=====================  ==========  ===========  ==========  ==========  =========
Clock power (mW)       Cells       Internal     Switching   Leakage     Total
=====================  ==========  ===========  ==========  ==========  =========
upper tree             182         1.646        1.477       0.001       3.124
gates                  31          0.029        0.008       0.000       0.038
leaf level             779         3.492        6.935       0.002       10.430
clock network          992         5.168        8.421       0.004       13.592
=====================  ==========  ===========  ==========  ==========  =========

Sign-off's own clock power is 13.592 mW of 134.718 mW. A driver's switching power includes its wire and the pin
capacitance of its loads, the registers' clock pins among them; the registers' internal clock-pin power stays in
their sequential power and is not split out. ``make hold-cells`` counts 2,638 hold delay cells in the flow (189 at
SRAM inputs, 1,066 at stream capture registers, 322 at other registers, 1,001 at scan inputs, 60 elsewhere) and
322 in the ECO.

The band tree
-------------

``make signoff CLOCK_TREE=band`` builds it in flow variants of their own (``band`` and ``band_eco``), from the same
synthesis, floorplan and placement as release 1.0:

- A trunk from the ``clk`` pin: its first driver stands in the pin channel beside the pin, whose pin lies under
  an SRAM of the south row, and drives 155 um to two root drivers at the middle of the logic band.
- A binary top over the band, each node midway between its two children, so that every region driver lies at the
  same wire length from the root. The 18,651 registers other than the input stream's capture registers are split
  into 16 regions of equal count by halving along the longer side. The level-2 nodes drive four region drivers each
  along the wire of the halving below them, which saves a stage: trunk, root, level 1, level 2, region driver,
  then the tree builder's cluster and leaf levels, 7 stages to an ungated register.
- The depthwise, upsampler and array registers of a region get a driver of their own beside the region driver,
  on a gated branch that the root drivers feed one level higher, since a gate takes longer than a buffer. After
  the tree builder has clustered them, the depthwise and upsampler drivers become clones of their gates (8 and 3)
  and every array leaf becomes a clone of the array's gate (110), each in place of a buffer. A class with fewer
  than 64 registers in a region joins the nearest region that has many. Clones keep the test enable and the
  enable (with its reset hold-open) of their gate; the RTL keeps one gate for each enable.
- The capture registers get a region driver of their own on a level-1 net, balanced 20 ps ahead of the target.
- Each SRAM gate moves next to its SRAM's clock pin and gets a tap of its own, beside one of four SRAM branches
  that the root drivers feed.
- Top cells are SLVT BUFx24 (region drivers BUFx16f, branches BUFx12f), the tree builder's cells SLVT, the gate
  clones SLVT ICGx2 to ICGx5; the top's nets carry a non-default rule on M6 and M7 and every non-leaf clock net is
  routed on M6 and M7.
- The region-level cells are sized, and get delay stages, until each region's registers come within 3 ps of a
  target 12 ps below the latest free region (the gated classes 3 ps later), before timing repair. The tree is then
  kept from repair. In the global-route step's own session the SRAM taps and gates are sized to put each SRAM
  42 ps (late, SS) ahead of the registers that feed it, and an SRAM still over 8 ps late takes a small tap onto its
  root driver.

Findings on the way
-------------------

- The kit's M6 and M7 allow widths of 0.032, 0.16, 0.288 um and so on, and no double width. The router keeps the
  top's rule at the least width and writes it as taper (``DRT-9973``, ``DRT-9922``: 5,801 um of the rule's wire),
  so the top runs at default width and spacing. The rule stays assigned; the plan's double width cannot be built
  on this kit.
- Within the tree step's own session, the estimates read the SRAM paths about 20 ps faster against the registers,
  and the gated classes about 3 ps later, than a fresh session and sign-off's extraction do. A fresh session
  agreed with sign-off to within about 3 ps. The SRAM trim therefore runs in the next step's session.
- A netlist may not give a cell and a net the same name: sign-off's netlist reader stopped on ``clock_array_10``
  (B1). Nets now take a suffix.
- The balanced tree is kept from timing repair (dont_touch), so that repair cannot size its cells after the
  balance. A check within the tree step showed the arrivals unchanged through repair.

Band runs
---------

=====  =======  ================================================================================================
Run    Commit   What changed, and what it showed
=====  =======  ================================================================================================
B1     32f9dcb  first whole sign-off of the tree: its netlist gave a cell and a net one name, which stopped
                sign-off's netlist reader (rtl, structure, crossings, equiv, power, ir, gatesim failed); one scan
                input 0.4 ps short of hold at FF, which the ECO now takes (015ff20)
B2     f0c44de  names fixed, SRAM branches beside the level-2 nodes, SRAM trim in the global-route step;
                sign-off's slack run: mean 270.4 ps at SS, skew 29.1 / 28.4 ps, shift 14.3 ps, SRAMs 20.4 to
                45.1 ps ahead (8 of 28 outside 30 to 50)
B3     332fef2  region balance in a file of its own, capture driver balanced with the regions, target 12 ps
                below the latest free region, lifted taps for late SRAMs; the whole sign-off below
=====  =======  ================================================================================================

Between B2 and B3 we tried, and did not keep, on the tree step's estimates and the clock report: the region
balance again in the global-route step's own session (skew 15 to 23 ps, but a mean of 270 to 277 ps and a
cross-corner range of 18 to 25 ps, since slowing the gated classes with smaller cells moves them more at SS than
at FF); the fast corner weighed into each choice of that balance (range 22 ps); an SRAM root on the trunk (every
register 11 ps later); the gate halfway between tap and pin (SRAMs up to 24 ps late); BUFx24 SRAM branches, and
taps at the band's edge for SRAMs well off their branch (both later).

Whole sign-off of B3
--------------------

``make signoff CLOCK_TREE=band SIGNOFF_CORES=8`` in the project's checkout at commit 332fef2. The ECO found no
stream register under 5 ps of hold and no other endpoint short of hold, so it changed nothing. Verdict::

    SIGNOFF FAIL aspp_head (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.5177 % (at most 2.4), 17.6 mV at clock_sram_tap_25 (243, 137.7)
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        4 of 4 items passed
            total 137.3 mW on the run test=workload +load_period_ns=10, mode func, corner TT

The drop's worst points lie on the clock top's cells: VSS at an SRAM tap and VDD (2.29%) at a level-1 node. Both
lie over the array's half of the band, which was the hottest part of release 1.0 too. There the SRAM taps, the
SRAM and gated branches and the level-1 and level-2 nodes stand together, and the array's 110 gate clones and the
SLVT top cells add switching current to it.

=================================================  ======================  ======================  ==========
Figure (sign-off's extraction, workload power)     Release 1.0             Band tree, B3           Target
=================================================  ======================  ======================  ==========
mean insertion delay of ``clk``, SS / FF (ps)      350.9 / 228.5           268.0 / 193.1           270 at SS
skew at SS / FF, capture registers aside (ps)      31.4 / 31.0             29.5 / 31.6             30
capture registers against the mean, SS / FF (ps)   -8.9 / +5.2             -13.2 / -7.1            stated
cross-corner shift, all registers (ps)             -16.3 to +7.6 (23.8)    -6.8 to +9.0 (15.9)     15
stream inputs: worst setup at SS / hold at FF      +0.4 / +4.8 ps          +9.1 / +12.1 ps (all    5 / 5
                                                   (after the ECO)         endpoints, no ECO)
ECO cells on the stream inputs                     322 buffers, 234 swaps  none                    50
SRAM clock offsets at SS (ps)                      34.3 to 46.2            19.7 to 44.7 (3 under   30 to 50
                                                                           30)
hold delay cells: SRAM inputs / stream capture /   189 / 1,066 / 322 /     563 / 777 / 205 / 783   no class
registers / scan inputs / logic, flow (ECO)        1,001 / 60 (322)        / 108 (0)               grows
clock network power (mW)                           13.59                   16.05                   13.59
total power (mW)                                   134.7                   137.3                   134.7
static IR drop VDD / VSS                           2.16 / 2.18%            2.29 / 2.52%            not above
placed standard cells                              98,520                  97,365
=================================================  ======================  ======================  ==========

The clock power grows in the gates (0.04 to 1.89 mW: 149 gates, 121 of them clones, most driving registers
directly) and the upper tree (3.12 to 4.86 mW: SLVT BUFx24 top cells and long top wires), while the leaf level
falls (10.43 to 9.30 mW). SLVT top cells and the clones' leakage add 0.04 mW.

What limits the misses
----------------------

- Skew at FF and the cross-corner range: the gated classes pass a clone that the free registers do not, and
  the balance meets the slow corner only; the gated registers end +3.1 ps and the free ones -2.6 ps on average
  between the corners. Weighing the fast corner into the balance did not help (above).
- SRAM offsets: each SRAM's clock pin lies at the die's outer edge, 85 to 130 um beyond the band, and the way out
  (tap, up to 200 um of wire, gate) costs about as much as the register path's last two levels. Four attempts
  (taps at the band's edge, branches of their own, an SRAM root on the trunk, taps lifted onto the root drivers)
  bring 25 of 28 within 30 to 50 ps. Late SRAMs need hold delay at their inputs, hence the larger SRAM-input
  class of hold cells.
- Clock power and IR: the clones and the SLVT top cost power, and the top's cells stand in clusters. Spreading
  the taps and branches, and fewer or smaller clones, were not tried.
- The plan's double-width rule on M6 and M7 cannot be built on this kit (above).

The project's own scripts on B3, in the same ``make signoff``: the four-state reset check, the floorplan checks,
the Vt mix (SLVT 18.2% of 97,365 cells), the grid share (5.5%), the scan shift on all 17 chains of the cloned
netlist, the clock power split and the hold-cell count pass. The equivalence check passes in two steps: the placed
netlist against the RTL, then the final netlist against the placed one register by register, with the clock
tree's copies of a gate allowed. In one step, against the RTL, it had ended with no answer after 1,800 s on the
cloned netlist (B1, and B2's structure). The clock report fails, as the table shows::

    CLOCK-REPORT FAIL: u_line_buffer.g_bank[9].u_sram.u_macro is clocked +19.7 ps from its registers' mean, outside 30 to 50 ps ahead
    CLOCK-COMPARE FAIL: clk skew at FF without the capture registers is 31.6 ps, above 30 ps
    CLOCK-COMPARE FAIL: cross-corner shift over all clk registers spans -6.8 to +9.0 ps (15.9 ps), above 15 ps

The tree (left: release 1.0's, drawn by ``make clock-picture`` from the release run's layout; right: the band
tree of B3), and B3's layout:

.. image:: 011_stock_clock_tree.png
   :width: 400

.. image:: 011_band_clock_tree.png
   :width: 400

.. image:: 011_band_final.png
   :width: 400

``make signoff`` also wrote B3's views and IR maps. The views read back (LEF, GDS, SDC of both modes), and the
port-arc comparison fails on the same 6 arcs as release 1.0's, all pessimistic: ``m_axis_tready`` hold by 5.4 ps
at SS and 3.4 ps at FF, ``apb_pwdata[16]`` setup by 24.7 ps (``views_port_arcs`` in the pending list). The VSS
map (sign-off's IR run on B3):

.. image:: 011_band_ir_vss.png
   :width: 400

The integration notes and the handed-off views stay release 1.0's, since B3 is not released.
