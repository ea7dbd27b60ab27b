Layer density of the final layout
=================================

Sign-off's DRC runs the kit's main rules and notes that density was not checked, since the
kit's density rules apply after fill and the block carries none. Run density-1 ran the kit's
density deck on the final 110 MHz GDS (``make report-density``, the database of closure-3, at
7447dde, two threads, 13 minutes). The 115 MHz revision differs in 12 cells and was not run.

========== ======== =============== ======================================
Layer      Density  Kit's limits    Shortfall
========== ======== =============== ======================================
Activ      31.44%   35% to 55%      3.6 points
GatPoly    20.55%   at least 15%    none
Metal1     26.63%   35% to 60%      8.4 points
Metal2     15.69%   35% to 60%      19.3 points
Metal3     19.90%   35% to 60%      15.1 points
Metal4     15.42%   35% to 60%      19.6 points
Metal5     11.26%   35% to 60%      23.7 points
TopMetal1  24.97%   25% to 70%      0.03 points
TopMetal2  0.00%    25% to 70%      left to the top level
========== ======== =============== ======================================

Every global minimum except that of GatPoly is missed, and the local rule for 800 um windows
(MnFil.h, at least 25% of metal and metal fill) is missed in every window checked on Metal2 to
Metal5 (20 markers each) and once on Metal1. No maximum is exceeded. The deck's own report
lines are::

   Metal2     Density % = 15.69%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 11.26%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 24.97%  [Min = 25.00%,  Max = 70.00%]

So the block needs metal and active fill, by the top level or in the block's GDS, before the
chip can pass the kit's density rules. No fill was tried here. ``scripts/report_density.py``,
which makes the table from the deck's log and markers, fails when the log has no density line
for a layer; it was seen to fail on an empty log.
