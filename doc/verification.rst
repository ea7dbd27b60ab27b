Verification
============

Pahrump-warp is checked at its ports by one self-checking testbench,
``pahrump_warp_tb``, written from :doc:`interface` and :doc:`spec` without
looking inside the RTL. The testbench holds the design once as ``dut``, with
its default parameters, and plays host, memory and display around it: it
uploads meshes through the register port, serves tile bursts from a model of
the source frame, and compares every output pixel with the pixels the
reference model (:doc:`reference_model`) predicts for the same mesh and
image, or, for a mesh the testbench makes itself, with the source pixel that
the mesh maps it to. It uses no DPI, writes no files and never looks inside ``dut``. One
build serves twelve runs, selected with ``+test=NAME``, and each run ends
with ``BENCH PASS`` or stops at the first ``BENCH FAIL`` line with the reason.

Testbench
---------

============================ ===================================================================
File                         Contents
============================ ===================================================================
``tb/reg_driver.sv``         register host on ``reg_clk`` and handshake monitor
``tb/axi_memory_model.sv``   test image package, AXI4 read memory with both test images and the
                             AXI rule checks
``tb/stream_checker.sv``     AXI4-Stream checker against ``NAME.expect`` or a generated mesh
``tb/pahrump_warp_tb.sv``    clocks, resets, the design, the runs
============================ ===================================================================

**Clocks and resets.** ``clk`` runs at the period given by
``+period_ns`` (9.0909 ns when it is absent) and ``reg_clk`` at 20 ns,
starting 3.7 ns late, so that the two clocks never share an edge and their
phase drifts through every relation over a run. Every input is driven from
time 0. Both resets are held for 200 ns at the start, and every later reset
in the bench lasts exactly the 200 ns minimum of :doc:`interface`. The start
state of the design is whatever Verilator gives it (``+verilator+rand+reset+2``
gives a random one), so the monitors judge the outputs only from the end of
the power-on reset.

**Register driver.** The host raises ``reg_req`` with address, data and
direction, waits for ``reg_ack``, lowers the request and waits for the
acknowledge to fall, as the four-phase handshake requires. It drives and
samples 1 ns after the ``reg_clk`` edge. Every wait has a time-out of 200
``reg_clk`` cycles. A register-side reset abandons the access, because the
host shares that reset. For one test the host can keep ``reg_req`` high for
a set number of cycles after it has seen ``reg_ack``, as a slow host may. The
acknowledge must then stay high until the request falls, unless ``rst_n``
takes it away. The monitor beside it fails the run when

* ``reg_ack`` rises during a register-side reset, or at the third or a later
  ``reg_clk`` edge of a core reset,
* ``reg_ack`` is high a full cycle into a register-side reset, or after the
  third ``reg_clk`` edge of a core reset,
* ``reg_ack`` rises with no request, or twice for one request.

The mesh upload sets ``UPLOAD_REQ``, polls ``STATUS`` until
``UPLOAD_GRANT``, checks that the grant cleared ``MESH_VALID``, writes the
2,331 points, reads ``MESH_DATA`` back after 1,000 points (it must read
1,000), polls until ``UPLOAD_REQ`` clears, and then checks ``MESH_VALID``,
``MESH_OVERFLOW`` and ``MESH_BITS`` against the expected bit count (from
``NAME.bits``, or counted by the testbench for a generated mesh).
``MESH_BITS`` must read 65,535 for a count above that.

**Memory model.** Every accepted address gets its first data beat 60 cycles
later, then one beat a cycle, in order. Up to eight bursts are queued, so
``m_axi_arready`` stays high until eight are waiting. For the stress runs the
model drops ``m_axi_arready`` on a random third of the cycles and leaves a
random quarter of the data cycles empty. ``rvalid`` and the beat hold until
``m_axi_rready``. A configured set of tiles answers every beat with an error
response and inverted data, so a design that keeps error data shows it in the
pixels. When ``rst_n`` is asserted the model drops every beat it still owes,
as an interconnect reset with the core does. The model fails the run when

* a request is not ``arlen`` 31, ``arsize`` 3, INCR, ``arcache`` 4'b0011,
  ``arprot`` 3'b000,
* an address is not 256-byte aligned or lies outside both images,
* an address lies outside the image of the ``SRC_BASE`` that the running
  frame latched,
* ``m_axi_araddr`` changes or ``m_axi_arvalid`` falls before ``m_axi_arready``,
* more than four bursts are outstanding,
* ``m_axi_arvalid`` is high a cycle into a core reset.

The top fails the run when ``m_axi_rready`` is not low 1 ns after a ``clk``
edge with ``rst_n`` low, or after either of the two edges that release the
core's reset synchronizer (none with ``test_mode`` high).

**Stream checker.** The top arms the checker for a frame just before the
``frame_start`` pulse. Each transferred pixel is compared with
``NAME.expect`` up to the run's pixel count, and from then on only the
framing is checked. For a generated mesh the expected pixel is computed
instead, as described under test cases, so such a frame can be compared
for any number of pixels. The checker fails the run when

* a pixel differs from the expected one (it reports index, output position,
  value and expected value),
* ``m_axis_tuser`` is not set on exactly pixel 0, or ``m_axis_tlast`` not on
  exactly every 256th pixel,
* bits 31:30 of ``m_axis_tdata`` are set,
* ``m_axis_tvalid`` falls, or data, ``tuser`` or ``tlast`` change, while
  ``m_axis_tvalid`` waits for ``m_axis_tready``,
* a pixel is transferred with no frame running (after a core reset, or after
  the last pixel of a frame),
* ``m_axis_tvalid`` is high a cycle into a core reset.

A frame ends in the checker after 2,073,600 pixels.

**Watchdog.** Each run stops with ``BENCH FAIL`` after 1,500,000 ``clk``
cycles, and every wait for pixels has its own limit of 40 cycles a pixel
(100 for ``longcodes``, 150 for ``rotzoom``) plus 20,000 cycles.

Test image
----------

The memory model computes the source frames instead of storing them. Pixel
(x, y) of image variant v is ``{2'b00, R, G, B}`` with

* R = (3x + 5y + 101v) mod 1024,
* G = ((x >> 1) XOR 7y) mod 1024,
* B = (xy + 17 + 53v) mod 1024.

Variant 0 is placed at 0x1000_0000 and variant 1 at 0x2000_0000, each as 8x8
tiles of 256 bytes in the layout of :doc:`spec`. Every channel changes along
both axes and the two variants differ in R and B everywhere, so a pixel from
the wrong place, the wrong tile, the wrong beat half or the wrong image does
not match.

Test cases
----------

The cases in ``tests/cases/`` come from the reference model and are
described in :doc:`reference_model`. The testbench reads ``NAME.mesh``
(2,331 points), ``NAME.bits`` (bit count, then ``fits`` or ``overflow``)
and ``NAME.expect`` (the first pixels of a frame) at run time, and fails when
a file is missing or short. It also counts the bits of every mesh it loads
by the coding rules of :doc:`spec` and fails when the count differs from
``NAME.bits``. ``+cases=DIR`` reads them from another folder.

Two kinds of mesh are made by the testbench itself, with the bit count
taken from its own coding rules:

* A linear mesh maps output pixel (X, Y) to source pixel
  (a X + b, c Y + d), with a and c either 1 or -1 and whole-pixel offsets b
  and d. Catmull-Rom reproduces a linear mesh exactly, so every coordinate
  lands on a whole pixel, the filter weights are 64 and 0, and the output is
  exactly that source pixel, or zero outside the frame. The checker computes
  it from the test image. The reference model gives the same pixels and bit
  count for the meshes used here.
* The alternating mesh puts the points at -2048 and +2047.9375 in a
  checkerboard. It needs 81,152 bits, far over the store and over the
  16 bits of ``MESH_BITS``.

Runs
----

The runs below are the ``plusargs`` of the bench entry in ``design.json``.
Every run starts from both resets and checks ``ID``, and that ``STALL_COUNT``
reads zero. The runs that only
stream a frame end with ``STATUS``, ``FLAGS``, ``FRAME_COUNT`` and
``OVERRUN_COUNT`` checked and ``FILL_COUNT`` compared with the bursts the
memory accepted.

.. list-table::
   :header-rows: 1
   :widths: 20 45 20

   * - Run
     - Stimulus and checks
     - Covers
   * - ``workload``
     - ``keystone15`` mesh, ``m_axis_tready`` held high, 30,000 pixels
       compared. Prints ``FIGURE pixels_per_kcycle``, and fails below 950
       or with more than 16 demand misses.
     - throughput, DR-1, DR-7
   * - ``steep``
     - ``steep`` mesh (30% keystone, six tile rows a patch row, 16,500 bits),
       30,000 pixels compared. Prints ``FIGURE steep_pixels_per_kcycle``.
     - DR-1, DR-6, DR-7
   * - ``backpressure``, seeds 1 and 2
     - ``keystone15``, 8,192 pixels, random ``m_axis_tready`` with stalls of
       20 to 275 cycles, random ``m_axi_arready`` and gaps in ``rvalid``.
       ``STALL_COUNT`` must count. Seed 2 runs at the 115 MHz period.
     - AXI4-Stream hold rule, fill flow control
   * - ``rotzoom``
     - 4:1 zoom-out rotated 4.5 degrees, two tiles of one line on one slot.
       All 8,192 pixels must arrive and match.
     - DR-2
   * - ``border``
     - Mesh that samples outside the frame in the first pixels, 8,192
       pixels. Out-of-frame tiles must read zero without a burst. Then a core
       reset and a linear mesh on image 1 mirrored top to bottom (source
       (X - 33, 1100 - Y)), whose first 21 lines lie below the frame and
       whose first 33 columns lie left of it, 8,192 pixels compared. The
       corners of patch 1 lie on x = -1, so its spans start one pixel left of
       the frame and must be clipped to tile column 0. A clip that missed
       them would fetch tile 255 of tile row 134, which lies past the end of
       the image.
     - zero border, span clipping
   * - ``axi_error``
     - Identity mesh, tiles (1, 0) and (0, 2) answer SLVERR and (3, 1)
       DECERR. 8,192 pixels with those tiles as zero. ``AXI_ERROR`` set,
       kept by a write of 0, cleared by a write of 1.
     - error responses, W1C
   * - ``codes``
     - ``longcodes`` mesh, 8,192 pixels. Then a core reset, the identity
       mesh and a frame, after which ``DECODE_CYCLES`` must read 504 to 520.
       Prints ``FIGURE decode_cycles``.
     - DR-8, DR-9
   * - ``control``
     - ``ID`` ignores writes, six unmapped addresses read zero after a
       write, ``SRC_BASE`` bits 7:0 read zero. ``MESH_DATA`` without grant
       is acknowledged and sets ``MESH_REJECT``, W1C. Frame start with
       ``ENABLE`` low is ignored, with no mesh it is skipped. ``overflow``
       upload: ``MESH_OVERFLOW``, ``MESH_VALID`` low, ``MESH_BITS`` as the
       model counts it, frame start skipped. Alternating mesh: ``MESH_BITS``
       holds at 65,535. Abandoned upload. ``keystone15``
       upload with two frame starts during it (both skipped) and one point
       beyond the last (rejected). Upload request and frame start close
       together. In the frame: a frame start (overrun), a ``MESH_DATA`` write
       (rejected), ``STATUS`` polled for no grant while ``BUSY``,
       ``SRC_BASE`` set to image 1 while 4,096 pixels of image 0 must still
       come from image 0 addresses.
     - frame control table, upload rules, DR-5, R2-1, R2-3
   * - ``reset_core``
     - ``rst_n`` alone in every ``reg_clk`` cycle of a write and of a read
       (cycles 0 to 9 after the request, 2.5, 9.0 and 15.5 ns into each),
       60 resets. Then ``rst_n`` one and four cycles after an acknowledge
       while the host still holds ``reg_req`` (a write and a read each):
       ``reg_ack`` low from the reset until the request falls, no second
       acknowledge, and the write not repeated. Then an identity frame,
       ``rst_n`` with a burst part-way
       through, registers and counters read cleared from the first cycle
       after, no burst or pixel until a new frame, and a fresh upload and
       ``keystone15_b`` frame on image 1, 8,192 pixels compared.
     - DR-3, DR-4, R2-2, R2-4
   * - ``reset_register``
     - ``reg_rst_n`` alone in the same 60 points of a transfer. Then an
       identity upload with a ``reg_rst_n`` during five ``MESH_DATA``
       writes (points 100, 500, 900, 1,300 and 1,700, at 4, 44, 84, 124 and
       164 ns after the request). The host reads ``MESH_DATA`` in the first
       cycle after each reset and writes the point again if the core did not
       take it, and the commit must give the identity's bit count. Then a
       ``reg_rst_n`` during a ``STATUS`` read in mid-frame: no acknowledge,
       a fresh access in the first cycle after, and the running identity
       frame still correct for 124,928 pixels (two patch rows and two
       patches), compared with the source image, so that the five-row mesh
       buffer wraps.
     - DR-4, R2-2
   * - ``reset_both``
     - Both resets together in the same 60 points. Then both with
       ``test_mode`` high, which bypasses the reset synchronizers: ``ID``
       reads back and the core is cleared. Then both during a register write
       with a burst part-way through, registers cleared, and a fresh upload
       and identity frame of 2,048 pixels.
     - DR-3, DR-4

The outcome of a reset during an access is judged from what the host saw.
For ``rst_n`` alone an acknowledge counts if the host saw it before the reset
ended, because ``reg_ack`` can still rise at the first two ``reg_clk`` edges of
the reset. For the other two it counts if the host saw it before the reset.

============== ====================================== ==============================================
Reset          Acknowledged                           Not acknowledged
============== ====================================== ==============================================
``rst_n``      complete, a written ``SRC_BASE`` reads acknowledged after the reset, a written
               zero (cleared by the reset)            ``SRC_BASE`` reads the new value
``reg_rst_n``  complete, the write is in place        abandoned, no acknowledge, ``SRC_BASE`` reads
                                                      the old or the new value, ``CTRL`` unchanged
both           complete                               abandoned, no acknowledge
============== ====================================== ==============================================

A read of ``ID`` must return 0x5057_0001 whenever it is acknowledged. After
every reset ``SRC_BASE`` and ``CTRL`` are read starting at the first
``reg_clk`` edge after the reset ends.

Every reset that a run or the ``reg_bridge`` unit bench applies, the
power-on reset included, lasts exactly the 200 ns minimum of :doc:`interface`
and no longer. The access after a
reset raises ``reg_req`` 1 ns after the first ``reg_clk`` edge after the
release, that is in the first cycle in which the interface allows it. The
resets are placed as follows:

================================== ============================================== ==================
Reset                              Where                                          Run
================================== ============================================== ==================
both, power-on                     at time 0, from zeros in sign-off's runs, from every run
                                   all ones and from random start states in
                                   ``make -C tests/start check``
``rst_n`` alone                    each ``reg_clk`` cycle of a write and a read,  ``reset_core``
                                   three phases a cycle (60), and 1 or 4 cycles
                                   into a held acknowledge (4)
``rst_n`` alone, mid-traffic       burst part-way, bursts outstanding, frame      ``reset_core``
                                   running
``reg_rst_n`` alone                the same 60 points                             ``reset_register``
``reg_rst_n`` alone, mid-traffic   five ``MESH_DATA`` writes of an upload, and a  ``reset_register``
                                   ``STATUS`` read in a running frame
both together                      the same 60 points, and once with              ``reset_both``
                                   ``test_mode`` high
both together, mid-traffic         a register write with a burst part-way         ``reset_both``
each alone and both                every nanosecond of the first 160 ns of a      ``reg_bridge`` unit
                                   write and a read (960), and ``reg_rst_n`` 0 to bench
                                   40 core cycles into a 64-cycle access (41)
``rst_n`` alone                    every quarter nanosecond of the 40 ns after    ``reg_bridge`` unit
                                   ``reg_ack`` rises, in a write and a read (320) bench
================================== ============================================== ==================

The 60 points are 2.5, 9.0 and 15.5 ns into each of the ten ``reg_clk``
cycles after the request. They are at most 7 ns apart, less than a ``clk``
period, so every core cycle of the transfer meets a reset as well. The
start-state check runs all twelve runs, and so the three reset runs with their
sweeps, from all ones and from random start states (seeds 1 and 2). The
three reset runs, with the upload resets of ``reset_register``, were also run
on their own from random start states with seeds 1 and 2, in a Verilator
build of the bench on the RTL of 326a376, and all six passed.

Throughput
----------

The ``workload`` run measures the sustained rate with ``m_axis_tready``
high. With c(k) the ``clk`` cycle in which pixel k of the frame is
transferred (k from 0),

``pixels_per_kcycle = floor(1000 * 29,999 / (c(29,999) - c(0)))``

so one pixel every cycle reads as 1,000. The interface promises at least
0.95 pixels a cycle, that is 950. The sign-off goal judges the printed
figure, and the run itself fails below 950 as well. It also fails when
``MISS_COUNT`` exceeds 16: with the prefetcher two blocks ahead, only the cold
start of the first block should reach the demand path (5 misses on the
current RTL), so a prefetcher that loses its pins or its spans shows up even
before the rate drops. The ``steep`` run prints the same figure as
``steep_pixels_per_kcycle`` and is not judged against 950, since the rate is
stated for the workload's mesh only.

Running
-------

``signoff run signoff/pahrump_warp.toml --only lock,design,bench`` builds the
testbench on the RTL and runs all twelve runs. For a quick loop the bench can
be built with Verilator directly, with the files of ``design.json``, the
SRAM models of the PDK with ``-DFUNCTIONAL`` and a behavioural model of
``sg13g2_slgcp_1`` (``tests/long/clock_gate_cell.v``), and a run started
from the repository root::

   obj/sim +test=control +period_ns=9.0909

``+verbose`` prints each reset of the sweeps, and ``+verilator+rand+reset+2``
with ``+verilator+seed+N`` starts the design from a random state. The twelve
runs take 26 to 28 s of simulation together on the current RTL (as sign-off's
bench check counts it), against a budget of 40 s.
The longest are ``rotzoom`` (420,000 cycles, because the mesh needs over
5,000 fills for 8,192 pixels) and ``codes`` (two uploads and two frames).

Long run
--------

A whole frame is 2,073,600 pixels, about 2.1 million cycles, which is far
over the sign-off budget. ``make -C tests/long test-long`` builds the same
testbench and runs ``+test=long``:

* ``keystone15`` on image 0 for a whole frame, with the first 30,000 pixels
  compared and the framing checked to the last pixel,
* ``SRC_BASE`` set to image 1 and ``UPLOAD_REQ`` set after 30,000 pixels,
  with no grant while ``BUSY``,
* the last 24 pixels sent one at a time, with ``m_axis_tready`` low for 40
  cycles after each, so that the pipeline stops with the frame's last pixels
  in every position, and ``BUSY`` still high while the last pixel waits
  (``+end_stalls=N`` changes the count),
* at the frame's end ``BUSY`` low, the grant given, ``FRAME_COUNT`` 1 and no
  further pixel,
* a second upload and a frame on image 1, compared with ``keystone15_b``.

The run takes about 30 s after a build of two to three minutes. ``START=1``
or ``START=2`` (with ``SEED=N``) starts the design from all ones or from a
random state instead of zeros.

Unit benches
------------

Some behaviour lies too deep in a frame for the sign-off budget, or cannot be
placed from the ports at all. Five benches in ``tests/unit/`` take the RTL
modules concerned on their own, drive their ports directly and look at the
interfaces between them. They are built with Icarus 13 and are outside
sign-off, which takes only the top's bench. Icarus has no concurrent
assertions, so the RTL's own properties are left out.

=================== ================================== =================================================
Bench               Modules                            Stimulus and checks
=================== ================================== =================================================
``mesh_codec``      ``mesh_encoder``,                  Each case mesh is uploaded through the encoder,
                    ``mesh_decoder``,                  and every code-store write is compared with the
                    ``rowbuf_arbiter``, both           model's words. No store is written after the
                    ``sram_code``, ``sram_rowbuf``     1,024th word, and ``MESH_BITS``, the overflow
                    (PDK models)                       event and ``mesh_valid`` are checked at the
                                                       commit. Four frames are then decoded: a quiet
                                                       one, one with evaluator reads in three cycles
                                                       of four and row releases up to 300 cycles late,
                                                       one restarted part-way, and one after a second
                                                       upload with gaps of up to 30 cycles between
                                                       points. Every row-buffer write of all 37 rows
                                                       must equal the model's point and address in
                                                       code order, ``rows_decoded`` must count them, no
                                                       row may be written before its slot is
                                                       released, and the decoder must read the row
                                                       above exactly 1,152 times (rows 0 to 35, even
                                                       columns), in order, each after its point was
                                                       written. ``decode_cycles`` must read 504 to 520
                                                       in the quiet frames.
``reg_bridge``      ``reg_bridge`` and the three       A host as in the top bench and a register-file
                    ``reset_sync`` as at the top       stand-in whose answer comes a set number of core
                                                       cycles after ``access_valid``. The resets of the
                                                       table above, judged by the outcome table, with
                                                       ``reg_ack`` allowed to change only at a
                                                       ``reg_clk`` edge unless ``reg_rst_n`` is low, and a
                                                       ``reg_rst_n`` 0 to 40 core cycles into a write
                                                       that takes 64 cycles, after which the first
                                                       read must start an access of its own and return
                                                       the written value.
``frame_control``   ``reg_file``, ``frame_sequencer``  ``frame_start`` placed 3 cycles before to 3
                                                       cycles after the cycle in which the ``CTRL``
                                                       write of ``UPLOAD_REQ`` reaches the register
                                                       file, with stand-ins for the committed mesh,
                                                       the cache flush (3 cycles) and the frame end.
                                                       ``UPLOAD_GRANT`` and ``BUSY`` are never high
                                                       together.
``stream_out``      ``stream_out``                     A source that sends a pixel only after a cycle
                                                       with ``out_ready`` high, and a sink with random
                                                       ``m_axis_tready`` and stalls of 10 to 70
                                                       cycles. Pixel order, ``tuser``, ``tlast``, the
                                                       hold rule, ``out_ready`` never low with
                                                       ``tready`` held high, and exactly one
                                                       ``frame_end`` in the cycle after the last
                                                       pixel's transfer, none after a reset in
                                                       mid-frame. Six frames of 1 to 3,000 pixels.
``bilinear_filter`` ``bilinear_filter``                Random windows, weights and frame flags in
                                                       every cycle, valid or not, with ``advance``
                                                       high in 7, 10 or 2 cycles of 10. Every valid
                                                       pixel must come out in order, with the value of
                                                       the filter formula of :doc:`spec` and its own
                                                       three flags, and a reset drops the pixels in
                                                       flight. 3,000 pixels in each of four phases.
=================== ================================== =================================================

The ``mesh_codec`` bench runs the cases ``identity``, ``keystone15``,
``steep``, ``rotzoom``, ``border``, ``longcodes`` and ``overflow`` (upload
only). It reads the upload from ``tests/cases/NAME.mesh`` and its expected
values from ``tests/unit/mesh_codec/expect/``, which ``model/gen_unit.py``
writes from the same meshes as the cases (``make -C tests/unit expect``).
Every file starts with the generator's header line.

================ ====================================================================
File             Contents
================ ====================================================================
``NAME.codes``   the bit count in decimal, then the stored words in stream order
                 (word w lies in store w mod 2 at address w >> 1), at most 1,024
``NAME.points``  2,331 lines of the row-buffer address 64 (j mod 5) + i in hex and
                 the point ``{y, x}``, in the decoder's write order (rows 0 to 36,
                 each in code order)
================ ====================================================================

==================================== =============================================================
Command                              What it does
==================================== =============================================================
``make -C tests/unit test``          builds and runs the five benches, about 32 s at three
                                     threads (each ``mesh_codec`` case takes 7 to 10 s)
``make -C tests/unit check-mutants`` applies each survivor of the mutant list below to a copy of
                                     its RTL file in the build folder (``mutate.py``), and passes
                                     only when the bench fails with its own failure line (50 s)
==================================== =============================================================

``BUILD`` and ``THREADS`` set the work folder (``build/unit``) and the number
of parallel runs (3).

**Long codes (DR-8).** In the top bench only the codes that reach the first
8,192 pixels are checked, which for ``longcodes`` are those of mesh columns 0
to 10. The ``mesh_codec`` bench checks all 4,662 codes of each of its six
decoded cases at the decoder's output, which for ``longcodes`` is every long
code of rows 0 to 3 in all 63 columns, at every bit offset, and the short
codes of rows 4 to 36. All seven cases pass on the RTL of 326a376.

**Upload request and frame start (R2-3).** The ``frame_control`` bench
places the two exactly. On the RTL of 326a376 the outcome is:

=================================== ==================================================
``frame_start`` against the write   Outcome
=================================== ==================================================
3, 2 or 1 cycles before             frame accepted, ``UPLOAD_REQ`` waits, grant 2
                                    cycles after ``frame_end``
same cycle                          frame accepted, grant 2 cycles after ``frame_end``
1, 2 or 3 cycles after              frame skipped and counted in ``SKIP_COUNT``, grant
                                    2 cycles after the write
=================================== ==================================================

So the frame wins when ``frame_start`` is high in the cycle in which the
write of ``UPLOAD_REQ`` is performed, and a frame start one cycle later
already meets the request and is skipped, as the frame control rules of
:doc:`spec` and the table of requests that meet in :doc:`interface` require.

Checking the checks
-------------------

While the testbench was written, each group of checks was made to fail once
on a behavioural stand-in of the top with one fault at a time: a wrong burst
length, one wrong pixel, ``tlast`` one pixel early, error data kept, the live
``SRC_BASE`` used during a frame, a skipped frame start not counted, a
``MESH_BITS`` off by one, an overrun not counted, no re-issue after a core
reset, and data changing while ``m_axis_tvalid`` waits. Missing, short and
inconsistent case files stop the run as well. On an early version of the
RTL the ``reset_core`` sweep failed because ``reg_ack`` rose 4.5 to 37.5 ns
into a core reset, which lost an acknowledged write, and the run has passed
since the register bridge was corrected.

What the testbench does not cover
---------------------------------

* Frame end, ``FRAME_COUNT``, the grant at a frame's end and ``SRC_BASE``
  taking effect at the next frame are checked only by the long run. The
  ``stream_out`` unit bench checks the frame end pulse on its own.
* The same-cycle rule for an upload request and a frame start cannot be
  placed from the ports, since the cycle in which the write reaches the core
  is not visible. The ``control`` run makes one attempt close to that cycle
  and accepts either order, but checks that exactly one of frame and grant
  follows and that ``SKIP_COUNT`` agrees. The ``frame_control`` unit bench
  places it exactly.
* A tile just outside the frame on the left or right has the address of a
  legal tile in the row above or below (tile (-1, ty) is at the address of
  (239, ty - 1)), so the address check catches a fetch outside the zero
  border only above or below the frame.
* The first 8,192 pixels of ``longcodes`` read mesh columns 0 to 10 only, so
  the long codes of columns 11 to 62 are decoded but their points never
  reach a compared pixel. The ``mesh_codec`` unit bench checks every code at
  the decoder's output instead.
* ``MISS_COUNT`` is bounded only in the workload run (16 at most), and
  ``STALL_COUNT`` is only checked for counting at all under backpressure,
  since neither has an exact expected value at the ports.
* Counter wrap and scan are not exercised. ``scan_en`` and ``scan_in`` are
  held low, and ``test_mode`` is raised only around one reset in
  ``reset_both``.
* The RTL's assertions are judged only once their side has been through a
  reset, so a random start state does not trip them. Those of
  ``mesh_decoder``, ``reg_file`` and ``tile_cache_fill`` wait for the reset
  since 326a376. Sign-off's bench runs start from zeros, and
  ``make -C tests/start check`` runs every run from all ones and from random
  start states.

Coverage
--------

Sign-off's coverage check builds the RTL with Verilator's line coverage, runs
the twelve runs and needs 90% of the lines and 90% of the branches, counting
each module once however often it is instantiated::

   signoff run signoff/pahrump_warp.toml --only coverage --out build/signoff/cov -j 4

The check writes what no run reached to ``coverage/uncovered.txt`` in its
output folder. On the current RTL the runs reach 1,494 of 1,504 lines
(99.3%) and 656 of 663 branches (98.9%). The branches left open all lie deep
in a frame:

=============================== ============================================ =====================
Place                           Branch                                       First reached
=============================== ============================================ =====================
``frame_sequencer.sv:53``       ``BUSY`` falls at the frame's end            last pixel
``mesh_decoder.sv:219``         decoder stops after mesh row 36              patch row 32
``mesh_decoder.sv:332``         a code is rebuilt with none decoded behind   last code of the mesh
                                it
``patch_evaluator.sv:377``      a line ends with no next line set up         last line
``patch_line_counter.sv:21``    short patch of row 33                        patch row 33
``patch_line_counter.sv:38``    frame end of the line counter                last line
``patch_line_counter.sv:49``    row slot wraps from 4 to 0                   pixel 307,200
=============================== ============================================ =====================

Every one of them can be reached from the ports, so none is excluded, and
``signoff/coverage.toml`` lists no exclusion. A whole frame takes about
2.1 million cycles, over 30 s of simulation, which does not fit the budget,
and the row-slot wrap alone would add about 180,000 cycles to the deepest
run. The long run reaches all of them, but it is outside sign-off.

Surviving mutants
-----------------

Sign-off's mutant check (``signoff run signoff/pahrump_warp.toml --only
mutants``, default draw) counts only the runs of the top-level bench. The
draw follows the RTL's text, so the RTL of 326a376 (reset frame flags and
rewritten selects) changed part of it.

========= ======================================= ================ ================ =========
Run       RTL and testbench                       All              Control          Survivors
========= ======================================= ================ ================ =========
mutants-1 dd487d3, the testbench of dd487d3       29 of 30 (96.7%) 14 of 20 (70.0%) 7
mutants-3 326a376, the testbench described here   29 of 30 (96.7%) 14 of 20 (70.0%) 7
mutants-4 326a376, in the whole run signoff-8     29 of 30 (96.7%) 14 of 20 (70.0%) 7
mutants-5 326a376, a87d444 bench, signoff-10      29 of 30 (96.7%) 14 of 20 (70.0%) 7
mutants-6 the same at 115 MHz, signoff-11         29 of 30 (96.7%) 14 of 20 (70.0%) 7
mutants-7 24928e7, ``make test`` (reset mends)    29 of 30 (96.7%) 14 of 20 (70.0%) 7
========= ======================================= ================ ================ =========

Both bars pass in every run listed. mutants-4 to mutants-6 left the same seven survivors as
mutants-3 (sign-off's mutants 8, 91, 94, 101, 103, 104 and 108), and mutants-7 the same seven
under new numbers (8, 91, 94, 102, 104, 105 and 109). In the 115 MHz configuration
the check first stopped on its baseline (signoff-9): the unmutated RTL as Yosys reads it failed
the run ``control`` at 8.6957 ns (``frame start after the grant was not counted as skipped``)
when the frame start followed the upload request by 40 to 44 ns (``+race_ns``), while the RTL
bench passed at every offset from 36 to 100 ns, and the same model built with public signals
passed at 40 ns. The bench drove that frame start at the clock edge, and the model then raced
with it. Driven 1 ns after the edge (a87d444), the model passes at every offset from 36 to
60 ns, and the check passes in both configurations (mutants-5, mutants-6). The figures do not move, because the
prefetcher's left clip is now caught in the top-level bench while the frame
flag resets of 326a376 brought two new survivors into the control draw, and
every other new catch lies outside the signed-off runs.

Of the seven survivors of mutants-1, the prefetcher's left clip is caught by
``border`` in the top-level bench (mutant 102 of mutants-3), and the fill
unit's idle flag is no longer drawn. The others, and the two that the frame
flag resets brought in, are each caught by a unit bench or by the long run,
which sign-off does not count:

========================================== ================================================ ==========================
Mutant (sign-off's place and change)       Why the signed-off runs miss it                  Caught by
========================================== ================================================ ==========================
``reg_bridge.sv:170``, ``cancelled_q``     needs a core access of at least 34 cycles cut    ``reg_bridge`` unit bench
never set                                  by a register-side reset (found with the unit
                                           bench), while ``reg_file`` holds one for at most
                                           22
``mesh_decoder.sv:399``, ``fetch_done``    the decoder goes on reading the row buffer while ``mesh_codec``, read
never set                                  it builds row 36, into words no code uses, and   after the last row above
                                           the evaluator has the port first, so no output
                                           changes
``mesh_decoder.sv:396``, ``fetch_row``     as above                                         ``mesh_codec``, read
steps on every column but 31                                                                after the last row above
``mesh_encoder.sv:520``, store written     writes past the store happen only after an       ``mesh_codec``,
when full                                  overflow, when the mesh is invalid               ``overflow`` case
``stream_out.sv:129``, ``frame_end``       a frame ends only in the long run                ``stream_out`` unit bench,
never pulsed                                                                                long run
``bilinear_filter.sv:41``, ``stage_eof``   as above                                         ``bilinear_filter`` unit
does not move                                                                               bench, long run
``tile_cache.sv:834``, ``win_eof`` loaded  it moves the end-of-frame flag onto the pixel    long run, stalls at the
from the capture register in every cycle   before only when the pipeline stops with the     frame end
                                           frame's last pixel in the capture register
========================================== ================================================ ==========================

``make -C tests/unit check-mutants`` applies the first six to copies of their
RTL files, and each unit bench fails on its copy:

=========================== =================== =====================================================
Copy                        Bench               First failure
=========================== =================== =====================================================
``cancelled_never_set``     ``reg_bridge``      read answered with 0 accesses started for it
``fetch_done_never_set``    ``mesh_codec``      row-buffer read 1152 at 040 after the last row above
``fetch_row_step_inverted`` ``mesh_codec``      row-buffer read 1152 at 040 after the last row above
``store_full_guard_off``    ``mesh_codec``      store 0 written at 0 after all 1024 words
``frame_end_never_pulsed``  ``stream_out``      no frame_end after the last pixel
``eof_stage_never_moves``   ``bilinear_filter`` pixel 0 is 090c5278 with eof 0 eob 1 sof 1, expected
                                                090c5278 with 111
``grant_ignores_frame``     ``frame_control``   UPLOAD_GRANT and BUSY together
=========================== =================== =====================================================

The last copy is the check's own bad input, a frame sequencer that grants an
upload during a frame. The long run was run against sign-off's mutant netlist
of mutants-2, an earlier run with the same RTL and draw as mutants-3, with the
bench built from its ``mutated.v`` as sign-off builds it and
``+signoff_mutant=N``. It passes with no mutant, fails for the ``win_eof``
mutant with ``STATUS 00000002 while the last pixel of the frame waits`` (the
frame ended one pixel early), and fails for the ``stage_eof`` and
``frame_end`` mutants at ``grant at the frame end`` (the frame never ends).
Without the stalls at the frame end (``+end_stalls=0``) the ``win_eof`` mutant
passes the long run.

No test can catch the fill unit's idle mutant of mutants-1
(``tile_cache_fill.sv:60``, ``idle`` ignoring ``ar_pending``). A burst start
sets ``ar_pending`` together with the busy bit of its entry, and is only
allowed to an idle entry, so ``idle`` is already low in every cycle in which
``ar_pending`` is high. The mutant changes no signal after reset. Sign-off's
proof stopped undecided on it.

Scan shift simulation
---------------------

The scan chains are shifted in a gate-level simulation of the final netlist,
with Icarus and the PDK's cell and SRAM models. ``make -C tests/scan check``
reads ``build/flow/6_final.v`` and works in ``build/scan_work``. Another
netlist can be given as ``NETLIST=``, for example one written from the CTS
database with ``write_verilog``. The check fails when the netlist is missing,
does not build, or the run takes over 20 minutes.

**Tracing.** ``trace_chains.py`` first finds the chains in the netlist. From
each ``scan_out`` bit it walks back through buffers, hold delay cells and
inverters to the flop that drives it, then from that flop's ``SCD`` pin to the
flop before, until it reaches a port. The trace fails when

* a chain does not start at its own ``scan_in`` bit,
* a flop is reached twice,
* a flop's clock does not come from ``clk`` (chains 0 to 7) or ``reg_clk``
  (chain 8) through buffers and clock gates,
* a scan flop is on no chain.

The testbench takes the lengths from the trace and has none of its own. The
flops of every chain, in order from ``scan_in``, are listed in ``order.txt``
in the work folder.

**Shift.** The testbench holds ``test_mode`` and ``scan_en`` high and both
resets released, drives every functional input low and runs both clocks at
the 40 ns shift period, with ``reg_clk`` 13 ns behind ``clk``. Chain 8 shifts
on ``reg_clk`` and the other eight on ``clk``, all at the same time, and the
shift clocks pass through every clock buffer and clock gate of the netlist.
Each chain of length L gets one stream of bits.

============= ============================= ======================================
Part          Shifted in                    Checked at ``scan_out``
============= ============================= ======================================
flush         64 random bits                from shift L on, so exactly L late
pattern 1     L bits, which load the chain  while pattern 2 shifts in
pattern 2     L bits                        while zeros shift in
============= ============================= ======================================

The patterns change at random on about one shift in eight. Fully random
patterns toggle most of the logic on every shift and make the run three times
longer. Every chain has its own seed, so a chain that comes out at another
chain's port does not match. A wrong bit is reported as ``SCAN FAIL chain N``
with the part and the flop position from ``scan_in``.

The PDK's flop models have no clock-to-output delay, and the clock tree has
none in simulation either. A flop whose clock passes more buffers or a clock
gate could then take its neighbour's new value in the same time step, so the
check compiles a copy of the cell models in the work folder with 0.1 ns on
``Q`` and ``Q_N``. On the CTS netlist the run also passes without it.

**Results.** On the netlist written from ``build/flow/cts.odb`` (the final
netlist does not exist yet), the trace finds every one of the 7,672 flops:

================ =========== ======= =======
Chains           Clock       Flops   Shifts
================ =========== ======= =======
0, 1, 3, 4, 6    ``clk``     948     2,908
2, 5, 7          ``clk``     949     2,911
8                ``reg_clk`` 85      319
================ =========== ======= =======

All nine chains pass. The run takes about 2 minutes, of which the trace and
the build take under 10 s.

**Checking the check.** ``make -C tests/scan check-bad`` writes two broken
copies of the netlist with ``break_chain.py`` and passes only when the check
fails on each for the right chain. In the first, the 100th flops of chains 2
and 5 have their scan inputs swapped, and the trace stops with ``chain 2:
starts at net scan_in[5]``. In the second, the 100th flop of chain 6 has its
``SCE`` tied low. The trace passes, and the simulation fails chain 6 alone,
since that flop takes its functional input (X) instead of the chain. Both
take about a minute together.

**What it does not check.** The simulation has no delays, so it says nothing
about shift timing, which is left to STA with ``constraints/shift.sdc``. There
is no capture cycle and no ATPG pattern. The resets stay released, so the
reset paths in test mode, and the clock gates with ``scan_en`` low, are not
exercised. Two patterns per chain show connectivity, order and clocking, not
defects.

Four-state simulation
---------------------

``make -C tests/xprop check`` simulates the RTL of ``design.json`` in Icarus
with four-state values and checks that no control output is X or Z after
reset. Every flop starts at X, as Icarus leaves it. The SRAMs are the PDK's
models (with ``FUNCTIONAL``) and the clock gate is the PDK's
``sg13g2_slgcp_1`` model. The work folder is ``build/xprop_work``.

The clocks are those of the testbench (``clk`` at 9.0909 ns, ``reg_clk`` at
20 ns and 3.7 ns late), and every input is known from time 0. Both resets are
held low for 200 ns with the clocks running and released together. In the
2,000 ``clk`` cycles that follow, the host reads ``ID`` (which must read
0x5057_0001), sets ``ENABLE``, reads ``STATUS``, pulses ``frame_start``
(skipped, as there is no mesh), reads ``SKIP_COUNT`` and sets ``UPLOAD_REQ``.
``m_axis_tready`` is low for the first 1,000 cycles and high for the rest,
``m_axi_arready`` is high and no read data arrive.

=================================================================== ================================
Outputs                                                             Must be 0 or 1
=================================================================== ================================
``m_axi_arvalid``, ``m_axi_rready``                                 every ``clk`` cycle
``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst``                every ``clk`` cycle
``m_axi_arcache``, ``m_axi_arprot``                                 every ``clk`` cycle
``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``               every ``clk`` cycle
``scan_out``                                                        every ``clk`` cycle
``m_axi_araddr``                                                    while ``m_axi_arvalid`` is high
``m_axis_tdata``                                                    while ``m_axis_tvalid`` is high
``reg_ack``                                                         every ``reg_clk`` cycle
``reg_rdata``                                                       while ``reg_ack`` is high
=================================================================== ================================

The read address and the pixel data may be X while their valid is low,
because AXI4 and AXI4-Stream give them no meaning then, and :doc:`interface`
makes ``reg_rdata`` valid with the acknowledge. It says nothing of the kind
for ``m_axis_tuser`` and ``m_axis_tlast``, so both are checked in every cycle.

**Icarus and the RTL.** The check simulates ``rtl/`` itself and fails if
Icarus cannot elaborate it. Icarus 13 once rejected five selects in the cache
(a variable index into the outer dimension of a packed array followed by a
second select, in ``tile_cache.sv`` and ``tile_cache_fill.sv``), so the check
ran on a rewritten copy. Since 326a376 the RTL takes those selects through a
local variable or a ``case`` on the index, and Yosys proves the rewritten
``tile_cache`` and ``tile_cache_fill`` equivalent to the previous ones
(``equiv_simple`` and ``equiv_induct``, every cell proven). Icarus has no
concurrent assertions, so the RTL's own properties are left out.

**Results.** On the RTL of 326a376 the check passes: ``XPROP PASS 2000 clk
cycles after reset, no unknown control output``. The first run of this check,
on the frozen RTL of 3631ef1, found ``m_axis_tuser`` and ``m_axis_tlast``
unknown in all 2,000 cycles, because the tile cache's window flags
(``win_sof``, ``win_eob``, ``win_eof``) and the filter's frame flags had no
reset and the output register of ``stream_out`` reloads its sidebands in every
cycle while ``m_axis_tvalid`` is low. Those flags, ``m_axis_tuser``,
``m_axis_tlast`` and the stored end-of-frame flag now take the block's
asynchronous reset, so every control output is known from the first clock
after reset. The check takes about 2 s.

**Other start states.** ``make -C tests/start check`` runs all twelve
testbench runs in Verilator with ``--x-initial unique`` from all ones
(``+verilator+rand+reset+1``) and from two random starts
(``+verilator+rand+reset+2`` with seeds 1 and 2), 36 runs in about 2.5
minutes at 4 jobs, and all pass. This holds because the assertions of
``mesh_decoder``, ``reg_file`` and ``tile_cache_fill`` wait for the first
reset, as those of ``tile_cache`` and ``reg_bridge`` already did.
``make -C tests/start check-bad`` takes that qualifier off again in a copy, and
24 of the 36 runs then fail before the first reset (``tile_cache_fill.sv:280``
and ``mesh_decoder.sv:696``), as they must.

**Checking the check.** ``make -C tests/xprop check-bad`` removes the reset of
``m_axis_tvalid`` in a copy of ``stream_out.sv`` and passes only when the check
reports that output. It does: ``m_axis_tvalid`` is X in 1,001 cycles, until
``m_axis_tready`` rises and the register reloads.

**What it does not check.** The window holds register accesses and an idle
engine only, with no mesh upload, frame or read data, so X that appears only
in a running frame is not seen. X inside the design that does not reach an
output in the window is not reported. An ``if`` or ``case`` on an X condition
takes a branch in RTL simulation, so the run can miss X that a netlist would
carry, and each reset is asserted once only. ``scan_en`` and ``test_mode`` are
held low.
