Estimates against extraction
============================

Every repair in the flow trusts the wire model of its estimates, and the first whole sign-off
showed that model about 1 ns optimistic on the worst paths. Run corr-1 took the routed
database of route-3 (sign-off RC variant of c3c49f8, the one signoff-3 read), extracted it
as sign-off does, and compared the extraction with the estimates of the same database at
global route, net by net and endpoint by endpoint. The scripts are
``scripts/rc_correlation.tcl`` (one session for each kind of parasitics),
``scripts/rc_correlation.py`` (the tables) and ``scripts/rc_fit.py`` (the layer fit).

Cause
-----

The estimates of the platform and the extraction differ in three ways:

* The platform gives Metal5 a capacitance of 0.086 fF/um, half that of Metal4. Extraction
  finds 0.169 fF/um nominal on Metal5, the highest of the four routing layers, and Metal5
  carries 21% of the routed length, most of it on the long nets across the cache band.
* Its wire resistance is 2.5 ohm/um on Metal2 and 1.5 on Metal3, against 0.44 ohm/um that
  extraction finds on every routing layer. Short nets on Metal2 therefore read slow.
* Its vias have 2 ohm where the kit's cuts have 20 (the first sign-off RC variant fixed that
  and the corner factors, and left the layer figures).

The worst setup paths of route-3 also showed where the gap turns into nanoseconds. The path
into the slot table's clock gates crosses the bank 2 and 3 row. The direct way is blocked by
the SRAMs, so the router took the net of ``_144811_`` (``sg13g2_nand3_1``) 340 um west to the
core edge, 330 um up on Metal4 and back on Metal5: 1,035 um of wire for pins 333 um apart.
Global route saw the same detour, but with Metal5 at half its capacitance it read 136 fF
where extraction reads 272 fF. A weak gate on such a net is far beyond its slew limit (2.77
ns estimated, 3.79 ns extracted), where delay grows steeply with load, so a 30% error in
capacitance became 1.2 ns of slack.

Fit
---

The layer figures come from a least-squares fit of each net's extracted wire capacitance
and resistance against its routed length on each layer and its via count, over the 26,237
signal nets of 20 um or more (clock nets left out)::

   layer   C fF/um (slow)  C nominal   R ohm/um   length
   Metal2      0.1565        0.1397      0.4365    22.4%
   Metal3      0.1757        0.1569      0.4408    42.8%
   Metal4      0.1775        0.1585      0.4359    13.9%
   Metal5      0.1896        0.1693      0.4406    21.0%
   Via1 to Via4                          20.0 to 20.1 ohm
   extracted/fitted capacitance: median 1.021, 10% 0.788, 90% 1.258

The fit carries coupling in the block's own routed density, which the platform's figures,
fitted on small designs, do not. The remaining spread of about 20% each way is coupling
that varies from net to net and that no layer figure can hold. The fit also showed a fault
in the flow's own extraction: the fast corner came out at 0.786 of nominal capacitance
instead of 0.88, because ``adjust_rc`` scales the extracted values, not the last adjusted
ones. With that fixed, the flow's extraction reads exactly sign-off's figures of signoff-3
(setup -0.668 ns, hold -0.169 ns).

Estimates before and after
--------------------------

The same global-routed database of route-3, estimated with the platform's figures and with
the fitted ones, against the extraction of its routed form (corr-1):

===================================================== ========= ========= ==========
Endpoint                                              Extracted Platform  Calibrated
===================================================== ========= ========= ==========
setup WNS                                             -0.668    -0.007    -0.206
``g_slot[2].u_gate.u_cell/GATE``                      -0.668    +2.330    +0.568
``g_slot[13].u_gate.u_cell/GATE``                     -0.556    +2.084    +0.718
``check_bank_addr[33]/D``                             -0.171    +0.261    +0.087
``u_fill.ar_tx[5]/D``                                 -0.054    +0.658    +0.053
``check_col[14]/D``                                   -0.012    +0.666    +0.310
``table_write_line[10]/D``                            +0.127    +0.337    -0.021
hold WNS (fast)                                       -0.169    -0.011    -0.071
``g_slot[47].pin[14]/D`` hold                         -0.169    +0.081    -0.027
``g_slot[37].pin[7]/SCD`` hold                        -0.140    +0.060    -0.055
===================================================== ========= ========= ==========

Capacitance of the largest nets at the slow corner, in fF:

================================================== ========= ========= ==========
Net                                                Extracted Platform  Calibrated
================================================== ========= ========= ==========
``clknet_2_2_0_u_tile_cache.g_slot[35].entry_clk`` 452.4     333.5     395.5
``clknet_2_3_0_u_tile_cache.g_slot[38].entry_clk`` 427.0     272.4     381.7
``net30347``                                       395.0     319.8     278.4
``_058344_`` (the detour above)                    271.7     135.8     194.9
================================================== ========= ========= ==========

The calibrated estimate is within 0.11 ns of extraction on the data paths that stay within
their slew limits, and 0.26 ns optimistic on the worst of them (``check_bank_addr[33]``).
It is still 1.2 ns optimistic on the clock-gate enables, but those paths run through
gates far past their slew limit, which the calibrated estimate now shows (2.77 ns against
the limit of 2.51 ns) and which global-route repair must remove before their slack means
anything. The flow therefore repairs electrical limits at global route with a 20% margin on
slew and load, and again after timing repair. The hold gap of about 0.1 ns is behind the
hold margin of 0.1 ns at global route.

What was not done here: the correlation at placement compares ideal clocks with a built
tree and was not tabulated for route-3. The check that the calibrated flow meets the 0.1 ns
bound on a database built with it is in the record of the next pass.

The current flow (corr-3)
-------------------------

Run corr-3 repeated the comparison on the databases of route-6, the flow of the signed-off
revisions before its closure round: ``grt.odb`` estimated as the flow estimates it at global
route, against the extraction of ``route.odb`` (the same scripts, at f54fc18, two threads).
The 20 worst endpoints of each path group after extraction were compared. On the core clock
the global-route estimate is optimistic on every setup endpoint and on 19 of the 20 hold
endpoints:

======================================================== ========= ========= ==========
Endpoint                                                 Extracted Global rt. Difference
======================================================== ========= ========= ==========
setup WNS                                                -0.015    +0.059    0.074
``u_prefetch.tile_y[3]/D``                               -0.015    +0.064    0.079
``u_prefetch.tile_x[4]/D``                               -0.011    +0.059    0.070
``slot_state[8]/D``                                      +0.052    +0.190    0.138
``slot_state[38]/D``                                     +0.065    +0.178    0.113
``slot_state[26]/D``                                     +0.073    +0.236    0.163
hold WNS (fast)                                          -0.035    -0.025    0.010
``g_slot[40].pin[13]/SCD`` hold                          -0.035    +0.077    0.112
``g_slot[40].pin[1]/SCD`` hold                           -0.018    +0.154    0.172
``g_slot[47].pin[13]/SCD`` hold                          +0.019    +0.141    0.122
======================================================== ========= ========= ==========

Of the 20 setup endpoints on the core clock, 17 are within 0.1 ns (0.047 to 0.093 ns
optimistic), and the worst slack is 0.074 ns optimistic. The three outside are slot-state
registers, 0.113 to 0.163 ns. Of the 20 hold endpoints, 12 are within 0.1 ns, and the eight
outside (0.105 to 0.172 ns) are scan-data pins of slots 34, 40 and 47, whose margin depends on the
routed skew of their gated clock branches more than on data wires. The other path groups
(register clock, resets, ports) have 3 ns or more of slack, and there the estimate is mostly
pessimistic, by up to 0.3 ns, and by 2.0 ns on four ``u_reg_bridge`` capture registers.

So the gap has come down from about 0.3 ns (corr-2) to 0.07 ns at the worst slack, but 0.1 ns
is still exceeded on 3 of 20 setup and 8 of 20 hold endpoints of the core clock. The flow's hold
margin of 0.1 ns at global route covers most of the hold gap, and the closure round repairs the
rest on the extraction (closure-3). The table comes from ``scripts/rc_correlation.py`` on the
two sessions' output, which are not committed.
