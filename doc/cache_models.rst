Tile cache slot protocol models
===============================

Each of the 64 slots of ``tile_cache`` is INVALID, FILLING(tile) or
PRESENT(tile). The tag check at the head of the pixel stream hits only when
every tile a request needs is PRESENT. A miss squashes that request and every
younger one in the pipeline, evicts the slots it needs and re-issues the
squashed coordinates from the replay buffer once its tiles are present. The
prefetcher runs ahead of the stream and pins each slot to the last line that
needs it, and it never evicts a pinned slot. A demand miss ignores the pins
(design review, DR-2). A fill is written through per-bank queues into
single-port banks whose output register is held between reads (Pahrump-warp
architecture, Pixel order and cache).

This protocol was checked with two Murphi models before the RTL was written, at
the smallest size at which two tiles fight over one slot. Both are in
``model/murphi`` and run with ``make -C model/murphi all`` (Rumur, outside
CI). The models found two faults in the protocol as first written and one
weakness. The fixes are switches in the models and are on by default. The
specification must take them over before the RTL is written.

Slot protocol model
-------------------

``slot_protocol.m`` treats the issue unit, the stream head, the miss handler
and slot table, the prefetcher, the memory and the bank writers as agents that
exchange messages (demand, prefetch, burst, beat, replay). Any interleaving of
the agents is allowed. A message that the receiving state does not expect is
an error, for example a beat for a slot that is not filling its tile, a replay
while the issue unit runs or a second demand while one is open. A hit reads
the slot's words in the same step as its tag check.

Tag pipeline model
------------------

``tag_pipeline.m`` has one rule for a clock cycle that moves the whole
pipeline: issue (from the evaluator or the replay buffer), tag check, bank
read and capture, which also retires the request. The rule holds the slot
table, pins, miss handler, replay buffer, burst FIFO, per-bank fill queues,
SRAM words, output registers and held flags. The only stalls are the output
stall and a full fill queue. Every cycle the model picks a memory beat or
none, the output ready, and whether the evaluator's line set-up gives the
prefetcher a new tile. All decisions in a cycle read the registered state at
its start, and evictions and the present state take effect at its end.

Sizes
-----

======================  ==================  ==================
item                    slot_protocol       tag_pipeline
======================  ==================  ==================
slots, tiles            2, 3                2, 3
slot of two tiles       tiles 0 and 2       tiles 0 and 2
tiles a request         1 or 2              1 or 2
banks, beats a burst    2, 2                2, 4
words a slot and bank   1                   2
requests                4                   4
frames                  3 + 1, or 4 in one  3 + 1, or 4 in one
replay buffer           2 entries           2 entries
bursts in flight        1                   2
fill queue depth        1                   2
prefetch look-ahead     2 requests          2, or 3 in one frame
======================  ==================  ==================

Each request picks one of five tile sets ({0}, {1}, {2}, {0, 1}, {2, 1}) and
stays on the line of the request before it or moves to the next, so every
stream of four such requests is checked, among them the alternation 0, 2, 0
of DR-2. In ``tag_pipeline`` the first tile of a request is read from bank 0
and the second (or the first again) from bank 1. The word a request reads
changes with every request in bank 0 and with every second request in bank
1, the way x[1] and x[2] step as the window moves along a row. Beat k of a
burst goes to bank k mod 2, word k div 2.

Properties
----------

============  ==========================================================
property      check
============  ==========================================================
ownership     Every burst and queued beat belongs to the tile its slot is
              filling, at most one burst is in flight for a slot, and a
              bank read addresses only a slot that is PRESENT with the
              request's tile.
data          Every word a hit reads (captures, in ``tag_pipeline``) holds
              the request's own tile and frame.
order         Requests retire in stream order, each exactly once, and a
              squashed request is still in the replay buffer.
progress      The stream always finishes, and the head misses at most
              twice before it hits.
============  ==========================================================

``slot_protocol`` checks progress with Rumur's liveness property (from every
state the last request can still retire) and its stuck-state deadlock
detection. ``tag_pipeline`` uses stuttering deadlock detection instead,
because its clock rule is always enabled. After its last request it starts
over, so a hang shows up as a state that no input can change. The miss bound
catches a head that keeps missing. A broken variant of each model must fire
each of these checks (see below).

Decisions in the models
-----------------------

The protocol left these points open, and the RTL should follow the models:

* The stream line that pins are compared against is the line of the oldest
  request that has not yet passed the tag check.
* A prefetcher that falls behind the head jumps to it. A prefetch request
  for a line the stream has already passed is dropped.
* A prefetch that needs a burst waits, and does not skip, while all bursts
  are in flight or a demand still has a burst to issue. This gives demand
  its priority.
* The replay buffer holds the coordinates from the evaluator, from the
  oldest request that has not passed the tag check onwards. Replay reads it
  with its own pointer and re-issued coordinates are not written again. A
  squash during a replay moves the pointer back to the new head. The
  evaluator issues nothing until the replay pointer has caught up.
* A miss is acted on only in a cycle in which the pipeline moves. The SRAM
  read is launched in the cycle that moves the request from the bank stage
  to capture, so nothing is read while stalled and fill writes go on.
* A full fill queue stalls the whole pipeline, and ``m_axi_rready`` is low
  while the queue of the next beat's bank is full.
* Frame start is taken after the last request of the frame has retired.
  The prefetcher does not cross into the next frame before it. Pins are not
  cleared, because an INVALID slot ignores its pin and every fill writes a
  new one.

Results
-------

In the configuration column, 3 + 1 is three requests, a frame start and one
more request, and 4 is one frame of four requests. Ahead 3 raises the
prefetch look-ahead to three requests, and one miss turns on the pin on miss
and lowers the miss bound to one. Runs used four threads, and the times are
those the verifier reports (add about ten seconds of C compilation for
each).

=========================  ====================  ==========  =========  =====  ======
run                        configuration         state bits  states     time   result
=========================  ====================  ==========  =========  =====  ======
slot_protocol              3 + 1                 144         3,140,576  44 s   pass
slot_protocol_one_frame    4                     144         6,989,184  114 s  pass
slot_protocol_pin_on_miss  4, one miss           143         7,177,186  111 s  pass
tag_pipeline               3 + 1                 194         957,246    13 s   pass
tag_pipeline_one_frame     4, ahead 3            194         2,721,842  40 s   pass
tag_pipeline_pin_on_miss   4, ahead 3, one miss  193         2,733,022  48 s   pass
=========================  ====================  ==========  =========  =====  ======

``make all`` takes about seven minutes. ``make planned`` runs the protocol
as first written and ``make faults`` the broken variants. Both targets fail
unless each run reports the expected property.

Findings
--------

F1, present on the final beat's write (data)
  The rule said a tile becomes present when its last beat is written. The
  per-bank queues reorder writes across banks, so beat 31 (bank 3) can be
  written while beat 30 (bank 2) still waits behind pixel reads of bank 2.
  In ``slot_protocol`` a prefetch of tile 0 returns beat 0 into bank 0's
  queue and beat 1 into bank 1's queue, bank 1 writes first, the slot turns
  PRESENT, and the first request hits and reads bank 0's unwritten word. In
  ``tag_pipeline`` (one frame, look-ahead 3, stream {1}, {1}, {1}, {0, 1})
  beat 2 of tile 0 waits in bank 0's queue while requests 1 and 2 read
  bank 0 at new words, bank 1 is held and takes beat 3, and request 3
  captures bank 0, word 1 before it is written.
  Fix: the slot becomes PRESENT when its count of written beats reaches 32.

  Bench test: at unit level, prefetch a tile and delay its beats 30 and 31
  so that beat 30 arrives while the pixel path reads bank 2 at a new word
  on three cycles in a row and bank 3 is held. The next request reads tile
  row 7, pixels 4 and 5 of that tile. Expected: the pixel matches the
  reference, and an assertion that no beat of a PRESENT slot is still
  queued never fires.

F2, prefetch evicts a slot under a hit in flight (ownership)
  A pin protects a slot only for requests at or after the head. A request
  that has passed the tag check but not yet read the banks is not covered.
  In ``tag_pipeline`` (stream {0} line 0, {0, 1} line 1, {2} line 2) the
  pin of slot 0 is 1 when request 1 hits and stops in the bank stage behind
  an output stall. The head is request 2 on line 2, so the prefetcher sees
  slot 0 unpinned and evicts it for tile 2. When the output is ready again
  request 1 reads a FILLING slot. With the 60-cycle memory the data are
  wrong once the stall outlasts the fill, about 100 cycles of
  ``m_axis_tready`` low. The same happens without any stall when the
  prefetcher evicts a slot in the very cycle a request hits on it in the
  tag stage (stream {0, 1}, {2}, {2, 1} line 1, {0} line 2, found with the
  guard on the bank stage only).
  Fix: the prefetcher never evicts a slot that the request in the tag stage
  or in any stage up to the bank read uses. The slot numbers are already in
  those stages, so this costs four compares a stage.

  Bench test: end a line with a request on a tile whose slot no later line
  has pinned, and let the prefetcher reach a tile of a later line on the
  same slot while the next line starts on other slots. Hold
  ``m_axis_tready`` low for 200 cycles while the last request of the line
  is between the tag check and the bank read. Expected: every output pixel
  matches the reference, and an assertion that no bank read addresses a
  FILLING slot never fires.

W1, a head can miss twice (progress, weakness)
  A demand fill pins the slots it fills, but not the slots of tiles the
  head already holds. In ``tag_pipeline`` (stream {2} line 0, {0} line 1,
  {0, 1} line 2, {2} line 3) tile 0 arrives by demand for line 1 with pin 1.
  Request 2 on line 2 misses on tile 1, and while it waits the prefetcher
  evicts tile 0 for request 3, so request 2 misses again.
  ``slot_protocol`` finds the same pattern. Nothing hangs and the data stay
  right, but each such miss costs a fill of about 100 cycles.
  Change (optional): on a miss, also pin the held tiles' slots to the head's
  line. With it both models prove one miss per request.

  Bench test: the stream above on one slot pair. Expected: correct pixels
  and at most two demand misses for the request, one with the change.

DR-2 under the old rule
  With demand bound by the pins, the stream {0}, {1}, {2} on one line
  stops: the prefetcher pins slot 0 for tile 0 on that line, and the demand
  for tile 2 waits for the pin forever. With the planned rule the same
  stream finishes. This backs the bench run of DR-2 with the rotated mesh,
  which must finish the frame.

Broken variants
---------------

==========================================  ==================================
variant                                     property that fired
==========================================  ==================================
slot: prefetch evicts a FILLING slot        ownership (fill in flight)
slot: present on arrival of the final beat  data (unwritten word)
slot: replay starts after the missed one    order
slot: demand respects the pins              deadlock, and liveness
slot: frame start keeps the slots           data (tile of the last frame)
slot: replay before the tiles are present   progress (miss bound)
pipe: tag check ignores FILLING             ownership (bank read)
pipe: fill write keeps the held flag        data (another tile's data)
pipe: squash keeps the issue stage          order
pipe: replay on the fill-done pulse         deadlock
pipe: one-entry replay buffer               order (replay window)
==========================================  ==================================

Two checks could not be made to fail. With the held flags left set at frame
start, no error is found, because the first hit in a new frame needs a fill
and every fill writes every bank, which clears the flags. With frame start
no longer waiting for fills, no error is found either, because no fill is
ever in flight when the last request of a frame retires. Both rules stay
in the RTL, but the models do not exercise them.

What the models leave out
-------------------------

* Two slots, three tiles, two banks and four requests stand for 64 slots,
  four banks and whole frames. A request touches at most two tiles, not four.
* The memory answers a burst from the next cycle on, not after 60 cycles,
  so some traces are shorter than the bench can make them. F2 needs a long
  output stall on the bench for the same reason.
* The nine-cycle hit path is four stages (issue, tag, bank, capture). The
  filter and ``stream_out`` are left out, and their backpressure is one
  ready input.
* The prefetcher visits the tiles of each request, not the tile span of a
  line, and looks ahead two or three requests instead of two blocks.
* Resets, AXI error responses, frame overrun and the wrap of line numbers
  are not modelled. There are two frames at most and the frame boundary is
  fixed at request 3.
* ``tag_pipeline`` has no liveness property. It relies on stuttering
  deadlock detection and the miss bound, which would miss a hang in which
  the prefetcher or memory kept changing state forever. Neither can,
  because both only move forward through a finite stream.
