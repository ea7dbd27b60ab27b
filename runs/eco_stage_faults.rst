Faults of the post-route ECO stage
==================================

The post-route ECO stage (``eco/eco_round.tcl``) holds every clock net that a round does not
change, so that a timing round leaves the clock tree as it was signed off. Three faults were
open against it: the 110 MHz closure round lost the wire of one held clock net, the rounds
followed the dates of their scripts rather than their content, and two builds of the same
checkout gave global-route databases with different bytes. The runs of this record were made
in a scratch copy of the 110 MHz build folder (``build/flow``, copied with its dates and
stamps), with the scripts of b7adf02 and the changes below.

========== ================================================================= =======
Run        What was run                                                      Threads
========== ================================================================= =======
eco-fix-1  copy of the round script that records the layout around the first 10
           antenna repair and stops after it (10 minutes)
eco-fix-2  ``make eco-closure`` with the fix (19 minutes)                    10
eco-fix-3  the final stage on the result of eco-fix-2 (3 minutes)            8
eco-fix-4  the 115 MHz round on the result of eco-fix-3, script only         8
eco-fix-5  the ECO rules' stamps on a dummy build folder                     1
eco-fix-6  the content of the two global-route databases                     1
eco-fix-7  ``make eco-check-bad``                                            1
========== ================================================================= =======

The held clock wire in the antenna repair
-----------------------------------------

In the closure round, the antenna round after the first route puts three diodes on two edited
fill-queue clock nets. After ``repair_antennas`` the wire of ``clknet_gated_2156``, a held
clock net whose pins and wire the round does not touch, was gone (diag-1). The repair's
incremental global-route update (``GlobalRouter::updateDirtyNets``) destroys the wire of every
net that is marked dirty and only then compares its pins, so the question was which step marks
that net.

Run eco-fix-1 recorded every net's wire, every cell's place and the preferred access points of
2,519 pins near the three gated buffers before the repair, and compared them after it. The
repair took out twelve wires, while its update routed only the two nets that got diodes::

   [INFO GRT-0015] Inserted 3 diodes.
   [DEBUG GRT-incr] Dirty nets:
   [DEBUG GRT-incr]  clknet_0_u_tile_cache.u_fill.g_queue\[2\].g_entry\[3\].entry_clk
   [DEBUG GRT-incr]  clknet_0_u_tile_cache.u_fill.g_queue\[2\].g_entry\[2\].entry_clk
   probe wire gone clknet_gated_2136 clock 1 held 0 pins clkbuf_gated_2138/A clkbuf_gated_2141/A clkbuf_gated_2136/X
   probe wire gone clknet_gated_2156 clock 1 held 1 pins clkbuf_gated_2163/A clkbuf_gated_2157/A clkbuf_gated_2156/X
   probe: 12 nets with another wire after repair_antennas

No cell moved or changed master, no pin of the ten other nets was connected or disconnected,
and no preferred access point changed. The ten nets are exactly the nets of the cells that abut
a new diode in an unbroken run of the row:

=========== ========================================================= =================
Diode       Abutting run, left to right                               Lost wires
=========== ========================================================= =================
ANTENNA_143 the diode, ``_130882_``, a tie cell, clkbuf_gated_2156,   five, with
            hold27848                                                 clknet_gated_2156
ANTENNA_144 ``_098339_``, the diode, clkbuf_gated_2136                five, with
                                                                      clknet_gated_2136
ANTENNA_142 the diode alone (one site clear on each side)             none
=========== ========================================================= =================

The detailed router's pin access is live in the round's session, since the first route ran
there. The update starts by asking the router to bring its pin access up to date, and the
router works out the access patterns again for the cluster of abutting cells around every new
instance (``FlexPA::updateDirtyInsts``) and writes them back to the database. The global
router's callback for a pin's new access points (``inDbITermPostSetAccessPoints``) marks the
pin's net dirty, and the probe shows that this happens even where the points stay the same.
The probe cannot see the callback itself, so this step is found by elimination (the other
callbacks need a move, a master swap or a connection) and by the match between the abutting
runs and the lost wires. So ``clknet_gated_2156`` was marked because its driver stands two
cells from ANTENNA_143 in one abutting run. ``clknet_gated_2136`` lost its wire the same way,
but it is one of the round's edited clock nets, which are rerouted anyway and never held. The
router's side of this was read in public copies of OpenROAD's source (``repairAntennas``,
``updateDirtyRoutes`` and the global router's database callbacks, and the pin access's
``updateDirtyInsts``), not in the build on the machine, whose source is not there.

The fix is in the antenna loop of ``eco/eco_round.tcl``. Every callback of the update and the
repair's own check pass over special nets, so each held clock net that has a wire and no
violation in the report of the check just before is made special while ``repair_antennas``
runs, and ordinary again right after it. The violating nets are read from that report, and the
round stops if the report names other nets than the check counted or a net that the database
lacks (``antenna_nets`` in ``eco/eco_route.tcl``). Nothing about the repair is weakened: the
margin stays at 30, diodes still go on every violation, and the check after the repair covers
every net. The round no longer sends a changed held clock net to the second route, so such a
net now fails the record. ``eco/eco_free.tcl`` gives the router only the held clock nets named
in a routing violation.

Run eco-fix-2 (``make eco-closure``) made the closure round alone: make printed
``stamp: closure changed`` and then the round's command, and no earlier stage ran. The antenna
round put the same three diodes on the two fill-queue nets, with the held nets special::

   [INFO GRT-0015] Inserted 3 diodes.
   eco: 3449 held clock nets special during the antenna repair
   eco: 3449 nets held in 3 s
   eco: 0 unchanged clock nets with another wire after routing:
   eco: 0 routing violations in the real wires

So all 3,449 held nets were held in the antenna round's route (3,448 at closure-3), and no
second route followed. The record (``reports/eco_closure.rpt``) against closure-3's:

================================== =========== ===========
Figure                             closure-3   eco-fix-2
================================== =========== ===========
touched instances                  131         131
rerouted nets                      151         140
others the router took up          56          45
clock nets changed otherwise       0           0
changed by the round's clock edits 73          73
given to the second route          1           0
routing, antenna violations        0, 0        0, 0
func setup WNS, slow (ns)          +0.175      +0.175
func setup TNS, slow (ns)          0.000       0.000
func hold WNS, fast (ns)           +0.032      +0.032
shift hold WNS, fast (ns)          +0.032      +0.032
slew misses                        0           0
minutes                            22          19
================================== =========== ===========

The wire of ``clknet_gated_2156`` is that of route-5 again. The cells are those of closure-3,
and 23 nets have other wires: the eight edited fill-queue clock nets, ``clknet_gated_2156``
and 14 signal nets. The final stage on this result (eco-fix-3) reported
``final: setup WNS 0.176 ns, TNS 0.000 ns, hold WNS 0.032 ns``, the figures of closure-3.

Run eco-fix-4 ran the 115 MHz round at 8.6957 ns on that final database, in a folder of its own,
with the round script alone (13 minutes). It resized and moved the same 12 cells as eco115-2,
in the same places, held all 3,477 clock nets and needed no diode. Its result differs from
eco115-2's in 28 wires, the nine clock wires that its start already had from eco-fix-2 among
them:

================================== =========== ===========
Figure                             eco115-2    eco-fix-4
================================== =========== ===========
touched instances                  12          12
rerouted nets                      26          24
clock nets changed                 0           0
routing, antenna violations        0, 0        0, 0
func setup WNS, slow (ns)          +0.062      +0.061
func setup TNS, slow (ns)          0.000       0.000
func hold WNS, fast (ns)           +0.031      +0.031
shift hold WNS, fast (ns)          +0.031      +0.031
================================== =========== ===========

Both revisions meet timing on the new databases, 110 MHz at +0.175 ns setup and +0.032 ns hold
and 115 MHz at +0.061 ns and +0.031 ns on the round's own extraction.

Run eco-fix-7 (``make eco-check-bad`` on the final database of closure-3, read from
``build/flow``) saw the report's reader fail on a report naming a net that the database lacks
and on a report short of the checker's count, and the record fail on its bad copy as before::

   eco_bad: eco: net eco_bad_no_such_net of .../eco_bad/antennas_bad.rpt not found
   eco_bad: eco: .../eco_bad/antennas_bad.rpt names 1 nets, the check counted 2
     FAIL the round touched 3440 instances, 5.00% of 68819 (at most 4%)
     FAIL 1 clock nets changed, first clknet_sram_2332


Stamps of the ECO rules
-----------------------

``eco/eco.mk`` made ``route_eco.odb`` and the 115 MHz rounds depend on the dates of their
scripts. The rules now follow content in the same way as the flow's own stages: the closure
round has a stamp ``$(FLOW_BUILD)/stamps/closure`` with the period, the freed-clock setting,
the route stage's stamp, the scripts and the closure edits, and each 115 MHz round a stamp
``$(ECO_BUILD)/stamps/roundN`` with its period, the freed-clock setting (now passed as
``ECO_FREE_CLOCKS=0``), the scripts, and the final and closure stamps (round 1) or the stamp of
the round before. ``closure_edits.tcl`` is in the closure round's stamp only. A build folder
made before this change has no ECO stamps, so its first ``make`` reruns the closure round once.

Run eco-fix-5 ran the real rules on a dummy folder (the stamps, synthesis database and netlist
of the scratch copy, empty ``route.odb`` and ``6_final.odb`` given to make with ``-o``) with a
stand-in for OpenROAD that writes the round's output, or fails at once for the 115 MHz round so
that its rule stops before the sign-off call:

========================================== ============================= =====================
Step                                       Closure round                 115 MHz round 1
========================================== ============================= =====================
first make, no stamp                       stamp changed, round ran      stamp changed, ran
make again, nothing changed                nothing ran                   nothing ran
``eco/eco_round.tcl`` touched              nothing ran                   nothing ran
content changed (a line added, or          stamp changed, round ran      stamp changed, ran
``ECO_PERIOD=8.7``)
content restored                           stamp changed, round ran      stamp changed, ran
========================================== ============================= =====================

A first attempt used ``PERIOD=9.1`` for the closure round's content change. The period is
also in the synthesis stamp, so that make started a synthesis of the dummy folder, which was
left to finish there.

The bytes of grt.odb
--------------------

The global-route databases of release-1 (``release_build/flow/grt.odb``) and of the build
folder (``build/flow/grt.odb``) differ from byte 11,301,445 on, and the second is 8 bytes
longer, while both route stages wrote the same ``route.odb`` (MD5 33712ee5). Run eco-fix-6
dumped both in OpenROAD and compared them: every instance with its master, place, orientation
and status, every pin's net and preferred access points (by point and layer), every net with
its wire, guides (box, layer, congestion and jumper marks) and special wires, the block's
properties, marker categories, blockages and rows. All of it is the same, in the same order.

The difference is in the access points of the diode master. ``flow/grt.tcl`` runs pin access,
the global route and the repairs, then ``repair_antennas``, which inserts 75 diodes. As in the
closure round, its route update has the router work out pin access for the new diodes, which
form two new unique classes (40 in R0, 35 in MX), each with eight access points. The order in
which the router's incremental pin access makes the two classes, and so the database ids of
their access points, is not fixed from run to run (the source builds new classes in a parallel
loop). In one build the R0 class took ids 5864 to 5871 and in the other 5856 to 5863, with the
MX class the other way round:

======================== ============================ ============================
Diodes                   build/flow/grt.odb           release_build/flow/grt.odb
======================== ============================ ============================
40 in R0                 access point 5864            access point 5856
35 in MX                 access point 5856            access point 5864
======================== ============================ ============================

The points themselves are the same. The route stage runs pin access again from the start in
its own session (``route.log``: "Start pin access"), so these ids do not reach ``route.odb``.
Where the 8 bytes of length come from was not traced.

``flow/grt.tcl`` was not changed. The order could likely be fixed by running the antenna repair
on one thread, but any change to that script reruns the global route and the route stage in
every build folder, and no route run was made here to show that ``route.odb`` stays the same.
The order changes from run to run in a database whose access points no later stage reads.

What was not run
----------------

* No sign-off run was made on the new databases of eco-fix-3 and eco-fix-4. They differ from
  the signed-off databases of closure-3 and eco115-2 in 23 and 28 wires, so the release figures
  still belong to those.
* The 115 MHz round of eco-fix-4 ran the round script directly, without the rule's sign-off
  call (equivalence and frozen checks), since sign-off's configuration for that revision reads
  the databases of ``build/flow`` and ``build/flow_115``.
* No GDS, views or own checks were made from the new databases.
* The route stage was not run, so the single-thread antenna repair in ``flow/grt.tcl`` was not
  tried, and the 8 bytes of difference in length between the two global-route databases were
  not traced.
* The stamp tests of eco-fix-5 used a stand-in for OpenROAD. The real closure rule was seen
  twice, in eco-fix-2, where the missing stamp started the round, and in a
  ``make eco-closure`` right after it, which ran nothing.

One further try (grt-det-1) ran the global-route stage twice from the same ``cts.odb`` at 5
threads each, with ``repair_antennas`` on one thread (``set_thread_count 1`` around it). The two
``grt.odb`` files still differed (87,689,502 and 87,689,478 bytes), so the single-thread repair
does not make the database repeat, and ``flow/grt.tcl`` was left as it was. The difference is
open; it does not reach ``route.odb``.

Run grt-det-2 compared the two databases of grt-det-1 byte by byte. With the antenna repair on
one thread, the first byte that differs moved from 11,301,445 (the access points' table, in the
two release builds above) to 55,358,982, and the access points, dumped by id from 1 for the
first 7,000 or so ids, are the same in both. At byte 55,358,982 both files hold a list of pin
ids of the instance-pin table, all of them output pins (for example ``_177775_/Y`` on net
``_089453_``), in 16 ascending runs. The list is 2,500 long in one file and 2,499 in the other:
the two hold the same set of pins, and the first holds ``_177775_/Y`` once more. That pin's
preferred access point is id 864, pin Y of ``sg13g2_inv_1``, which 2,286 pins prefer in both
files (counted over every pin's preferred access points). The list is most likely that access
point's own list of pins, which also keeps pins that preferred it before a later pin-access
update moved them on, so its length depends on how often the incremental updates of the stage
(the repairs' global route and the antenna repair) reassigned them. This was read from the
counts alone; OpenROAD's Tcl and Python interfaces do not return the list, so it was not
confirmed, and which update appends the extra entry, and where the other 20 bytes of length
come from, were not traced. The single-thread repair is therefore not in
``flow/grt.tcl``: it would rerun the global route and the route stage in every build folder
without making ``grt.odb`` repeat. The stage stamps (``$(FLOW_BUILD)/stamps``) follow the
scripts and settings and the stamp of the stage before, not the bytes of a database, so a
rebuilt ``grt.odb`` that differs in its bytes does not make the route stage run again.

Run grt-det-3 put the whole repair part of the stage on one thread, from
``global_route -start_incremental`` through the repairs, the detailed placement, the
incremental route's end and the antenna repair and check, with pin access, the first global
route, fill and the reports at the stage's thread count. Two builds from release-2's
``cts.odb`` at 3 threads each (16 minutes each for the stage) wrote byte-identical ``grt.odb``
files (87,689,498 bytes, MD5 35616457), with the same setup (+0.059 ns) and hold (-0.025 ns)
estimates as release-2's stage. The dump of eco-fix-6 (instances, pins and their preferred
access points, wires, guides, properties) is the same for this ``grt.odb`` and release-2's,
and the route stage run on it at 10 threads, as the flow pins it, wrote a ``route.odb``
byte-identical to release-1's and release-2's (MD5 33712ee5). ``flow/grt.tcl`` now runs that
part on one thread. Only two builds at one thread count were compared, so this shows the order
repeating there, not at every count. Changing the script changes the stage's stamp, so a build
folder runs the global route and every later stage once more; since ``route.odb`` comes out
the same, so do the later stages, which read it with unchanged scripts.
