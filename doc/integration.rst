Integration notes
=================

Pahrump-warp is a flat hard block of 2,118.7 x 1,644.3 um (core 2,058.24 x
1,583.82 um) with signals on Metal2 to Metal5, pins on Metal2 to Metal4 at
the die edge, and its supply pins on TopMetal1. TopMetal2 over the block
belongs to the top level.

Supply
------

The block's supply pins are vertical TopMetal1 straps, 6 um wide at a
50.4 um pitch, VDD and VSS alternating 25.2 um apart, inside a 10 um
TopMetal1 ring. The top level is expected to run horizontal TopMetal2
straps across the block, one VDD and one VSS every 200 um, VDD at 100 um
above the lower core edge plus multiples of 200 um and VSS 100 um above each
VDD strap, and to drop a via stack at every crossing with a TopMetal1 strap of
the same net. The static drop in sign-off is computed for exactly these feed
points (``signoff/power_sources.toml``, written from the grid database by
``scripts/power_sources.tcl``). A top level that feeds less densely must
recompute the drop.

Resets and the AXI interconnect
-------------------------------

``rst_n`` is also the ARESETn of the AXI4 read path. The interconnect behind
``m_axi_*`` must be reset with it, so that no beat of a burst issued before a
reset arrives after it. ``reg_rst_n`` belongs to the register host. Both
resets may assert at any time and must be held for at least 200 ns.

Hand-off views
--------------

Pahrump-warp goes to chip integration as one flat hard block with its seven
SRAMs inside. Its views are written from the final database
(``build/flow/6_final.odb``) into ``build/flow/views/``, and every file is
named after the top module.

============================== ===============================================
File                           Contents
============================== ===============================================
``pahrump_warp.gds``           layout, a copy of ``6_final.gds``
``pahrump_warp.lef``           abstract with outline, pins and obstructions
``pahrump_warp.v``             netlist, without fill and decap cells
``pahrump_warp.sdc``           functional constraints of the block
``pahrump_warp_slow.lib``      timing model, slow corner
``pahrump_warp_fast.lib``      timing model, fast corner
``pahrump_warp_typ.lib``       timing model, typical corner
``pahrump_warp_CORNER.spef``   extracted parasitics, one file for each corner
============================== ===============================================

======= ======================== =====================
Corner  Standard cells           SRAMs
======= ======================== =====================
slow    1.08 V, 125 C            1.08 V, 125 C
fast    1.32 V, -40 C            1.32 V, -55 C
typ     1.20 V, 25 C             1.20 V, 25 C
======= ======================== =====================

The timing models are made from the built clock tree with propagated clocks,
so every clock-to-output arc and every setup and hold check at an input
contains the block's own insertion delay. The top's clock tree must allow for
that latency. ``make report-clocks`` gives it for the registers and for each
SRAM clock pin at both corners.

Each model is written in an OpenROAD session that has only its own corner's
libraries loaded. With several corners in one session, the fast model gets
the slow clock-to-output delays, and hold misses at the top would not show.
The models are also written without the SDC's port driving cells
(``sg13g2_buf_4``). The model would otherwise contain the driver's delay in
every arc, about 0.2 ns on ``clk``, whose port drives two large clock
buffers, while the top times its own drivers anyway. The SDC view keeps them,
because it describes the block as it is signed off.

The SDC view is the functional mode. It has ``scan_en`` and ``test_mode``
held low and propagated clocks, and its port budgets count from a register
near the mean clock arrival (``-reference_pin``). The kit ships one set of
extraction rules, so the SPEF files of the three corners carry the same RC.
The typical corner is written only when the kit has typical libraries for the
cells and for all three SRAM types.

Building the views
~~~~~~~~~~~~~~~~~~

We build the views with ``make views`` once the final stage is done. It runs
one OpenROAD session for the LEF, netlist and SDC and one for each corner, at
``THREADS`` threads each. On the globally routed database every session took
between 25 and 40 s. To try the views on an earlier database, give it with
``FINAL_ODB`` and ``FINAL_GDS``, and set ``VIEWS_PARASITICS=placement``,
because extraction needs detailed routing and stops on a database without it.
Views built that way have estimated parasitics and are not for hand-off.
