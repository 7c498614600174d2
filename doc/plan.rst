Plan of the ASPP head
=====================

The ASPP head is the atrous spatial pyramid pooling stage of a surround-view segmentation SoC. Four fisheye
cameras share it frame by frame. It reads an encoder map of up to 64 x 40 pixels with 32 INT8 channels, runs three
dilated depthwise 3 x 3 branches (rates 6, 12 and 18), a 1 x 1 branch and a pooling branch, projects the 256
branch channels to 64, requantizes, and upsamples the result 4x with bilinear interpolation. It is built in ASAP7
for 1.41 GHz (709 ps) at SS, 0.63 V, 100 C. Ports and registers are in the interface page.

Arithmetic
----------

All values are two's complement integers. The result of every operation below is exact, before the stated
rounding and saturation. ``sat8`` clamps to -128..127 and ``sat24`` to -2^23..2^23-1. ``>>>`` is an arithmetic
shift right.

Requantization of a sum ``s`` with multiplier ``m`` (16 bits, unsigned) and shift ``sh`` (5 bits)::

    requant(s, m, sh) = sat8((s * m + round) >>> sh),  round = 2^(sh-1) if sh > 0, else 0

Input ``x[y][x][c]``, channels c = 0..31. Outside the map (x < 0, x >= W, y < 0 or y >= H) ``x`` is 0.

Depthwise branches k = 0, 1, 2 at rates r = 6, 12, 18. Tap j = 0..8 has dy = j div 3 - 1 and dx = j mod 3 - 1::

    d[k][c] = requant(dw_bias[k][c] + sum_j wdw[k][j][c] * x[y + r*dy][x + r*dx][c], dw_mult[k][c], dw_shift[k][c])

Branch layers b = 0..3, output channels o = 0..63, inputs a[0] = x (the centre pixel), a[1..3] = d[0..2]::

    z[b][o] = requant(bias[b][o] + sum_{i<32} w[b][o][i] * a[b][i], mult[b][o], shift[b][o])
    u[64b + o] = z[b][o]

Projection, with ``pv`` the pooled vector in force for the frame (see "Pooled vectors")::

    p[o] = requant(pbias[o] + pv[o] + sum_{n<256} wp[o][n] * u[n], pmult[o], pshift[o])

Pooling, over the W x H pixels of the frame as normalized by the input side (padding pixels count as 0)::

    sum[c]  = sum over all pixels of x[c]
    mean[c] = sat8((sum[c] * POOL_RECIP + 2^15) >>> 16)
    pv'[o]  = sat24(qbias[o] + sum_{c<32} wq[o][c] * mean[c])

``pv'`` becomes the pooled vector of the next frame of the same camera.

Bilinear upsampling by 4 with half-pixel centres and edge clamp. Output column X = 4i + j takes two source
columns with weights in eighths, and rows alike:

===  ==========================  ==========================
j    first column, weight        second column, weight
===  ==========================  ==========================
0    i - 1, 3                    i, 5
1    i - 1, 1                    i, 7
2    i, 7                        i + 1, 1
3    i, 5                        i + 1, 3
===  ==========================  ==========================

Source indices are clamped to 0..W-1 (rows to 0..H-1). For each channel::

    out[Y][X][c] = (sum_{a,b} wy[a] * wx[b] * p[ry[a]][rx[b]][c] + 32) >>> 6

The result always lies in -128..127.

Widths that follow: a column accumulator holds at most 256 products of 2^14, so 24 bits never overflow. The
requantizer's sum ``s`` fits in 26 bits and its product in 42 bits. Channel sums for pooling fit in 20 bits.

Weight memory map
-----------------

Four banks of 256 words of 256 bits. Byte k of a word is bits 8k+7 to 8k. A parameter record is 64 bits: bias in
bits 23:0 (signed), multiplier in bits 39:24, shift in bits 44:40, bits 63:45 ignored. Record slot s of a word is
bits 64s+63 to 64s.

Array weights (addresses 0 to 191 of every bank). With C = COLUMNS and G = 64 / C groups per layer, the array
schedule of one pixel has 48G cycles:

- branch b, group g, step q (0..3): cycle t = (bG + g) * 4 + q
- projection group g, step q (0..31): cycle t = 16G + 32g + q

In cycle t column c computes output channel o = gC + c from inputs 8q to 8q+7 of its layer. Its eight weights form
record n = tC + c, byte k holding the weight of input 8q+k. Record n lies in word w = n div 4, bytes 8(n mod 4) to
8(n mod 4)+7, and word w lies in bank w mod 4 at address w div 4. At C = 8 the array reads banks 0 and 1 in even
cycles and banks 2 and 3 in odd cycles, always at address t div 2.

Other contents:

==========  ==========  ==============================================================================
Banks       Addresses   Contents
==========  ==========  ==============================================================================
0, 1        192..223    branch parameters: e = 64b + o at address 192 + e div 8, bank (e div 4) mod 2, slot e mod 4
0, 1        224..255    pooling weights: output o at address 224 + o div 2, bank o mod 2, byte c = wq[o][c]
2           192..218    depthwise weights: (k, j) at address 192 + 9k + j, byte c = wdw[k][j][c]
2, 3        224..231    projection parameters: o at address 224 + o div 8, bank 2 + (o div 4) mod 2, slot o mod 4
3           192..215    depthwise parameters: e = 32k + c at address 192 + e div 4, slot e mod 4
3           232..247    pooling biases: record of o at address 232 + o div 4, slot o mod 4, bias field only
==========  ==========  ==============================================================================

The rest is unused and never read. Reads other than the array's use banks that the array does not read in that
cycle, so the array never waits for the memory.

Line buffer
-----------

Twenty SRAMs of 256 x 128 hold 40 row slots of 64 pixels in two channel halves (h = 0 for channels 0..15, h = 1
for 16..31). Half h of pixel x of slot s is in SRAM 10h + (s mod 10) at address 64 (s div 10) + x, so both halves
of a beat are written in one cycle. Rows take slots in rotation, counted across frames. A slot is freed when no
later centre row of its frame needs it (row y is last needed by centre row y + 18, or by the frame's last row).

The tap fetcher reads one word a cycle. For each pixel it reads, for each rate k, tap j and half h, the word of
row y + r dy and column x + r dx, and supplies a zero word without a read outside the map. A pixel is fetched once
the rows up to min(y + 18, H - 1) of its frame are complete.

Array schedule
--------------

The array processes pixels in input order across frames, with the static schedule above: the four branch
layers, then the projection of the same pixel, then the branches of the next pixel with no gap. The depthwise unit
works on the next pixel while the array works on the current one, into a double-buffered activation store (the
centre pixel and the three depthwise results). At C = 8 a pixel takes 384 cycles, and a 64 x 40 map 983,040 cycles
(0.697 ms at 709 ps). In steady state, with input ahead and the output ready, the array is busy every cycle,
across frame and camera boundaries too, except with frames of one pixel, which take 441 cycles each at 8 columns.

The array waits at a pixel boundary when the next pixel's activations are not ready, when the row store has no
free SRAM for a new row, or at a frame's first pixel until the pooled-vector rule below allows it.

Pooled vectors
--------------

The pooled-vector SRAM (64 x 256) holds 4 cameras x 2 buffers x 64 values of 32 bits (``pv`` sign-extended from
24 bits), eight values a word: camera m, buffer f, outputs 8v..8v+7 at address 16m + 8f + v, value 8v+i in bits
32i+31 to 32i.

- Each camera has a buffer pointer and a valid bit, both cleared by the core reset.
- A frame's first pixel enters the array only after the previous frame of its camera (since reset) has written
  its vector. In that cycle the frame latches its camera's pointer and valid bit. A frame whose latched valid bit
  is 0 uses a zero vector.
- Channel sums are taken as pixels enter the line buffer. At the frame's last pixel they become the frame's means,
  which the pooling unit holds until that frame's vector is written. A frame's last pixel is not accepted while the
  pooling unit holds the means of an earlier frame.
- The pooling layer of a frame starts only after the frame has latched its pointer. It writes its vector into the
  buffer that the frame did not latch, then points the camera's pointer there and sets its valid bit.

No deadlock follows: a frame's pooling waits only for its own first pixel to enter the array, which waits only for
frames ahead of it.

Row store and upsampler
-----------------------

The projected rows go to three SRAMs of 256 x 128 in rotation, counted across frames. Channels 16k..16k+15 of
projected pixel x are at address 4x + k, so two projection groups of eight channels form one word. Once projected
row i is complete, the upsampler emits output rows 4i - 2 to 4i + 1 (rows 0 and 1 after row 0); after the frame's
last row it also emits rows 4H - 2 and 4H - 1. A row's SRAM is freed once the output rows that use it are sent.
Each output beat needs two words from each of two SRAMs.

Units
-----

=================  ==================  ==========================================================================
Instance           Module              Job
=================  ==================  ==========================================================================
u_axis_in          aspp_axis_in        pin registers, a two-entry buffer and a registered TREADY
u_line_writer      aspp_line_writer    frame normalization, row slots in rotation, channel sums for pooling
u_line_buffer      aspp_line_buffer    20 SRAMs of 256 x 128, bank select and tap register
u_tap_fetcher      aspp_tap_fetcher    54 taps a pixel, zeros outside the map without a read
u_depthwise        aspp_depthwise      16 MAC lanes, 96 accumulators, requantization, activation store
u_sequencer        aspp_sequencer      static array schedule, weight and activation addresses
u_weight_mem       aspp_weight_mem     4 SRAMs of 256 x 256, array reads and the other readers
u_dot_array        aspp_dot_array      COLUMNS columns (``u_column[c]``) of eight MACs and a 24-bit accumulator
u_requant          aspp_requant        bias, pooled vector, multiplier, rounding shift, saturation
u_branch_buffer    aspp_branch_buffer  256 INT8 branch outputs, the projection's input
u_pool             aspp_pool           means, pooling layer, SRAM of 64 x 256 with the pooled vectors
u_row_store        aspp_row_store      3 SRAMs of 256 x 128 holding projected rows in rotation
u_upsampler        aspp_upsampler      bilinear 4x
u_axis_out         aspp_axis_out       two-entry skid buffer, TLAST and TUSER
u_apb_bridge       aspp_apb_bridge     APB4 slave on ``pclk``, request and acknowledge handshake to the core
u_regs             aspp_regs           registers and the weight window, in the core domain
=================  ==================  ==========================================================================

SRAMs, clock gates and synchronizers stand behind wrappers (``aspp_sram_*``, ``aspp_clock_gate``, ``aspp_sync``,
``aspp_reset_sync``). The kit's SRAM models give read data in the cycle after a read and X after an idle cycle,
so every read is captured in that cycle. ``fakeram7_64x256`` ships no model, and the others OR a write into the
old word, so we use our own models of all three for simulation.

Logic clock gates stop register banks in the cycles in which their load enable is off. Each takes its enable from a
register or a short decode of registers, takes ``scan_en`` as its test enable, and is held open while the core
reset is asserted. The last five were added in release 1.2, from the share of the workload's cycles in which each
bank's RTL load enable is off (``make enable-share``):

==========================================  ===================  ======  ==================
Gate                                        Registers            Bits    Enable off
==========================================  ===================  ======  ==================
``u_dot_array.u_clock_gate``                the array            3,016   0.0% of cycles
``u_depthwise.u_clock_gate``                the datapath         2,259   56.0% of cycles
``u_upsampler.u_clock_gate``                the output side      1,363   66.4% of cycles
``u_branch_buffer.u_clock_gate``            ``value``            2,048   66.7% of cycles
``u_depthwise.u_store_clock_gate``          ``activation``       2,048   74.5% of cycles
``u_line_writer.u_clock_gate``              ``sum``              640     99.8% of cycles
``u_pool.u_clock_gate``                     ``sums_shift``       640     99.9% of cycles
``u_requant.u_clock_gate``                  ``param_next``       360     88.5% of cycles
==========================================  ===================  ======  ==================

The shares are over the 8 x 8 workload's window, in which the array is busy every cycle (run record "Release
1.2: load-enable share and clock gates for the banks that load rarely"). A bank that loads every cycle, such as the tap register, which loads zero when it
reads nothing, or the stream's pin registers, gains nothing from a gate and has none.

Clocks and resets
-----------------

``clk`` runs at 709 ps and ``pclk`` at 10 ns, asynchronous to each other. In scan shift both run at 10 ns.
The only crossing is the APB bridge. Its request and acknowledge levels pass through two-stage synchronizers, and
the address, data and strobes are held in ``pclk`` registers while the core reads them. The core's reset state
crosses to ``pclk`` through a synchronizer too.

Each reset passes a two-stage synchronizer of plain flops on its own clock, so it asserts and releases on a clock
edge. A third register gives the logic its reset, so that the reset's fanout tree is off the port paths. Every
register has a synchronous reset, and every functional clock gate is held open while its domain is in reset.
TREADY, TVALID and PREADY are ANDed with a gate that closes with the synchronizer's output and opens with the
logic's reset, so no transfer completes while the logic behind a port is in reset. ``test_mode`` takes the reset pins
straight to the logic, so scan controls them.

We chose a synchronized assertion over the usual asynchronous one because the reset also drives clock-gate
enables and the port gates. An asynchronous assertion could change a gate enable while the gate's latch closes
and send a runt pulse into a weight SRAM, or reset some address bits of a weight write a cycle before its write
enable. The price is that the reset takes effect two edges after the pin falls and needs a running clock.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers, and 21 ps of setup uncertainty comes off each.

=========================  ==========  =====================================================================
Path                       Budget      Plan
=========================  ==========  =====================================================================
input stream to registers  249 ps      skid-buffer registers within about 30 um of the west pins
TREADY                     249 ps      a register through the reset AND gate only
output stream              389 ps      registers at the east edge, TREADY registered too
tap read                   709 ps      240 ps SRAM clock to output (typical view with 10% derate), registered
                                       one-hot select, four gates, about 150 um of buffered wire
24-bit accumulate          709 ps      multiply, adder tree and accumulate in separate stages
APB                        5 ns        no concern
=========================  ==========  =====================================================================

Throughput
----------

At 8 columns a pixel takes 384 cycles and a 64 x 40 map 983,040 cycles, or 0.697 ms at 709 ps. The depthwise unit
needs 54 tap cycles and 24 parameter reads a pixel, and the pooling layer 256 cycles a frame, so neither limits
the array, except with frames of one pixel, which take 441 cycles each at 8 columns. The upsampler needs 64 beats
a pixel at two cycles a beat, a third of the array's time.

Test
----

Full scan uses SDFH flops. We swap the flops after the floorplan and stitch 16 chains on ``clk`` and one on
``pclk`` by location after global placement. No chain ends on a synchronizer's first stage. ``scan_en`` drives the
clock gates' test enables and gets a buffer tree. Scan outputs are ANDed with ``test_mode``, so they are constant
in functional mode.

Size
----

The size parameter is set from the throughput goal, not from the cell count. Only 2, 4 and 8 columns divide the
64 output channels of a group, and the goal of 384 cycles a pixel needs 8. At 8 columns the first synthesis gave
82,892 cells with 16,607 registers, and the first routed run ended at 99,786 cells (run 1), of which 7,230 were
hold buffers. With the scan chains stitched along the clock tree's leaves the second run ended at 96,815 (run 2).
After the arithmetic stages were pipelined, synthesis gives 85,000 to 89,000 cells with 19,017 registers, and run 4
ends at 97,479 placed standard cells. The planned 82,000 placed cells is therefore corrected to about 97,000 at 8
columns. Nothing was added or removed to reach a size. The sign-off runs fit about 110,000 synthesized cells on
this machine, which leaves room.

Floorplan
---------

The core holds 62% of cells, taps and SRAM footprints at a width of 1.4 times its height. The LEF footprints of the
28 SRAMs are 45,031 um2 (23 x 16.72 x 84, 4 x 33.25 x 84 and 33.25 x 46.8); the Liberty areas are smaller and are
not used. The first synthesis gave 13,480 um2 of cells and about 11,900 taps of 0.029 um2, so

- core area = (13,480 + 45,031 + 347) / 0.62 = 94,932 um2
- height = sqrt(94,932 / 1.4) = 260.4 um, width = 364.6 um

Rounded up to the site (0.054 um) and row (0.27 um) grid, the core is 364.608 x 260.55 um, at 1.08 um from each die
edge for the pins, so the die is 366.768 x 262.71 um (96,354 um2).

RTL freeze. The RTL is frozen at the commit of run 4, and the outline above is fixed with it. The pipelining
after the first synthesis grew the cells and taps to 14,489 um2, so the frozen RTL fills this core to 62.7% at the
floorplan. A core sized again to 62.0% (runs 5 and 6) placed the TREADY path far worse, so the outline stays.
Later RTL changes need a reason from a report, a review or a failing test.

- The SRAMs stand in a north and a south row, each 84 um tall, which leaves a middle band of 92.6 um for the logic.
- Facing pairs share one pin channel (MY and R0 in the north, R180 and MX in the south), so the read data of both
  rows faces the middle band. Neighbouring pairs stand 0.54 um apart, since their M4 supply stripes break the
  spacing rule where two macros abut. The free width of a row is shared out equally among its pin channels.
- North row, west to east: line buffer 0 to 9 in five pairs, weight banks 0 and 1, row store 0 with the pooled
  vectors. South row: line buffer 10 to 19, weight banks 2 and 3, row store 1 and 2.
- Soft blockages keep the placer's logic out of the pin channels, which stay free for the SRAM inputs' hold
  buffers and the routes that leave the pins on M5 to M7.
- The input stream's 262 pins stand on the west edge in the middle band at 0.288 um on M4, the output stream's 134
  pins on the east edge at 0.576 um. APB, clocks, resets and test are on the south edge.
- Signals use M2 to M7. M8 and M9 carry power only.

Clock tree
----------

The tree is built with ``-max_skew`` 20 ps from LVT buffers, with clock wires estimated on M5. Each SRAM sits behind
its own clock gate, so once the tree is built the flow moves each SRAM's gate up its branch, one tree buffer at a
time, until the SRAM's clock pin is about 40 ps ahead of the registers that feed it at SS. A gate that goes too far
gets a short chain of delay buffers, and the gate itself is then trimmed between its LVT, RVT and SLVT versions,
which lie a few ps apart. Every move shifts the tree above it, so the targets are taken again and all gates are
set again, up to four passes. The offset shrinks to about 20 to 30 ps at FF, where the SRAMs' 50 ps hold is met by
hold buffers.

The input stream's window between setup at SS and hold at FF is narrow. Both port budgets count from the mean
clock arrival, launch from the reference register's late clock and capture from the capture register's early
clock, so the 5% derates take about a tenth of the insertion delay (about 35 ps at SS) out of it. A capture
register that is clocked late also needs hold delay at FF, which costs about twice as much at SS. The flow
therefore moves the leaf buffers that clock the capture registers up their branches and sizes them, to bring
those registers a few ps ahead of the mean. After global routing, each capture register that is still short of
6 ps of hold gets delay buffers in front of it, as far as its setup keeps 6 ps.

The scan chains are stitched again leaf by leaf after the tree, so that shift links share their clock path.
Port budgets count from the mean clock arrival, so the SDC is read again once the tree has its final shape.

The paragraphs above describe release 1.0's tree, which its own commit builds. Release 1.1 has the
band tree, the default build since then. A trunk from the pin
feeds two root drivers in the middle of the logic band, and a binary top of matched branches over the band ends
in 16 region drivers of equal register count. The logic gates other than the array's (the depthwise and
upsampler gates, and from release 1.2 the branch buffer, depthwise store, line writer, pooling and requantizer
gates, listed in ``flow/clock_classes.tcl``) are cloned at the region level and the array's gate into each leaf,
on branches one level higher than the free registers, and the SRAM gates
get taps of their own, which stand in rows across their branch. The region-level cells are balanced before
timing repair, the SRAM taps and gates in the next step's own session, and nothing is moved afterwards; a tap
that stays late there goes a level up, onto the root driver. The capture registers have a region driver of their own and
need no move; the flow's hold repair still puts 519 delay cells before them, and the ECO none. The run records "Band clock tree: release 1.0 measured, the tree built, and where it stands" and
"Release 1.1: the band clock tree, from B4 to the release run" give its figures and what it still misses.

Release 1.3 builds the tree with the same stages on every path. Every region-level cell is a clock gate of one
kind (ICG, SLVT to RVT): on gated paths a clone of the class's gate, and for the free registers and the capture
registers a gate whose enable a tie cell holds high, with the test enable kept. All of them hang on four branches
from the two root drivers, so the level-1 and level-2 nodes of the halving are gone and a free register passes
the trunk, a root driver, a branch, a gate and its leaves, as a gated one does. In release 1.2 the gated paths lost
11.6 ps more than the free ones from SS to FF, almost all of it in the clone's cell delay. The timer passes no
rising edge through a gate whose enable is tied on, so the flow and the project's timing scripts read run-time
copies of the register libraries without the condition on the gate's falling arc (section "Gate libraries" of
the Makefile); sign-off reads the kit's own. The SRAM branches hang on two SRAM roots of their own beside the root
drivers, so that a tap lifted onto a root loads no register's path.

The region balance takes the size and the threshold flavour of each region-level cell that brings its registers'
mean nearest a target at SS and FF together, with flavour as the knob that moves the two corners apart. It runs
twice: in the tree step's session with sizes and flavours only, and again in a fresh session before global
routing with delay buffers, ahead of the SRAM trim. The slow target is the latest region at its fastest less
10 ps, and never above 280 ps of the balance's own figures, which stood about 9 ps above sign-off's mean. The
fast target is the register-weighted fast mean at the slow target. The capture registers aim 14 ps ahead at SS
and 10 ps at FF. After routing a stage sets the region-level cells' flavours once more with sign-off's extraction,
which a flavour change leaves exact, and sign-off's slack run is made again on that layout to feed the ECO.

Hold repair waits for global routing, whose estimate came closest to sign-off. Its aim is sign-off's 5 ps plus
the estimate's measured error by class (95th percentile, release 1.2): 18 ps at the capture registers, 6 ps at the
SRAM inputs and 10 ps elsewhere, set by clock uncertainty on the capture registers' and SRAMs' clock pins for the
repair alone. The power recovery's hold floor follows the same rule.

Power recovery
--------------

After the ECO, a stage on the routed database moves cells that have setup to spare to a slower threshold
flavour, SLVT to LVT first and then LVT to RVT. A flavour change keeps the footprint and the pins, so no wire moves
and sign-off's extraction of the ECO's layout stays exact for the whole stage. The stage times with that
extraction, the slow corner for setup and the fast one for hold, in the flow's mode. Nothing after it repairs
timing, so its floors carry the measured difference between its own timing and sign-off's:

- setup at SS is at least 10 ps plus the largest amount by which the stage reads an endpoint above sign-off,
  among the endpoints within 100 ps of the target (3.2 ps on release 1.1.1's layout, so 13.2 ps),
- hold at FF is at least 5 ps plus the same amount for hold (6.2 ps on release 1.1.1's layout). Release 1.2 also
  kept the flow's hold margin of 15 ps as a floor; release 1.3 drops it, by the rule that the flow's hold repair
  now follows too.

An endpoint that was already under a floor must lose nothing. A move to RVT keeps another 20 ps of setup on the
cell's paths, because an RVT cell slows more than an LVT one when the supply sags. The stage leaves alone every
cell with a pin on a clock net (tree cells, SRAM taps and gates, registers and SRAMs), the input stream's port
buffers, capture paths and ready output, the ECO's cells, and the cells that ``test_mode`` and ``scan_en`` reach
or that drive ``scan_out``, because the flow's mode does not time those paths as shift mode does.

Power grid
----------

========  ======================================  ==========================================================
Layer     Straps                                  Purpose
========  ======================================  ==========================================================
M1, M2    0.018 um rails on every row             cell supply
M5        0.12 um, 5.4 um pitch                   feeds the rails and the SRAMs' M4 supply pins
M6        0.288 um, 5.4 um pitch
M7        0.544 um, 10.8 um pitch
M8        2.0 um, 6 um pitch                      mesh under the bumps; power only
M9        3.0 um, 8 um pitch                      mesh under the bumps; power only
========  ======================================  ==========================================================

The package bumps sit on a 50 um array from the die's lower left corner, at (25 + 50i, 25 + 50j) um, VDD where
i + j is even and VSS where it is odd. Each bump is a 16 um square pad. With each rail's M9 straps 8 um apart, two
straps of the pad's rail have their middle under every pad, and the feed points on those straps are the sign-off's
power sources (``signoff/bumps.toml``, written by ``scripts/bumps.tcl`` from the floorplan).

Release 1.1.1 had 1.6 um straps on M8 and M9. Split by layer, M9 and M8 carried 54 to 59% of the worst drop of
both rails (``make ir-layers``), while the cells within 10 um of the worst points drew only about 2 mA. M8 and M9
carry no signal, so release 1.2 widens them to the most that the 1 um spacing of wide metal allows, with M8 held
to its 2 um maximum width and so put on a 6 um pitch. M5 to M7, which cost signal tracks, are unchanged, and so
is the grid's share of the M2 to M7 tracks.

Static IR drop is linear in current, so 3% at 1.25 times the workload's power is 2.4% at the workload's power, and
2.4% is the specification's limit at the bench's workload. The SRAMs count at 1.8, 3.2 and 1.2 mW each on top of
their Liberty power.
