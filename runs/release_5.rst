Release 1.3 from a clean checkout
=================================

Run release-5 is ``make signoff`` on a fresh clone of b7b89b3 with an empty build folder, the
run that the requirements sign a design off on. It was started at 00:05 with the flow at 10
threads, the 115 MHz round at 8 and sign-off at 7 jobs, and without ``--record``, so that each
sign-off run compared its figures with ``runs/signoff.csv`` and the own checks compared the base
digests with ``runs/base_digest_110.txt`` and ``runs/base_digest_115.txt``, all three written by
release-4 (:doc:`release_4`).

Commit b7b89b3 differs from 1ea8c6b, the last commit that release-4 ran, in one flow script:
the ECO round keeps a start or end measurement only when its mark holds the database, the SDC
and now the period as well. Release-4's 115 MHz round had reused a measurement made at
8.6957 ns by an earlier round in the same build; a clean build has none, so release-5 measured
the start at 8.5457 ns.

=================================== ============ ==================================================
Step                                Finished     Result
=================================== ============ ==================================================
synthesis                           00:06        47,811 logic cells
placement, clock tree               00:13        tree +0.013 ns, hold +0.050 ns
global route                        00:54        +0.047 ns, hold +0.013 ns, no overflow
detailed route                      01:19        0 violations
closure round, final database       01:33        30 instances, +0.178 ns, hold +0.034 ns
110 MHz GDS, fill at 0.3 ns         01:41        3,052 guarded nets
110 MHz density report              01:50        DENSITY PASS, Metal2 35.23%, Metal3 35.51%
115 MHz round                       02:29        196 instances, no spare or clock net changed
110 MHz sign-off (signoff-22)       02:28        SIGNOFF PASS, 30 passed
115 MHz equivalence and frozen      02:33        pass (6 and 7 items)
115 MHz GDS, views of both          02:46        1,612 guarded nets
115 MHz density report              02:46        DENSITY PASS, Metal2 35.60%, Metal3 35.79%
115 MHz sign-off (signoff-23)       03:21        SIGNOFF PASS, 31 passed
bound with fill (ft-17, ft-18)      03:30        FILL TIMING PASS on both revisions
own checks                          03:51        every check passed and failed on its bad input
=================================== ============ ==================================================

``make signoff`` ended at 03:51 with exit status 0, 226 minutes after it started.

Every database of the 110 MHz flow is byte for byte that of release-4 (MD5 of ``floorplan.odb``,
``pdn.odb``, ``place.odb``, ``cts.odb``, ``route_main.odb``, ``6_final.odb``), except
``grt.odb``: its file is 28 bytes longer, while its instances, masters, places, nets, pins and
route guides, dumped and compared line by line, are the same, and the detailed route that starts
from it wrote the same ``route_main.odb``. The 115 MHz round's database is byte for byte that of
release-4 as well. Its record now starts from the extraction at 8.5457 ns::

   func  setup WNS, ns             slow        -0.251    -0.023
   func  setup TNS, ns             slow        -4.051    -0.040
   func  setup endpoints failing   slow            65         3

where release-4's record had read -0.101 ns, -0.177 ns and 5 endpoints from the measurement at
8.6957 ns; the end column is the same. The filled GDS of each revision has the length of
release-4's, and read record by record the two differ only in the dates of the library's and the
362 structures' begin records (BGNLIB, BGNSTR); the base digest check compares their layers
(below).

Sign-off and the own checks
---------------------------

The last lines of the two sign-off runs and of the bound with fill::

   SIGNOFF PASS pahrump_warp_115: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pahrump_warp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FILL TIMING PASS revision 110: setup +0.129 ns, hold +0.044 ns with fill, every mode and corner
   FILL TIMING PASS revision 115: setup +0.024 ns, hold +0.038 ns with fill, every mode and corner

Without ``--record`` the sign-off check ``record`` compares each run's figures with
``runs/signoff.csv`` and passed in both runs, which is the one check that release-4's recording
runs did not apply (29 and 30 passed there).

================================ ==================== ====================
Figure                           signoff-22, 110 MHz  signoff-23, 115 MHz
================================ ==================== ====================
setup WNS, slow corner           +0.178 ns            +0.127 ns
hold WNS, fast corner            +0.034 ns            +0.030 ns
cell area                        1,146,989 um2        1,147,878 um2
timed endpoints                  33,041               33,041
sustained rate, workload, steep  996, 939 a kcycle    996, 939 a kcycle
power on the workload            38.4 mW              40.0 mW
registers' clock skew            1.339 ns             1.329 ns
port-register skew (0.5 ns)      0.475 ns             0.474 ns
worst clock slew at typical      103 ps               103 ps
static drop, VDD                 0.211%               0.220%
ECO instances                    n/a                  196, 0.25%
mean clock arrival, ``clk``      2.737, 1.764,        2.736, 1.763,
(slow, typical, fast)            1.214 ns             1.214 ns
mean clock arrival, ``reg_clk``  0.474, 0.305,        0.474, 0.305,
(slow, typical, fast)            0.211 ns             0.211 ns
================================ ==================== ====================

The own checks (``make own-checks``) passed, each failing on its bad input: scan shift on both
final netlists (eight chains of 961 or 962 flops on ``clk``, 82 on ``reg_clk``, 7,773 scan
flops), four-state, start states, frozen layout, utilization and clock reports, electromigration
(``EM PASS grid worst 21.38% (Metal1), clock worst 28.86% (Metal2)`` at 110 MHz and 22.38% at
115 MHz), the density and fill-timing bad inputs, the spare check (``SPARES PASS 103 groups, 1957
spare cells, both revisions intact and equal``), the skew-source reports, and the base digests::

   DIGEST PASS: 18 lines equal (report .../flow/reports/base_digest.txt, record .../runs/base_digest_110.txt)
   DIGEST PASS: 18 lines equal (report .../flow_115/reports/base_digest.txt, record .../runs/base_digest_115.txt)

Release 1.3 is therefore signed off on both revisions by one ``make signoff`` from a clean
checkout of b7b89b3.
