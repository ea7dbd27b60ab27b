Verification
============

Pahrump-warp is checked at its ports by one self-checking testbench,
``pahrump_warp_tb``, written from :doc:`interface` and :doc:`spec` without
looking inside the RTL. The testbench holds the design once as ``dut``, with
its default parameters, and plays host, memory and display around it: it
uploads meshes through the register port, serves tile bursts from a model of
the source frame, and compares every output pixel with the pixels the
reference model (:doc:`reference_model`) predicts for the same mesh and
image. It uses no DPI, writes no files and never looks inside ``dut``. One
build serves twelve runs, selected with ``+test=NAME``, and each run ends
with ``BENCH PASS`` or stops at the first ``BENCH FAIL`` line with the reason.

Testbench
---------

============================ ===================================================================
File                         Contents
============================ ===================================================================
``tb/reg_driver.sv``         register host on ``reg_clk`` and handshake monitor
``tb/axi_memory_model.sv``   AXI4 read memory with both test images and the AXI rule checks
``tb/stream_checker.sv``     AXI4-Stream checker against ``NAME.expect``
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
host shares that reset. The monitor beside it fails the run when

* ``reg_ack`` rises while either reset is asserted,
* ``reg_ack`` is high a full cycle into a register-side reset,
* ``reg_ack`` rises with no request, or twice for one request.

The mesh upload sets ``UPLOAD_REQ``, polls ``STATUS`` until
``UPLOAD_GRANT``, checks that the grant cleared ``MESH_VALID``, writes the
2,331 points, reads ``MESH_DATA`` back after 1,000 points (it must read
1,000), polls until ``UPLOAD_REQ`` clears, and then checks ``MESH_VALID``,
``MESH_OVERFLOW`` and ``MESH_BITS`` against ``NAME.bits``.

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

**Stream checker.** The top arms the checker for a frame just before the
``frame_start`` pulse. Each transferred pixel is compared with
``NAME.expect`` up to the run's pixel count, and from then on only the
framing is checked. The checker fails the run when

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
a file is missing or short. ``+cases=DIR`` reads them from another folder.

Runs
----

The runs below are the ``plusargs`` of the bench entry in ``design.json``.
Every run starts from both resets and checks ``ID``. The runs that only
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
       pixels. Out-of-frame tiles must read zero without a burst.
     - zero border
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
       model counts it, frame start skipped. Abandoned upload. ``keystone15``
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
       60 resets. Then an identity frame, ``rst_n`` with a burst part-way
       through, registers and counters read cleared from the first cycle
       after, no burst or pixel until a new frame, and a fresh upload and
       ``keystone15_b`` frame on image 1, 8,192 pixels compared.
     - DR-3, DR-4, R2-2, R2-4
   * - ``reset_register``
     - ``reg_rst_n`` alone in the same 60 points of a transfer. Then a
       ``reg_rst_n`` during a ``STATUS`` read in mid-frame: no acknowledge,
       a fresh access in the first cycle after, and all 8,192 pixels of the
       running frame still correct.
     - DR-4, R2-2
   * - ``reset_both``
     - Both resets together in the same 60 points. Then both during a
       register write with a burst part-way through, registers cleared, and
       a fresh upload and identity frame of 2,048 pixels.
     - DR-3, DR-4

The outcome of a reset during an access is judged from what the host saw:

============== ====================================== ==============================================
Reset          Acknowledged before the reset          Not acknowledged before the reset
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
runs take 18 to 27 s together on the current RTL, against a budget of 40 s.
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
* at the frame's end ``BUSY`` low, the grant given, ``FRAME_COUNT`` 1 and no
  further pixel,
* a second upload and a frame on image 1, compared with ``keystone15_b``.

The run takes about 25 s after a build of about a minute and a half. ``START=1``
or ``START=2`` (with ``SEED=N``) starts the design from all ones or from a
random state instead of zeros.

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
  taking effect at the next frame are checked only by the long run.
* The same-cycle rule for an upload request and a frame start cannot be
  placed from the ports, since the cycle in which the write reaches the core
  is not visible. The ``control`` run makes one attempt close to that cycle
  and accepts either order, but checks that exactly one of frame and grant
  follows and that ``SKIP_COUNT`` agrees.
* A tile just outside the frame on the left or right has the address of a
  legal tile in the row above or below (tile (-1, ty) is at the address of
  (239, ty - 1)), so the address check catches a fetch outside the zero
  border only above or below the frame.
* The first 8,192 pixels of ``longcodes`` read mesh columns 0 to 10 only, so
  the long codes of columns 11 to 62 are decoded but their points never
  reach a compared pixel.
* ``MISS_COUNT`` is bounded only in the workload run (16 at most), and
  ``STALL_COUNT`` is only checked for counting at all under backpressure,
  since neither has an exact expected value at the ports.
* Counter wrap, ``MESH_BITS`` saturation at 65,535 (no case exceeds it),
  scan and ``test_mode`` are not exercised. ``scan_en``, ``test_mode`` and
  ``scan_in`` are held low.
* The RTL's own assertions in ``reg_bridge`` and ``tile_cache`` fire in the
  first cycle when the design starts from all ones or a random state, before
  reset has acted, because they are not qualified by reset. Sign-off's bench
  runs start from zeros and do not see this. The long run passes from such
  starts only with the assertions turned off.

Surviving mutants
-----------------

The mutant run of commit 6628f78 (``signoff run --only mutants``, default
draw) caught enough to pass both bars, and left these survivors. Each still
needs a better test.

========================================= ===============================================
Mutant                                    Why no run sees it
========================================= ===============================================
``reg_bridge`` cancelled flag never set   a cancelled access is seen only when a
                                          register-side reset meets the core's access
                                          in one narrow window that no sweep hit
``mesh_decoder`` last fetch row never     decoding of mesh rows 35 and 36 matters only
reached                                   at the end of a frame
``mesh_decoder`` fetch row step inverted  as above, at the end of the frame's decode
``tile_cache_prefetch`` left clip bit     spans left of the frame only change which
                                          tiles are prefetched at the border
``mesh_encoder`` store-full guard off     writes past the store after an overflow are
                                          invisible, since the mesh is then invalid
``stream_out`` frame end never pulsed     a frame ends only in the long run
``tile_cache_fill`` idle ignores a        an outstanding request at a frame start
pending request                           needs a frame to end first
========================================= ===============================================

The long run reaches a frame end, but it is outside the signed-off bench and
has not been run against these mutants.

