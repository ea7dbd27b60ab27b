Electromigration of the supply grid and the clock nets
======================================================

The block's supply grid and its clock nets are held to the average current limits of the
technology LEF (``DCCURRENTDENSITY AVERAGE``). The grid contains the Metal1 rails (0.44 um),
the stacks from the rails to TopMetal1 (two cuts on every cut layer), the Metal5 straps (2.2 um,
4 um over the SRAMs), the TopMetal1 straps (6 um) and ring (10 um), and the SRAM Metal4 pins.
Run em-1 is ``make check-em`` on both revisions and ``make check-em-bad`` on the 110 MHz one, on
the working tree over b7adf02, with ``scripts/em.mk`` read after the Makefile. It read the IR
runs of signoff-12 (110 MHz) and signoff-13 (115 MHz) in the release's sign-off folders, the
final databases of both revisions and their views. Each revision took about a minute at one
thread.

Method
------

``scripts/em_shapes.tcl`` writes every supply shape of the database (wires, via enclosures, cell
and SRAM pins, block pins), every supply via with its cuts, and for every clock net its
narrowest wire on each layer, its via with the fewest cuts on each cut layer and the Liberty
capacitance of its input pins. ``scripts/check_em.py`` reads the limits from the LEF and fails if
a routing layer or a cut layer between two routing layers has none. The contact layer below
Metal1 is not held, since no wire current flows through it.

A wire segment of the IR model's current table is held over its width. The width is the
narrowest cross-section along the segment, where at each point the widest supply shape that holds
the point counts, measured across the segment's main direction. About 10% of the Metal1 rows join
nodes that the IR model merged (a rail to a cell's pin), so they are not parallel to an axis,
and the same rule applies to them. A segment that leaves the net's shapes anywhere fails the
check.

A via row is matched to the database's via of that layer pair at either end. The IR model keeps
a small via as one resistor at its centre and merges nodes closer than its node pitch, so 182
rows end up as far as 0.89 um off their via's cuts and are matched to the nearest via within
10 um. The model does not lump a stack. Each cut layer of a rail stack is its own via in the
database and its own row, and its current is shared by the via's two cuts. The model joins
1,400 of the large arrays (TopVia1 arrays, nearly all of 8 to 24 cuts, and the 72-cut Via4
arrays on the SRAM pins) at several nodes, and each of their rows is then held as if it flowed
through one cut. Two vias of the database carry no row.

A clock net carries 2 C V f on average, with f the 115 MHz clock (8.6957 ns) for both revisions,
V the fast corner's 1.32 V and C the net's whole capacitance. C is the larger of the slow and
fast extractions plus the input pins' capacitance, each pin taking the largest value of the slow
and fast Liberty files. The current is held at the net's narrowest wire on each layer and its
via with the fewest cuts, which bounds every segment of the net. The nets checked are the 3,469
of sigType CLOCK, and the clock network of clk and reg_clk traced from the SDC gives the same
3,469 nets. The bound passed on every net, so no downstream capacitance was computed. The
script does not refine a miss of the bound and reports it as ``by the whole-net bound``.

Limits
------

=========================== ========== ==========================
Layer                       Limit      Unit
=========================== ========== ==========================
Metal1                      1          mA per um of width
Metal2 to Metal5            2          mA per um of width
TopMetal1                   15         mA per um of width
TopMetal2                   16         mA per um of width
Via1 to Via4                0.4        mA per cut
TopVia1                     1.4        mA per cut
TopVia2                     10         mA per cut
=========================== ========== ==========================

Results
-------

Both revisions pass. The worst use of the limit on each layer (VDD and VSS together) is:

========== ======== ======== ========= ========= ===================== ====
Layer      Size     Limit    110 MHz   115 MHz   Place (um)            Net
========== ======== ======== ========= ========= ===================== ====
Metal1     0.44 um  0.44 mA  23.48%    24.59%    (232.903, 805.140)    VDD
Metal4     2.81 um  5.62 mA  0.14%     0.15%     (1529.185, 934.435)   VDD
Metal5     4.0 um   8.0 mA   0.16%     0.17%     (572.053, 942.230)    VDD
TopMetal1  6.0 um   90 mA    0.16%     0.17%     (1073.440, 924.240)   VDD
Via1       2 cuts   0.8 mA   6.44%     6.73%     (569.440, 805.140)    VDD
Via2       2 cuts   0.8 mA   6.44%     6.73%     (569.440, 805.140)    VDD
Via3       2 cuts   0.8 mA   6.44%     6.73%     (569.440, 805.140)    VDD
Via4       2 cuts   0.8 mA   6.44%     6.73%     (569.440, 805.140)    VDD
TopVia1    2 cuts   2.8 mA   1.84%     1.92%     (569.440, 805.140)    VDD
========== ======== ======== ========= ========= ===================== ====

The places are the same in both revisions. The grid has no Metal2, Metal3, TopMetal2 or TopVia2
shapes. The worst Metal1 segments lie in the VDD rail at y = 805.14 um and the VSS rail at
y = 808.92 um between x = 230 and 570 um. That row, below bank 2, holds eight level-7 buffers
of the register clock tree and buffers of the clk tree, which are among the largest cell loads
after the SRAMs. The worst rail stack is the one at x = 569.44 um in the same row. The report's
lines for the 115 MHz revision::

   Metal1       664393   24.59%   0.1082 mA   0.440 um   0.440 mA  (232.903, 805.140) VDD
   Via1          12260    6.73%   0.0538 mA     2 cuts   0.800 mA  (569.440, 805.140) VDD
   EM PASS grid worst 24.59% (Metal1), clock worst 30.69% (Metal2)

The clock nets are the same in both revisions. Their worst use is 30.69% on every layer from
Metal2 to Metal5 and every cut layer from Via1 to Via4. It occurs on one net,
``clknet_7_47_0_clk_regs`` (404.4 fF with 4 pins, driven by an sg13g2_buf_8), which carries
0.1228 mA against 0.4 mA for a 0.2 um wire or a single cut. No clock net has a Metal1 or
TopMetal1 wire.

================= ============ ============ ================================
Clock nets        110 MHz      115 MHz      Net
================= ============ ============ ================================
Largest C         404.37 fF    404.39 fF    clknet_7_47_0_clk_regs
Average current   0.1228 mA    0.1228 mA    clknet_7_47_0_clk_regs
Worst use         30.69%       30.69%       Metal2 to Metal5, Via1 to Via4
================= ============ ============ ================================

No segment is over its limit, so nothing is listed for a later base.

The failing input
-----------------

``make check-em-bad`` runs the check on two copies of the 110 MHz VDD currents, and both failed
as expected. The first copy has its first Metal1 segment raised to 1 mA::

   MISS grid Metal1 227.3% 1.0000 mA over 0.440 um at (14.084, 245.700) VDD
   EM FAIL 1 supply and 0 clock items over the limit, grid worst 227.27% (Metal1), clock worst 30.69% (Metal2)

The second has a garbled current on line 1000, which fails with ``VDD.current.csv line 1000:
unparsed line``. The 115 MHz revision was not run with the bad inputs. The check was also run
by hand, outside the make targets, on the same 110 MHz inputs. It failed on a LEF without the
Via3 limit, on a segment moved 1 um off its rail, on a missing current file, on a shape dump cut
short, and on the clock nets at a 2.5 ns period (8 misses of the bound at 106.8%).

What is not checked
-------------------

* Peak and RMS current. The LEF gives only average limits, so the reversing current of the
  clock nets is held to the stricter average limit, and self-heating by RMS current is not
  estimated.
* The grid at any load but the workload's average power in the IR run, at its typical corner.
  The limits are taken as the LEF gives them, with no derating for temperature.
* Current inside the cells and macros, such as that of the clock pins and of the cell pins that
  a clock net lands on.
* Signal nets other than the clock nets.
* The feed of the block pins from the top level, which the IR model takes as ideal sources.
