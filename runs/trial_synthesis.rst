Trial synthesis and the slot count
==================================

The first synthesis of the whole RTL (commit 54effd9, ORFS synthesis with
``flow/config.mk``, ABC area script, flat) sets ``TILE_SLOTS``. The
requirements plan about 32,000 cells and accept 32 to 64 slots, whichever
comes nearest. Both ends were synthesized, and the workload and steep bench
runs were made on each. The 32-slot figures come from a copy of the tree with the
parameter's default changed, because the bench may not override it.

============================ ============= =============
Figure                       64 slots      32 slots
============================ ============= =============
logic cells (no buffers,     47,851        43,029
ties or macros)
buffers and ties from ABC    51,762        46,743
flip-flops                   7,672         6,779
clock gates                  114           82
cell area with macros, um2   2,192,700     2,046,575
workload, pixels a kcycle    996           442
steep, pixels a kcycle       939           536
============================ ============= =============

Halving the slots saves 4,822 cells (10%) but the rate falls to 442 pixels a
kilocycle, far below the required 950. With 32 slots, (tx + 12 ty) mod 32
maps tiles inside one patch's 5x5 footprint onto the same slot, so the stream
refetches continually. Neither end comes near 32,000 cells, so the slot count
cannot bring the design to its planned size while it still meets the rate.
``TILE_SLOTS`` stays at 64.

The design is about 1.5 times the planned cell count. The largest parts in
unit synthesis were the tile cache (11,118 cells, 4,328 flops in its tags,
pins, fill queues and replay buffer), the patch evaluator (10,887 cells, most
of them in its two 18x16 multipliers) and the bilinear filter (5,976 cells).
The ABC buffers are removed again by the flow's repair steps. The miss against
the planned size is listed in ``signoff/pending``.
