Pahrump-warp interface
======================

Pahrump-warp has five interfaces: the core clock and reset, a register port on
its own asynchronous clock, a frame-start input, a 64-bit AXI4 read master for
source tiles and a 32-bit AXI4-Stream for output pixels. Scan ports complete
the list. Everything a testbench needs to check the block from its ports is
given here. The internal operation is in :doc:`spec`.

Ports
-----

============================ ===== ===== ========= ====================================
Port                         Dir   Width Edge      Clock and use
============================ ===== ===== ========= ====================================
``clk``                      in    1     west      core clock, 110 MHz (115 MHz in ECO)
``rst_n``                    in    1     west      core reset, also ARESETn of the AXI
                                                   read path
``reg_clk``                  in    1     west      register clock, 50 MHz, asynchronous
``reg_rst_n``                in    1     west      register-side reset
``reg_req``                  in    1     west      ``reg_clk``, access request
``reg_write``                in    1     west      ``reg_clk``, 1 for a write
``reg_addr``                 in    8     west      ``reg_clk``, register address
``reg_wdata``                in    32    west      ``reg_clk``, write data
``reg_ack``                  out   1     west      ``reg_clk``, access acknowledge
``reg_rdata``                out   32    west      ``reg_clk``, read data, valid with ack
``frame_start``              in    1     west      ``clk``, one-cycle pulse
``m_axi_araddr``             out   32    north     ``clk``, tile address
``m_axi_arlen``              out   8     north     constant 31
``m_axi_arsize``             out   3     north     constant 3 (8 bytes)
``m_axi_arburst``            out   2     north     constant INCR
``m_axi_arcache``            out   4     north     constant 4'b0011
``m_axi_arprot``             out   3     north     constant 3'b000
``m_axi_arvalid``            out   1     north     ``clk``
``m_axi_arready``            in    1     north     ``clk``
``m_axi_rdata``              in    64    north     ``clk``
``m_axi_rresp``              in    2     north     ``clk``
``m_axi_rlast``              in    1     north     ``clk``
``m_axi_rvalid``             in    1     north     ``clk``
``m_axi_rready``             out   1     north     ``clk``
``m_axis_tdata``             out   32    east      ``clk``, ``{2'b00, R, G, B}``
``m_axis_tvalid``            out   1     east      ``clk``
``m_axis_tready``            in    1     east      ``clk``
``m_axis_tuser``             out   1     east      ``clk``, first pixel of a frame
``m_axis_tlast``             out   1     east      ``clk``, last pixel of a block
``scan_en``                  in    1     south     scan shift enable, clock-gate test
                                                   enable
``test_mode``                in    1     south     bypasses the reset synchronizers
``scan_in``                  in    9     south     chains 0 to 7 on ``clk``, 8 on
                                                   ``reg_clk``
``scan_out``                 out   9     south     tied low until scan insertion
============================ ===== ===== ========= ====================================

In functional use ``scan_en`` and ``test_mode`` are held low. The AXI master
has no ID signals, and its burst shape is constant, so those outputs are
constants by design.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The host drives
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and must
hold all four until ``reg_ack`` rises. For a read, ``reg_rdata`` is valid while
``reg_ack`` is high. The host then lowers ``reg_req``, and the block lowers
``reg_ack`` in reply. A new access starts only after ``reg_ack`` has fallen.
From ``reg_req`` rising to ``reg_ack`` rising, a typical access takes 6 to 8
``reg_clk`` cycles, and the whole four-phase exchange takes 10 to 12, because
the request and the acknowledge each cross two-flop synchronizers.

``reg_ack`` comes from a register on ``reg_clk``, so it changes only at
``reg_clk`` edges, except that ``reg_rst_n`` clears it at once. It never rises
while ``reg_rst_n`` is low, and the core reset stops it as the Resets section
below gives. A ``MESH_DATA`` write may be held until the encoder takes the point, at most 22 core cycles
(the longest point program, at the end of a row).

Registers
---------

Addresses are word addresses. Unlisted addresses, and bits that a register
does not list, read as zero and ignore writes. All registers are in the core
domain and are cleared by ``rst_n``.

======= ================= ===== ============================================================
Address Name              Type  Contents
======= ================= ===== ============================================================
0x00    ``ID``            RO    0x5057_0001
0x01    ``CTRL``          RW    bit 0 ``ENABLE``: frame starts are accepted.
                                bit 1 ``UPLOAD_REQ``: request a mesh upload. The block
                                clears it when the mesh is committed.
0x02    ``STATUS``        RO    bit 0 ``BUSY``: a frame is in progress.
                                bit 1 ``UPLOAD_GRANT``: mesh writes are accepted.
                                bit 2 ``MESH_VALID``: a committed mesh fits the store.
0x03    ``FLAGS``         W1C   bit 0 ``MESH_OVERFLOW``, bit 1 ``MESH_REJECT``,
                                bit 2 ``FRAME_OVERRUN``, bit 3 ``AXI_ERROR``.
                                Writing 1 to a bit clears it.
0x04    ``SRC_BASE``      RW    source frame byte address; bits 7:0 read as zero.
                                Latched at each accepted frame start.
0x05    ``MESH_DATA``     WO    ``{y[15:0], x[15:0]}`` of the next point, signed 12.4.
                                Reads return the number of points taken since the latest
                                grant.
0x06    ``MESH_BITS``     RO    bits coded since the latest grant, 16 bits, holding at
                                65,535
0x07    ``FRAME_COUNT``   RO    frames completed
0x08    ``SKIP_COUNT``    RO    frame starts skipped (upload or no valid mesh)
0x09    ``OVERRUN_COUNT`` RO    frame starts during a frame
0x0A    ``FILL_COUNT``    RO    tile bursts issued, demand and prefetch
0x0B    ``MISS_COUNT``    RO    demand misses (squashes)
0x0C    ``STALL_COUNT``   RO    cycles in which the pixel pipeline holds, because a fill
                                queue is full or because ``m_axis_tready`` is low and the
                                stream's three-pixel skid buffer is full
0x0D    ``DECODE_CYCLES`` RO    cycles the latest frame took to decode mesh rows 0 to 3
                                (504 codes), from the first code to the last. From a
                                frame's first code until row 3 is decoded it reads the
                                count so far.
======= ================= ===== ============================================================

Counters are 32 bits and wrap. Flags are raised by events and held until
cleared by the host or by ``rst_n``.

Mesh upload
-----------

1. Set ``UPLOAD_REQ``. It is granted (``UPLOAD_GRANT``) when no frame is in
   progress, at once if the engine is idle and otherwise at the end of the
   frame. The grant clears ``MESH_VALID``.
2. Write the 2,331 points to ``MESH_DATA``, row by row (j = 0 to 36, i = 0 to
   62).
3. After the last point the encoder finishes and commits the mesh, and the
   block clears ``UPLOAD_REQ`` and the grant. The commit follows within 30
   ``clk`` cycles of the last point's acknowledge. ``MESH_VALID`` rises if the
   mesh fits, and otherwise ``MESH_OVERFLOW`` is raised.

A ``MESH_DATA`` write without the grant, or beyond the 2,331st point, is
acknowledged, ignored, and raises ``MESH_REJECT``. Clearing ``UPLOAD_REQ``
before the grant withdraws the request and leaves ``MESH_VALID`` as it is.
After the grant, a ``CTRL`` write with ``UPLOAD_REQ`` low before the commit
abandons the upload and leaves ``MESH_VALID`` low. A ``CTRL`` write that keeps
``UPLOAD_REQ`` set leaves a requested or granted upload as it is.

Frame control
-------------

``frame_start`` is a one-cycle pulse synchronous to ``clk``. In the cycle it is
high:

============================================ =====================================
Condition, checked in this order             Outcome
============================================ =====================================
a frame is in progress (``BUSY``)            ``OVERRUN_COUNT`` + 1,
                                             ``FRAME_OVERRUN`` raised, frame goes on
``ENABLE`` low                               ignored
``UPLOAD_REQ`` or ``UPLOAD_GRANT`` set, or   ``SKIP_COUNT`` + 1
``MESH_VALID`` low
otherwise                                    frame accepted, ``BUSY`` set,
                                             ``SRC_BASE`` latched
============================================ =====================================

When an upload request and an accepted frame start meet in one cycle, the
frame wins and the grant follows at the frame's end. A frame ends when its
last pixel is transferred on the stream, and ``FRAME_COUNT`` counts it.
``BUSY`` stays set for one cycle after the last pixel is transferred, so a
``frame_start`` in the transfer's cycle or the next one is an overrun. The
first pixel follows the flush and the decoding of mesh rows 0 to 3, about 550
cycles after the frame start, plus the wait for its first tiles.

AXI4 read master
----------------

Each fill reads one 256-byte tile as a 32-beat INCR burst of 8 bytes, at
``SRC_BASE + 256 (240 ty + tx)``. At most four bursts are outstanding, and the
master takes data in order, since it issues no IDs. ``m_axi_rready`` can fall
when a fill queue is full. An error response (SLVERR or DECERR) on a beat
writes that beat's two pixels as zero and raises ``AXI_ERROR``; the burst
still completes.

``rst_n`` is also the ARESETn of the read path. The interconnect and memory
behind ``m_axi_*`` must be reset with it, so that no beat of a burst issued
before a reset arrives after it. The block forgets all outstanding bursts at
reset. ``m_axi_rready`` is low from the moment ``rst_n`` falls until the first
``clk`` cycle after the core's reset synchronizer releases, so no beat is
taken while the read path is in reset.

AXI4-Stream output
------------------

One pixel a beat, ``{2'b00, R[9:0], G[9:0], B[9:0]}``, in block order
(:doc:`spec`). ``m_axis_tuser`` marks the first pixel of each frame and
``m_axis_tlast`` the last pixel of each 32x8 block. The block follows the
AXI4-Stream rules: once ``m_axis_tvalid`` is high, data and sidebands hold
until ``m_axis_tready``. The sustained rate with ``m_axis_tready`` high is at
least 0.95 pixels a cycle with 64 slots on a keystone mesh and a 60-cycle
first beat.

Resets
------

Both resets are asynchronous in assertion. ``rst_n`` must be held low for at
least 200 ns, and ``reg_rst_n`` for at least 200 ns. That is 10 periods of
``reg_clk`` and 22 of ``clk``, enough for each side's two-flop synchronizer
of the other side's reset to see it (three edges), for the handshake's round
trip to be cleared on both sides, and for both reset synchronizers to release.

=============================== ==============================================================
Event                           Outcome
=============================== ==============================================================
``rst_n`` alone                 The core returns to its reset state: registers, flags and
                                counters cleared, ``MESH_VALID`` low (the mesh must be uploaded
                                again), the frame in progress ends without further output,
                                outstanding bursts are forgotten, ``m_axis_tvalid``,
                                ``m_axi_arvalid`` and ``m_axi_rready`` low. The register
                                side stays up and stops acknowledging by the third
                                ``reg_clk`` edge after ``rst_n`` falls, or the fourth when
                                the fall meets its synchronizer's sampling window.
``reg_rst_n`` alone             The register side returns to idle with ``reg_ack`` low. The
                                core, its registers and any frame in progress are untouched.
both together                   Both of the above.
=============================== ==============================================================

A register access that meets a reset ends in one of these ways:

* ``rst_n`` during an access: the register side sees the reset through its
  two-flop synchronizer and drops its request to the core. ``reg_ack`` can
  still rise at the first or second ``reg_clk`` edge after ``rst_n`` falls,
  for an access that the core performed before the reset. It falls at the
  third edge at the latest and stays low until the core is out of reset. When
  the fall of ``rst_n`` meets the synchronizer's sampling window, each of
  these edges can come one later. An access whose acknowledge the host has
  sampled is complete, and ``reg_ack`` then stays low until the host lowers
  ``reg_req``. Otherwise, once the core is out of reset, the register side
  issues the still-held port access again, once, and acknowledges it. A
  write is therefore either acknowledged and then cleared by the reset, or
  repeated after the reset and acknowledged, so after the acknowledge it has
  taken effect exactly on the reset registers.
* ``reg_rst_n`` during an access: the register side forgets the access and
  ``reg_ack`` stays low. The core side clears its half of the handshake. A
  write that the core performed before it saw the reset stays performed, and
  one that it had not yet seen is not performed. The host must start the
  access again after the reset.

An access may start in the first ``reg_clk`` cycle after either reset ends. It
is acknowledged once both sides are out of reset.

Requests that meet
------------------

============================================================= ===============================================
Case                                                          Outcome
============================================================= ===============================================
``frame_start`` and upload request in one cycle               frame wins, grant at the frame's end
``frame_start`` during an upload                              skipped, counted in ``SKIP_COUNT``
``frame_start`` during a frame                                overrun, counted, frame goes on
``SRC_BASE`` written during a frame                           takes effect at the next accepted frame
``MESH_DATA`` write without the grant                         acknowledged, ignored, ``MESH_REJECT``
fill beat and pixel read on one bank                          the read goes first; the beat waits in its
                                                              bank's queue, and the pipeline stalls only
                                                              when that queue is full
demand miss and prefetch for one slot                         demand first
``UPLOAD_REQ`` cleared as the frame that holds its grant ends grant and write come in either order. After
                                                              the grant the write abandons the upload and
                                                              ``MESH_VALID`` stays low, so the host reads
                                                              ``STATUS``
mesh commit and a ``CTRL`` write in one cycle                 the commit clears ``UPLOAD_REQ``
a flag's event and its W1C clear in one cycle                 the flag stays set
grant withdrawn while a point waits                           the point is dropped, the access is
                                                              acknowledged and ``MESH_REJECT`` raised
register access and either reset                              as in the reset table above
============================================================= ===============================================
