Integration notes
=================

Pahrump-warp is a flat hard block of 2,118.72 x 1,644.30 um (core 2,058.24 x
1,583.82 um) with its seven SRAMs inside. It routes its signals on Metal2 to
Metal5, has its signal pins at the die edge on Metal2 (north and south) and
Metal3 (east and west), and its supply pins on TopMetal1. Its LEF obstructs
Metal1 to TopMetal1 over the whole outline. TopMetal2 over the block belongs
to the top level. Both revisions are signed off with their fill and spare
cells in release 1.3: run release-5, ``make signoff`` from a clean checkout
of commit b7b89b3, gave SIGNOFF PASS in sign-off runs signoff-22 for 110 MHz
and signoff-23 for 115 MHz, and every own check passed.

Pins and budgets
----------------

Every port, its direction and its clock are listed in :doc:`interface`.
Positions are pin centres from the die's lower left corner. They are read
from the routed database of signoff-2 and the final 110 MHz database of
closure-3, older runs with the pins that release 1.3 keeps, and each edge's
range is the same in both. Sign-off's frozen check holds ports, pins and pin
order between the two revisions.

===== ================================================ ==== =========================
Edge  Ports                                            Pins Position
===== ================================================ ==== =========================
North AXI4 read master (``m_axi_*``)                   123  x = 1,002.2 to 1,134.7 um
East  AXI4-Stream (``m_axis_*``)                       36   y = 1,023.1 to 1,052.5 um
West  register port and ``frame_start``                76   y = 768.6 to 831.6 um
West  ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``   4    y = 1,023.1 to 1,082.8 um
South ``scan_en``, ``test_mode``, ``scan_in``,         20   x = 1,908.5 to 1,926.7 um
      ``scan_out``
===== ================================================ ==== =========================

The functional SDC gives the top level a share of each port's clock period
as its input or output delay, and the block has the rest of the period:

======================== ====================== ============= =============
Ports                    Top level's share      110 MHz       115 MHz
======================== ====================== ============= =============
``m_axi_*``, in and out  50% of ``clk``         4.545 ns      4.348 ns
``m_axis_*``, in and out 40% of ``clk``         3.636 ns      3.478 ns
``frame_start``          45% of ``clk``         4.091 ns      3.913 ns
register port, in and    40% of ``reg_clk``     8.0 ns        8.0 ns
out
``scan_in``              50% of its clock       4.545 ns      4.348 ns
======================== ====================== ============= =============

``scan_in[8]`` belongs to ``reg_clk`` and so has 10 ns. ``scan_out`` is not
timed in the functional mode. In shift mode the top level's share is 50% of
the 40 ns tester period on every port. Minimum delays are zero, so the top level must hold every
input until the block's clock edge and may see an output change right after
it. The budgets count from the block's register nearest the mean clock
arrival (``-reference_pin`` in the SDC), so the top level has to allow for
the block's clock insertion delay given below. Sign-off assumes an
``sg13g2_buf_4`` driving each input and 10 fF on each output.

Clocks
------

===========  ================================= ============ =====================
Clock        Functional mode                    Shift mode   Mean insertion delay
===========  ================================= ============ =====================
``clk``      110 MHz (9.0909 ns), 115 MHz in    25 MHz       2.74 ns slow,
             the ECO revision (8.6957 ns)                    1.76 ns typical,
                                                             1.21 ns fast
``reg_clk``  50 MHz, asynchronous to ``clk``    25 MHz       0.47 ns slow,
                                                             0.31 ns typical,
                                                             0.21 ns fast
===========  ================================= ============ =====================

The insertion delays are the mean clock arrival at the registers of release
1.3's final databases, as sign-off extracts and times them in both modes:
signoff-22 for the 110 MHz revision and signoff-23 for the 115 MHz revision
give the same figures to 0.01 ns (``clk`` 2.737 and 2.736 ns slow, 1.764 and
1.763 ns typical, 1.214 ns fast in both; ``reg_clk`` 0.474, 0.305 and
0.211 ns in both). ``make report-clocks`` reports the arrivals at the
registers and SRAM clock pins of a final database, on the placement estimate
unless SPEF files are given (``CLOCK_SPEFS``). In signoff-22 the registers at
the ports lie within 0.475 ns of the mean arrival. ``clk`` and ``reg_clk``
need no phase relation, since every register access crosses by a handshake.
``frame_start`` must come from the ``clk`` domain as a one-cycle pulse. In
shift mode both clock ports carry the tester clock.

Resets
------

``rst_n`` is the core reset and also the ARESETn of the AXI4 read path. The
interconnect behind ``m_axi_*`` must be reset with it, so that no beat of a
burst issued before a reset arrives after it. ``reg_rst_n`` belongs to the
register host. Both resets are active low, may assert at any time without a
clock, and are released through a synchronizer in their own domain. Each
must be held low for at least 200 ns with both clocks running, which is 22
periods of ``clk`` and 10 of ``reg_clk``. The register port does not
acknowledge while ``reg_rst_n`` is low, and stops acknowledging after
``rst_n`` falls as :doc:`interface` (resets) gives. An access may start in
the first ``reg_clk`` cycle after a reset ends. In shift mode the tester
holds both resets high.

Supply
------

The block's supply pins are vertical TopMetal1 straps, 6 um wide at a
50.4 um pitch, VDD and VSS alternating 25.2 um apart, inside a 10 um
TopMetal1 ring. The top level is expected to run horizontal TopMetal2
straps across the block, one VDD and one VSS every 200 um, VDD at 100 um
above the lower core edge plus multiples of 200 um and VSS 100 um above each
VDD strap, and to drop a via stack at every crossing with a TopMetal1 strap of
the same net. That gives 344 VDD and 301 VSS feed points. The static drop in
sign-off is computed for exactly these feed points
(``signoff/power_sources.toml``, written from the grid database by
``scripts/power_sources.tcl``). A top level that feeds less densely must
recompute the drop.

The static drop may reach 3% of the 1.2 V supply on each rail, and the drops
of the top level and the block add. The block takes 1% (12 mV), from
the feed points to the cells, and leaves 2% (24 mV) to the top level, from its
supply to the feed points. Signoff-20 computed 0.211% on VDD and 0.128% on
VSS for the workload (38.4 mW), and signoff-23 0.220% on VDD (40.0 mW), with
ideal supplies at the feed points. Note that sign-off itself still
holds the block to the whole 3%, so the 1% share is judged by reading its
figure.

Nothing of the block is on TopMetal2. Apart from the two supply straps of
each 200 um, the top level may route its own signals across the block on
that layer.

Scan and test
-------------

Every flop of the block, the 103 spare flops included, is an ``sg13g2_sdfrbp``
on one of nine chains, stitched in placement order.

====== =========== ======= ===============================
Chain  Clock       Flops   Ports
====== =========== ======= ===============================
0 to 7 ``clk``     961 or  ``scan_in[0..7]``,
                   962     ``scan_out[0..7]``
8      ``reg_clk`` 82      ``scan_in[8]``, ``scan_out[8]``
====== =========== ======= ===============================

The chains on ``clk`` include the 103 spare flops (see "Spare cells" below).
``scan_en`` selects the scan inputs and is also the test enable of every
clock gate. ``test_mode`` bypasses both reset synchronizers. In functional
use both must be tied low, and the functional SDC holds them there. For
shift, the tester drives both clocks at 25 MHz, holds ``scan_en``,
``test_mode`` and both resets high, and strobes ``scan_out`` at its own
clock. The order of the flops in each chain is written by the scan check
(``order.txt`` in its work folder). What has been checked is shift alone, a
flush and two patterns through all nine chains in a zero-delay gate
simulation of the final netlists of both revisions in release-5
(:doc:`verification`). There is no capture cycle and no ATPG pattern yet.

Host programming
----------------

The register port and its registers are specified in :doc:`interface`. A
host brings the block up in this order:

1. Hold both resets low for at least 200 ns with both clocks running, then
   release them.
2. Read ``ID``, which must return 0x5057_0001.
3. Write ``SRC_BASE`` with the byte address of the first source frame. Bits
   7:0 are ignored, since tiles are 256-byte aligned.
4. Write ``CTRL`` with ``UPLOAD_REQ`` set and poll ``STATUS`` until
   ``UPLOAD_GRANT`` is set.
5. Write the 2,331 mesh points to ``MESH_DATA``, row by row (j = 0 to 36,
   and i = 0 to 62 in each row).
6. Poll ``CTRL`` until ``UPLOAD_REQ`` reads 0, then check ``MESH_VALID``. If
   it is low, ``MESH_OVERFLOW`` is set and ``MESH_BITS`` gives the size of
   the mesh that did not fit.
7. Write ``CTRL`` with ``ENABLE`` set.
8. Pulse ``frame_start`` for one ``clk`` cycle at every frame.

While frames run, ``SRC_BASE`` can be written at any time for the next frame,
because it is latched when a frame is accepted. The host can follow progress
in ``FRAME_COUNT``, ``SKIP_COUNT``, ``OVERRUN_COUNT`` and ``FLAGS``, and
clears a flag by writing 1 to it. A new mesh repeats steps 4 to 6, with
``ENABLE`` kept set in the same write. Note that a ``CTRL`` write with
``UPLOAD_REQ`` low after the grant and before the commit abandons the upload
and leaves ``MESH_VALID`` low. The grant waits for the end of the running
frame, and frame starts during the upload are skipped, so an upload costs at
least one frame.

Fill
----

The GDS of each revision carries the block's own fill on Activ, Metal1 to
Metal5 and TopMetal1, as plain boxes on the kit's filler datatype 22 in the
top cell. It is made in the GDS step (``flow/fill.py``) from the kit's filler
rules, and it brings every layer that the block owns within the kit's density
limits over the die and in every 800 um window (:doc:`../runs/fill`). In
release-5 the kit's density deck passed on both revisions, with Metal2 the
closest to its 35% minimum (35.23% at 110 MHz and 35.60% at 115 MHz), and
both sign-off runs passed DRC and LVS on the filled GDS. The databases, the
LEF, the netlist and the SPEF views have no fill.

The top level fills TopMetal2 over the block, which the block leaves empty
(TM2.c asks for 25% over the chip). It must not add fill of its own inside
the block's outline on the layers that the block has filled. Those layers
carry the kit's nofill mark over the whole outline (datatype 23: Activ:nofill,
Metal1:nofill to Metal5:nofill and TopMetal1:nofill), which the kit's fill
scripts leave out. GatPoly has no mark, because GFil.i allows GatPoly:nofill
of at most 400 x 400 um, so the top level's fill must keep GatPoly out of the
block's outline by its own exclusion. The block has no GatPoly fill. Its
GatPoly density is 20.31% against the 15% minimum in release-5, and density-1, an older
run without the spare cells, read 20.6%.

Spare cells
-----------

The block carries 103 groups of spare cells for fixes after its base masks
are made. Each group is a box of three rows by 20.64 um and holds the same
19 cells: a scan flop with reset (``sg13g2_sdfrbpq_1``), two NAND2, two NOR2,
two inverters, a 2:1 multiplexer, an XOR2, an AOI21, an OAI21, a
``sg13g2_buf_4``, an antenna diode (``sg13g2_antennanp``), a delay cell
(``sg13g2_dlygate4sd3_1``), a tie-high and four tie-lows. Every standard cell
of the block lies within 150 um of a cell of each kind. The groups' lower-left
corners are in ``flow/spare_groups.txt``, and each revision's views list every
spare with its master, place and orientation (``pahrump_warp_spares.txt``).
Instance names are ``spare_g<group>_<cell>_<index>``, for example
``spare_g042_nand2_1_1``.

The spare gates' inputs are tied low through their group's tie-lows, and the
flop's reset is tied high. Their outputs are open. The flop is a working member
of a scan chain on the ungated core clock, and its output goes only to the next
scan input, through buffers and delay cells where hold repair put them.

A metal-only change uses a spare like this:

#. Pick the nearest spare of the kind needed (``make check-spares`` lists the
   groups and their distances).
#. Cut the wire from the tie cell to each input that the change uses, and route
   the new nets on Metal1 to Metal5. The tie cell and its other loads stay.
#. For a spare flop, connect ``D`` (and ``RESET_B`` if it needs the reset).
   Its clock, scan enable and scan hop stay as they are, so the chains and the
   clock tree do not change.
#. Mend an antenna miss on a new net with the group's spare diode or by moving
   the long run to a higher layer, and a hold miss with the spare delay cells.
   The flow's own repairs would add cells in Activ and cannot be used.
#. Keep the fill rules: take out the fill that the new wires cross, and keep
   the clearances of the fill step: 0.5 um from any wire, 2 um from clock
   wires and from data nets with less than 0.3 ns of slack at 115 MHz, and
   6 um from those data nets on Metal4 and Metal5 (:doc:`../spec`, Metal and
   active fill).

The top level must keep every spare cell, its tie cells and their nets as they
are: no removal, resizing or buffering, and no optimization across the block's
boundary that would sweep them as unused logic.

Base digest
~~~~~~~~~~~

A metal-only change must leave the base masks as they are. Each revision's base is therefore
given as a digest (``scripts/base_digest.py``): a SHA-256 over every instance's name, master,
place and orientation in the final database, and one over each base layer of the filled GDS
(Activ, GatPoly, Cont, the implants and wells, and the recognition layers, every datatype that
the GDS holds). The metal, via and passivation layers are left out, since a metal-only change
may alter all of them. The recorded digests are in ``runs/base_digest_110.txt`` and
``runs/base_digest_115.txt``:

======== ========= ==================================================================
Revision Instances Base digest
======== ========= ==================================================================
110 MHz  185,463   ``6b92284644fb96daab61747b11c190e2da0c6ee8a4808a9b757335b856d06c0c``
115 MHz  185,445   ``b6dcdb1d03fd57a73a224528709633e7b3bc0e3eac0d72001d0a3ab738f8764a``
======== ========= ==================================================================

``make base-digest check-base-digest`` (with ``REVISION=115`` for the faster revision) digests a
build and compares it with the record line by line, naming each instance list or layer that
differs. A change that is meant to be metal-only must pass this check against the record.

Hand-off views
--------------

Pahrump-warp goes to chip integration as one flat hard block. Each revision
has its own views, written from its final database, and every file is named
after the top module:

======== ============================== ============================
Revision Database                       Views
======== ============================== ============================
110 MHz  ``build/flow/6_final.odb``     ``build/flow/views/``
115 MHz  ``build/flow_115/6_final.odb`` ``build/flow_115/views/``
======== ============================== ============================

=============================== ===============================================
File                            Contents
=============================== ===============================================
``pahrump_warp.gds``            layout, a copy of ``6_final.gds``
``pahrump_warp.lef``            abstract with outline, pins and obstructions
``pahrump_warp.v``              netlist, without fill and decap cells
``pahrump_warp_func.sdc``       functional constraints of the block
``pahrump_warp_shift.sdc``      scan shift constraints of the block
``pahrump_warp_slow.lib``       timing model, slow corner
``pahrump_warp_typ.lib``        timing model, typical corner
``pahrump_warp_fast.lib``       timing model, fast corner
``pahrump_warp_CORNER.spef``    extracted parasitics, one file for each corner
=============================== ===============================================

The SPEF of each corner is extracted from the unfilled database, so it does
not include the fill. The fill adds capacitance to the block's wires, and the
timing run with the fill as grounded metal bounds what that costs inside the
block (:doc:`../runs/fill_timing`). In release-5 the 115 MHz revision has
+0.024 ns of setup with the fill (ft-18) against +0.127 ns in sign-off
(signoff-23), and the 110 MHz revision +0.129 ns (ft-17) against +0.178 ns
(signoff-22). Hold with the fill is +0.044 ns at 110 MHz and +0.038 ns at
115 MHz. In ft-5, an older run of release 1.1, the fill added at
most 9.0% capacitance to any clock net. A top level that times the block with
these SPEF files should keep that bound as margin on the paths through the
block's ports, or extract the block from its filled GDS with its own rules.

======= ======================== ===================== ====================
Corner  Standard cells           SRAMs                 Wire capacitance
======= ======================== ===================== ====================
slow    1.08 V, 125 C            1.08 V, 125 C         nominal x 1.12
typ     1.20 V, 25 C             1.20 V, 25 C          nominal
fast    1.32 V, -40 C            1.32 V, -55 C         nominal x 0.88
======= ======================== ===================== ====================

The timing models are made from the built clock tree with propagated clocks
and the functional SDC, so every clock-to-output arc and every setup and
hold check at an input contains the block's own insertion delay. The top's
clock tree must allow for that latency. ``make report-clocks`` gives it for
the registers and for each SRAM clock pin at both corners. The library of
the 115 MHz revision is named ``pahrump_warp_115_CORNER``, that of the
110 MHz revision ``pahrump_warp_CORNER``, and the cell is ``pahrump_warp`` in
both.

Each model is written in an OpenROAD session that has only its own corner's
libraries loaded. With several corners in one session, the fast model gets
the slow clock-to-output delays, and hold misses at the top would not show.
The models are also written without the SDC's port driving cells
(``sg13g2_buf_4``). The model would otherwise contain the driver's delay in
every arc, a large one on ``clk``, whose port drives large clock buffers,
while the top times its own drivers anyway. The SDC views keep
them, because they describe the block as it is signed off.

The functional SDC has ``scan_en`` and ``test_mode`` held low, and the shift
SDC holds both high with both resets released. Both have propagated clocks,
and their port budgets count from a register near the mean clock arrival
(``-reference_pin``). The kit ships one set of nominal extraction rules.
The SPEF views are extracted as sign-off does it, with every via cut at the
kit's resistance and the capacitance scaled for each corner as in the table
above. The typical corner is written only when the kit has typical libraries
for the cells and for all three SRAM types.

Building the views
~~~~~~~~~~~~~~~~~~

``make views`` builds the views of the 110 MHz revision once the final stage
is done, and ``make views REVISION=115`` those of the 115 MHz revision,
which first runs the ECO round if its database is missing or out of date.
There is one OpenROAD session for the LEF and netlist, one for each mode and
one for each corner, each at ``THREADS`` threads. To try the views on
another database, give it with ``FINAL_ODB`` and ``FINAL_GDS``, and a
folder for the views and their logs with ``VIEWS_BUILD``. For a database
without detailed routing set ``VIEWS_PARASITICS=placement`` as well, because
extraction stops on it. Views built that way have estimated parasitics and
are not for hand-off.

The views of both revisions in release 1.3 were built by run release-5 from
its final databases, after its closure round (30 instances) and its 115 MHz
round (196 instances).

Open items
----------

``signoff/pending`` is empty, and every item that sign-off judges passes in
the whole runs of both revisions on their filled GDS (signoff-22 and
signoff-23, release 1.3). These items remain open:

* Metal2 is 35.23% against its 35% minimum at 110 MHz, so a change that adds
  guarded nets can take it under. Floating fill, as a top level may extract
  it, couples less, and no crosstalk analysis has been run. A top level whose
  own fill or extraction of the block adds more than the bound should time the
  block from its filled GDS.
* The registers at the ports lie within 0.475 ns of the mean clock arrival
  against the 0.5 ns limit (signoff-22).
* No metal-only change has been made on the spare cells, so cutting a tie,
  routing to a spare and the base digest of a changed layout have not been
  exercised.
* The estimate at global route is 0.074 ns optimistic at the worst setup
  slack against extraction (corr-3 on route-6). It is off by more than the
  0.1 ns asked for on 3 of the 20 worst setup endpoints (up to 0.163 ns) and
  on 8 of the 20 worst hold endpoints (up to 0.172 ns, scan-data pins of
  three slots). The closure round repairs what is left on the extraction.
* Whole-frame behaviour is tested only by the long run (``make test-long``),
  outside the signed-off bench.
* The fill's own space check uses each layer's fill gap (0.8 um on Metal4 and
  1.6 um on Metal5) rather than the kit's 0.42 um filler space (MnFil.b), so
  it drops more pieces than the rules need (280 and 3,881 in fill-6).
