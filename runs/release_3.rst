Release 1.2, the base with spare cells
======================================

Release 1.2 rebuilds both revisions with 103 groups of spare cells placed at the floorplan
(:doc:`../doc/spec`, Spare cells). RTL, macros and their places, pins, outline, power grid and
the floorplan's blockages are those of release 1.1. Placement, scan, the clock tree, routing and
both ECO rounds were built again. Two runs made it: record-3, which wrote the new base's sign-off
figures to ``runs/signoff.csv``, and release-3, ``make signoff`` from a clean checkout of
2e59f88, which holds them and the two fixes that record-3 called for.

The recording run (record-3)
----------------------------

Run record-3 is ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of 6584bab with an
empty build folder (23:41 to 02:24, flow at 10 threads, the 115 MHz round at 8, sign-off at 7
jobs). Both whole sign-off runs passed and wrote their figures::

   SIGNOFF PASS pahrump_warp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pahrump_warp_115: 30 passed; not applicable: rebuilt, levels, faults, record

The target itself failed twice: the 115 MHz timing bound with fill and the spare check, both
described below. The own checks that follow the spare check in ``make own-checks`` were run
separately on the same build folder afterwards (skew sources of both revisions and their bad inputs,
the spare check's bad inputs, the base digests of both revisions against the committed record
and the digest check's bad inputs); all passed, and every bad input failed.

=================================== ================= ================= =================
Stage                               Setup WNS         Hold WNS          Note
=================================== ================= ================= =================
floorplan                           n/a               n/a               56.63% with spares, 55.91% without
placement (place-6)                 +0.040 ns         -0.409 ns (ideal) 0 spare flops resized
clock tree (cts-5)                  +0.400 ns         +0.049 ns
global route (grt-6)                -0.024 ns         -0.019 ns         overflow 0
detailed route (route-7)            n/a               n/a               0 violations, 0 antenna
closure round (closure-4)           +0.151 ns         +0.030 ns         extracted, sign-off's rules
115 MHz round (eco115-3)            +0.025 ns         +0.030 ns         from -0.244 ns at 8.6957 ns
=================================== ================= ================= =================

The closure round's edits were found again by its rules on the new base's own timing. It touched
43 instances (42 added, 1 resized, 0.06%), rerouted 49 nets and changed no held clock net; its
clock edits changed 6 clock nets (release-2: 73)::

   spare cells                     1957   0 changed
   clock nets                      3497   0 changed, 6 more by the round's clock edits

The 115 MHz round touched 17 instances (2 added, 12 resized, 3 moved; 0.022% of the
instances, limit 4%), rerouted 37 nets, changed no clock net and no spare, and its equivalence
and frozen run passed. Release 1.1's round touched 12 instances.

================================ ==================== ==================== ===================
Figure                           signoff-16, 110 MHz  signoff-17, 115 MHz  release 1.1 (14, 15)
================================ ==================== ==================== ===================
setup WNS, slow corner           +0.151 ns            +0.025 ns            +0.176, +0.062 ns
hold WNS, fast corner            +0.030 ns            +0.030 ns            +0.032, +0.031 ns
cell area                        1,131,010 um2        1,131,070 um2        1,097,400, 1,097,500
timed endpoints                  33,051               33,051               32,845
power on the workload            37.8 mW              39.4 mW              34.5, 36.0 mW
wire length                      3.583 m              3.584 m              3.598 m (110 MHz)
ECO instances                    n/a                  0.022%               0.017%
================================ ==================== ==================== ===================

The cell area grew by 33,600 um2: 23,360 um2 of spares and 11,680 um2 more of hold cells
(2,756 against 2,350 in release 1.1). Power rose by 3.3 mW, of which the spare flops' clock
pins are about 0.5 mW (:doc:`../doc/spec`, Spare cells); the rest follows the larger hold
repair and was not broken down.

Spare flops left PLACED
~~~~~~~~~~~~~~~~~~~~~~~

The spare check failed on two flops in both revisions::

   FAIL 110 MHz: spare_g097_sdfrbpq_1_0 is PLACED, not FIRM
   FAIL 110 MHz: spare_g099_sdfrbpq_1_0 is PLACED, not FIRM

Reading each stage's database showed both FIRM up to ``cts.odb`` and PLACED from ``grt.odb`` on,
at their planned places and masters. A first fix (6fb6761) fixed the spare flops again in the
step that puts resized spare flops back to their master, ahead of the stage's legalisation, but
its release run logged ``spares: 0 spare flops fixed again`` and its ``grt.odb`` still held both
flops PLACED, so the change came later in the stage. It is the antenna repair: OpenROAD's
``repair_antennas`` sets every cell on a net it repairs FIRM while it places the diodes and
PLACED afterwards, whatever its status was. Both flops have an input on a net that got a diode.
Since 2e59f88 the global-route and route stages and each ECO round fix every spare cell again
after the antenna repair (``fix_spares`` in ``flow/spares.tcl``); run on record-3's final
database it fixed exactly these two flops. The first release run was stopped at detailed
routing and started again from 2e59f88. The instance digest covers master, place and
orientation but not the status, so the recorded digests stand.

The 115 MHz revision with fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing bound with fill (ft-6, ft-7, the fill of 6584bab) read::

   FILL TIMING PASS revision 110: setup +0.077 ns, hold +0.029 ns with fill, every mode and corner
   FILL TIMING FAIL revision 115: func setup slow -0.015 ns with fill

against +0.119 and +0.021 ns in release 1.1. The new 115 MHz round left less setup slack
(+0.025 ns against +0.062 ns). The worst path with fill runs from
``u_tile_cache.check_bank_addr[22]`` to ``u_tile_cache.u_prefetch.tile_slot[4]``. Without fill it
had +0.044 ns and was not the worst, because the endpoint's worst path started at
``check_bank_addr[21]``. Only that path's nets were kept 2 um from fill, so the first stages of
the ``[22]`` path (``_009815_``, 270 fF, and the two buffers after it) had fill at 0.5 um. Along
that path, the fill added 64 ps of data delay in steps of 1 to 9 ps, and the clock moved launch
and capture alike (+28 and +31 ps).

Following the fill-timing record, the first fix was a wider Metal4 and Metal5 keep-out around
the slow paths' nets. Trials refilled the 115 MHz GDS of record-3 and ran the bound on it:

======== ===================================== ================== ============ ============
Trial    Nets kept from fill                   Metal4/5 keep-out  115 MHz      Metal2 (min 35%)
======== ===================================== ================== ============ ============
ft-7     worst path per endpoint, 1,228 nets   2 um, 1 um         -0.015 ns    36.59%
ft-8     worst path per endpoint               4 um, 2 um         -0.003 ns    not run
ft-9     worst path per endpoint               6 um, 3 um         -0.001 ns    not run
ft-10    every net under 0.5 ns, 3,766 nets    4 um, 2 um         +0.002 ns    35.98%
ft-11    every net under 0.5 ns                6 um, 3 um         +0.004 ns    not run
======== ===================================== ================== ============ ============

The keep-out is given on the net's own layer, then on the layers above and below. The 110 MHz
revision with the rule of ft-11 (4,249 nets) read +0.117 ns, with Metal2 at 35.94% and density
passing on every layer (ft-12). Commit f08017c takes the rule of ft-11: ``flow/fill_nets.tcl``
keeps every data net whose driver has less than 0.5 ns of slack at 8.6957 ns, and
``flow/fill.py`` keeps Metal4 and Metal5 fill 6 um from them and 3 um on the neighbouring
layers. A wider keep-out on Metal2 and Metal3, where most of the remaining delay is, would take
Metal2 under its minimum. The 115 MHz margin with fill is therefore +0.004 ns, thinner than
release 1.1's +0.021 ns. Setup is met, and no further ECO round was run on it. The base layers do
not change with the metal fill: the digest of ft-10's GDS equals record-3's.

Skew sources and repair cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make report-skew-sources`` on record-3's 110 MHz database (the 115 MHz one gives the same
tree)::

   gated against ungated: skew 0.980 ns = 0.690 ns spread of the ungated tree + 0.186 ns of
   gated registers after its latest register + 0.104 ns before its earliest

The registers' skew at the slow corner is 0.980 ns (1.058 ns in release 1.1), equal to sign-off's
``clock_skew_ns`` within 1 ps. The earliest group is ``u_mesh_decoder.u_hold1_gate`` (mean
2.069 ns, 2 buffers below its gate), the latest ``u_tile_cache.g_slot[37]`` (2.973 ns, gate
clock pin 2.040 ns and 3 buffers below it). Half the variance lies between gated groups and 42%
within the ungated tree. The SRAM clock pins arrive 0.42 ns (code stores) to 0.11 ns (banks 0
and 2) before the registers' mean, and banks 1 and 3 0.10 to 0.13 ns after it. The 103 spare
flops are ungated sinks from 2.17 to 2.79 ns.

========================== ============================ ============================
Cells                      110 MHz                      115 MHz
========================== ============================ ============================
hold cells (hold<N>)       2,756, 45,004 um2 (3.98%)    2,756, 45,004 um2 (3.98%)
all sg13g2_dlygate* cells  2,859, 46,686 um2            2,859, 46,686 um2
tree latency buffers       54 sg13g2_buf_16, 2,449 um2  the same
========================== ============================ ============================

The hold cells came 1,133 from the tree stage, 1,612 from global route and 11 from the closure
round; the 115 MHz round added none. The delay cells beside them are the 103 spares.

The release run (release-3)
---------------------------

Run release-3 is ``make signoff`` on a fresh clone of 2e59f88 with an empty build folder
(03:07 to 05:53, 166 minutes), without ``--record``. Both whole sign-off runs passed on the filled GDS, and
their ``record`` checks passed against the figures that record-3 wrote::

   SIGNOFF PASS pahrump_warp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pahrump_warp_115: 31 passed; not applicable: rebuilt, levels, faults

================================== ============ ==================================================
Step                               Finished     Result
================================== ============ ==================================================
synthesis to placement             03:12        ``place.odb``, its earlier stages and ``cts.odb`` byte-identical to record-3
global route                       03:33        ``spares: 2 spare cells fixed again after the antenna repair``
detailed route                     03:58        0 violations
closure round                      04:13        43 instances, as in record-3
final stage, 110 MHz filled GDS    04:22        fill with the new keep-outs
110 MHz density report             04:28        DENSITY PASS, Metal2 35.94%
115 MHz round, equiv and frozen    04:38        17 instances, 0.02%, no spare changed
115 MHz filled GDS                 04:47
decoder loop, views                04:53        decoder loop +0.357 ns at 8.6957 ns, worst tile-cache path +0.025 ns
115 MHz density report             04:53        DENSITY PASS, Metal2 35.98%
110 MHz sign-off (signoff-18)      05:00        SIGNOFF PASS, record check 18 of 18
115 MHz sign-off (signoff-19)      05:27        SIGNOFF PASS, record check 19 of 19
timing bound with fill             05:35        FILL TIMING PASS on both, with sign-off's column
own checks                         05:53        all pass (spares, digests, skew sources, EM, scan), each bad input fails; exit status 0
================================== ============ ==================================================

Every sign-off figure of signoff-18 and signoff-19 equals record-3's (setup +0.151 and
+0.025 ns, hold +0.030 ns, cell area 1,131,010 and 1,131,070 um2, power 37.8 and 39.4 mW). The
bound with fill reads::

   FILL TIMING PASS revision 110: setup +0.117 ns, hold +0.029 ns with fill, every mode and corner
   FILL TIMING PASS revision 115: setup +0.004 ns, hold +0.029 ns with fill, every mode and corner

which are ft-12's and ft-11's figures on the trial fills of record-3's databases. The 115 MHz
equivalence check notes that 3 of 25,156 compare points rest on 20,000 random cycles rather
than a proof, as sign-off reports it, and passes.

The skew-source report gives record-3's figures (0.980 ns at the slow corner, 2,756 hold cells),
and the spare check lists 4 buffers or delay cells on the 103 scan hops of each revision. Not
measured: processor time, and the typical corner of the bound with fill.

The base digests of both revisions equal record-3's line for line (``make check-base-digest``
in the own checks, 18 lines each), although record-3's GDS carried the earlier fill and its
databases two spare flops PLACED: the digest holds the base layers and each instance's master,
place and orientation. The whole base therefore repeats from committed files, and the global
route stage on one thread gave the same layout in both builds.
