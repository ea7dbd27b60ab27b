Release 1.3, the reset mends
============================

Release 1.3 mends three faults in how the core reset meets the ports, all in the RTL, and
rebuilds both revisions on the new netlist: a new layout of the 110 MHz revision and a new
115 MHz ECO round on it. Macros and their places, pins, outline, power grid, blockages and the
spare-cell plan are those of release 1.2. A metal-only change on the spares was not taken,
because the mends remove three flops, add one and change the reset value of another, and the
base digest would not hold.

The mends
---------

=============================== =============================================== ==========================================
Fault in release 1.2            Mend (24928e7)                                  Test, and what it gave on the old RTL
=============================== =============================================== ==========================================
``STALL_COUNT`` reads 1 after   ``stream_out`` resets ``out_ready`` high, as    top-level bench, ``STALL_COUNT`` read after
every core reset                nothing is in flight then                       the power-on reset and every core reset:
                                                                                ``register 0c reads 00000001``
``m_axi_rready`` high in the    a flop that the core reset clears and that      top-level bench, ``m_axi_rready`` low after
core reset                      sets in the first cycle after it gates the      every ``clk`` edge with ``rst_n`` low and
                                channel                                         the two release edges: ``m_axi_rready 1 at
                                                                                clk edge 0 of the core reset``
``reg_ack`` falls between       ``reg_ack`` is the register ``ack_q``; the      ``reg_bridge`` unit bench, ``reg_ack``
``reg_clk`` edges on ``rst_n``  register side's copy of the core reset and      changes only at ``reg_clk`` edges, and
and the bridge's record of it   ``shown_q`` are gone, and the core reset        ``rst_n`` at every quarter nanosecond of
can disagree with the host      reaches ``ack_q`` only through ``core_up``      the cycles in which ``reg_ack`` is high:
                                                                                ``reg_ack changed 1.25 ns after a reg_clk
                                                                                edge``
=============================== =============================================== ==========================================

The first two failures were taken from Verilator builds of the top-level bench on the release 1.2
RTL, the ``STALL_COUNT`` one with only the ``m_axi_rready`` mend applied, so that the bench got
past the ``m_axi_rready`` check to the register read. An acknowledge can now rise at the first or second ``reg_clk`` edge after
``rst_n`` falls, for an access that the core performed before the reset, and is low from the
third. The benches judge a core reset during an access by whether the host saw the acknowledge
before the reset ended, and hold ``reg_ack`` to those edges.

On 24928e7 the unit benches and their mutant copies passed, and ``make test`` passed lock,
design, bench (16 of 16) and mutants (mutants-7: 29 of 30 and 14 of 20, the same seven survivors
as before under new numbers). Coverage read 99.36% of lines and 98.98% of branches, the
four-state check and its bad input behaved as before, and the start-state check passed 36 runs.
The Verilator bench passed ``workload`` (996 pixels a kilocycle), ``steep`` (939), ``codes``,
``control``, ``backpressure``, ``border``, ``axi_error``, ``rotzoom`` and the three reset runs.

The clock gates and their subtrees
----------------------------------

The first layout run on 24928e7 (record-4) placed as before (+0.060 ns, hold -0.347 ns with
ideal clocks) and built its tree to +0.011 ns, but global route read -3.096 ns and a hold of
-1.320 ns before repair, and -1.213 ns of setup after it, where release 1.2 had -0.024 ns. The
worst paths started at ``scan_en``, which only the flow times, and their launch clock read
4.525 ns against 2.7 ns after the tree. ``at_mean_arrival`` had picked
``u_tile_cache.g_slot[8].tag[2]`` as the port budgets' reference register, and the clock of
slot 8 came late::

   u_tile_cache.g_slot[8].u_gate.u_cell/GCLK (sg13g2_slgcp_1)   cap 0.154 pF  slew 0.405 ns  delay 0.443 ns

The gates of slots 8, 11 and 19 stood 270 um from the root buffers of their subtrees. The tree
builder moves each clock gate toward its sinks, and moved these three into the area of
``u_bank2``'s SRAM (gate 8 from 367.7, 1054.6 um to 544.0, 924.0 um). The rebuild of the gated
subtrees put each root on its gate's place, and the legalisation after it pushed the gate below
the SRAM and the root above it. The run was stopped in detailed routing.

Commit aed59b3 rebuilt compact subtrees too when their root lay more than 50 um from the gate.
Its run (record-5) built the same tree and was stopped after the tree stage, since at the
rebuild each root still lay on its gate's unlegalised place. Commit faa67d4 legalised right after
the tree builder instead, so that the roots followed their gates' legal places. Its run
(record-6) built a tree with every root within 30 um of its gate (+0.051 ns, hold +0.049 ns),
and global route read -1.541 ns before repair, on a slot flop's weak driver that the electrical
repair takes, and -0.050 ns after the setup repair. After 1,170 hold buffers the stage's
incremental route ended with congestion (GRT-0116), and the run stopped there. Legalising the
builder's moves at once had changed the placement of the whole tree stage.

Commit c3e3096 keeps the tree stage of release 1.2 and, after its legalisation, moves a gate
whose root lies more than 50 um away beside the root, where its clock leaf and its sinks are,
and legalises again. On this netlist that moved five gates, among them those of slots 8, 11 and 19,
the farthest root then lay 42 um from its gate, and the tree stage read +0.013 ns and
+0.050 ns.

The density and the 115 MHz round
---------------------------------

Run release-4 is ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of c3e3096 with an
empty build folder (18:37), with the flow at 10 threads, the 115 MHz round at 8 and sign-off at 7
jobs. Its tree stage read +0.013 ns and +0.050 ns, global route +0.047 ns and +0.013 ns after
527 hold buffers (1,612 in release 1.2) with no overflow, detailed route 0 violations, and the
closure round touched 30 instances (0.04%) for +0.178 ns and +0.034 ns on the extraction.

Two parts failed, and the run was stopped at 20:20 while the 110 MHz sign-off ran:

* The 110 MHz density report. With the 6,045 data nets under 0.5 ns at 8.6957 ns kept 2 um
  from fill (6 um on Metal4 and Metal5), Metal2 read 33.96% and Metal3 34.51% against their
  35% minimum. Refilled with the 3,052 nets under 0.3 ns, the same database's GDS read Metal2
  35.23% and Metal3 35.51%, and every layer passed.
* The 115 MHz round took the extracted setup from -0.101 to -0.012 ns in 63 instances, while its
  estimate of the new nets read +0.104 ns.

Commit c1a404f takes 0.3 ns and runs two 115 MHz rounds. ``make signoff
SIGNOFF_RECORD=--record`` ran again in the same clone and build folder at c1a404f (20:31). The
content stamps left every stage up to the first 115 MHz round as it was, so it rebuilt both GDS
steps and ran the second round, which stopped in ``repair_design`` on the first round's result::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place25789/X' and net
   'net25789' at grid (104400, 1026000): found route to 7 pins, expected 8

Commit 1ea8c6b runs one round again, now against 8.5457 ns, 0.15 ns inside the 115 MHz period,
and ``make signoff SIGNOFF_RECORD=--record`` ran a third time in the same build (20:51). The
round touched 196 instances (0.27%, no spare and no clock net changed) and reached -0.023 ns
at 8.5457 ns on the extraction. Its record's start column (-0.101 ns) is the extraction of the
earlier rounds at 8.6957 ns, because the round reuses a start measurement whose mark holds the
database and the SDC but not the period.

=================================== ============ ==================================================
Step                                Finished     Result
=================================== ============ ==================================================
110 MHz GDS, fill at 0.3 ns         20:37        3,052 guarded nets
110 MHz density report              21:00        DENSITY PASS, Metal2 35.23%, Metal3 35.51%
115 MHz round                       21:36        196 instances, 0.27%, no spare or clock net changed
110 MHz sign-off (signoff-20)       21:36        SIGNOFF PASS, 29 passed, ``--record``
=================================== ============ ==================================================

Signoff-20 gives setup +0.178 ns and hold +0.034 ns (release 1.2: +0.151 and +0.030 ns), cell
area 1,146,989 um2, power 38.4 mW on the workload, the registers' clock skew 1.339 ns (0.980 ns),
port-register skew 0.475 ns against the 0.5 ns limit (0.339 ns), worst clock slew 103 ps at
typical (141 ps), static drop 0.211% on VDD, and 0 DRC violations with LVS passing.

The third run went on to the 115 MHz equivalence and frozen checks (pass), its GDS (1,612
guarded nets), the decoder-loop report (+0.255 ns at 8.6957 ns, worst tile-cache path
+0.127 ns), the views of both revisions, the 115 MHz density report (DENSITY PASS, Metal2
35.60%), the 115 MHz sign-off and the bound with fill::

   SIGNOFF PASS pahrump_warp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pahrump_warp_115: 30 passed; not applicable: rebuilt, levels, faults, record
   FILL TIMING PASS revision 110: setup +0.129 ns, hold +0.044 ns with fill, every mode and corner
   FILL TIMING PASS revision 115: setup +0.024 ns, hold +0.038 ns with fill, every mode and corner

================================ ==================== ==================== ====================
Figure                           signoff-20, 110 MHz  signoff-21, 115 MHz  release 1.2 (18, 19)
================================ ==================== ==================== ====================
setup WNS, slow corner           +0.178 ns            +0.127 ns            +0.151, +0.025 ns
hold WNS, fast corner            +0.034 ns            +0.030 ns            +0.030, +0.030 ns
cell area                        1,146,989 um2        1,147,878 um2        1,131,010, 1,131,070
timed endpoints                  33,041               33,041               33,051
power on the workload            38.4 mW              40.0 mW              37.8, 39.4 mW
registers' clock skew            1.339 ns             1.329 ns             0.980 ns
port-register skew (0.5 ns)      0.475 ns             0.474 ns             0.339 ns
worst clock slew at typical      103 ps               103 ps               141 ps
static drop, VDD                 0.211%               0.220%               0.133%, 0.139%
ECO instances                    n/a                  196, 0.25%           17, 0.022%
================================ ==================== ==================== ====================

Every sign-off figure was written to ``runs/signoff.csv`` with ``--record``, and the base digests
of both revisions were recorded from this run's databases and filled GDS into
``runs/base_digest_110.txt`` and ``runs/base_digest_115.txt`` (``make record-base-digest``).
The own checks' digest comparison in this run therefore compares the run with itself; run
release-5 is the second build held to the record (:doc:`release_5`). The registers' clock skew rose by 0.36 ns
against release 1.2 and the port-register skew lies 25 ps inside its limit; neither was broken
down. The 115 MHz equivalence check notes again that 3 of 25,174 compare points rest on random
cycles. The third ``make signoff`` ended at 22:53 with exit status 0: every own check passed,
each with its bad input failing, among them scan shift on both final netlists (chains of 961 and 962 flops, 82 on
``reg_clk``), four-state, start states, frozen layout, utilization and clock reports, and
electromigration (grid 21.4% and 22.4% of the limit, clock nets 28.9%). The spare check passed
on both revisions (``SPARES PASS 103 groups, 1957 spare cells, both revisions intact and
equal``), the density and fill-timing reports failed on their bad inputs, and the skew-source
report splits the 110 MHz skew of 1.339 ns into 0.852 ns of spread in the ungated tree and
0.486 ns of gated registers after its latest register.

