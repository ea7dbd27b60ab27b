Reference model
===============

The reference model (``model/pahrump_model.py``) is a bit-exact Python model
of the datapath in :doc:`spec`. It codes a mesh into the code-store words,
decodes them back to points, evaluates the source coordinate of every output
pixel in stream order, samples the test image with the zero border and runs
the bilinear filter, so its output is the ``m_axis_tdata`` sequence the block
must produce. It uses the Python standard library only. Timing, the cache and
the AXI protocol are not modelled, because none of them changes a pixel
value.

``model/gen_cases.py`` writes the testbench cases into ``tests/cases/`` from
the model, and ``model/test_model.py`` checks the model against values worked
by hand.

================================ =====================================================
Command                          Result
================================ =====================================================
``make -C model cases``          writes ``tests/cases/``, prints the case checks
``make -C model bits``           writes and prints the table in :doc:`mesh_bits`
``make -C model test``           runs ``test_model.py`` under pytest
================================ =====================================================

The generated files are committed with the generator. Running the generator
again gives the same files byte for byte, in about three seconds.

What the model computes
-----------------------

``encode`` returns the whole code stream as 32-bit words, the bit count, the
overflow flag and the words of each code store, of which there are at most
1,024 in all. ``MESH_BITS`` is the bit count held at 65,535. ``decode`` takes
words in stream order (``store_stream`` interleaves the two stores) and
returns the uploaded points.

``coordinates`` gives the source coordinate ``(cx, cy)`` in 1/64 pixel of
each output pixel in block order, with its output position, its line number
``8 n + r`` and the flags for the first pixel of the frame, the last pixel of
a block and the last pixel of the frame. The horizontal curve is stepped by
forward differences exactly as the evaluator does. The model asserts that the
accumulators stay within 42 bits and the coordinates within 20 bits.
``spans`` gives the line spans ``[x0, x1] x [y0, y1]`` in line order.

``sample`` reads the 2x2 window, with zero for a pixel outside the frame and
for every pixel of a tile in the error set, and runs the filter. An error tile
stands for a tile whose every beat returns SLVERR or DECERR, so it reads as
zero however often it is fetched.

Note that a mesh in the 12.4 format never produces a code longer than 35
bits. A code value is at most 131,070 in magnitude (a second difference
between two folds from +2047.9375 to -2048.0), so ``m + 1`` stays below 2^18.
The decoder window is sized for 37 bits, which leaves two bits of margin.

Test image
----------

Pixel (x, y) of image variant v, for 0 <= x < 1920 and 0 <= y < 1080, is
``{2'b00, R, G, B}`` with

* R = (3 x + 5 y + 101 v) mod 1024
* G = ((x >> 1) xor 7 y) mod 1024
* B = (x y + 17 + 53 v) mod 1024

Variant 0 lies at ``SRC_BASE`` 0x1000_0000 and variant 1 at 0x2000_0000 in
the testbench memory model. For example pixel (1, 1) of variant 0 is
R = 8, G = 7, B = 18, or 0x0080_1C12.

Mesh generators
---------------

Every generator but the identity and the noisy mesh works from a map of output
position (x, y) to source position. Point (i, j) takes the map at
((i - 1) 32, (j - 1) 32), multiplied by 16, rounded and clamped to -32,768 to
32,767.

``identity_mesh``
   Point (i, j) is ``{(j - 1) 512, (i - 1) 512}``. Output pixel (X, Y) samples
   source pixel (X, Y) with zero fractions.

``keystone_mesh(horizontal, vertical, rotation, zoom, origin)``
   The keystone puts the source picture into a quad on the panel (the output
   frame) whose left edge is shortened by the fraction ``horizontal`` and top
   edge by ``vertical``, with the top-left corner fixed. The source corners
   (0, 0), (W, 0), (W, H) and (0, H) appear at the panel points (0, 0),
   (W (1 - vertical), 0), (W, H) and (0, H (1 - horizontal)), where W = 1920
   and H = 1080. K is the projective map that takes this quad back to the
   source rectangle. The source position is then

   ``(xs, ys) = origin + zoom R(rotation) K(x, y)``

   with ``R`` the rotation matrix ``[[cos a, -sin a], [sin a, cos a]]``. Since
   y points down, a positive angle turns the sampled region clockwise on the
   source. A 15% horizontal keystone steps through the source by 1.18 pixels
   a pixel in both directions at the left edge, and by 0.85 across and 1.0
   down at the right edge. It leaves a zero-border wedge at the bottom left of
   the frame.

``noisy_mesh(amplitude, seed)``
   The identity with an independent uniform integer in
   [-amplitude, amplitude] (in 1/16 pixel) added to every component, from
   Python's ``random.Random(seed)``.

``long_code_mesh``
   In rows 0 to 3 the even points alternate between the two extremes in a
   checkerboard (x between -32,768 and +32,767, y between -32,768 and
   +15,871). The even codes of rows 1 to 3, point 0 aside, are then second
   differences of at least 2^16 in magnitude and take 35 bits. Every point
   adds an even number of bits, so y codes start at even offsets and x codes
   at odd ones. The odd points carry a residual of 0 in y and 1 in x, so one
   even point and one odd point take 74 bits, and the long y codes move by 10
   bits modulo 32 from one even point to the next. They reach all 16 even
   offsets within 16 points, and the x codes, 35 bits later, all 16 odd ones.
   From row 4 on, every row repeats the displacement of row 3, so all later
   codes are 1 or 3 bits.

Case files
----------

Every file starts with the line
``// generated by model/gen_cases.py, do not edit``, which ``$readmemh``
skips as a comment.

============= ===============================================================
File          Contents
============= ===============================================================
NAME.mesh     2,331 lines of 8 hex digits, the ``MESH_DATA`` words
              ``{y[15:0], x[15:0]}`` in upload order (j = 0 to 36, i = 0 to 62)
NAME.expect   one line of 8 hex digits for each of the first N output pixels
              of a frame, the expected ``m_axis_tdata`` in stream order
NAME.bits     the expected ``MESH_BITS`` in decimal, then ``fits`` or
              ``overflow``
============= ===============================================================

Cases
-----

All cases use image variant 0 and no error tiles unless stated.

============ ====== ====== ============================================ =======================================================================
Case         N      Bits   Mesh                                         Covers
============ ====== ====== ============================================ =======================================================================
identity     8,192  4,662  identity                                     exact mapping, one-bit codes across 145 word boundaries (DR-9)
keystone15   30,000 11,862 keystone 15% horizontal                      throughput workload (DR-1, DR-7), short codes (DR-9)
keystone15_b 8,192  11,862 keystone15 on image variant 1                ``SRC_BASE`` double buffering, frame-start flush
steep        30,000 16,500 keystone 30% horizontal, rotation 3          steepest keystone, six tile rows a patch (DR-1, DR-7), store fit (DR-6)
rotzoom      8,192  12,162 zoom 4, rotation -4.5, origin (2, 200)       two tiles of one line in one slot (DR-2)
border       8,192  13,158 zoom 1.25, rotation 2, origin (-9.3, -6.6)   zero border in the first pixels
axierr       8,192  4,662  identity, error tiles (1, 0), (3, 1), (0, 2) ``AXI_ERROR``, error tiles read as zero
longcodes    8,192  15,548 long-code mesh                               35-bit codes at every bit offset (DR-8)
overflow     none   47,628 noisy, amplitude 32, seed 1                  ``MESH_OVERFLOW``, ``MESH_VALID`` low (DR-6)
============ ====== ====== ============================================ =======================================================================

Rotations are in degrees.

The cases are meant to be used as follows. ``keystone15_b`` follows a
``keystone15`` frame with ``SRC_BASE`` changed to 0x2000_0000 during that
frame, so its first pixels show image 1 only if the new base was latched at
the frame start and the cache was flushed. For ``axierr`` the memory model
answers every beat of a burst to an error tile with SLVERR. For ``overflow``
the testbench uploads the mesh and checks the flags, with no frame.

The generator checks each case property on the model and prints it. The
figures of the current cases are:

============ ======================================================================
Case         Check
============ ======================================================================
steep        patch (1, 0) needs tile rows 0 to 6, and 29 of the first 30 patches
             need six tile rows or more. Source step 0.97 to 1.44.
rotzoom      line 0 needs tiles (0, 25) and (12, 24), both in slot 44, and each
             of the 256 lines in the first 8,192 pixels has such a pair. These
             pixels need 2,142 different tiles. The mesh is clamped to the 12.4
             range in 2,908 components, which places the rest of the frame in
             the zero border.
border       pixel 0 samples (-9.312, -6.625), and 705 of the first 8,192 pixels
             have a window pixel outside the frame (567 of them entirely).
longcodes    202 codes of 35 bits in rows 0 to 3 start at all 32 bit offsets. No
             code after row 3 is longer than 3 bits.
============ ======================================================================

Model tests
-----------

``test_model.py`` compares the model with values worked from :doc:`spec`: the
Exp-Golomb codes of 0, 1, -1, 2 and -2, the weights at m = 0 and 16 and their
sum of 65,536 for every m, one Catmull-Rom curve at k = 0, 8, 16 and 31, the
test image formula, the identity code stream (4,662 bits, 145 words of ones
and a last word of 0xFFFF_FC00), the position of one odd-point code, an
encode and decode round trip of every case through the code stores, the
identity mapping with zero fractions, block order and framing flags, the
filter at corner and half weights, the zero border, the error tiles and the
identity spans. Each test was seen to fail on at least one of 21 deliberate
faults in a copy of the model.
