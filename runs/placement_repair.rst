Placement, first full-size run
==============================

The first placement of the whole design (commits 54effd9 for the RTL and
b4e70bf for the flow, 8 threads) reached detailed placement with every
macro, pin side and scan chain where the floorplan check wants them, but
with 0.8 ns of setup missing at the slow corner.

Before setup repair
-------------------

Timing at the slow corner with ideal clocks, 5% derates and 3% uncertainty,
after ``repair_design`` only::

   Startpoint: u_tile_cache.check_bank_addr[30]$_DFFE_PP_
   ...
   -9.238   data arrival time
   -0.817   slack (VIOLATED)
   tns max -166.643

The failing paths ran from the registered bank addresses of the tag stage
through the demand decision into the slot state table and the fill request
(``u_fill.ar_ty``, -0.772 ns). The cache's unit synthesis had put them at
5.1 ns. Placed, the 64-entry slot table spans the cache band, and the
decision's nets fan out to every slot, so wire and buffering took the rest.

Fix
---

``repair_timing -setup -setup_margin 0.1`` in the placement stage, ahead of
the final legalization. It inserted 6 buffers, resized 22 cells and swapped
pins on 7.

After
-----

=================== =========== ===========
Figure              before      after
=================== =========== ===========
setup WNS, slow     -0.817 ns   +0.030 ns
setup TNS, slow     -166.6 ns   0.000 ns
hold WNS, fast      -0.352 ns   -0.352 ns
utilization, start  56.0%       56.0%
=================== =========== ===========

The worst path is now the fill-queue full flag into the pipeline stall, which
reaches the evaluator's stepping registers through a chain of nine buffers
(``u_tile_cache.u_fill.queue_count`` to
``u_patch_evaluator.u_stepper_y.delta2_low``, 8.41 ns). It has no margin
toward the 115 MHz budget. The fix is in the RTL: the stall should reach the
evaluator through a register, with one more coordinate of skid in the cache.

The same stage against the 115 MHz period (run place-3, ``PERIOD=8.6957``,
from the same floorplan and power grid) met setup at +0.021 ns after setup
repair inserted 3 buffers and resized 39 cells, with the tag-stage paths into
``u_tile_cache.slot_state`` again the worst. That is placement with ideal
clocks and estimated wires only, and the ECO revision will be judged on the
routed 110 MHz database.

Hold is shown with ideal clocks and is repaired after the clock tree, which
this run did not build. Global routing, the tree and everything after were not
run.
