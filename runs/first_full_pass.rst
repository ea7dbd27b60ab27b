First full pass to GDS
======================

The scan-inserted netlist of the first full-size synthesis went through the
clock tree, global and detailed routing, fill and GDS, and ``signoff run``
read the result whole in both modes. Two passes were made. The trial pass
(runs cts-1, grt-1, route-1) tried the new stages on the placement of
place-2. The second pass (place-4 to route-2) rebuilt the layout from
synthesis with the committed scripts at 4 threads for placement and 10 for
routing, and it is the one that was signed off (signoff-1). RTL and netlist
are those of 3631ef1; only assertions changed since 54effd9, and the
netlist without its source attributes hashes the same.

Clock tree and global route
---------------------------

The tree stage first read -1.998 ns and global route -4.923 ns. Both came
from ``scan_en``: the flow leaves it free so that hold is repaired on the
shift paths, but it also reached the 85 register-side flops through the
crossing bound, one core period after the core clock's 2.7 ns latency::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_reg_bridge.reg_rdata[23]$_DFFE_PP_
   ...
   -1.998   slack (VIOLATED)

The flow's SDC now cuts ``scan_en`` to ``reg_clk``. Those flops are timed
on their own clock in shift mode. After that, the real paths were short by
1.375 ns after the tree and 0.920 ns at global route, in the cache's tag
stage and fill request (``check_bank_addr`` to ``u_fill.ar_tx``), and repair
closed them with margin.

Global route had no overflow on any layer with budgets of 0.65 on Metal2,
0.50 on Metal3 and 0.15 above, at 50% usage of the derated Metal2 and
Metal3 and 12 to 15% of Metal4 and Metal5.

Detailed routing
----------------

Routing converged from 13,482 violations to none in five iterations (about
20 minutes at 10 threads). The trial pass then stopped at antenna repair::

   [ERROR DPL-0036] Detailed placement failed.

The fill, placed before routing, had left no room for the diodes. The
routing stage now saves its database before the antenna rounds and takes
the fill out for each round. In the second pass one net needed a diode, and
a second route left no antenna violation.

Whole sign-off
--------------

The first whole run (signoff-1) took 62 minutes, 57 of them in DRC with the
extra rules. DRC, antenna, placement, IR drop (0.15% on VDD with the
top-level feed points), power (37.9 mW on the workload), equivalence, RTL
match, gate simulation, crossings, structure, coverage (99.34% of lines,
98.94% of branches) and mutants passed. These failed:

==================== ======================================================== ===================================
Check                Figure                                                   Cause
==================== ======================================================== ===================================
slack, setup func    -0.985 ns slow, 308 endpoints, TNS -92.78 ns             extracted wires against the estimate
slack, hold func     -0.094 ns fast, 13 endpoints                             the same
slack, hold shift    -1.80 ns slow, 43 endpoints                              crossings timed as synchronous
clocks, slew         443 ps at typical, 661 of 7,672 clock pins over 150 ps   spread gated slot clocks
electrical           fanout 16 on ``clkbuf_0_reg_clk``, 19 slew and 12 load   root of reg_clk, long nets
routing, lvs         one VDD to VSS short on Metal5                           supply stacks through straps
record               no row in ``runs/signoff.csv``                           first run
==================== ======================================================== ===================================

The setup miss is the main finding. The flow's last estimate, at global
route, read +0.067 ns, and its own extraction in the final stage read
+1.441 ns. Sign-off extracts with the kit's via cut resistances (20 ohm for
Via1 to Via4) and 1.12 times the nominal capacitance at the slow corner. The
flow's estimates take the platform's 2 ohm a via and the nominal
capacitance, and its final-stage extraction set neither; that session was
not looked into further. The likely cause of the 1 ns gap is therefore the
flow's RC model, which every repair so far has trusted.

The hold misses in shift are functional crossings between ``reg_clk`` and
``clk``, which shift mode timed as synchronous across trees 2 ns apart in
latency. In shift every flop takes its scan input and no chain crosses a
domain, so the shift SDC now keeps the functional bound on them.

The slew miss is on the nets behind the 64 slot clock gates. A slot's tag
and pin registers are read all over the cache band, so a gated leaf net
reaches 1.2 mm. The register clock's root buffer drove all 16 of its
clusters.

The short is in the power grid. The rail grid's via stacks from Metal1 to
TopMetal1 pass through Metal5, and where a Metal5 strap of the other net
lies over a rail, pdngen stacked through it without a warning. Sign-off
reports it once per net pair. There were 1,092 such crossings.

Fixes and a failed repair round
-------------------------------

Two fixes went in, and the second whole run (signoff-2, 71 minutes) found
both good. The shift SDC keeps the functional bound on the crossings, and
shift hold is now the functional one. The final stage cuts each Metal5 strap
1 um clear of the other net's stacks (1,092 cuts), after which
``check_power_grid`` finds both nets whole and routing and LVS pass.
Signoff-2 failed only slack, clocks and electrical limits, with the figures
of signoff-1 (setup -0.985 ns on 307 endpoints, hold -0.094 ns).

A repair stage after routing was tried and taken out again (run repair-1).
It extracted as sign-off does and matched it exactly (-0.985 ns, TNS
-92.784 ns), split 222 clock nets that spanned more than 300 um or drove
more than 8 loads with 738 buffers, repaired electrical limits, setup and
hold, and routed every signal wire again. It ended at::

   repair: repaired setup WNS -2.155 ns, TNS -495.378 ns, hold WNS -0.395 ns

with paths such as::

   8    0.288    1.806    1.604    6.365 ^ fanout32169/X (sg13g2_buf_1)

The buffers that ``repair_design`` inserted had no parasitics of their own
once the extracted SPEF was read (``EST-0027 no estimated parasitics. Using
wire load models``), so they were sized for no wire. An incremental reroute
of only the touched nets had before stopped the detailed router on jogs at
changed pins (``DRT-1010 Unsupported non-orthogonal wire``), with and
without pin swaps, so the round routed everything again.

Estimates brought to sign-off's RC
----------------------------------

On the routed database of route-2, the flow's global-route estimate read
+0.067 ns with the platform's RC, -0.041 ns with the vias at 20 ohm, and
-0.479 ns with the slow corner's capacitance times 1.12 as well, against
-0.985 ns extracted. The tree and global-route stages now take these figures
(``flow/rc.tcl``), and global route repairs setup with 0.5 ns of margin for
the rest of the gap. Run route-3 rebuilt the layout from the placement of
place-4 with them:

=================================== ============= =============
Figure                              route-2       route-3
=================================== ============= =============
global route, before repair         -0.920 ns     -1.308 ns
global route, after repair          +0.067 ns     -0.007 ns
extracted setup WNS, slow           -0.985 ns     -0.668 ns
extracted setup TNS, slow           -92.77 ns     -2.357 ns
extracted hold WNS                  -0.057 ns     -0.140 ns
antenna nets before diodes          1             13
=================================== ============= =============

The extracted figures are those of the final stage, which extracts as
sign-off does. Setup is far closer but not met, and hold is worse, since
hold is still repaired at the tree stage on placement estimates. Sign-off
read route-3 only for slack, clocks and electrical limits (run signoff-3):
setup -0.668 ns on 8 endpoints (clock-gate enables of the slot table), hold
-0.169 ns on 98 endpoints at the fast corner, 27 slew and 15 load misses,
and the same clock slew and ``reg_clk`` fanout misses as before. The
variant is built with ``make final ESTIMATE_RC=signoff``; the default flow
keeps the platform's RC and builds route-2, which signoff-2 read whole.

Next
----

* Repair hold and the last setup paths on the routed database, with new
  cells given parasitics, since the post-route round above failed for want
  of them.
* Split the spread gated clock nets and the register clock's root in the
  tree stage rather than after routing.
* The 115 MHz ECO round waits for a 110 MHz database that meets timing.
