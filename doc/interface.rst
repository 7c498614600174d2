Interface of the ASPP head
==========================

The ASPP head takes one encoder map of up to 64 x 40 pixels with 32 INT8 channels on a 256-bit AXI4-Stream,
computes the atrous spatial pyramid pooling head, and returns the 64-channel INT8 result, upsampled 4x, on a
128-bit AXI4-Stream. A 32-bit APB4 port on its own clock loads weights and scales and reads status. The
arithmetic that this page refers to is defined in the plan (section "Arithmetic"), and the weight memory map
in the plan (section "Weight memory map").

Ports
-----

=====================  ======  =====  =======  ====================================================
Port                   Dir     Width  Clock    Description
=====================  ======  =====  =======  ====================================================
clk                    in      1      ..       core clock, 709 ps; in functional mode at most 5 ns
rst_n                  in      1      async    core reset, active low
pclk                   in      1      ..       APB clock, 10 ns, asynchronous to clk
presetn                in      1      async    APB reset, active low
s_axis_tdata           in      256    clk      one pixel, channel c in bits 8c+7 to 8c
s_axis_tvalid          in      1      clk      input beat valid
s_axis_tready          out     1      clk      input beat accepted when high with tvalid
s_axis_tlast           in      1      clk      last beat of a row
s_axis_tuser           in      3      clk      bit 0 frame start, bits 2:1 camera ID
m_axis_tdata           out     128    clk      16 channels of one output pixel
m_axis_tvalid          out     1      clk      output beat valid
m_axis_tready          in      1      clk      downstream ready
m_axis_tlast           out     1      clk      last beat of an output row
m_axis_tuser           out     3      clk      bit 0 frame start, bits 2:1 camera ID
apb_paddr              in      12     pclk     byte address
apb_psel               in      1      pclk     select
apb_penable            in      1      pclk     access phase
apb_pwrite             in      1      pclk     write
apb_pwdata             in      32     pclk     write data
apb_pstrb              in      4      pclk     byte strobes
apb_pprot              in      3      pclk     protection, ignored
apb_prdata             out     32     pclk     read data
apb_pready             out     1      pclk     transfer done
apb_pslverr            out     1      pclk     transfer refused
scan_en                in      1      ..       scan shift enable
test_mode              in      1      ..       test mode, bypasses the reset synchronizers
scan_in                in      17     ..       chains 0 to 15 on clk, chain 16 on pclk
scan_out               out     17     ..       chain outputs, 0 unless test_mode is 1
=====================  ======  =====  =======  ====================================================

The size parameter ``COLUMNS`` (default 8) sets the number of dot-product columns. The design is used at 2, 4
or 8. ``scan_en`` and ``test_mode`` must be 0 in functional operation. Before scan insertion ``scan_out``
equals ``scan_in`` while ``test_mode`` is 1.

Input stream
------------

A beat transfers when ``s_axis_tvalid`` and ``s_axis_tready`` are both high at a rising edge of ``clk``. Each
beat is one pixel, in raster order. ``s_axis_tuser[0]`` marks the first pixel of a frame, and
``s_axis_tuser[2:1]`` on that beat gives the camera (0 to 3). ``s_axis_tuser`` is ignored on other beats.
``s_axis_tlast`` marks the last pixel of each row.

The frame size is the register MAP_SIZE, sampled at each frame start. The input side turns whatever arrives into
exactly W x H pixels for each frame start, as follows. Each case sets its sticky bit in ERROR and increments its
counter.

==============================  =============================================================  ==============
Case                            What the head does                                             ERROR bit
==============================  =============================================================  ==============
row ends (tlast) before W       the rest of the row is filled with zero pixels                 0 SHORT_ROW
row longer than W               beats after the W-th up to and including tlast are dropped     1 LONG_ROW
beat with no frame open         dropped (before the first frame start, after H rows, or        2 DROPPED
                                while CTRL.ENABLE is 0)
frame start inside a frame      the open frame is completed with zero pixels first, then the   3 EARLY_START
                                new frame starts with this beat
==============================  =============================================================  ==============

Where the cases meet, they are counted as follows.

- The beats after the W-th of a row, up to its tlast, count as one LONG_ROW, not as DROPPED.
- The last row of a frame closes the frame at its W-th beat, so the beats after it count as DROPPED, one each,
  and no LONG_ROW is counted.
- A frame start inside a partly received row, or inside the tail of a long row, counts as EARLY_START only.
- ``s_axis_tuser[0]`` is always a frame start, also while a frame is open.
- A frame-start beat that carries tlast in a map wider than one pixel ends row 0 there, which counts as SHORT_ROW.
- A frame that is completed early with zero pixels still gives its pooled vector, which becomes its camera's
  next vector.
- A missing tlast on a row's W-th beat makes the next row a long-row tail, so that row is dropped and the frame
  ends one row short, padded with zeros when the next frame start arrives.

A row is counted as long once, when its tlast arrives. A beat's case is counted, and shown in ERROR, within two
``clk`` cycles of the input side taking the beat from its buffer. A frame is complete after H rows. The beat that
completes the H-th row closes the frame even without ``tlast``; a ``tlast`` that is missing on that beat is not an
error. After a short row the next beat starts the next row. Every frame start gives exactly one output frame.

Each beat is captured in registers at the pins and then held in a two-entry buffer. ``s_axis_tready`` is a register
that falls once that buffer cannot take another beat. The buffer fills while the line buffer has no free row slot,
before a frame's last pixel while the pooling unit still holds the channel means of an earlier frame (see "Pooled
vectors" in the plan), and while two frames are in the line buffer and a beat would open a third.
``s_axis_tready`` is also low while the core is in reset.

Output stream
-------------

Each frame start on the input gives one output frame of 4W x 4H pixels in raster order. Each output pixel takes
four beats, beat k carrying channels 16k to 16k+15 (channel 16k+i in bits 8i+7 to 8i). ``m_axis_tuser[0]`` is 1 on
the first beat of the frame, with the frame's camera in ``m_axis_tuser[2:1]``; ``m_axis_tuser`` is 0 on other
beats. ``m_axis_tlast`` is 1 on the last beat of each output row. ``m_axis_tvalid`` never falls and the beat
never changes until it is accepted. Output frames come in the order of their frame starts.

APB port
--------

APB4 as specified by its protocol, with wait states: ``apb_pready`` is low until the access has crossed to the
core domain and back. With ``clk`` at 709 ps a transfer has at most five wait states, apart from one that waits
for the APB side to leave its reset. ``apb_pprot`` is ignored. ``apb_pstrb`` selects the bytes written in every
writable register. Every access to an address not listed below completes with PSLVERR, reads 0 and has no effect.
An access refused by a rule below completes with PSLVERR and has no effect, and a refused read returns 0.

Registers
---------

All registers are in the core domain and are reset by the core reset. Offsets are byte addresses.

======  ============  ======  ========================================================================
Offset  Name          Access  Fields
======  ============  ======  ========================================================================
0x000   ID            RO      31:8 0x415350, 7:0 COLUMNS
0x004   CTRL          RW      0 ENABLE (reset 0)
0x008   STATUS        RO      0 IDLE, 1 FRAME_OPEN, 2 ARRAY_BUSY, 3 OUTPUT_BUSY
0x00C   MAP_SIZE      RW      6:0 WIDTH (1 to 64, reset 64), 21:16 HEIGHT (1 to 40, reset 40)
0x010   POOL_RECIP    RW      15:0 65536 / (W x H) rounded, 0xFFFF for a 1 x 1 map (reset 0x001A)
0x014   ERROR         RW1C    0 SHORT_ROW, 1 LONG_ROW, 2 DROPPED, 3 EARLY_START, sticky
0x018   FRAMES_IN     RO      15:0 frames started, wraps
0x01C   FRAMES_OUT    RO      15:0 output frames completed, wraps
0x020   SHORT_ROWS    RO      15:0 short rows, saturates; any write clears it
0x024   LONG_ROWS     RO      15:0 long rows, saturates; any write clears it
0x028   DROPPED       RO      15:0 dropped beats, saturates; any write clears it
0x02C   EARLY_STARTS  RO      15:0 early frame starts, saturates; any write clears it
0x040   WEIGHT_ADDR   RW      2:0 LANE, 10:3 WORD, 12:11 BANK
0x044   WEIGHT_DATA   RW      the 32-bit lane LANE of word WORD of bank BANK
======  ============  ======  ========================================================================

Writes to the RO registers ID, STATUS, FRAMES_IN and FRAMES_OUT complete with PSLVERR. A write to a counter
register (SHORT_ROWS to EARLY_STARTS) clears it and completes without error.

ARRAY_BUSY is 1 while the line buffer, depthwise unit, array or pooling unit holds part of a frame, and
OUTPUT_BUSY while the row store, upsampler or output stream does. IDLE is 1 when no frame is open at the input,
the line buffer, array and row store hold no pixel of a frame, and the output stream has sent the last beat of
every frame. MAP_SIZE and POOL_RECIP writes and every WEIGHT_DATA access are refused unless CTRL.ENABLE is 0 and
STATUS.IDLE is 1. A MAP_SIZE write is refused when a field of the register after the write (the strobed bytes
merged) would be out of its range. Bits not listed read as 0, and writes to them are ignored.

Weight window
-------------

The weight memory is four banks of 256 words of 256 bits. A word is reached as eight 32-bit lanes, lane l holding
bits 32l+31 to 32l. A WEIGHT_DATA write puts the strobed bytes into lane LANE of a 256-bit staging register. The
write to lane 7 then writes the whole staging register to word WORD of bank BANK, so the eight lanes of a word
must be written in order 0 to 7 before the next word. A WEIGHT_DATA read returns lane LANE of the stored word.
After every accepted WEIGHT_DATA access WEIGHT_ADDR increments by one (lane first, then word, then bank, wrapping
at the top). The staging register is not cleared between words. The core reset clears the staging register.

Enable and idle
---------------

CTRL.ENABLE is 0 after reset, and the input side then drops every beat. Setting it lets the next frame start open
a frame. Clearing it while a frame is open completes that frame at once with zero pixels (no ERROR bit is set for
this), and its output is delivered in full. Beats that arrive while ENABLE is 0 are dropped and counted as
DROPPED, with TREADY high. Beats still waiting in the input side when ENABLE is cleared (at most three) are
dropped like later ones. A frame start among them opens no frame and completes none. Software loads weights by
clearing ENABLE, polling STATUS.IDLE, and then writing.

Resets
------

Both resets assert and release synchronously to their own clock through a two-stage synchronizer, so every
register, clock-gate enable and port gate changes on a clock edge. While ``test_mode`` is 1 the reset pins
reach the logic directly.

Core reset (``rst_n`` low) closes the stream ports and puts the logic into reset at the third rising edge of
``clk`` after it falls. From that edge ``s_axis_tready`` and ``m_axis_tvalid`` are 0, and from the next one every
core register returns to its reset value, every clock gate is held open, and every APB transfer completes with
PSLVERR, no effect and read data 0. At the third rising edge of ``clk`` after ``rst_n`` rises the logic leaves
reset and the ports open. Pooled vectors, the line buffer and the row store lose their meaning; the weight memory
keeps its contents. A weight word write that is in flight when the reset takes effect may or may not land. Beats
accepted before the reset took effect are lost with the rest of the state. After release, the core ignores an APB
request that is still raised until the APB side has dropped it, and the APB side completes such a transfer with
PSLVERR.

APB reset (``presetn`` low) holds ``apb_pready`` at 0 from the second rising edge of ``pclk`` after it falls, and
resets the APB side at the third, and releases the APB side at the third rising edge of ``pclk`` after ``presetn``
rises. The streams run on. A register access that the core has already started completes in the core (its effect
lands), and its response is discarded. After release the APB side waits until the core has finished before it
accepts the next transfer. The APB side judges a transfer when it takes it up, and refuses it while it sees the
core in reset, from two ``pclk`` edges after the core logic enters reset until two ``pclk`` edges after it leaves
it. During its own reset it takes up no transfer.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

=======  ==============================================================================================
Reset    Minimum time low
=======  ==============================================================================================
rst_n    the longer of 4 ``clk`` periods and 4 ``pclk`` periods (40 ns at 100 MHz)
presetn  the longer of 4 ``pclk`` periods and 4 ``clk`` periods (40 ns at 100 MHz)
=======  ==============================================================================================

The core reset must last long enough for the APB side to see it through its two-stage synchronizer, so that a
transfer in flight is completed with PSLVERR. Three ``clk`` periods cover the synchronizer and the logic's reset
register, and one more the clock gates' enable latch. Both clocks run during a reset.

Requests that meet on one resource
----------------------------------

================================  ==============================================================================
Resource                          Outcome
================================  ==============================================================================
line buffer SRAM                  the tap fetcher has priority; the line writer waits for a free cycle of its bank
weight memory                     array reads follow a static schedule that leaves two banks free each cycle;
                                  depthwise and pooling reads use the free banks; APB access is allowed only
                                  while disabled and idle, so it meets no other request
pooled-vector SRAM                projection reads have priority; the pooling unit's writes wait for a free cycle
row store SRAM                    the projection writes one SRAM while the upsampler reads the other two; the
                                  projection waits when the next row has no free SRAM
APB against the datapath          only MAP_SIZE, POOL_RECIP and WEIGHT_DATA are guarded; CTRL, ERROR, WEIGHT_ADDR
                                  and the counters may be accessed at any time, and a counter write in the same
                                  cycle as an increment clears it (the increment is lost)
ERROR write-one-to-clear          a bit set by the datapath in the same cycle as a clear stays set
================================  ==============================================================================
