Timing with metal fill
======================

Metal fill is added to the block's GDS alone, in the GDS step that both revisions share, and
every database stays unfilled. Sign-off extracts the database, so its timing never sees the
fill, while a fill box next to a wire adds to the wire's capacitance. ``make
report-fill-timing`` bounds the effect. It reads the fill boxes of a filled GDS, puts them into
a copy of the revision's database as grounded metal, extracts with sign-off's rules at both
corners with and without the fill, and times both modes on both extractions. The report ends
with ``FILL TIMING PASS`` when setup and hold are met in every mode and corner with the fill.

Runs fill-timing-1 and fill-timing-2 are the 110 MHz revision (the database of closure-3)
with two trial fill GDS files of that revision, and fill-timing-3 is the 115 MHz revision (the
database of eco115-2) with the trial fill of its own GDS made like the second. The run table names them ft-1 to ft-3. All three ran at
b7adf02 with the new scripts not yet committed, at 4 threads, in 3.6 to 4.8 minutes each. The
fill of the second and third trials covers 30% of the die on Metal4 and 32% on Metal5, against
37% and 54% in the first.

Method
------

``scripts/fill_shapes.py`` reads the shapes on datatype 22 of Activ, Metal1 to Metal5,
TopMetal1 and TopMetal2 in the top cell, leaving out anything inside the kit's cells and SRAMs,
merges them and writes them as boxes in database units. The file ends with its box count, so
that a cut file is never read as a smaller fill.

``scripts/fill_timing.tcl`` adds every metal box to the copy as a shape of a special wire of
VSS. OpenRCX takes the wires of supply nets as context only, so their coupling goes to ground,
and the fill becomes grounded metal beside, over and under the signal wires. We tried this on
our own GDS with three Metal3 boxes 0.6 um beside three known Metal3 wires. As wires of VSS the
boxes added 0.25, 0.74 and 0.62 fF to the three nets, and as obstructions nothing, so the
extractor ignores obstructions. The extraction is ``write_corner_spefs`` of the flow's extraction
script (the kit's rules, slow corner times 1.12, fast times 0.88, the kit's cut resistances).
The rules have no Activ layer, so Activ fill is counted and left out.

The fill must be seen before any timing is believed. The extraction step picks up to ten signal
nets a layer with at least 5 um of wire within 0.8 um of a fill box on their own layer, and
every one of them must gain capacitance at the slow corner, else the run stops with ``FAIL fill
not seen``. The first try took 2 um within 1 um, and one short Metal2 net 0.96 um from a box
gained nothing in the SPEF's digits (on an earlier fill of our own, made by the fill step in
development on a copy of the final GDS), so the window was narrowed. ``make
report-fill-timing-bad`` puts the same boxes in as obstructions and must fail. On the first
trial GDS (run fill-bad-1) it did::

   FAIL fill not seen: 40 of 40 nets beside fill gained no capacitance, first net29746

Each mode and extraction is timed in a session of its own with both corners, the SDC read with
the tree built and the SPEF read again after it, as in the flow's measurement. Without fill
these sessions give sign-off's figures to 2 ps (the largest difference is setup at the fast
corner, 2.825 against 2.827 ns).

Results
-------

=============== ====== ========== ============ ============= =============
110 MHz         Corner signoff-12 Without fill fill-timing-1 fill-timing-2
=============== ====== ========== ============ ============= =============
func setup WNS  slow   +0.176 ns  +0.176 ns    +0.005 ns     +0.119 ns
func setup TNS  slow   0          0            0             0
func setup WNS  fast   +2.827 ns  +2.825 ns    +2.777 ns     +2.809 ns
func hold WNS   slow   +0.088 ns  +0.088 ns    +0.094 ns     +0.096 ns
func hold WNS   fast   +0.032 ns  +0.032 ns    +0.025 ns     +0.024 ns
shift setup WNS slow   +15.021 ns +15.020 ns   +14.850 ns    +14.957 ns
shift hold WNS  fast   +0.032 ns  +0.032 ns    +0.025 ns     +0.024 ns
=============== ====== ========== ============ ============= =============

=============== ====== ========== ============ =============
115 MHz         Corner signoff-13 Without fill fill-timing-3
=============== ====== ========== ============ =============
func setup WNS  slow   +0.062 ns  +0.062 ns    +0.021 ns
func setup TNS  slow   0          0            0
func setup WNS  fast   +2.629 ns  +2.628 ns    +2.611 ns
func hold WNS   slow   +0.089 ns  +0.088 ns    +0.097 ns
func hold WNS   fast   +0.031 ns  +0.031 ns    +0.025 ns
shift setup WNS slow   +15.021 ns +15.020 ns   +14.957 ns
shift hold WNS  fast   +0.031 ns  +0.031 ns    +0.025 ns
=============== ====== ========== ============ =============

Every run passes. The 110 MHz revision keeps 5 ps of setup with the first trial and 0.119 ns
with the second, and the 115 MHz revision keeps 0.021 ns, all at the same endpoint::

   u_tile_cache.u_prefetch.tile_x[4]$_DFFE_PP_/D      +0.062    +0.021    -0.041
   u_tile_cache.u_prefetch.tile_x[2]$_DFFE_PP_/D      +0.104    +0.063    -0.041
   FILL TIMING PASS revision 115: setup +0.021 ns, hold +0.025 ns with fill, every mode and corner

In fill-timing-2 the fill raises the capacitance of 67,116 of the 69,130 nets, 56.8 pF in all
(71.8 pF in fill-timing-1), and the 20 worst setup paths lose 0.03 to 0.14 ns each (0.15 to
0.27 ns in fill-timing-1). The nets that gain most are long Metal3 and Metal5 wires with fill
beside them and over and under them on both neighbouring layers for most of their length:

============ ======= ======= ===== ===================================================
Net          Base    Added   Share Fill next to it (longest three, fill-timing-2)
============ ======= ======= ===== ===================================================
test_mode    272 fF  196 fF  72%   Metal3 beside 1338 um, Metal2 under, Metal4 over
net27109     174 fF  124 fF  71%   Metal3 beside 2739 um, Metal4 over, Metal2 under
net28601     154 fF  81 fF   53%   Metal4 beside 811 um, Metal4 under, Metal5 beside
============ ======= ======= ===== ===================================================

net28601 lies on the worst path. The clock nets gain less, because the fill keeps its wider
distance from them. The most on any clock net is 27.9 fF on 309.5 fF (9.0%) on
``clknet_0_u_tile_cache.g_slot[38].entry_clk``, which has TopMetal1 fill over 333 um of it and
Metal5 fill beside 184 um. The mean latency of ``clk`` at the registers rises from 2.427 to
2.458 ns at the slow corner, the skew from 1.058 to 1.062 ns, and the largest change at one
register is 0.059 ns. Hold at the fast corner loses 8 ps, which we take to be the later clock
at the capture registers. The hold paths were not traced.

In fill-timing-3 the 20 worst setup paths of the 115 MHz revision lose 0.018 to 0.059 ns and the
nets of the 20 worst paths that gain most are the same as at 110 MHz (net28601, net27016,
net23702, net28473), with Metal4 and Metal5 fill beside and under them. A loss like the 0.171 ns
of fill-timing-1 would leave the 115 MHz revision about 0.11 ns short, but that fill was not run
on it. A wider keep-out of Metal4 and Metal5 fill around these nets is where more margin would
come from.

What the bound leaves out
-------------------------

Grounded fill bounds the added capacitance on data paths, since floating fill couples less, but
it says nothing of the coupling between two nets through a floating box, and no crosstalk
analysis was run. The trial GDS files were read from the fill step in development, which was not
committed at these runs; release-2 then ran the make target inside ``make signoff`` on the GDS
of the flow's own fill (below). Hold is not bounded by the fill, since hold is a difference against the clock,
and the hold figures above are a check from the same extraction. OpenRCX reads a 2 to 5 um fill
box with the pattern tables of a wire, which has not been compared with a field solver. The
typical corner was not timed, and Activ fill was left out.

In the release
--------------

Run release-2 (``make signoff`` from a clean checkout of 952f72b, :doc:`release_2`) ran the
bound on both revisions' own filled GDS and their new databases: 110 MHz setup +0.119 ns and
hold +0.024 ns, 115 MHz setup +0.021 ns and hold +0.025 ns with fill, every mode and corner met,
the capacitance check passed on all 40 probe nets, and the largest clock-net rise was 9.0% on
``clknet_0_u_tile_cache.g_slot[38].entry_clk`` in both. These are the figures of ft-2 and ft-3
to the picosecond. Runs ft-4 and ft-5 repeated the bound on that build folder with sign-off's
``report.json`` beside it: the base extraction's setup and hold lie within 0.002 ns of
signoff-14 and signoff-15 in every mode and corner (a second check that the bound's extraction
is sign-off's).

On the base with spare cells
----------------------------

Release 1.2's new 115 MHz round left +0.025 ns, and the fill of release 1.1 took it to
-0.015 ns (ft-7). Release 1.2's fill kept every data net under 0.5 ns of slack at 115 MHz, not
only each endpoint's worst path, and kept Metal4 and Metal5 fill 6 um from them (3 um on the
layers above and below), which gave +0.004 ns (ft-11). The trials and the cause are in
:doc:`release_3`. Release 1.3 guards the data nets under 0.3 ns (:doc:`release_4`).
