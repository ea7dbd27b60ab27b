Pahrump-warp specification
==========================

Pahrump-warp is the mesh-warp engine of a 1080p projector geometry-correction
chip. It reads a tiled 1920x1080 source frame over a 64-bit AXI4 read master,
resamples it through a 63x37 control-point mesh with Catmull-Rom interpolation
and a bilinear filter, and writes the warped frame as a 32-bit AXI4-Stream.
At 110 MHz and 0.95 pixels a cycle a frame takes 19.8 ms, so the block keeps up
with 50 Hz. A 115 MHz revision of the same netlist follows by timing ECO.

The block is flat, in IHP SG13G2, with seven SRAM macros and about 48,000
logic cells (see "Cell count" below). Ports, registers, protocols and resets
are specified in :doc:`interface`. This document covers what happens inside.

Data flow
---------

.. code-block:: text

   reg port -> reg_bridge =CDC=> reg_file -> mesh_encoder -> code stores 0/1
                                                                  |
   frame_start -> frame_sequencer     mesh_decoder <--------------+
                        |                  |
                        v                  v
                 patch_evaluator <---- row buffer (five control-point rows)
                        | source coordinates, one a cycle; line spans ahead
                        v
   AXI4 read <---- tile_cache (tags, prefetch, miss and replay, 4 banks)
                        | 2x2 window and 6-bit weights
                        v
                 bilinear_filter -> stream_out -> AXI4-Stream

=================== ========================================================
Unit                Job
=================== ========================================================
``reg_bridge``      Four-phase register handshake across ``reg_clk``/``clk``
``reg_file``        Control, status, flags, source base, mesh upload window,
                    counters
``frame_sequencer`` Frame acceptance, upload grant, cache flush, frame end
``mesh_encoder``    Codes uploaded points into the code stores
``mesh_decoder``    Decodes one code a cycle into the row buffer
``patch_evaluator`` Catmull-Rom blend and forward differences; line spans
                    for the prefetcher two blocks ahead
``tile_cache``      Slot table, prefetch, miss and replay, AXI read master,
                    fill queues, bank crossbar
``bilinear_filter`` 2x2 window, 6-bit weights, 10-bit RGB
``stream_out``      Skid buffer and framing on the AXI4-Stream
=================== ========================================================

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_bank``,
``sram_code``, ``sram_rowbuf``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``. Every SRAM wrapper registers the macro output in a capture
register with no logic in between, so read data is usable two cycles after the
read is issued. ``rtl/pahrump_warp.sv`` gives the unit interfaces.

Memories
--------

============ ===================================== ======= ====================
Instance     Macro                                 Count   Use
============ ===================================== ======= ====================
``u_bank*``  RM_IHPSG13_1P_512x64_c2_bm_bist       4       tile cache banks
``u_code*``  RM_IHPSG13_1P_512x32_c2_bm_bist       2       mesh code stores
``u_rowbuf`` RM_IHPSG13_2P_512x32_c2_bm_bist       1       row buffer
============ ===================================== ======= ====================

BIST inputs are tied off and the delay selects (``A_DLY``, ``B_DLY``) are tied
to 1. A macro read is enabled only when the port does not write, so a write
leaves the last read word on the macro output.

Output frame and pixel order
----------------------------

The output frame is 1920x1080 pixels, cut into 32x32 patches (60 across, 34
down) and each patch into four 32x8 blocks. Blocks go out patch by patch: for
each patch row ``py`` = 0 to 33, patches ``px`` = 0 to 59 left to right, and
the blocks of a patch top to bottom. Output lines 1080 to 1087 do not exist,
so patches of row 33 have three blocks, and a frame has 8,100 blocks
(2,073,600 pixels). Within a block, pixels go row by row, left to right.

Pixel ``k`` (0 to 31) of block row ``r`` (0 to 7) in block ``b`` of patch
(``px``, ``py``) is output pixel (X, Y) = (32 px + k, 32 py + 8 b + r).

The line number of a block row is ``8 n + r``, where ``n`` counts blocks from
0 at the start of the frame. The cache uses it to tell how far the stream has
gone.

Control-point mesh
------------------

The mesh has 63x37 points. Point (i, j), with i = 0 to 62 and j = 0 to 36,
belongs to output position ((i - 1) 32, (j - 1) 32), so there is one ring of
points outside the frame on every side. Each point is one 32-bit register word
``{y[15:0], x[15:0]}`` holding the source position in signed 12.4 format
(1/16 pixel, -2048.0 to +2047.9375).

Upload
~~~~~~

The host uploads a mesh as 2,331 writes to ``MESH_DATA``, row by row
(j = 0 to 36) and in each row i = 0 to 62. The upload must first be granted
(:doc:`interface`, frame control). The encoder codes each row as soon as its
predictors are present and commits the mesh after the last point.

Coding
~~~~~~

Each component (y and x) is coded separately, y first, with the same rule.
For a component let ``p(i, j)`` be the uploaded value and ``n(i, j)`` its
nominal value, ``(i - 1) 512`` for x and ``(j - 1) 512`` for y (in 1/16
pixel). The displacement is ``d = p - n``.

Even points (i = 0, 2, ..., 62) are coded from the row above. With
``D(i, j) = d(i, j) - d(i, j - 1)`` and ``d(i, -1) = 0``:

* point 0 is coded as ``D(0, j)``,
* every other even point as ``D(i, j) - D(i - 2, j)``.

Under keystone the delta from the row above changes smoothly along a row, so
the second difference stays small. A plain first-order delta would overflow
the store at about 17% keystone.

Odd points are coded as ``p(i, j) - P(i, j)``, a residual against a prediction
from the even points of their own row:

* ``P(1, j) = (p(0, j) + p(2, j) + 1) >> 1`` and likewise
  ``P(61, j)`` from points 60 and 62,
* otherwise the cubic midpoint
  ``P(i, j) = (-p(i-3) + 9 p(i-1) + 9 p(i+1) - p(i+3) + 8) >> 4``.

Shifts are arithmetic (floor). Codes are sent in the order
E0 E2 E4 O1 E6 O3 E8 O5 ... E62 O59 O61 within a row, two codes (y, x) a
point, so 126 codes a row and 4,662 a mesh. Both encoder and decoder then need
only the last four even points of the row and the row above.

A value ``v`` is written in signed Exp-Golomb: ``m = 2v - 1`` for ``v > 0``
and ``m = -2v`` otherwise, then ``L`` zeros, where ``L = floor(log2(m + 1))``,
followed by the ``L + 1`` bits of ``m + 1``, most significant first. The
nominal positions cancel in every second difference, so a value stays within
plus or minus 131,070 and a code is at most 35 bits long. The decoder still
takes codes of up to 37 bits, so a damaged stream cannot stall it.

Code stores
~~~~~~~~~~~

The code stream is one sequence of 32-bit words. Word ``w`` lies in code store
``w mod 2`` at address ``w >> 1``, and bit 31 of a word comes first in the
stream. The two stores hold 1,024 words, or 32,768 bits, on average 7.0 bits a
code. The last word is padded with zeros. The encoder counts the bits
(``MESH_BITS``). A mesh of more than 32,768 bits does not fit: the encoder
writes no word beyond the store, raises ``MESH_OVERFLOW`` at the end of the
upload and leaves ``MESH_VALID`` low.

During an upload the encoder keeps the row above in spare words of the row
buffer (addresses 320 to 382), which is one reason an upload needs the engine
idle.

Decoding
~~~~~~~~

At the start of each frame the decoder decodes the mesh from bit 0, one code a
cycle, and writes each point ``{y, x}`` (the uploaded values, restored
exactly) to the row buffer at address ``64 (j mod 5) + i``. The window is 96
bits (three words, one read from each store a cycle, read ahead), so every
code of up to 37 bits can be taken at any bit position and across every word
boundary. The leading-zero count, the shift and the bit-pointer update form a
loop that cannot be pipelined. It must fit in one cycle at 115 MHz.

The decoder needs ``d(i, j - 1)`` of the row above. It reads that row back
from the row buffer through the shared read port, where the evaluator has
priority. The decoder writes mesh row ``j`` only after the evaluator has
released row ``j - 5`` (``row_release``), and reports the number of complete
rows in ``rows_decoded``. Rows 0 to 3 are decoded before the first pixel.
``DECODE_CYCLES`` records the cycles from the first code to the last code of
row 3 (504 codes) of the latest frame, so one code a cycle reads as 504 plus
the fixed start-up latency.

Patch evaluation
----------------

Coordinates are carried in 1/64 pixel, signed, 20 bits. For output line Y of
patch row ``py = Y >> 5`` let ``m = Y mod 32``. The Catmull-Rom weights, scaled
by 65,536, are exact integers:

* ``W0 = -m^3 + 64 m^2 - 1024 m``
* ``W1 = 3 m^3 - 160 m^2 + 65536``
* ``W2 = -3 m^3 + 128 m^2 + 1024 m``
* ``W3 = m^3 - 32 m^2``

For each of the four columns ``c = 0..3`` (mesh column ``i = px + c``) and each
component, the vertical blend of mesh rows ``j = py .. py + 3`` is

``V_c = (W0 p(i, py) + W1 p(i, py+1) + W2 p(i, py+2) + W3 p(i, py+3) + 8192) >> 14``

which is in 1/64 pixel. Along the line, with

* ``a3 = -V0 + 3 V1 - 3 V2 + V3``
* ``a2 = 2 V0 - 5 V1 + 4 V2 - V3``
* ``a1 = -V0 + V2``

the horizontal Catmull-Rom curve scaled by 65,536 is the cubic
``f(k) = a3 k^3 + 32 a2 k^2 + 1024 a1 k + 65536 V1``. It is stepped by
forward differences, exact in integers:
``f(0) = 65536 V1``, ``e1 = a3 + 32 a2 + 1024 a1``, ``e2 = 6 a3 + 64 a2``,
``e3 = 6 a3``, and for each next pixel ``f += e1``, ``e1 += e2``,
``e2 += e3``. The source coordinate of pixel ``k`` is
``C(k) = (f(k) + 32768) >> 16`` in 1/64 pixel. Accumulators are 42 bits, which
covers every mesh the format can carry.

The evaluator gives one coordinate a cycle. A line's set-up (16 point reads
and the blends) overlaps the previous line's 32 cycles.

Line spans for the prefetcher
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The evaluator also sets up lines ahead of the stream and gives each line's
span: the integer pixel bounding box ``[x0, x1] x [y0, y1]`` of its two patch
corners ``V1`` and ``V2`` (integer part ``>> 6``), with ``x1`` and ``y1``
one larger to cover the bilinear neighbour. Spans go out in line order, at
most 16 lines (two blocks) ahead of the coordinate stream. A span whose line
the stream has already passed is dropped, because a late span can only
evict tiles the stream no longer needs and would hold back the row release. The curve can bulge
slightly past the corners, and the demand path covers that.

The evaluator reads mesh rows ``py`` to ``py + 3`` for the stream and up to
``py + 4`` for spans. Five rows fit the row buffer, so the decoder can write
the next row while the evaluator works.

Sampling and the tile cache
---------------------------

Source frame in memory
~~~~~~~~~~~~~~~~~~~~~~

The source frame is 1920x1080 pixels of one 32-bit word each,
``{2'b00, R[9:0], G[9:0], B[9:0]}``, stored as 8x8 tiles of 256 bytes. Tile
(tx, ty), with tx = 0 to 239 and ty = 0 to 134, starts at byte
``SRC_BASE + 256 (240 ty + tx)`` and is row-major. A fill is one 32-beat INCR
burst of 8 bytes. Beat ``k`` holds pixels ``2 (k mod 4)`` (bits 31:0) and
``2 (k mod 4) + 1`` (bits 63:32) of tile row ``k div 4``.

``SRC_BASE`` is latched when a frame is accepted, so a write during a frame
takes effect at the next frame (double buffering).

Window and zero border
~~~~~~~~~~~~~~~~~~~~~~

A coordinate (cx, cy) in 1/64 pixel gives ``X = cx >> 6``, ``fx = cx mod 64``,
``Y = cy >> 6`` and ``fy = cy mod 64``. The window is the four source pixels
(X, Y), (X+1, Y), (X, Y+1) and (X+1, Y+1). A pixel outside
0 <= x <= 1919, 0 <= y <= 1079 reads as zero and is never fetched.

Slots, tags and banks
~~~~~~~~~~~~~~~~~~~~~

With ``S = TILE_SLOTS`` slots (64), tile (tx, ty) lives in slot
``(tx + 12 ty) mod S``. Any five tile rows by twelve tile columns map to
distinct slots, and a sixth tile row (tx, ty + 5) falls on (tx - 4, ty), a tile
the stream has passed. The tag is ``{ty, tx >> log2 S}``. A 2x2 window touches
at most four tiles, on slots s, s+1, s+12 and s+13, which are always distinct,
so each pixel needs four tag reads.

Pixel (x, y) of a resident tile lies in bank ``{y[0], x[1]}`` at word
``{slot, y[2:1], x[2]}``, in the low half of the 64-bit word for even x. The
four pixels of any 2x2 window lie in four different (bank, word) pairs, so one
cycle reads them all. With fewer slots the upper word addresses are unused.

Slot states and the miss path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is invalid, filling a tile, or holding a tile. Each request is checked
against the four slot entries it needs. A request whose tiles are all present
is a hit. Otherwise it is a demand miss: the request and every younger one in
the pipeline are squashed, the missing tiles are fetched, and the request is
re-issued from a replay buffer that holds the last 9 issued coordinates, once
all its tiles are present. Replay waits on the tiles' present state, not on a
fill event, so a tile evicted again before replay simply misses again.

A demand miss at the head of the stream may always evict. For each missing
tile, a slot that is invalid or holds another tile becomes filling and a burst
is issued. A slot filling another tile is waited for, since its beats are on
the way, and then evicted. Demand fills go ahead of prefetches.

The prefetcher takes line spans, clips them to the source frame and walks
their tiles. A tile that is present or filling is pinned to the span's line. A
tile whose slot is filling another tile is skipped. A tile whose slot holds
another tile is skipped if that slot is pinned to a line the stream has not
yet finished, or if a request between the tag check and the bank read uses
that slot, and otherwise evicted and fetched. The stream's line, for pins,
is that of the oldest request not yet past the tag check, so a request that
has passed the check is protected only by the second rule. A prefetch that
needs a burst waits while all four are in flight or a demand has one to
issue. A demand fill pins its slot
to the head's line. So a prefetch never evicts a tile that a request between
the stream and the prefetch point still needs, while a demand miss can, and
younger requests that needed the evicted tile miss and refetch in their turn.
On a compressed or rotated mesh two tiles of one line can share a slot. The
stream then alternates fills but always moves on, and a request misses at
most twice before it hits. The Murphi models of :doc:`cache_models` check
these rules and show why each is needed.

At most four bursts are outstanding. Bursts return in order. Beat ``k`` of a
burst goes to bank ``{k[2], k[0]}`` at word ``{slot, k[4:3], k[1]}`` through a
queue of four entries for that bank. A queued beat is written in a cycle in
which the pixel path does not read that bank. A tile is present only once all
32 of its beats are written. The last beat to arrive is not always the last
written, since each bank's queue drains at its own pace. ``m_axi_rready`` is low while the queue of the next beat's
bank is full, and in reset until a flop that the core reset clears sets in the
first cycle after it. The pixel pipeline stalls only when a queue is full.

A bank whose capture register still holds the word a request wants is not read
again. A write into the bank cancels that, because the held word could be the
old contents of a refilled slot.

A beat with an error response (``RRESP`` of SLVERR or DECERR) is written as
zero pixels and raises the ``AXI_ERROR`` flag. The tile is then present as
zeros until evicted.

Frame start flush
~~~~~~~~~~~~~~~~~

When a frame is accepted, the cache lets outstanding bursts finish, then
invalidates every slot and every held bank word before the frame's first
lookup or prefetch. Pins are left as they are, since the pin of an invalid
slot is never read and every fill writes a new one. Tags hold only tile coordinates, so without this a
mesh that stays within resident tiles would show the first frame's picture
forever, and a changed ``SRC_BASE`` would tear the frame.

Hit latency
~~~~~~~~~~~

From a coordinate accepted by the cache to the filtered pixel in the filter's
output register takes 9 cycles on a hit, which is what the replay window is
sized to.

===== ======================== ===================================================
Cycle Unit                     Work
===== ======================== ===================================================
1     tile_cache               coordinate register, window corners, tiles, slots
2     tile_cache               four tag reads and compare, bank addresses to SRAM
3     SRAM wrapper             macro access, capture register
4     tile_cache               crossbar, zero border, window register
5-8   bilinear_filter          horizontal products and sum, vertical products
9     bilinear_filter          rounding, output register
===== ======================== ===================================================

The stream skid buffer follows the filter and is not part of this count.

Bilinear filter
---------------

For each 10-bit channel, with window pixels ``s00`` (X, Y), ``s10``
(X+1, Y), ``s01`` (X, Y+1) and ``s11`` (X+1, Y+1):

* ``top = s00 (64 - fx) + s10 fx``
* ``bottom = s01 (64 - fx) + s11 fx``
* ``out = (top (64 - fy) + bottom fy + 2048) >> 12``

The output pixel is ``{2'b00, R, G, B}``. The filter takes one pixel a cycle
and stalls with the whole pixel pipeline.

Stream output
-------------

``stream_out`` carries the pixel with ``m_axis_tuser`` set on the first pixel
of a frame and ``m_axis_tlast`` on the last pixel of every block. A skid
buffer decouples ``m_axis_tready`` from the pipeline's stall, which is
registered. The stall register resets to ready, since nothing is in flight
after a reset, so ``STALL_COUNT`` counts no cycle there. The frame ends when
its last pixel is transferred.

Frame control
-------------

A ``frame_start`` pulse is judged in the cycle it is high.

1. While a frame is in progress it is an overrun: ``OVERRUN_COUNT`` counts it,
   ``FRAME_OVERRUN`` is raised, and the frame in progress goes on.
2. Otherwise, with ``ENABLE`` low it is ignored.
3. Otherwise, while an upload is requested or granted, or no valid mesh is
   present, the frame is skipped and ``SKIP_COUNT`` counts it.
4. Otherwise the frame is accepted: ``SRC_BASE`` is latched, the cache is
   flushed, and decoding and evaluation start.

An upload request (``UPLOAD_REQ``) is granted when no frame is in progress. A
frame accepted in the same cycle wins, and the grant follows at its end. The
grant clears ``MESH_VALID`` and restarts the encoder. Output therefore stops
during an upload, and resumes at the first ``frame_start`` after the commit.
A frame takes 19.8 ms of each 20 ms, and an upload at least 0.3 ms, so an
upload always costs at least one frame.

Clocks, resets and modes
------------------------

======= ========= ============================== ============ ==========
Mode    Clock     Period                         Setup unc.   Hold unc.
======= ========= ============================== ============ ==========
func    clk       9.0909 ns (8.6957 ns in ECO)   0.2727 ns    50 ps
func    reg_clk   20 ns, asynchronous to clk     0.6 ns       50 ps
shift   both      40 ns                          1.2 ns       50 ps
======= ========= ============================== ============ ==========

Both resets are active low, asserted asynchronously and released through a
``reset_sync`` in their own domain. With ``test_mode`` high the reset
synchronizers are bypassed. Every register access crosses from ``reg_clk`` to
``clk`` and back by a four-phase handshake with two-flop synchronizers, and
each side takes the other side's reset through a two-flop synchronizer as
data and uses it as a synchronous clear. No other path from a reset reaches
the other domain, so ``reg_ack``, a ``reg_clk`` register, learns of ``rst_n``
only through that synchronizer. :doc:`interface` gives the outcome of every
reset and the minimum reset lengths.

For scan, every flop becomes an ``sg13g2_sdfrbp``, in 8 chains on ``clk`` and
one on ``reg_clk``, stitched by placement. No chain ends on a synchronizer's
first stage. Clock gates are ``sg13g2_slgcp_1`` with the test enable on
``scan_en``. The scan ports exist in the RTL, with ``scan_out`` tied low until
insertion.

The design is flat, so flat timing across a hierarchy is not needed. A
hardened level would bring a flat STA run of its own.

Floorplan
---------

The SRAMs block Metal1 to Metal4 and have all their pins on one long edge, and
Metal5, which runs horizontally, is the only layer that crosses them. So every
macro faces its pin edge into the logic that uses it, and signals cross a row
of macros only through a gap.

============ ============= =========== =====================================================
Instance     Place         Orientation Why
============ ============= =========== =====================================================
``u_bank0``  north, left   R0          pins down into the cache band
``u_bank1``  north, right  R0          pins down, 160 um gap to ``u_bank0`` for the AXI pins
``u_bank2``  middle, left  MX          pins up, 400 um cache band above
``u_bank3``  middle, right MX          pins up, gap for the source coordinates
``u_code0``  south-west    MX          pins up into the decoder
``u_code1``  beside code0  MX          40 um channel between the code stores
``u_rowbuf`` south-east    MX          pins up, 200 um left free for the scan pins
============ ============= =========== =====================================================

No rows are cut within 20 um of a macro, which leaves room for the pin escape
and the SRAM grid's straps, and keeps narrow channels free of logic. The ports
are placed by edge: the AXI4 read master in the gap between banks 0 and 1 on
the north edge, the AXI4-Stream on the east edge at the cache band, the
register port and ``frame_start`` on the west edge beside the south band, the
clocks and resets on the west edge at the cache band, and the test ports on
the south edge right of the row buffer. ``scripts/check_floorplan.tcl`` holds
the placed design to these rules.

Power grid
----------

The grid has Metal1 rails along the rows, vertical TopMetal1 straps (6 um
wide, 50.4 um pitch) and horizontal Metal5 straps (2.2 um, 151.2 um pitch),
inside a Metal5 and TopMetal1 ring. The TopMetal1 straps are the block's
supply pins, and TopMetal2 is left to the top level. Each SRAM has its own grid
of Metal5 straps (4 um, 40 um pitch) across its upright Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``), joined to TopMetal1 above. The strap
pitch is set by the short rows in the gaps between macros, each of which must
cross straps of both nets. At about 150 mW the drop is small. The top level
feeds the grid where its TopMetal2 straps cross ours (:doc:`integration`).

Clock tree
----------

Each clock gets a register tree from OpenROAD's builder with clusters of at
most 8 sinks, because IHP's Liberty limits every net, the clock included, to a
fanout of 8. The clock ports are on the west edge and the farthest registers
about 2 mm away, so buffers are placed every 150 um along the trunk. The
clock gates (``clock_gate``) get subtrees of their own behind them.

The SRAM clock pins are taken off the net before the tree is built and hung
afterwards on the nearest net one level above the leaves. An SRAM is then
clocked ahead of the registers around it, by 0.09 to 0.22 ns at the slow
corner in the routed design, and bank 2, whose nearest such net is part of a
balancing delay chain, by 0.74 ns (``make report-clocks``). That time goes to
the read path, which binds (see "SRAM read path" below), while the macro
inputs have several nanoseconds of setup to spare. After the tree, the SDC is
read again so that the port budgets count from the registers' mean clock
arrival, and setup is repaired with 0.4 ns of margin, the step from 110 to
115 MHz, and hold with 50 ps at the fast corner.

Spare cells
-----------

The base layers (Activ, GatPoly, the implants and Cont) are the expensive masks,
so the layout carries spare cells that a late fix can wire up in metal alone.
They are placed at the floorplan as fixed instances, before global placement,
so that placement, scan and the clock tree see them and no build moves them.

Mix
~~~

The mix follows the changes that this block can expect after its base masks
are made, and every group holds the same cells:

=========================================== =========================================
Late change                                 Spare cells it uses
=========================================== =========================================
sticky status bit on the register port      flop with reset, NOR or OR-AND (AOI)
new field or bit on the register port       flop with reset, 2:1 multiplexer
inverted or extra condition                 inverter, NAND, NOR, AOI, OAI
changed multiplexer select                  2:1 multiplexer, inverter
counter or comparator bit                   XOR, NAND, flop with reset
one more register stage                     flop with reset, buffer
new net up to 150 um long                   buffer (``sg13g2_buf_4``), antenna diode
hold miss on a new path                     delay cell (``sg13g2_dlygate4sd3_1``)
=========================================== =========================================

A metal-only change cannot add a cell, so the repair cells that the flow
would use, a new antenna diode or a new hold buffer, are not available. That
is why each group carries a diode and a delay cell of its own.

One group fills a box of three rows by 20.64 um (43 sites) and holds 226.8 um2
of cells:

===== ==============================================================================
Row   Cells, west to east
===== ==============================================================================
1     ``sg13g2_sdfrbpq_1`` (scan flop with reset), ``sg13g2_tiehi``
2     2 x ``sg13g2_nand2_1``, 2 x ``sg13g2_nor2_1``, 2 x ``sg13g2_inv_1``,
      ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_antennanp``
3     ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_buf_4``,
      ``sg13g2_dlygate4sd3_1``, 4 x ``sg13g2_tielo``
===== ==============================================================================

We keep one flop a group. Two would have put the spares above 3% of the cell
area at the group count that the reach rule below needs, and a field of
several bits can take the flops of the neighbouring groups, since most of the
core lies within 150 um of two or more groups.

Places
~~~~~~

Every standard cell must lie within 150 um (Manhattan) of a cell of each kind.
A group's cells lie within 13 um of its centre, so its centre must reach every
row within 137 um. ``flow/spare_plan.py`` starts from a diamond lattice of
136 um pitch over the core, moves each point to the nearest free place and
adds groups where the SRAMs and their keep-outs leave rows uncovered, chiefly
in the narrow strips between and beside the SRAMs and in the pockets at the
code stores and the row buffer. A group never sits on the eight rows at an
SRAM's pin edge, which hold its capture registers. The result, 103 groups, is
committed as ``flow/spare_groups.txt`` and read by the floorplan
(``make spare-plan`` writes it again). It covers the cache band, the strips
between the banks, the register port's logic on the west edge of the south
band and the decoder and evaluator band.

Ties, scan and repairs
~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare is tied through a tie cell of its own group: the flop's
reset to the tie-high, everything else low, at most seven loads a tie. A fix
then only cuts the tie's wire. Outputs are left unconnected. The gates, ties
and tie nets are do-not-touch from the power grid stage on, so no repair sizes,
buffers or moves them.

The spare flops are full members of the scan chains and sinks of the ungated
core clock, so giving one a function changes neither a chain nor a clock net.
Each is stitched just after the nearest ungated flop of its strip whose
successor is ungated too, so that its scan hop does not cross the skew between
the gated and ungated branches. A flop is not do-not-touch, because the tree
builder must reach its clock pin and a do-not-touch load pin stops
``repair_design`` from buffering the net into the spare's scan input. Timing
repair may size a spare flop up for its shift path, so the placement, tree and
global-route stages put it back to its planned master before legalisation and
log the count. The antenna repair sets every cell on a net that it repairs
to placed once its diodes are in, whatever the cell was before, so the
global-route and route stages and each ECO round fix the spares again after it
(two spare flops in record-3's global route). Hold repair may put delay cells on its scan hop, as on any
shift path, and ``make check-spares`` lists those cells.

Cost
~~~~

=================================== ====================================
Figure                              Value
=================================== ====================================
groups                              103
spare cells (ties included)         1,957
area                                23,360 um2, 2.56% of the scan netlist
starting utilization                55.91% without spares, 56.63% with
scan chain length on ``clk``        961 or 962 flops, 13 more than before
clock sinks on ``clk``              103 more (7,690 flops in total)
=================================== ====================================

The spare flops add about 1.3 pF of clock pin and leaf wire to the ungated
tree and about 13 leaf buffers. At 110 MHz and 1.2 V that is roughly 0.5 mW of
clock power, or 1.5% of release 1.1's 34.5 mW on the workload. The base with
spares reads 37.8 mW (signoff-16); the rest of the rise follows its larger
hold repair and was not broken down. The gates draw
only leakage, since their inputs are tied.

Sizes and margins
-----------------

Cell count
~~~~~~~~~~

The planned size is that of the first synthesis of the whole RTL (run
trial-64, commit 54effd9): 47,851 logic cells. Logic cells here include
flip-flops and clock gates but no buffers, tie cells or macros, because the
buffers that ABC adds are removed again at the floorplan. The requirements
put the block at about 32,000 cells, which was an estimate made before any
RTL existed. ``TILE_SLOTS`` is not the way to close that gap. It stays at 64
for the rate, since 32 slots save only 10% of the cells and give 442 pixels
a kilocycle (``runs/trial_synthesis.rst``).

The ``cells = 64000`` in ``signoff/pahrump_warp.limits.toml`` is not a
planned size either. It only sets the ceiling of sign-off's synthesis size
check, which passes up to 1.5 times that figure, or 96,000 logic cells
(signoff-2 counted 47,776).

To see where the cells are, the frozen RTL (commit 3631ef1) was synthesized
again with every module kept (run synth-hier), using the flow's own ORFS
settings::

   make -f flow/flow.mk synth SYNTH_HIERARCHICAL=1 FLOW_BUILD=$PWD/build/synth_hier

The table sums that run's ``synth_stat.txt`` over the instances of each unit,
again without buffers, ties and macros. The same RTL synthesized flat, as the
flow does it, gives 47,796 logic cells. The hierarchical total of 49,297 is
3% higher, because nothing is optimized across a unit boundary, so read the
rows as shares.

======================= =========== ========== ===============================================
Unit                    Logic cells Flip-flops Largest parts
======================= =========== ========== ===============================================
``tile_cache``          19,453      4,328      slot table in flip-flops (64 tags, pins and
                                               states, 1,792 flops), four tag reads a cycle,
                                               fill queues (1,216 flops), replay buffer (531)
``patch_evaluator``     13,057      1,149      16x18-bit blend products and 42-bit steppers,
                                               each for x and y, line spans
``bilinear_filter``     6,875       428        three multiplies a channel over five stages
``mesh_decoder``        4,183       554        96-bit window, leading-zero count and shifter
``mesh_encoder``        2,790       226        predictors and code packing
``reg_file``            1,179       301        registers and counters
``reg_bridge``          598         162        handshake and held access
``stream_out``          492         112        skid buffer
SRAM wrappers (7)       364         352        capture registers
other                   306         37         ``frame_sequencer``, ``rowbuf_arbiter``,
                                               reset synchronizers, top level
total                   49,297      7,649
======================= =========== ========== ===============================================

The tile cache alone is 40% of the block. Its slot table cannot be an SRAM,
because every cycle reads four entries, and the prefetcher and the demand
path compare against the pins of every slot. The evaluator and the filter
hold most of the arithmetic. These three units come to 39,385 cells, so
they would be over 32,000 even without the rest of the block.

Core outline
~~~~~~~~~~~~

The macros take 4 x 150,102 + 2 x 79,720 + 150,650 = 910,498 um2. The first
estimate of 620,000 um2 of standard cells gave about 1,885 x 1,450 um. The
first scan-inserted netlist has 914,280 um2 of cells (ties included, ABC
buffers removed, run place-4), so at 56% starting utilization the core is
(914,280 + 910,498) / 0.56 = 3.26 mm2, or 2,058.24 x 1,583.82 um at 1.3:1 in
whole sites and rows. That outline was fixed at the RTL freeze. The power
ring adds 30.24 um on every side, for a die of 2,118.72 x 1,644.30 um.

Pins per edge
~~~~~~~~~~~~~

===== ========================================================= =====
Edge  Ports                                                     Pins
===== ========================================================= =====
North AXI4 read master                                          123
East  AXI4-Stream                                               36
West  register port, ``frame_start``, clocks and resets         80
South ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``      20
===== ========================================================= =====

SRAM read path
~~~~~~~~~~~~~~

The slow-corner clock-to-output of the macros is 6.38 to 6.73 ns for the
single-port macros and 6.56 to 6.86 ns for the row buffer. With a 5% late
derate the row buffer takes 7.21 ns. Against 9.0909 ns less 0.273 ns of
uncertainty that leaves 1.61 ns for wire and the capture register's setup at
110 MHz, and 1.22 ns at 115 MHz (8.696 less 0.2727, the locked floor). That is why no logic sits
between a macro output and its capture register, and why the capture
registers are placed at the pins.

Decoder loop
~~~~~~~~~~~~

At 115 MHz the period is 8.696 ns. Less 0.2727 ns of uncertainty and divided by
the 1.05 late derate, the loop's cells and wires get about 8.0 ns un-derated.
The RTL is pipelined to that budget everywhere, so the 110 MHz database has
about 0.4 ns of setup margin to give to the 115 MHz ECO.

ECO plan for 115 MHz
~~~~~~~~~~~~~~~~~~~~

The 115 MHz revision is the 110 MHz database changed by timing ECO rounds
(``make eco-115``, each a run of ``eco/eco_round.tcl`` at 8.6957 ns):

* Paths. The rounds work on what misses at 8.6957 ns on the extracted 110 MHz
  database: the prefetcher's tag compare (``check_bank_addr`` to
  ``u_prefetch.tile_x``), the slot table's clock-gate enables and the fill
  queue's full flag through the stall, with the decoder loop held to the budget
  above. The first round on the closed database of the third pass started at
  -0.240 ns on 18 endpoints and needed 11 instances.
* Why 4% is enough. The RTL is pipelined to the 115 MHz budget, so the misses are
  wire and sizing on a few tens of paths, not logic depth. 4% of the placed
  instances is about 2,750 cells, two orders of magnitude above what a round has
  needed. The round's record fails above 4%, counted over every round together
  against the 110 MHz database.
* What stays. RTL and netlist function (proved by ``signoff run
  signoff/pahrump_warp_115.toml --only equiv,frozen`` on each round), macros,
  pins, the power grid and the clock tree. The rounds size, buffer and move
  standard cells only. Register and clock-gate masters are taken out of use, the
  tree's cells and nets are marked do-not-touch for the round, and a clock net
  whose pins would change stops the round.
* Wires. Only nets whose pins, cells or places changed lose their wires. While
  the detailed router runs, every unchanged clock net is held: its wire is
  marked FIXED, which the router keeps, and a copy of its shapes stands in one
  unconnected special net, which the router sees and routes around. Afterwards
  the copy goes and the wires are ROUTED again. Signal nets stay ordinary, so
  the router may take up a few near the changes; the record lists them. The
  router's checker then reads the real wires in a session of its own. In the
  110 MHz closure round only, a held clock net that the check names in a
  violation is routed again in a second session (a held shape and a changed
  cell's own shape are both fixed, so the router can move neither); the 115 MHz
  rounds keep every clock wire. The round's record compares every net's wire
  before and after and fails on a changed clock net outside those, on a stale
  wire of a moved cell and on a routing violation in the real wires.
* Frozen layout. ``make check-frozen`` compares the macros' places and
  orientations, the Metal5 straps and the supply nets' wires on every layer
  between the 110 MHz database and the last round's.

Fill bandwidth
~~~~~~~~~~~~~~

A 32x32 patch at unit scale touches 5x5 tiles, of which 20 are new along a
patch row, or 640 beats for 1,024 pixels (0.63 beats a pixel). At a source
step of 1.2, about 28 new tiles give 0.88 beats a pixel. One beat a cycle
covers both, and four bursts of 32 beats in flight cover a 60-cycle first
beat. The prefetcher runs two blocks (16 lines, 512 cycles) ahead, because
block 0 of a patch at a steep keystone needs 10 to 15 new tiles back to back.

Code store
~~~~~~~~~~

The reference model gives the bits each keystone needs (``model/``,
``make -C model bits``). :doc:`mesh_bits` holds the generated table.

Metal and active fill
~~~~~~~~~~~~~~~~~~~~~

The kit's density rules need 35% of Activ and of Metal1 to Metal5 over the
die and 25% of each metal in every 800 um window, and the routed block has 11
to 27% (run density-1). We add fill in the GDS step alone
(``flow/fill.py``), so the databases stay as they were signed off. The pieces
follow the kit's filler rules in the SG13G2 layout rules, sections 5.6, 5.18
and 5.23:

========= ================ ========== ======================================
Layer     Piece            Gap        Keep-out
========= ================ ========== ======================================
Metal1-3  1 to 5 um        0.45 um    0.5 um from any wire (MFil.c 0.42 um)
Metal4    1 to 5 um        0.8 um     the same
Metal5    1 to 4 um        1.6 um     the same
TopMetal1 5 to 10 um       3.05 um    3.05 um (TM1Fil.c 3 um)
Activ     1 to 5 um        1.0 um     AFil.c, .c1, .d, .e, outside every cell
========= ================ ========== ======================================

Metal1 to Metal4 stay 1 um off the SRAMs, which draw their own metal up to
Metal4. Metal5 and TopMetal1 may cross them. Activ is a device layer and may
not lie over a cell, so it goes only into the core margin and the SRAM halos.
GatPoly is at 20.6% against its 15% minimum and gets no fill. TopMetal2 is the
top level's. Metal4 and Metal5 are the emptiest layers, so their pieces are
smaller and further apart, to stay well under the 60% maximum.

A fill piece beside a wire adds capacitance to it. With the dielectric's 0.0345
fF/um (silicon dioxide) and 0.45 um of metal, the plate bound is 0.0155 fF/um
divided by the gap in um, per side. At the data keep-out of 0.5 um that is
0.031 fF/um a side, up to 40% of a routed wire's 0.157 fF/um, which the
data paths can take where they have slack. The clock tree cannot, because
uneven fill turns into skew and the hold margin at 115 MHz is 0.031 ns. So
every clock wire keeps fill 2.0 um away on its own layer (0.0078 fF/um a side,
at most 10% with both sides filled) and 1.0 um away on the layers above and
below, where a piece straight over the wire would add about as much again.
The same wider distance is kept from every data net with less than 0.3 ns of
setup slack at 8.6957 ns (``flow/fill_nets.tcl``, 3,052 nets at 110 MHz and
1,612 at 115 MHz in release 1.3), so that the paths near the limit gain little. At 0.5 ns the guarded
nets (6,045 at 110 MHz) left Metal2 at 33.96%, under its minimum. On Metal4
and Metal5, where these nets make their longest runs, fill keeps 6 um from them
on their own layer and 3 um on the layers above and below. A net's slack is
that of its worst path, so the nets of every path near the limit are kept, not
only those of each endpoint's worst path (release 1.1 kept those alone, about
1,500 nets). Release 1.1's rule at a limit of 1.0 ns (4,300 nets) left Metal2
at 34.6%, under its minimum. The timing run with the fill as grounded metal measures
what is left (:doc:`../runs/fill_timing`).
