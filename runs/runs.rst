Runs
====

One row for each flow run that decided something. Timing is at the slow
corner (setup) and the fast corner (hold), with 5% derates and 3%
uncertainty. Area is standard cells without macros.

========== ======= ========= ========= ========= ========= ======== === ========= =======================
Run        Commit  Stage     Setup WNS Setup TNS Hold WNS  Overflow DRC Cell area Record
========== ======= ========= ========= ========= ========= ======== === ========= =======================
trial-64   54effd9 synthesis n/a       n/a       n/a       n/a      n/a 1,282,202 :doc:`trial_synthesis`
trial-32   54effd9 synthesis n/a       n/a       n/a       n/a      n/a 1,136,077 :doc:`trial_synthesis`
place-1    b4e70bf placement -0.817 ns -166.6 ns -0.352 ns not run  n/a 914,280   :doc:`placement_repair`
place-2    b4e70bf placement +0.030 ns 0.000 ns  -0.352 ns not run  n/a 914,280   :doc:`placement_repair`
place-3    66c61fa placement +0.021 ns 0.000 ns  -0.351 ns not run  n/a 914,280   :doc:`placement_repair`
cts-1      b48fe83 tree      +0.401 ns 0.000 ns  +0.050 ns not run  n/a 1,072,428 :doc:`first_full_pass`
grt-1      b48fe83 gl. route +0.125 ns 0.000 ns  +0.008 ns 0        n/a n/a       :doc:`first_full_pass`
route-1    fc7d564 det.route n/a       n/a       n/a       0        0   n/a       :doc:`first_full_pass`
place-4    fc7d564 placement +0.015 ns 0.000 ns  -0.354 ns not run  n/a 914,280   :doc:`first_full_pass`
cts-2      fc7d564 tree      +0.150 ns 0.000 ns  +0.046 ns not run  n/a n/a       :doc:`first_full_pass`
grt-2      fc7d564 gl. route +0.067 ns 0.000 ns  -0.024 ns 0        n/a n/a       :doc:`first_full_pass`
signoff-1  1f65828 sign-off  -0.985 ns -92.78 ns -1.799 ns 0        0   1,083,456 :doc:`first_full_pass`
repair-1   d2c5d32 repair    -2.155 ns -495.4 ns -0.395 ns 0        0   n/a       :doc:`first_full_pass`
signoff-2  9c2026b sign-off  -0.985 ns -92.77 ns -0.094 ns 0        0   1,083,456 :doc:`first_full_pass`
grt-3      c3c49f8 gl. route -0.007 ns -0.007 ns -0.011 ns 0        n/a n/a       :doc:`first_full_pass`
signoff-3  c3c49f8 sign-off  -0.668 ns -2.357 ns -0.169 ns 0        0   n/a       :doc:`first_full_pass`
corr-1     c3c49f8 sign-off  -0.668 ns -2.357 ns -0.169 ns 0        0   n/a       :doc:`estimate_correlation`
place-5    9a713f8 placement +0.055 ns 0.000 ns  -0.382 ns not run  n/a 912,179   :doc:`calibrated_pass`
cts-3      9a713f8 tree      +0.184 ns 0.000 ns  +0.051 ns not run  n/a n/a       :doc:`calibrated_pass`
grt-4      9a713f8 gl. route +0.123 ns 0.000 ns  +0.064 ns 0        n/a n/a       :doc:`calibrated_pass`
route-4    9a713f8 det.route -0.028 ns -0.028 ns +0.042 ns 0        0   n/a       :doc:`calibrated_pass`
cts-4      2c8f1df tree      +0.061 ns 0.000 ns  +0.049 ns not run  n/a n/a       :doc:`calibrated_pass`
grt-5      e0b3144 gl. route +0.059 ns 0.000 ns  -0.025 ns 0        n/a n/a       :doc:`calibrated_pass`
route-5    e0b3144 det.route -0.014 ns -0.028 ns -0.035 ns 0        0   n/a       :doc:`calibrated_pass`
signoff-4  e0b3144 sign-off  -0.014 ns -0.028 ns -0.035 ns 0        0   n/a       :doc:`calibrated_pass`
closure-1  b42f556 ECO       +0.143 ns 0.000 ns  +0.032 ns 0        0   n/a       :doc:`calibrated_pass`
signoff-5  b42f556 sign-off  +0.143 ns 0.000 ns  +0.032 ns 0        8   n/a       :doc:`calibrated_pass`
eco115-1   b42f556 ECO 115   +0.055 ns 0.000 ns  +0.032 ns 0        0   n/a       :doc:`calibrated_pass`
closure-2  e9e8dd4 ECO       +0.243 ns 0.000 ns  +0.030 ns 0        18  n/a       :doc:`calibrated_pass`
route-6    4614b77 det.route -0.015 ns -0.029 ns -0.035 ns 0        0   n/a       :doc:`calibrated_pass`
corr-3     f54fc18 gl. route -0.015 ns -0.029 ns -0.035 ns 0        0   n/a       :doc:`estimate_correlation`
closure-3  506496a ECO       +0.175 ns 0.000 ns  +0.032 ns 0        0   n/a       :doc:`calibrated_pass`
diag-1     f54fc18 ECO       n/a       n/a       n/a       n/a      n/a n/a       :doc:`calibrated_pass`
eco115-2   506496a ECO 115   +0.062 ns 0.000 ns  +0.031 ns 0        0   n/a       :doc:`calibrated_pass`
signoff-6  506496a sign-off  n/a       n/a       n/a       0        0   n/a       :doc:`calibrated_pass`
signoff-8  8906114 sign-off  +0.176 ns 0.000 ns  +0.032 ns 0        0   1,097,400 :doc:`calibrated_pass`
signoff-9  8906114 sign-off  +0.062 ns 0.000 ns  +0.031 ns 0        0   1,097,500 :doc:`calibrated_pass`
signoff-10 a87d444 sign-off  +0.176 ns 0.000 ns  +0.032 ns 0        0   1,097,400 :doc:`calibrated_pass`
signoff-11 a87d444 sign-off  +0.062 ns 0.000 ns  +0.031 ns 0        0   1,097,500 :doc:`calibrated_pass`
release-1  f54fc18 release   +0.176 ns 0.000 ns  +0.032 ns 0        0   1,097,400 :doc:`release_1`
signoff-12 f54fc18 sign-off  +0.176 ns 0.000 ns  +0.032 ns 0        0   1,097,400 :doc:`release_1`
signoff-13 f54fc18 sign-off  +0.062 ns 0.000 ns  +0.031 ns 0        0   1,097,500 :doc:`release_1`
density-1  7447dde density   n/a       n/a       n/a       n/a      13  n/a       :doc:`density`
em-1       b7adf02 EM        n/a       n/a       n/a       n/a      n/a n/a       :doc:`electromigration`
eco-fix-2  b7adf02 closure   +0.175 ns 0.000 ns  +0.032 ns 0        0   n/a       :doc:`eco_stage_faults`
eco-fix-4  b7adf02 ECO 115   +0.061 ns 0.000 ns  +0.031 ns 0        0   n/a       :doc:`eco_stage_faults`
fill-4     2f5db2a fill      n/a       n/a       n/a       n/a      n/a n/a       :doc:`fill`
density-2  2f5db2a density   n/a       n/a       n/a       n/a      1   n/a       :doc:`fill`
density-3  2f5db2a density   n/a       n/a       n/a       n/a      1   n/a       :doc:`fill`
drc-fill-1 2f5db2a DRC, LVS  n/a       n/a       n/a       n/a      n/a n/a       :doc:`fill`
fill-6     d60222a fill      n/a       n/a       n/a       n/a      n/a n/a       :doc:`fill`
drc-fill-2 d60222a DRC       n/a       n/a       n/a       n/a      0   n/a       :doc:`fill`
ft-2       b7adf02 fill time +0.119 ns 0.000 ns  +0.024 ns n/a      n/a n/a       :doc:`fill_timing`
ft-3       b7adf02 fill time +0.021 ns 0.000 ns  +0.025 ns n/a      n/a n/a       :doc:`fill_timing`
grt-det-1  b5ba55b gl. route n/a       n/a       n/a       n/a      n/a n/a       :doc:`eco_stage_faults`
grt-det-2  952f72b gl. route n/a       n/a       n/a       n/a      n/a n/a       :doc:`eco_stage_faults`
grt-det-3  5f7ccde gl. route +0.059 ns n/a       -0.025 ns n/a      n/a n/a       :doc:`eco_stage_faults`
release-2  952f72b release   +0.176 ns 0.000 ns  +0.032 ns 0        0   1,097,400 :doc:`release_2`
signoff-14 952f72b sign-off  +0.176 ns 0.000 ns  +0.032 ns 0        0   1,097,400 :doc:`release_2`
signoff-15 952f72b sign-off  +0.062 ns 0.000 ns  +0.031 ns 0        0   1,097,500 :doc:`release_2`
ft-4       952f72b fill time +0.119 ns 0.000 ns  +0.024 ns n/a      n/a n/a       :doc:`release_2`
ft-5       952f72b fill time +0.021 ns 0.000 ns  +0.025 ns n/a      n/a n/a       :doc:`release_2`
place-6    6584bab placement +0.040 ns 0.000 ns  -0.409 ns not run  n/a 935,539   :doc:`release_3`
cts-5      6584bab tree      +0.400 ns 0.000 ns  +0.049 ns not run  n/a n/a       :doc:`release_3`
grt-6      6584bab gl. route -0.024 ns -0.024 ns -0.019 ns 0        n/a n/a       :doc:`release_3`
route-7    6584bab det.route n/a       n/a       n/a       0        0   n/a       :doc:`release_3`
closure-4  6584bab ECO       +0.151 ns 0.000 ns  +0.030 ns 0        0   n/a       :doc:`release_3`
eco115-3   6584bab ECO 115   +0.025 ns 0.000 ns  +0.030 ns 0        0   n/a       :doc:`release_3`
record-3   6584bab release   +0.151 ns 0.000 ns  +0.030 ns 0        0   1,131,010 :doc:`release_3`
signoff-16 6584bab sign-off  +0.151 ns 0.000 ns  +0.030 ns 0        0   1,131,010 :doc:`release_3`
signoff-17 6584bab sign-off  +0.025 ns 0.000 ns  +0.030 ns 0        0   1,131,070 :doc:`release_3`
ft-6       6584bab fill time +0.077 ns 0.000 ns  +0.029 ns n/a      n/a n/a       :doc:`release_3`
ft-7       6584bab fill time -0.015 ns -0.028 ns +0.029 ns n/a      n/a n/a       :doc:`release_3`
ft-8       f08017c fill time -0.003 ns -0.004 ns +0.029 ns n/a      n/a n/a       :doc:`release_3`
ft-9       f08017c fill time -0.001 ns -0.001 ns +0.029 ns n/a      n/a n/a       :doc:`release_3`
ft-10      f08017c fill time +0.002 ns 0.000 ns  +0.029 ns n/a      n/a n/a       :doc:`release_3`
ft-11      f08017c fill time +0.004 ns 0.000 ns  +0.029 ns n/a      n/a n/a       :doc:`release_3`
ft-12      f08017c fill time +0.117 ns 0.000 ns  +0.029 ns n/a      n/a n/a       :doc:`release_3`
release-3  2e59f88 release   +0.151 ns 0.000 ns  +0.030 ns 0        0   1,131,010 :doc:`release_3`
signoff-18 2e59f88 sign-off  +0.151 ns 0.000 ns  +0.030 ns 0        0   1,131,010 :doc:`release_3`
signoff-19 2e59f88 sign-off  +0.025 ns 0.000 ns  +0.030 ns 0        0   1,131,070 :doc:`release_3`
ft-13      2e59f88 fill time +0.117 ns 0.000 ns  +0.029 ns n/a      n/a n/a       :doc:`release_3`
ft-14      2e59f88 fill time +0.004 ns 0.000 ns  +0.029 ns n/a      n/a n/a       :doc:`release_3`
place-7    24928e7 placement +0.060 ns 0.000 ns  -0.347 ns not run  n/a 940,958   :doc:`release_4`
cts-6      24928e7 tree      +0.011 ns 0.000 ns  +0.050 ns not run  n/a n/a       :doc:`release_4`
grt-7      24928e7 gl. route -1.213 ns -3,836 ns -0.002 ns 0        n/a n/a       :doc:`release_4`
cts-7      faa67d4 tree      +0.051 ns 0.000 ns  +0.049 ns not run  n/a n/a       :doc:`release_4`
grt-8      faa67d4 gl. route -0.050 ns n/a       n/a       GRT-0116 n/a n/a       :doc:`release_4`
cts-8      c3e3096 tree      +0.013 ns 0.000 ns  +0.050 ns not run  n/a n/a       :doc:`release_4`
grt-9      c3e3096 gl. route +0.047 ns 0.000 ns  +0.013 ns 0        n/a n/a       :doc:`release_4`
route-8    c3e3096 det.route n/a       n/a       n/a       0        0   n/a       :doc:`release_4`
closure-5  c3e3096 ECO       +0.178 ns 0.000 ns  +0.034 ns 0        0   n/a       :doc:`release_4`
eco115-4   c3e3096 ECO 115   -0.012 ns -0.012 ns +0.032 ns 0        0   n/a       :doc:`release_4`
density-4  c3e3096 density   n/a       n/a       n/a       n/a      5   n/a       :doc:`release_4`
density-5  c1a404f density   n/a       n/a       n/a       n/a      1   n/a       :doc:`release_4`
eco115-5   1ea8c6b ECO 115   +0.127 ns 0.000 ns  +0.030 ns 0        0   n/a       :doc:`release_4`
release-4  1ea8c6b release   +0.178 ns 0.000 ns  +0.034 ns 0        0   1,146,989 :doc:`release_4`
signoff-20 1ea8c6b sign-off  +0.178 ns 0.000 ns  +0.034 ns 0        0   1,146,989 :doc:`release_4`
signoff-21 1ea8c6b sign-off  +0.127 ns 0.000 ns  +0.030 ns 0        0   1,147,878 :doc:`release_4`
ft-15      1ea8c6b fill time +0.129 ns 0.000 ns  +0.044 ns n/a      n/a n/a       :doc:`release_4`
ft-16      1ea8c6b fill time +0.024 ns 0.000 ns  +0.038 ns n/a      n/a n/a       :doc:`release_4`
release-5  b7b89b3 release   +0.178 ns 0.000 ns  +0.034 ns 0        0   1,146,989 :doc:`release_5`
signoff-22 b7b89b3 sign-off  +0.178 ns 0.000 ns  +0.034 ns 0        0   1,146,989 :doc:`release_5`
signoff-23 b7b89b3 sign-off  +0.127 ns 0.000 ns  +0.030 ns 0        0   1,147,878 :doc:`release_5`
ft-17      b7b89b3 fill time +0.129 ns 0.000 ns  +0.044 ns n/a      n/a n/a       :doc:`release_5`
ft-18      b7b89b3 fill time +0.024 ns 0.000 ns  +0.038 ns n/a      n/a n/a       :doc:`release_5`
========== ======= ========= ========= ========= ========= ======== === ========= =======================

Run cts-1 gives the core clock's paths. Its worst path overall, -0.281 ns,
ran from ``scan_en`` to the register-side flops and was a fault of the flow's
SDC (:doc:`first_full_pass`). Runs place-4 to grt-2 are the second pass,
from synthesis, with the stage scripts of fc7d564, and routed with the
routing script of 1f65828. Sign-off runs read extracted parasitics, the
others estimate them. Run signoff-2 is the whole run of route-2 with the
shift SDC and strap fixes, and signoff-3 read route-3 (``ESTIMATE_RC=signoff``,
from place-4) for slack, clocks and electrical limits only. Run repair-1 is a post-route repair round that made
timing worse and was taken out of the flow.

Runs place-5 to closure-3 are the third pass (:doc:`calibrated_pass`). Run route-6 is the
flow again from synthesis in a new build folder, whose routed database is the file of route-5;
its figures are the closure round's extraction before the round. Run closure-3 is the closure
round of the rewritten hold on it, with its own extraction after the round. Run diag-1 repeated
closure-3 up to its antenna route with probes of one clock net's wire, and wrote no database.
Run release-1 is ``make signoff`` from a clean checkout of f54fc18, the release 1.0, with the
whole sign-off runs signoff-12 (110 MHz) and signoff-13 (115 MHz); its figures are the 110 MHz
ones. Run density-1 is the kit's density deck on the final 110 MHz GDS; its 13 are the density rules
that the unfilled block breaks. Run eco115-1 is the
first 115 MHz round, at 8.6957 ns, on the database of closure-1; its figures are the round's
own extraction with 0.261 ns of uncertainty (0.2727 ns from a60b493 on, which takes 0.012 ns
off). Run closure-2 is the closure round of the rewritten ECO stage on route-5; its setup and
hold are the repairs' estimates before routing, and its 18 are the router's own count of
Metal2 shorts when this record was written, with the round not finished. Run route-4 is its
first route, on the tree stage of 9a713f8 and the flow's own extraction. Runs signoff-4 and
signoff-5 read only slack, clocks and electrical limits (signoff-5 also routing, antenna and
equivalence), before and after the closure round. Run corr-1 is the correlation of
:doc:`estimate_correlation` on the database of route-3, and corr-3 the same comparison on
route-6, whose figures are the extraction's.

Run signoff-6 is the first whole run on the database of closure-3; it was stopped once
every check but DRC, mutants and record had read the layout, since the only failures were
pending rows with nothing left under them (its setup and hold are those of signoff-8). Runs
signoff-8 (110 MHz, SIGNOFF PASS) and signoff-9 (115 MHz, database of eco115-2, one check
failed) are the whole runs with ``--record``, on the commit that emptied the pending list; two
runs started before them without ``--record`` were stopped, since their record check could not
pass against the figures of signoff-2. Runs signoff-10 (110 MHz) and signoff-11 (115 MHz) are
the whole runs on the same databases after the bench fix of a87d444, both SIGNOFF PASS.

Runs em-1 to ft-3 are the parts of release 1.1, each run on or from the databases of release 1.0: the
electromigration check (:doc:`electromigration`), the ECO stage's fixes (eco-fix-2 the closure
round, eco-fix-4 the 115 MHz round, :doc:`eco_stage_faults`), trial and committed fill with the
density deck and sign-off's DRC and LVS on the filled GDS (:doc:`fill`; the 1 of density-2
and density-3 is TM2.c, the top level's rule), and the timing bound with fill (ft-2 at 110 MHz,
ft-3 at 115 MHz, :doc:`fill_timing`). Runs grt-det-1 and grt-det-2 are the global route twice
from one tree database, and the comparison of the two results; grt-det-3 is the same with the
whole repair part on one thread, whose two results were byte-identical, and its route stage
(estimates, as in grt-1). Run release-2 is ``make
signoff`` from a clean checkout of 952f72b, the release 1.1, with the whole sign-off runs
signoff-14 (110 MHz) and signoff-15 (115 MHz) on the filled GDS; its figures are the 110 MHz
ones. Runs ft-4 and ft-5 repeated its timing bound with fill with sign-off's figures beside it.

Runs place-6 to ft-7 are the stages and parts of record-3, ``make signoff
SIGNOFF_RECORD=--record`` on the base with spare cells, whose sign-off runs signoff-16 and
signoff-17 wrote ``runs/signoff.csv``; its figures are the 110 MHz ones, and its target failed on
the 115 MHz bound with fill (ft-7) and on the spare check. Runs ft-8 to ft-11 are the 115 MHz
revision of record-3 refilled with wider keep-outs, and ft-12 its 110 MHz revision with the rule
taken (:doc:`release_3`); their fill script is that of f08017c with its keep-outs given on the
command line.
Run release-3 is ``make signoff`` from a clean checkout of 2e59f88, release 1.2, with the whole
sign-off runs signoff-18 (110 MHz) and signoff-19 (115 MHz) on the filled GDS and the bound with
fill ft-13 and ft-14; its figures are the 110 MHz ones. A run started before it at 6fb6761 was
stopped at detailed routing, once its global route had left the same two spare flops unfixed.

Runs place-7 to grt-7 are record-4, the first layout run on the reset mends (24928e7), stopped
in detailed routing: three clock gates lay 270 um from their subtrees' roots. Run cts-7 and
grt-8 are record-6 (faa67d4), which failed the global-route stage on congestion after its
repairs; record-5 (aed59b3) built cts-6's tree again and was stopped. Runs cts-8 onward are
release-4, ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of c3e3096, continued in
the same build at c1a404f and 1ea8c6b for the fill and the 115 MHz round (:doc:`release_4`);
eco115-4 is its first 115 MHz round at 8.6957 ns and eco115-5 the round against 8.5457 ns (sign-off's
figure at 8.6957 ns), density-4 the 110 MHz density report that
failed (four markers on Metal2 and Metal3 and TM2.c), and density-5 the same database refilled
at 0.3 ns (TM2.c alone).
Run release-5 is ``make signoff`` from a clean checkout of b7b89b3, release 1.3, with the whole
sign-off runs signoff-22 (110 MHz) and signoff-23 (115 MHz) on the filled GDS and the bound with
fill ft-17 and ft-18; it built the final databases of release-4 again byte for byte and matched its
recorded figures and base digests (:doc:`release_5`).

Run place-1 is the flow of b4e70bf without its setup repair line. Run
place-3 placed the same netlist against the 115 MHz period (``PERIOD=8.6957``)
to gauge the margin for the ECO revision.

Synthesis areas include the buffers that ABC adds and the floorplan stage
removes. Placement areas are those of the scan-inserted netlist at the
floorplan, tie cells included. Hold before the clock tree is with ideal
clocks.
