Release 1.1 from a clean checkout (release-2)
=============================================

Run release-2 is ``make signoff`` on a fresh clone of commit 952f72b, with its ``build/`` a new
empty folder. It built both revisions from synthesis to their filled GDS, the decoder-loop
report, the views of both revisions, the density report and the timing bound with fill of each,
the two whole sign-off runs on the filled GDS and the own checks, in 176 minutes of wall time
(15:52 to 18:48). The flow and the closure round ran at 10 threads and the 115 MHz round at 8,
as the target pins them; each sign-off run at 7 jobs, each density report at 2 threads. The
target exited without an error (exit status 0). Processor time was not measured.

================================= ============ ===================================================
Step                              Finished     Result
================================= ============ ===================================================
synthesis to placement            15:57        ``synth.odb`` to ``place.odb`` byte-identical to release-1
tree, global route                16:18        ``cts.odb`` byte-identical, ``grt.odb`` not (see below)
detailed route                    16:48        ``route.odb`` byte-identical to release-1 (MD5 33712ee5)
closure round                     17:06        ``route_eco.odb`` byte-identical to eco-fix-2
final stage, 110 MHz filled GDS   17:15        ``6_final.gds`` with fill, 6 minutes for the GDS step
110 MHz density report            17:24        DENSITY PASS
115 MHz round, equiv and frozen   17:31        ``round1.odb`` byte-identical to eco-fix-4
115 MHz filled GDS                17:38        fill from the 115 MHz database's own guard file
decoder loop, views               17:45        decoder loop +0.382 ns at 8.6957 ns, as before
115 MHz density report            17:46        DENSITY PASS
timing bound with fill            17:55        FILL TIMING PASS on both revisions
110 MHz sign-off (signoff-14)     18:03        SIGNOFF PASS
115 MHz sign-off (signoff-15)     18:24        SIGNOFF PASS
own checks                        18:48        all pass, each bad input fails
================================= ============ ===================================================

The earlier databases compared are those of release-1 (``release_build``) and of the ECO-stage
runs eco-fix-2 and eco-fix-4 (``eco_fix``), which are scratch folders beside the checkout. The
closure round's database differs from release 1.0's (closure-3) in 23 wires and the 115 MHz
round's in 28, through the antenna repair that now keeps every held clock net (see
:doc:`eco_stage_faults`); release-2 is the first sign-off of these databases.

The closure round
-----------------

The round's record (``build/flow/reports/eco_closure.rpt``) is that of eco-fix-2: 131
instances touched (76 added, 47 removed, 4 resized, 4 moved), 140 nets rerouted, and::

   clock nets                      3522   0 changed, 73 more by the round's clock edits

Its log has ``eco: 3449 held clock nets special during the antenna repair`` and
``eco: 0 unchanged clock nets with another wire after routing``: no clock net went to the
second route, where release-1's round sent ``clknet_gated_2156`` there. Extracted timing after
the round: setup +0.175 ns at the slow corner, hold +0.032 ns at the fast corner. The 115 MHz
round touched the same 12 instances (8 resized, 4 moved), rerouted 24 nets, changed no clock
net, and its own equivalence and frozen run passed.

The two sign-off runs
---------------------

Runs signoff-14 (110 MHz, ``build/signoff/pahrump_warp``) and signoff-15 (115 MHz,
``build/signoff/pahrump_warp_115``) both read the filled GDS (``build/flow/6_final.gds``,
``build/flow_115/6_final.gds``), run without ``--record``, so that their ``record`` check held them to ``runs/signoff.csv``::

   SIGNOFF PASS pahrump_warp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pahrump_warp_115: 31 passed; not applicable: rebuilt, levels, faults

=========================== ==================== ====================
Figure                      signoff-14, 110 MHz  signoff-15, 115 MHz
=========================== ==================== ====================
period                      9.0909 ns            8.6957 ns
setup WNS, slow corner      +0.176 ns            +0.062 ns
hold WNS, fast corner       +0.032 ns            +0.031 ns
sustained rate (workload)   996 a kilocycle      996 a kilocycle
steep keystone              939 a kilocycle      939 a kilocycle
power on the workload       34.5 mW              36.0 mW
static IR drop              0.186%               0.195%
clock slew at typical       91 ps                88 ps
port register skew          0.410 ns             0.410 ns
DRC violations (filled GDS) 0, 47 minutes        0, 46 minutes
LVS (filled GDS)            pass, 17 minutes     pass, 18 minutes
lines, branches covered     99.36%, 98.98%       the same
mutants killed              96.7%, 70.0%         the same
ECO instances               n/a                  0.017%
=========================== ==================== ====================

The record check passed on all its items (18 and 19). Setup is +0.175653 ns and +0.061525 ns,
against +0.176 ns and +0.062 ns of release 1.0. Sign-off's notes are those of release 1.0:
the equivalence check leaves 3 of 25,156 compare points to 20,000 random cycles, DRC did not
check density (the configurations leave that option off, since it would hold the block to the
TopMetal2 minimum, which is the top level's), and the kit's SRAMs are black boxes in DRC and
LVS.

Fill and density
----------------

The GDS step's fill report (``reports/fill.rpt``) of the 110 MHz revision, in boxes and share
of the die; the 115 MHz revision differs by at most 0.04% of the die on any layer::

   layer         boxes     area um2  of die
   Metal1        74159       680724  19.54%
   Metal2        70382       724619  20.80%
   Metal3        51164       581883  16.70%
   Metal4        70363      1042680  29.93%
   Metal5        87615      1094787  31.42%
   TopMetal1     10212       814946  23.39%
   Activ         11480       264594   7.59%

The kit's density deck (``make report-density``, ``reports/density.rpt`` of each revision):

========= ========= ========= ==================
Layer     110 MHz   115 MHz   Kit's limits
========= ========= ========= ==================
Activ     39.03%    39.04%    35% to 55%
GatPoly   20.55%    20.55%    at least 15%
Metal1    46.17%    46.18%    35% to 60%
Metal2    36.49%    36.52%    35% to 60%
Metal3    36.60%    36.62%    35% to 60%
Metal4    45.35%    45.38%    35% to 60%
Metal5    42.68%    42.71%    35% to 60%
TopMetal1 48.36%    48.36%    25% to 70%
TopMetal2 0.00%     0.00%     the top level's
========= ========= ========= ==================

Both give ``DENSITY PASS every layer of the block within the kit's limits, globally and in every
window (TopMetal2 is the top level's)``; the one marker left is TM2.c on TopMetal2. Metal2 has
the least room, 1.5 points over its minimum.

Timing with the fill
--------------------

``make report-fill-timing`` on each revision, with its fill as grounded metal (method in
:doc:`fill_timing`). The capacitance check first found every one of its 40 probe nets beside
fill with more capacitance than without. At the slow corner, func mode:

========== ============ ============ ============ ============
Revision   setup, base  setup, fill  hold, fill   hold, fill
           slow         slow         slow         fast
========== ============ ============ ============ ============
110 MHz    +0.176 ns    +0.119 ns    +0.096 ns    +0.024 ns
115 MHz    +0.061 ns    +0.021 ns    +0.097 ns    +0.025 ns
========== ============ ============ ============ ============

Setup TNS is 0 with fill in both modes and revisions. These are the figures of ft-2 and ft-3,
made on the release 1.0 databases with the trial fill; the committed fill and the new databases
gave the same figures to the picosecond. The target runs the bound before the sign-off runs
have ended, so its reports have no sign-off column. Runs ft-4 (110 MHz) and ft-5 (115 MHz)
repeated the bound on release-2's build folder after the run, with sign-off's ``report.json``
beside it (``FILL_SIGNOFF_JSON``), and gave the same figures. The 115 MHz table of ft-5::

   mode   figure     corner   base ns   fill ns   diff ns  sign-off
   func   setup WNS  slow     +0.061    +0.021    -0.040    +0.062
   func   setup TNS  slow     +0.000    +0.000    +0.000         -
   func   setup WNS  fast     +2.628    +2.611    -0.017    +2.629
   func   hold WNS   slow     +0.088    +0.097    +0.008    +0.088
   func   hold WNS   fast     +0.031    +0.025    -0.006    +0.031
   shift  setup WNS  slow    +15.020   +14.957    -0.062   +15.021
   shift  hold WNS   fast     +0.031    +0.025    -0.006    +0.031

   Clock nets: 3277 gained capacitance, most clknet_0_u_tile_cache.g_slot\[38\].entry_clk,
   27.751 fF on 309.492 fF (9.0%), fill TopMetal1 over 333 um, Metal5 beside 178 um

The core clock's latency at the slow corner rose by 0.030 ns on the mean and its skew by
0.004 ns (1.058 to 1.062 ns) with the fill; ``reg_clk`` moved by under 0.003 ns. The 110 MHz
revision's largest clock-net rise is the same net, 9.0%.

Electromigration
----------------

``make check-em`` on each revision's sign-off IR currents, within the own checks::

   EM PASS grid worst 23.48% (Metal1), clock worst 30.69% (Metal2)     110 MHz
   EM PASS grid worst 24.59% (Metal1), clock worst 30.69% (Metal2)     115 MHz

No supply segment or via and no clock net is over the kit's average limit. The clock figure is
the same in both, since both are held at the 115 MHz clock (:doc:`electromigration`).

The own checks
--------------

From the run's log::

   SCAN PASS                                   (110 MHz netlist, then the 115 MHz netlist)
   scan check failed on both broken netlists, as it must
   XPROP PASS 2000 clk cycles after reset, no unknown control output
   START PASS 36 runs from all-ones and random start states
   FROZEN PASS  7 macros, VDD 39850 boxes, VSS 40377 boxes
   check_frozen failed on the changed copy, as it must
   report_utilization: all checks met
   report_clocks: all checks met                (both revisions)
   EM PASS ...                                  (both revisions, above)
   check_em.py failed on the raised and the garbled currents, as it must
   DENSITY FAIL 88 markers on the block's layers: AFil.g M1.j M1Fil.h M2.j M2Fil.h M3.j ...
   report_density failed on the GDS without fill, as it must
   fill_timing failed on fill that the extraction does not see, as it must

Each of them also failed on its bad input in this run.

What the run does not include
-----------------------------

The long whole-frame run (``make test-long``), the Murphi models (``make model``) and the
estimate correlation (corr-3), which run outside ``make signoff``. ``grt.odb`` again differs in
its bytes from release-1's (87,689,510 bytes), while ``route.odb`` is the same; that difference
was open at this commit, and a later commit puts the stage's repairs on one thread, after
which two builds gave the same ``grt.odb`` and the same ``route.odb`` as this run (grt-det-3,
:doc:`eco_stage_faults`). The timing bound covers grounded fill only; floating fill,
which the top level's extraction may model, couples less.
