Third pass: calibrated estimates and the new clock tree
=======================================================

The third pass rebuilt the layout from synthesis of the RTL of 326a376 (the four-state
fix) with the calibrated wire model of :doc:`estimate_correlation`, the outline fixed at the
freeze, the SRAM capture registers put at their pins and, from cts-4 on, the rebuilt clock
tree. Placement and routing ran at 8 and 10 threads.

Placement
---------

The floorplan stage reported 912,179 um2 of cells against 910,500 um2 of macros on the
fixed core, 55.9% starting utilization, inside the 55% to 57% it accepts. Each data output
of the seven SRAMs drives one capture register, and placement put all 352 in the nearest free
rows beside their pins::

   place: 60 capture registers of u_bank1.u_macro in 2 rows beside its pins
   SRAM outputs: 352, worst load 49.65 fF, 0 over 64 fF

Placement (place-5) met setup with 0.055 ns to spare on the calibrated estimate.

A first route on the old tree (route-4)
---------------------------------------

The old tree stage (cts-3) and global route (grt-4) were taken through detailed routing
and extraction to check the calibrated model before the new tree was ready. Extraction
read setup -0.028 ns on one endpoint (TNS -0.028 ns) and hold +0.042 ns, against
-0.668 ns and -0.169 ns for the same flow on the platform's figures (signoff-3). The worst
paths after extraction, against the global-route estimate of the same database (corr-2):

================================================== ========= =========== =============
Endpoint                                           Extracted Global rt.  Placement
================================================== ========= =========== =============
``check_pixel_bank[3]/D``                          -0.028    +0.356      +0.335
``u_prefetch.tile_x[4]/D``                         +0.071    +0.356      +0.073
``bilinear_filter ... top_q[15]/D``                +0.091    +0.140      +0.904
``u_prefetch.tile_slot[0]/D``                      +0.107    +0.319      +0.092
hold ``g_slot[35].pin[8]/D``                       +0.042    +0.118      ideal clock
================================================== ========= =========== =============

Global route still read the prefetcher's paths about 0.3 ns optimistic. The extracted path
to ``tile_x[4]`` runs through ``_124881_`` (``sg13g2_nand3_1``) at 2.0 ns of slew on 149 fF,
a delay of 1.69 ns; the Liberty allows 2.5 ns, so no repair touched it, and in that region
a 20% error in load is several tenths of a nanosecond of delay. Global route now holds data
nets to 1 ns of slew (e0b3144), and the fanout limit of 8 is set for the resizer, which had
left buffers at fanout 15.

The new tree (route-5)
----------------------

The tree stage of 2c8f1df (cts-4) rebuilt the 99 gated subtrees by place, split the register
clock's root, gave every SRAM clock pin its own buffer and left out the dummy loads::

   cts: 99 gated subtrees rebuilt with leaf nets within 120 um, 2321 buffers for 1240
   cts: clknet_0_reg_clk drives 16 loads, split into 2 nets
   cts: setup WNS 0.061 ns, TNS 0.000 ns, hold WNS 0.049 ns

Each SRAM is now clocked 0.11 to 0.16 ns before the registers within 100 um of its pins at
the slow corner, and 0.03 to 0.07 ns at the fast corner (``reports/cts_clocks.rpt``).
Global route with the 1 ns slew limit (grt-5) repaired 566 slew and 14 load violations,
2,013 setup endpoints and 1,297 hold endpoints, and stopped at +0.059 ns of setup against the
0.4 ns margin it aims at (``RSZ-0062 Unable to repair all setup violations``). Its electrical
repair took 25 minutes, against a few at grt-4. Detailed routing converged to no violation,
and three antenna rounds put in 141 diodes.

Sign-off read the routed database for slack, clocks and electrical limits (run signoff-4):

============================== ============================ ================================
Check                          signoff-2 (first pass)       signoff-4 (route-5)
============================== ============================ ================================
setup, func, slow              -0.985 ns, 307 endpoints     -0.014 ns, 3 endpoints
hold, fast                     -0.094 ns, 13 endpoints      -0.035 ns, 6 endpoints
clock slew at typical          443 ps, 661 of 7,672 pins    389 ps, 3 of 7,672 pins
clock fanout                   16 on ``clkbuf_0_reg_clk``   none over 8
port register skew             met                          0.533 ns against 0.5, 36 of 1,154
slew                           19 pins, worst 3.24 ns       3 SRAM inputs, worst 0.625 ns
load                           12 pins, worst 354.5 fF      one SRAM output, 64.39 fF
============================== ============================ ================================

The three clock pins over 150 ps hang on one pre-leaf net, ``clknet_7_46_0_clk_regs``, which
drives ``table_write_slot[0]`` directly and two leaf buffers 590 um apart across the bank 2
row. The 36 port registers over the window are the fill queue's data registers of bank 2,
which sit behind their entry clock gates one level deeper than the mean. Both need a change
in the tree stage and a new route.

Closure round and its sign-off (closure-1, signoff-5)
-----------------------------------------------------

The flow now ends with one round of the post-route ECO stage (``eco/eco_round.tcl``) at the
design period before the final stage. On route-5 it sized one cell, added 26 buffers
(hold and the SRAM input slews), rerouted 36 nets and changed no clock net (59 minutes at
6 threads, most of it in the detailed router)::

   eco: start, flow constraints: setup WNS -0.015 ns, TNS -0.029 ns, hold WNS 0.090 ns (slow) -0.035 ns (fast)
   eco: sized, flow constraints: setup WNS 0.188 ns, TNS 0.000 ns, hold WNS 0.090 ns (slow) -0.035 ns (fast)
   eco: hold repaired, flow constraints: setup WNS 0.188 ns, TNS 0.000 ns, hold WNS 0.090 ns (slow) 0.032 ns (fast)
   eco: 27 cells new, resized or moved, 51 nets to route again

Sign-off read the result for slack, clocks, electrical limits, routing, antennas and
equivalence (signoff-5). Setup and hold pass in both modes at every corner (setup +0.143 ns,
hold +0.032 ns), as do antennas and equivalence. The clock misses are those of signoff-4,
and of the electrical misses the three SRAM input slews (0.625 ns against 0.595) and the
64.39 fF output remain: the round's repair did not take them, since the pins belong to the
macros. Routing failed::

   fail shorts: 6 shorts: clknet_gated_1177 to net29914 on Metal2 at 497.760 648.060 um,
   clknet_0_u_tile_cache.g_slot[52].entry_clk to net29915 on Metal2 at 501.120 629.160 um, ...

Every short is between a gated slot clock net and a signal net. Three of the signal nets are
among those the round rerouted, and the other three are nets that the router took up around
them. The round marks the clock wires FIXED while the detailed router runs, and the router
then does not hold its new wires clear of them. The route stage had reported no violation,
but sign-off did not read routing on route-5, so that is not proven. The fix to try next is to
leave the clock wires ROUTED, let the router take them up, and compare them after the route
(the round already fails on any changed clock wire).

The 115 MHz revision
--------------------

Its first round (eco115-1) ran on the database of closure-1 at 8.6957 ns and finished in
94 minutes. Its record (``build/flow_115/reports/eco_round1.rpt``)::

   added 2, removed 0, resized 6, moved 3: 11 instances, 0.02% (at most 4%)
   rerouted 25 (13 with changed pins or cells, 12 others the router took up)
   clock nets 3522, 0 changed; routing violations 0 (the router's own count)
   func setup WNS slow   -0.240 -> 0.055 ns   TNS -2.663 -> 0.000 ns
   func hold WNS fast     0.032 -> 0.032 ns

Its own extraction used 0.261 ns of uncertainty, 3% of 8.6957 ns. The locked clock entry
asks for 0.2727 ns in both revisions, and ``constraints/func.sdc`` now keeps that floor
(a60b493), which takes 0.012 ns off: ``make report-paths`` on the round's database reads
+0.043 ns for the worst tile-cache path and +0.382 ns for the decoder loop (DR-9)::

   == Decoder loop: register to register inside u_mesh_decoder (DR-9)
                                        0.382   slack (MET)
   == Tile cache: the worst paths ending at a register of u_tile_cache
                                        0.043   slack (MET)

The round held the clock wires FIXED, as closure-1 did, so its start database already had
the six shorts and its own rerouted nets are not proven clean. Neither sign-off's
equivalence and frozen checks nor a whole sign-off run read it. It is a measure of how
small the 115 MHz ECO is (11 cells), not a result.

Closure round, second version (closure-2)
-----------------------------------------

Cause of the shorts. In the router's reader a net whose first path is FIXED is marked as
settled, and its shapes are left out of the workers that route and check the other nets.
So a FIXED clock wire is invisible to the signal nets routed around it, and the router's
own count stays at zero while it routes over it.

The stage now holds nets as special nets while the router runs (``eco/eco_wires.tcl``): the
net's wire is copied shape for shape into a special wire, its guides are kept aside, and
after the route the copies go and the net is ordinary again with its own wire. A special
net's shapes are fixed obstacles that the router checks against. In a scratch session on
route-5, 69,104 nets were held in 23 s and every wire was identical after release. The
round's violation count is now the router's checker on the real wires after release, over
the area of the rerouted nets.

The closure round also gets edits of its own (``eco/closure_edits.tcl``), made on the
extracted timing before the repairs, for what signoff-4 and signoff-5 found outside timing:

* Clock edge: a register whose rising clock edge is over 0.18 ns at the slow corner moves to
  a buffer of the same clock gate (or the free clock) within 250 um whose output arrives
  within 0.15 ns of the register's clock, or gets a sg13g2_buf_8 of its own beside it. On
  route-5: five registers, among them ``table_write_slot[0]`` (0.488 ns; sign-off read 389 ps
  at typical), which went to ``clkbuf_leaf_86_clk_regs``.
* Port skew: below the fill queues' clock gates, buffers of fanout 1 stand as pure delay,
  and the queues' data registers arrive up to 3.12 ns against a mean of 2.44 ns. Where a port
  register arrives more than 0.42 ns after the mean, the fanout-1 buffers between it and its
  gate are removed: 47 buffers.
* SRAM pins: 6 inputs over 0.9 of the 0.5952 ns slew limit and 6 outputs over 0.9 of 64 fF
  get a sg13g2_buf_4 beside the pin (``u_bank1.u_macro/A_DOUT[57]`` drove 64.4 fF to a
  capture register 224 um away).

Four runs of the round stopped before routing on faults of the stage, each fixed and
committed: the resizer's ``insert_buffer`` stopped on a floating-point fault without the
detailed placer's grid (buffers are now made in the database); destroyed nets' handles were
reused for new nets and put every buffer out of use (clock nets now kept by name); edits made
after the estimate gave EST-0104, and a global-route estimate after them RSZ-0074 (the edits
now come first, followed by placement estimates). With every unchanged signal net held as
well as the clock nets, the router stayed at 54 to 56 Metal2 shorts at the changed cells'
pins for 40 iterations, and that run was stopped. The run recorded as closure-2 holds the
clock nets only::

   eco: edited, flow constraints: setup WNS -0.015 ns, TNS -0.029 ns, hold WNS 0.007 ns (slow) -0.046 ns (fast)
   eco: hold repaired, flow constraints: setup WNS 0.243 ns, TNS 0.000 ns, hold WNS 0.090 ns (slow) 0.030 ns (fast)
   eco: 77 cells new, resized or moved, 168 nets to route again
   eco: 3449 nets held as special wires in 8 s
   [INFO DRT-0199]   Number of violations = 797, 102, 79, 20, 20, 18, 18 ...

It stood at 18 Metal2 shorts through the router's stubborn-tile iterations when this record
was written, so it has no routed result, no extraction after it and no record. Whether the
18 lie between new wires and the held clock shapes (a pin reachable only through a clock
wire) or come from a held shape drawn larger than the wire it copies has not been read.

Closure round, third version (closure-3)
----------------------------------------

The build folder was laid anew for this run, so the flow ran again from synthesis at 10
threads with the scripts of 4614b77. Every stage repeated its earlier figures (cts-4: setup
+0.061 ns, hold +0.049 ns; grt-5: +0.059 ns, -0.025 ns), and the routed database is the same
file as route-5 (the same MD5 sum), so route-5 is the closure round's start.

Special nets did not hold wires. On the flow's small example block in the same kit, routed to
the end and given a few moved cells, the special-net hold of closure-2 was taken through a whole
detailed route, and three faults showed:

* when the router writes its result it destroys every wire of the database that is not FIXED,
  the special nets' ordinary wires included, and writes back only the nets it routed, so every
  held net came out with no wire;
* the router stopped on DRT-0300 (no preferred access point) for the held nets' pins;
* the router's checker, run in the same session after the release, still counted the held
  copies (200 shorts, where a new session on the written database found none).

A fourth showed there as well: the router keeps its view of the design from one
``detailed_route`` to the next in a session, so a net that it saw FIXED in one route has no wire
after the next. closure-2 would have lost its clock wires had it finished; the record would
have failed on them.

The stage was rewritten on those findings (23dc62e to the commit of this record):

* A held clock net's wire is made FIXED, which the router keeps, and a copy of its shapes
  goes into one unconnected special net (``eco_hold``), which the router sees and routes
  around. Afterwards the copy goes and the wires are ROUTED again.
* The real wires are checked in a session of its own (``eco/eco_free.tcl``).
* Before routing, a new or moved cell whose signal pin meets a held Metal1 or Metal2 shape
  (or whose outline meets held Metal1) is legalised again with a placement blockage where it
  stood. The first run of the new hold (closure-3a) stopped at 20 Metal2 shorts, all between
  the copy and the via pads of hold buffers placed under gated slot clock wires: the router
  can move neither the held shape nor the cell. With the cells moved (15 cells in the first
  pass, none after the seventh) the router reached no violation in four iterations.
* In the closure round only, a held clock net named in a violation, or whose wire the routing
  session changed, is routed again in a second session with every other clock net still held.

Runs closure-3a and closure-3b were stopped or failed on the way and are not in the table:
3a at 20 shorts before the cells were moved, and 3b because the second route read the
violation report's net names as a Tcl list, which took their escapes away, and freed none.
closure-3c routed clean but failed its record on ``clknet_gated_2156``, a held gated clock net
with no wire after the antenna round; the round now sends such a net to the second route.
closure-3 is the run of 506496a, with the lost-wire handling::

   eco: 77 new, resized or moved cells, 0 left with a pin under a held clock wire
   eco: 77 cells new, resized or moved, 168 nets to route again
   eco: 3449 nets held in 2 s
   [INFO DRT-0199]   Number of violations = 912, 77, 64, 0
   eco: 1 unchanged clock nets with another wire after routing: clknet_gated_2156
   eco: 0 routing violations in the real wires
   eco: second route with 1 clock nets freed: 0 routing violations in the real wires, 0 antenna violations
   eco: closure took 22 minutes, 21 of them up to the routed result

Its record (``build/flow/reports/eco_closure.rpt``)::

   touched                          131   0.19% (at most 4%)
   rerouted                         151  (95 with changed pins or cells, 56 others the router took up)
   clock nets                      3522   0 changed, 73 more by the round's clock edits,
                                          1 more given to the router at violations
   routing violations                 0
   antenna violations                 0
   func  setup WNS, ns             slow        -0.015     0.175
   func  hold WNS, ns              fast        -0.035     0.032
   func  slew misses               slow             3         0
   shift hold WNS, ns              fast        -0.035     0.032

The antenna round after the first route put three diodes on two of the edited fill-queue clock
nets (``clknet_0_u_tile_cache.u_fill.g_queue[2].g_entry[3].entry_clk`` and ``[2]``, cumulative
ratio up to 248 against 200). The gates behind the violations are the inputs of three gated
clock buffers, and one diode went beside each: ``ANTENNA_143`` seven sites left of
``clkbuf_gated_2156``, ``ANTENNA_144`` abutting ``clkbuf_gated_2136``, and ``ANTENNA_142``,
which had no free site beside ``clkbuf_gated_2168``, 11.5 um away by the detailed placer.
``clknet_gated_2156``, whose pins and wire the round did not touch, is the output net of the
first of them and the one clock net of the 3,449 held whose wire differs from route-5.

Run diag-1 repeated the round on route.odb (scripts of f54fc18, three threads) in a copy of
``eco/eco_round.tcl`` that prints that net's wire after each step and stops after the antenna
route. The copy is not committed. The wire is the same as route-5's
through the edits, the repairs, the legalisation, the wire removal, the incremental global
route and the first detailed route, in which the net was held. It is gone after
``repair_antennas``::

   probe first route: wire 1085 chars, dnt 1, 3 pins
   [INFO GRT-0012] Found 2 antenna violations.
   [INFO GRT-0015] Inserted 3 diodes.
   probe antenna repaired: NO WIRE

So the antenna repair, not the router, takes the wire out. Its incremental global-route update
destroys the wire of every net that it has marked for update, before it compares their pins.
Which of its steps marked the output net of ``clkbuf_gated_2156``, and not those of the other
two buffers, was not traced. A net without a wire is not held, so the antenna round's route
gave it a new one, and the round's second session routed it again as a freed clock net.

The 115 MHz round on the closed database (eco115-2)
---------------------------------------------------

``make eco-115`` ran one round of the same stage at 8.6957 ns on the final 110 MHz database
of closure-3 (``build/flow/6_final.odb``), holding every one of its 3,477 clock nets, with no
clock net given to the router. It took 11 minutes. Its record
(``build/flow_115/reports/eco_round1.rpt``)::

   placed at start                68819
   added 0, removed 0, resized 8, moved 4: 12 instances, 0.02% (at most 4%)
   rerouted                          26  (17 with changed pins or cells, 9 others the router took up)
   clock nets                      3477   0 changed
   routing violations                 0
   antenna violations                 0
   func  setup WNS, ns             slow        -0.220     0.062
   func  setup TNS, ns             slow        -2.334     0.000
   func  setup endpoints failing   slow            19         0
   func  hold WNS, ns              fast         0.032     0.031
   shift hold WNS, ns              fast         0.032     0.031

One of the eight changed cells still had a signal pin under a held clock wire after the
eighth placement pass; the router reached it without a violation, since the check of the
stage counts any overlap with the pin's outline, not only the via pad that the router needs.
Sign-off's equivalence and frozen checks on the round's database passed
(``build/signoff/eco115_round1``)::

   PASS  equiv        6 of 6 items passed, 42 s
   PASS  frozen       7 of 7 items passed, 74 s

``make check-frozen`` compared the macros' places and orientations and the supply nets'
wires on every layer between the two databases (``FROZEN PASS  7 macros, VDD 39850 boxes,
VSS 40377 boxes``), and failed on its bad copy (bank 0 moved by a site, one VDD Metal5 strap
removed), as it must. ``make report-paths`` on the round's database, at 8.6957 ns with the
locked 0.2727 ns of uncertainty::

   == Decoder loop: register to register inside u_mesh_decoder (DR-9)
                                        0.382   slack (MET)
   == Tile cache: the worst paths ending at a register of u_tile_cache
                                        0.062   slack (MET)

Sign-off of both revisions (signoff-6, signoff-8, signoff-9)
------------------------------------------------------------

The first whole run on the 110 MHz database of closure-3 (signoff-6) found every check that
had finished passing, and failed only on ``signoff/pending``: the rows for clock slew,
port-register skew, electrical limits and routing had nothing left under them. The rows went
(8906114), and both configurations ran whole with ``--record``, side by side at 7 jobs each,
in about 45 minutes:

=================== ================================== ==================================
Check               signoff-8, 110 MHz                 signoff-9, 115 MHz
=================== ================================== ==================================
setup, slow         +0.176 ns, TNS 0                   +0.062 ns, TNS 0
hold                +0.032 ns                          +0.031 ns
clock slew, typ     91 ps worst, 0 of 7,672 over 150   pass
port skew, clk      0.409 ns slow (0.5 allowed)        pass
electrical          0 pins over; SRAM output 56.98 fF  pass
IR drop             0.186% VDD, 0.148% VSS             pass
DRC                 0 of 862 rules (no density)        pass
LVS, routing        pass                               pass
frozen, equivalence n/a, pass                          pass, pass
mutants             96.7% and 70.0%, 7 survivors       baseline fails (below)
verdict             SIGNOFF PASS                       SIGNOFF FAIL, mutants only
=================== ================================== ==================================

::

   SIGNOFF PASS pahrump_warp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL pahrump_warp_115 (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record

The 115 MHz mutant check stops before it draws a mutant::

   error run: with no mutant on, run test=control of pahrump_warp_tb does not pass on the RTL as
   Yosys reads it: BENCH FAIL control: frame start after the grant was not counted as skipped

The bench binary that the check built was run again by hand at other offsets of the frame
start after the upload request (``+race_ns``; 40 is the default): 36 and 38 ns give the frame
accepted and pass, 40, 42 and 44 ns give the grant with SKIP_COUNT still at 4 and fail, and
60 to 100 ns give the grant with the skip counted and pass. The RTL bench passes at every one
of these offsets, and sign-off's gate-level simulation of the routed 115 MHz netlist passes its
runs. The frame sequencer judges a frame start in the cycle it is high (skip, accept or overrun),
so a frame start neither accepted nor counted means that the Yosys-read model saw it in a cycle
where the enable was low or the frame busy, or never saw it. Whether that is an ordering
difference between the two clocks in the zero-delay model or a frame start that the
synthesised logic loses has not been settled. A first trace build of the Yosys-read model
(the check's Verilator command with ``--trace``) failed in the same way but traced none of the
block's internal signals; a second (``--trace --trace-underscore --public-flat-rw``) passed
at 40 ns. The same model thus passes or fails with the simulator's build options, which points
at the order in which the simulator evaluates events in the model (a race between the bench,
the two clocks and the block) rather than at logic that loses the frame start; neither the
race nor its place has been found.

The bench fix and the sign-off of both revisions (signoff-10, signoff-11)
-------------------------------------------------------------------------

The bench now drives the close-race frame start of the run ``control`` 1 ns after the clock
edge (a87d444). The mutant check's own Verilator build of the Yosys-read model, rebuilt by
hand with that bench, passes at ``+race_ns`` 36, 38, 40, 42, 44 and 60. Both configurations
then ran whole again with ``--record`` on the same databases, side by side at 7 jobs each, in
50 minutes::

   SIGNOFF PASS pahrump_warp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pahrump_warp_115: 30 passed; not applicable: rebuilt, levels, faults, record

Their figures are those of signoff-8 and signoff-9 (setup +0.176 and +0.062 ns, hold +0.032 and
+0.031 ns, power 34.5 and 36.0 mW), and the mutant check passed in both at 96.7% and 70.0%
with the same seven survivors. ``runs/signoff.csv`` was written by them and did not change.
Sign-off's equivalence check notes that 3 of its 25,156 compare points
(``u_mesh_encoder.pack_word[0]`` and the two steppers' ``delta2_low[0]``) rest on 20,000
random cycles, not on a proof.
