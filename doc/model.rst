Reference model
===============

The reference model gives, bit for bit, the output beats that the head must send for an input beat stream
and a weight memory image. It is written from the plan (sections "Arithmetic", "Weight memory map" and
"Pooled vectors") and the interface page (sections "Input stream" and "Output stream"), and from nothing in
the RTL. It is Python 3.11 with NumPy, in ``model/aspp_model.py``. All values are int64, so every sum and
product in the plan is exact before its stated rounding and saturation.

The testbench reads the model's results from case folders in ``tests/cases``. Each folder is written by
``model/make_case.py`` from a seed, and the cases' README gives the command for each one.

Running it
----------

.. code-block:: sh

   python3 model/aspp_model.py check tests/cases/two_cameras
   python3 model/aspp_model.py run tests/cases/two_cameras --output build/model/out.hex --trace build/model/trace
   python3 model/aspp_model.py convert tests/cases/two_cameras/weights.hex --to 4 --output build/model/weights4.hex
   python3 model/make_case.py two_cameras
   python3 model/make_case.py long --seed 7 --width 64 --height 40 --cameras 0,1,0 --output build/model/long
   python3 -m pytest -p no:cacheprovider model/test_model.py

``check`` runs a case's beats through the model and compares every output beat and counter with the case's
files. It prints the first differing beat with its frame, output row, column and beat number, and exits with 1
on any difference or when the case cannot be read. ``run`` writes the output beats and, with ``--trace``, the
branch outputs, projected pixels and pooled vector of each frame. ``convert`` rewrites a weight image for another
``COLUMNS``. The option ``--columns`` (2, 4 or 8, default 8) goes before the command and gives the ``COLUMNS``
for which the weight image was written.

``make_case.py`` takes either a recipe name (``two_cameras``, ``extreme_pool``) or ``--seed`` with the map
size, the camera of each frame and the faults to put in the stream: ``--row FRAME:ROW:BEATS`` for a short or
long row, ``--cut FRAME:BEATS`` for a frame start inside the frame, ``--junk FRAME:BEATS`` for beats with no
frame open, ``--no-last FRAME`` and ``--after BEATS``. The ``extreme`` profile sets every activation and
weight to -128 and the biases and pooled vectors to their limits, so that the projection's sum reaches
2^24 + 2^22 - 2.

The model sets its BLAS pool to one thread. It uses no BLAS call, so results do not depend on it.

Case files
----------

All files are text, one value a line, in hex with the most significant digit first.

=============  ===============================================================================================
File           Contents
=============  ===============================================================================================
config.hex     width, height, POOL_RECIP, number of input beats, number of output beats
weights.hex    1024 words of 64 digits, line bank x 256 + address, written for ``COLUMNS`` = 8
beats.hex      one input beat a line, first digit {tlast, tuser[2:0]}, then the 256-bit tdata
expected.hex   one output beat a line, first digit {tlast, tuser[2:0]}, then the 128-bit tdata
counters.hex   ERROR, FRAMES_IN, FRAMES_OUT, SHORT_ROWS, LONG_ROWS, DROPPED and EARLY_STARTS after the case
=============  ===============================================================================================

Every frame of a case has one map size, and ENABLE is 1 throughout. The generator fills unused words of the
weight image and the ignored bits of every parameter record with random data, and sets random bits in
``s_axis_tuser[2:1]`` on beats that start no frame. POOL_RECIP is 65536 / (W x H) rounded, at most 0xFFFF.
A bench at ``COLUMNS`` = 2 or 4 converts the weight image first, and the expected output stays the same.

Coverage
--------

The model covers:

- the input side's rules for every frame start, with short and long rows, dropped beats, a frame closed by its
  last beat without tlast, and a frame start inside a frame or inside the dropped tail of a long row
- ERROR, the four error counters and the frame counters, as they read after the case
- the depthwise branches at rates 6, 12 and 18 with zeros outside the map, the four branch layers and the
  projection
- channel means with POOL_RECIP, the pooled-vector layer with sat24, and its use in the next frame of the same
  camera (zero for a camera's first frame)
- requantization, the bilinear 4x upsampler with edge clamp, and the output beat order with TUSER and TLAST
- the weight memory map at ``COLUMNS`` = 2, 4 and 8, with a check that no two fields share a byte

It leaves out:

- all timing (TREADY and TVALID, back-pressure, latency and the cycle count of a pixel)
- CTRL.ENABLE changes, MAP_SIZE changes between frames and the APB side (refused accesses, the weight
  window's staging register, write-one-to-clear and counter clears)
- resets in mid-traffic, which the interface page leaves partly open (a weight write in flight may or may not
  land)
- the memories themselves (line-buffer slots, row store, pooled-vector buffers), which hold the values that the
  model computes directly
- a frame still open when the beats end, which gives no output and is reported by ``check`` as an error

Tests
-----

``model/test_model.py`` checks the model's pieces on figures worked by hand: requantization rounding (half
rounds up, also below zero), saturation and 42-bit products, channel means and sat24, the upsampler's taps
and values at the map edges, the output beat coding, single weights and parameter records found at their
addresses for ``COLUMNS`` = 4 and 8, the row rules and frame starts inside a frame, and the pooled vector
reaching the next frame of the same camera only. It also checks that the map has no overlaps and that at
``COLUMNS`` = 8 the array reads banks 0 and 1 in even cycles and 2 and 3 in odd cycles at address t / 2,
that images written for 2, 4 and 8 decode to the same layers, that the whole head matches a direct per-pixel
reading of the plan's formulas on a 20 x 19 frame, and that ``two_cameras`` regenerates unchanged from its
recipe. Each test was seen to fail with one wrong figure put in.

======================================================  ========
Run (one thread)                                        Time
======================================================  ========
``check`` of ``two_cameras`` (3 frames of 5 x 7)        0.32 s
``check`` of two frames of 64 x 40                      1.07 s
model alone on two frames of 64 x 40                    0.40 s
``make_case.py`` for two frames of 64 x 40              1.05 s
unit tests (24)                                         0.79 s
======================================================  ========
