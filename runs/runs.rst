Runs
====

One row for each flow run that decided something. Timing is at the slow
corner (setup) and the fast corner (hold), with 5% derates and 3%
uncertainty. Area is standard cells without macros.

======== ======= ========= ========= ========= ========= ======== === ========= =======================
Run      Commit  Stage     Setup WNS Setup TNS Hold WNS  Overflow DRC Cell area Record
======== ======= ========= ========= ========= ========= ======== === ========= =======================
trial-64 54effd9 synthesis n/a       n/a       n/a       n/a      n/a 1,282,202 :doc:`trial_synthesis`
trial-32 54effd9 synthesis n/a       n/a       n/a       n/a      n/a 1,136,077 :doc:`trial_synthesis`
place-1  b4e70bf placement -0.817 ns -166.6 ns -0.352 ns not run  n/a 914,280   :doc:`placement_repair`
place-2  b4e70bf placement +0.030 ns 0.000 ns  -0.352 ns not run  n/a 914,280   :doc:`placement_repair`
place-3  66c61fa placement +0.021 ns 0.000 ns  -0.351 ns not run  n/a 914,280   :doc:`placement_repair`
======== ======= ========= ========= ========= ========= ======== === ========= =======================

Run place-1 is the flow of b4e70bf without its setup repair line. Run
place-3 placed the same netlist against the 115 MHz period (``PERIOD=8.6957``)
to gauge the margin for the ECO revision.

Synthesis areas include the buffers that ABC adds and the floorplan stage
removes. Placement areas are those of the scan-inserted netlist at the
floorplan, tie cells included. Hold before the clock tree is with ideal
clocks.
