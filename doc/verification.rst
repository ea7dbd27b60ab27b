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

* ``reg_ack`` rises while either reset is asserted,
* ``reg_ack`` is high a full cycle into a register-side reset,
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
       pixels. Out-of-frame tiles must read zero without a burst. Then a core
       reset and a linear mesh on image 1 mirrored top to bottom (source
       (X - 40, 1100 - Y)), whose first 21 lines lie below the frame and
       whose first 40 columns lie left of it, 8,192 pixels compared.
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
     - ``reg_rst_n`` alone in the same 60 points of a transfer. Then a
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
* Counter wrap and scan are not exercised. ``scan_en`` and ``scan_in`` are
  held low, and ``test_mode`` is raised only around one reset in
  ``reset_both``.
* The RTL's assertions in ``reg_bridge`` and ``tile_cache`` are judged only
  once their side has been through a reset, so a random start state no
  longer trips them. Those in ``mesh_decoder`` (lines 668 to 674),
  ``reg_file`` (242 and 245) and ``tile_cache_fill`` (259) are not qualified
  yet, and still fail in the first cycle from all ones or from a random
  state. Sign-off's bench runs start from zeros and do not see this.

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

**Icarus and the RTL.** Icarus 13 cannot elaborate the RTL as written. It
rejects a variable index into the outer dimension of a packed array that is
followed by a second select, in five places:

============================== ======================================================
Line                           Select
============================== ======================================================
``tile_cache.sv:283``          ``tile_col[t % 2][SLOT_BITS-1:0]`` (and ``tile_row``)
``tile_cache.sv:443``          ``check_col[t % 2][7:SLOT_BITS]``
``tile_cache.sv:782``          ``bank_pixels[capture_pixel_bank[p]][capture_pixel_half[p]]``
``tile_cache_fill.sv:218``     ``entry_last[b][queue_head[b]]``
``tile_cache_fill.sv:219``     ``burst_banks_done[entry_burst[b][queue_head[b]]][b]``
============================== ======================================================

Each is reported as ``A reference to a net or variable (`t') is not allowed in
a constant expression``, with the name of the index, followed by ``Array index
expressions must be constant here`` (11 errors in all). Line 219 is reported
only once 218 is rewritten. The check prints the errors and fails, and then
simulates a copy in the work folder in which ``sim_copy.py`` rewrites the five
selects as shifts or a ``case``. Each rewrite gives the same value, and X in
an index still gives X or no write. The rewritten copy passes all twelve runs
of the testbench in Verilator. Icarus has no concurrent assertions, so the
RTL's own properties are left out.

**Results.** On the current RTL the simulation fails on two outputs:

================= ====================== =====================================
Output            Cycles with X          Source
================= ====================== =====================================
``m_axis_tuser``  all 2,000 after reset  ``win_sof`` of the tile cache
``m_axis_tlast``  all 2,000 after reset  ``win_eob`` of the tile cache
================= ====================== =====================================

The tile cache's window flags have no reset and load only when a window
leaves the cache, so they hold their power-up X until the first frame. The
filter's frame flags have no reset either, and they shift the X along in
every cycle the idle pipeline advances. While ``m_axis_tvalid`` is low the
output register of ``stream_out`` reloads the sidebands from the filter in
every cycle, so ``m_axis_tuser`` and ``m_axis_tlast`` stay X until the first
pixel reaches the output. A reset on these flags, or sidebands held low while
the output is not valid, would remove the X. Neither has been tried. Every
other output is known from the first cycle after reset. The check takes
about 2 s.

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
