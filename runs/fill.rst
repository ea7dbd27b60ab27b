Metal and active fill
=====================

The routed block has Metal2 to Metal5 at 11 to 20% and Activ at 31.4%, against the kit's
minimum of 35% (density-1), because it carries no fill. The kit's own fill scripts fill only
inside a seal ring and switch TopMetal1 and TopMetal2 together, so we wrote our own
(``flow/fill.py``, KLayout). It runs in the GDS step of both revisions on the streamed GDS and
leaves every database unfilled. The sizes and distances are derived in :doc:`../doc/spec`
(metal and active fill). The runs below were made on the final GDS of closure-3 (110 MHz) and
eco115-2 (115 MHz), one thread each, about six minutes a run.

Trials
------

The first trial placed boxes of 5 and 2 um on a fixed grid with KLayout's cell fill. It left
most of the room unused, because between the Via1 pads of the rows the free Metal2 is cut into
pieces smaller than a grid step: 239,000 um2 of Metal2 fill (9% of the area outside the SRAMs)
where 1.43 mm2 was free. The fill now cuts the free region itself by a mesh of 5 um squares
with 0.45 um gaps and keeps every part that is at least 1 um wide (MnFil.a1). That fills about
85% of the free area.

======= ============================================== ====== ====== ====== ====== ======
Run     Settings                                       Metal1 Metal2 Metal3 Metal4 Metal5
======= ============================================== ====== ====== ====== ====== ======
fill-1  grid of 5 and 2 um boxes, 0.6 um gaps          32.6%  22.6%  26.2%  33.4%  41.4%
fill-2  mesh, 0.5 um from every wire, no data nets     46.7%  38.3%  37.8%  52.1%  65.0%
fill-3  fill-2, 4 um pieces on Metal4 and Metal5,      45.4%  34.6%  35.1%  36.5%  42.3%
        clock distance from nets under 1.0 ns
fill-4  fill-3 with nets under 0.5 ns, Metal4 at       46.2%  36.8%  36.7%  45.4%  43.3%
        5 um with 0.8 um gaps
======= ============================================== ====== ====== ====== ====== ======

The figures of fill-1 to fill-3 add the fill's area to the drawn metal, and those of fill-4
are the kit's density deck (density-2). Fill-2 put Metal5 over its 60% maximum, since Metal5
is nearly empty over the SRAMs, so its pieces became smaller and further apart. Keeping the
clock distance from the 4,286 data nets of the paths under 1.0 ns at 8.6957 ns (fill-3) took
130,000 um2 from Metal2 and left it under 35%. With the 1,524 nets under 0.5 ns (fill-4)
Metal2 and Metal3 are at 36.8% and 36.7%. A fifth trial with 1.0 ns and only 0.5 um on the
layers next to those nets gave 35.05% on Metal2, too close to the limit.

Fill-4 is the committed setting. On the 110 MHz GDS it adds:

========= ======== =========== =======
Layer     Pieces   Area (um2)  Of die
========= ======== =========== =======
Metal1    74,165   680,764     19.5%
Metal2    71,721   733,764     21.1%
Metal3    51,513   584,378     16.8%
Metal4    70,656   1,045,304   30.0%
Metal5    91,497   1,114,718   32.0%
TopMetal1 10,212   814,946     23.4%
Activ     11,480   264,594     7.6%
========= ======== =========== =======

The 115 MHz GDS gets within 0.2% of the same on every layer. The kit's density deck on the
filled 110 MHz GDS (density-2, three threads, seven minutes)::

   Activ      Density % = 39.03%  [Min = 35.00%,  Max = 55.00%]
   Metal2     Density % = 36.76%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 36.67%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 48.36%  [Min = 25.00%,  Max = 70.00%]
   DENSITY PASS every layer of the block within the kit's limits, globally and in every window (TopMetal2 is the top level's)

The only marker left is TM2.c, the TopMetal2 minimum, which is the top level's. GatPoly is at
20.55% against its 15% minimum without fill.

The same deck on the filled 115 MHz GDS (density-3) gives within 0.03 points of the same on
every layer and passes.

Sign-off's DRC and LVS on the filled 110 MHz GDS of fill-3 (drc-fill-1, ``signoff run --only
drc,lvs`` at 4 jobs, in a copy of the project whose ``build/flow/6_final.gds`` was that GDS)
passed LVS (12 of 12 items, 30 minutes) and failed DRC on the filler rules alone (39 minutes),
which the kit's main deck does not check but sign-off's extra rules do::

   fail rule/M2Fil.a1: 836 of 'Min. Metal2:filler width = 1.00'
   fail rule/M2Fil.b: 376 of 'Min. Metal2:filler space = 0.42'

The pieces were cut back to the free region after the width filter, which left slivers. The
fill no longer cuts them back, checks every layer's pieces for the filler width and space with
KLayout's own width and space checks, drops any piece that breaks them, and stops if one is
left. The GDS step of flow/flow.mk at d60222a, run on the final 110 MHz
database of closure-3 (fill-6), dropped 4 pieces on Metal1, 1,331 on Metal2, 343 on Metal3,
280 on Metal4 and 3,881 on Metal5 (whose check uses its own 1.6 um gap), and none on TopMetal1
and Activ. Sign-off's DRC on that GDS (drc-fill-2, ``--only drc`` at 3 jobs, 46 minutes)::

   PASS  drc          3 of 3 items passed, 2756 s

The density deck was not run on the GDS of fill-6. Its Metal2 and Metal3 fill are 724,733 and
581,888 um2, 0.3 and 0.1 points of density under fill-4.

In the release
--------------

Run release-2 (``make signoff`` from a clean checkout of 952f72b, :doc:`release_2`) made the
fill in the GDS step of both revisions, on their new databases. The kit's density deck passed on
both (``DENSITY PASS``, Metal2 the closest to its minimum at 36.49% and 36.52%), and the whole
sign-off runs on the filled GDS passed DRC and LVS on both revisions (signoff-14, signoff-15).
