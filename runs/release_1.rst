Release 1.0 from a clean checkout (release-1)
=============================================

Run release-1 is ``make signoff`` on a fresh clone of commit f54fc18, with its ``build/`` a new
empty folder. It built both revisions from synthesis to GDS, the decoder-loop report, the views
of both revisions, the two whole sign-off runs and the own checks, in 158 minutes of wall time
(1,048 minutes of processor time). The flow and the closure round ran at 10 threads and the
115 MHz round at 8, as the target pins them. The 110 MHz sign-off ran beside the 115 MHz round
and the views, and the 115 MHz sign-off after the round, each at 7 jobs. The target exited
without an error.

================================= ============ ==========================================
Step                              Finished     Result
================================= ============ ==========================================
synthesis to placement            04:17        ``synth.odb``, ``place.odb`` byte-identical
tree, global route                04:37        ``cts.odb`` byte-identical, ``grt.odb`` not
detailed route                    05:07        ``route.odb`` byte-identical to route-5 and route-6
closure round                     05:33        ``route_eco.odb`` byte-identical to closure-3
final stage                       05:37        ``6_final.odb`` byte-identical; GDS equal but for its dates
115 MHz round, equiv and frozen   05:55        ``round1.odb`` byte-identical to eco115-2
decoder loop, views               06:03        ``paths_8p6957.rpt`` as before
110 MHz sign-off (signoff-12)     06:23        SIGNOFF PASS
115 MHz sign-off (signoff-13)     06:46        SIGNOFF PASS
own checks                        06:51        all pass, each bad input fails
================================= ============ ==========================================

The earlier files are those of the build folder of route-6, closure-3 and eco115-2, which
signoff-10 and signoff-11 read. Every stage's database came out equal to them byte for byte,
except ``grt.odb``, whose bytes differ while the routed database made from it is the same. That
difference was not looked into. The closure round again sent ``clknet_gated_2156`` to its second route (see
:doc:`calibrated_pass`, diag-1) and recorded the same 131 instances. The 115 MHz round's own
equivalence and frozen run passed, and its record is the same 12 instances (8 resized, 4
moved, none added or removed) and 26 rerouted nets. Both GDS files differ from the earlier ones
only in the creation dates of the library and its cells (records compared one by one).

The two sign-off runs (``build/signoff/pahrump_warp`` and ``build/signoff/pahrump_warp_115``),
run without ``--record``, so that their ``record`` check held them to ``runs/signoff.csv``::

   SIGNOFF PASS pahrump_warp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pahrump_warp_115: 31 passed; not applicable: rebuilt, levels, faults

=========================== ==================== ====================
Figure                      signoff-12, 110 MHz  signoff-13, 115 MHz
=========================== ==================== ====================
period                      9.0909 ns            8.6957 ns
setup WNS, slow corner      +0.176 ns            +0.062 ns
hold WNS, fast corner       +0.032 ns            +0.031 ns
sustained rate (workload)   996 a kilocycle      996 a kilocycle
steep keystone              939 a kilocycle      939 a kilocycle
power on the workload       34.5 mW              36.0 mW
static IR drop              0.186%               0.195%
clock slew at typical       91 ps                88 ps
port register skew          0.409 ns             0.409 ns
DRC violations              0                    0
lines, branches covered     99.36%, 98.98%       the same
mutants killed              96.7%, 70.0%         the same
ECO instances               n/a                  0.017%
=========================== ==================== ====================

These are the figures of signoff-10 and signoff-11, and the record check passed on all of
them (18 items and 19). The 110 MHz DRC took 46 minutes of its run. Sign-off's notes are the
same as before: the equivalence check leaves 3 of 25,156 compare points to 20,000 random
cycles, DRC did not check density (:doc:`density`), and the kit's SRAMs are black boxes in DRC
and LVS.

The own checks, from the run's log::

   SCAN PASS                                   (110 MHz netlist, then the 115 MHz netlist)
   scan check failed on both broken netlists, as it must
   XPROP PASS 2000 clk cycles after reset, no unknown control output
   START PASS 36 runs from all-ones and random start states
   FROZEN PASS  7 macros, VDD 39850 boxes, VSS 40377 boxes
   check_frozen failed on the changed copy, as it must
   report_utilization: all checks met
   report_clocks: all checks met                (both revisions)

Each of them also failed on its bad input in this run. What the run does not include: the long
whole-frame run (``make test-long``), the Murphi models (``make model``), the estimate
correlation (corr-3) and the density deck (density-1), which run outside ``make signoff``.
