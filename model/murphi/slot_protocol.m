-- tile_cache slot protocol, message level

const
  SLOT_COUNT    : 2;
  TILE_COUNT    : 3;
  BEAT_COUNT    : 2;
  REQUEST_COUNT : 4;
  REPLAY_DEPTH  : 2;
  BURST_BUDGET  : 1;
  QUEUE_DEPTH   : 1;
  LOOKAHEAD     : 2;
  MISS_LIMIT    : 2;
  FRAME_SPLIT   : 3;

  -- Protocol change: a tile becomes present once all of its beats are
  -- written. False gives the rule as first planned, present on the write
  -- of the burst's final beat, which the bank queues can reorder.
  ALL_BEATS_WRITTEN : true;

  -- Optional change: a demand miss also pins the slots of the tiles the
  -- head already has, so the prefetcher cannot take them while it waits.
  PIN_ON_MISS : false;

  -- Broken variants for the property tests, 0 in normal runs
  --   1 prefetch may evict a slot that is filling another tile
  --   2 present at the arrival of the final beat, not at its write
  --   3 replay restarts one request after the one that missed
  --   4 a demand miss respects the prefetch pins
  --   5 frame start leaves the slots valid
  --   6 replay does not wait for the tiles to be present
  FAULT : 0;

type
  Slot       : 0..SLOT_COUNT-1;
  Tile       : 0..TILE_COUNT-1;
  Beat       : 0..BEAT_COUNT-1;
  Index      : 0..REQUEST_COUNT-1;
  Position   : 0..REQUEST_COUNT;
  Line       : 0..REQUEST_COUNT-1;
  Frame      : 0..1;
  Part       : 0..1;
  Kind       : 0..4;
  PipeIndex  : 0..REPLAY_DEPTH-1;
  PipeCount  : 0..REPLAY_DEPTH;
  BurstIndex : 0..BURST_BUDGET-1;
  BurstCount : 0..BURST_BUDGET;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  WriteCount : 0..BEAT_COUNT;
  MissCount  : 0..MISS_LIMIT+1;

  Mode : enum { INVALID, FILLING, PRESENT };

  SlotState : record
    mode  : Mode;
    tile  : Tile;
    frame : Frame;
  end;

  -- The second tile is undefined for a request inside one tile.
  Request : record
    tile  : array [Part] of Tile;
    line  : Line;
    frame : Frame;
  end;

  -- Bursts, queued beats and SRAM words all carry the tile and frame they
  -- came from, so a read can tell whose data it got.
  Fill : record
    tile  : Tile;
    frame : Frame;
  end;

  PrefetchMessage : record
    tile : Tile;
    line : Line;
  end;

  PrefetchAction : enum { PIN, SKIP, EVICT, DROP };

var
  -- stream
  generated : Position;
  stream    : array [Index] of Request;
  frame     : Frame;

  -- issue unit and replay buffer
  next_issue  : Position;
  replay_wait : boolean;
  pipe        : array [PipeIndex] of Index;
  pipe_count  : PipeCount;

  -- stream head
  retired : Position;
  misses  : MissCount;

  -- messages
  demand_message   : Index;
  replay_message   : boolean;
  prefetch_message : PrefetchMessage;

  -- slot table and miss handler
  slot        : array [Slot] of SlotState;
  pin_line    : array [Slot] of Line;
  written     : array [Slot] of WriteCount;
  demand_head : Index;
  demand_tile : array [Slot] of Tile;
  wait_tile   : array [Slot] of Tile;

  -- prefetcher
  prefetch_next : Position;
  prefetch_part : Part;

  -- memory, bank write queues, banks
  burst       : array [BurstIndex] of Fill;
  burst_count : BurstCount;
  beat_next   : Beat;
  queue       : array [Beat] of array [QueueIndex] of Fill;
  queue_count : array [Beat] of QueueCount;
  bank        : array [Beat] of array [Slot] of Fill;

-- functions

function SlotOf(t : Tile) : Slot;
begin
  return t % SLOT_COUNT;
end;

function Running() : boolean;
begin
  return generated = REQUEST_COUNT;
end;

function Holds(s : Slot; t : Tile) : boolean;
begin
  return slot[s].mode = PRESENT & slot[s].tile = t;
end;

function Hit(r : Index) : boolean;
begin
  for p : Part do
    if !isundefined(stream[r].tile[p]) then
      if !Holds(SlotOf(stream[r].tile[p]), stream[r].tile[p]) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- The stream line is the line of the oldest request not yet retired.
function StreamLine() : Line;
begin
  return stream[retired].line;
end;

function HeadInFrame() : boolean;
begin
  return retired < REQUEST_COUNT & stream[retired].frame = frame;
end;

function Pinned(s : Slot) : boolean;
begin
  return slot[s].mode = PRESENT & !isundefined(pin_line[s])
         & HeadInFrame() & pin_line[s] >= StreamLine();
end;

function DemandOpen() : boolean;
begin
  return exists s : Slot do !isundefined(demand_tile[s]) endexists;
end;

-- A fill in flight is expected only for the tile its slot is filling.
-- Under the planned present rule a late beat can also land in a slot
-- already marked present for the same tile.
function FillExpected(f : Fill) : boolean;
var s : Slot;
begin
  s := SlotOf(f.tile);
  if f.frame != frame | slot[s].mode = INVALID | slot[s].tile != f.tile then
    return false;
  endif;
  if slot[s].mode = FILLING then
    return true;
  endif;
  return !ALL_BEATS_WRITTEN | FAULT = 2;
end;

function Action(m : PrefetchMessage) : PrefetchAction;
var s : Slot;
begin
  s := SlotOf(m.tile);
  if !HeadInFrame() then
    return DROP;
  endif;
  if m.line < StreamLine() then
    return DROP;
  endif;
  if slot[s].mode != INVALID & slot[s].tile = m.tile then
    return PIN;
  endif;
  if slot[s].mode = FILLING & FAULT != 1 then
    return SKIP;
  endif;
  if Pinned(s) then
    return SKIP;
  endif;
  return EVICT;
end;

procedure StartFill(s : Slot; t : Tile; l : Line);
begin
  slot[s].mode := FILLING;
  slot[s].tile := t;
  slot[s].frame := frame;
  pin_line[s] := l;
  written[s] := 0;
  burst[burst_count].tile := t;
  burst[burst_count].frame := frame;
  burst_count := burst_count + 1;
end;

procedure MarkPresent(s : Slot);
begin
  slot[s].mode := PRESENT;
end;

procedure PopPipe();
begin
  for i : PipeIndex do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    endif;
  endfor;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

-- stream generation

ruleset kind : Kind; step : 0..1 do
  rule "evaluator chooses request"
    generated < REQUEST_COUNT
    & ((generated = 0 | generated = FRAME_SPLIT) -> step = 0)
  ==>
  var r : Index;
  begin
    r := generated;
    switch kind
      case 0: stream[r].tile[0] := 0;
      case 1: stream[r].tile[0] := 1;
      case 2: stream[r].tile[0] := 2;
      case 3: stream[r].tile[0] := 0; stream[r].tile[1] := 1;
      case 4: stream[r].tile[0] := 2; stream[r].tile[1] := 1;
    endswitch;

    if r = 0 then
      stream[r].line := 0;
      stream[r].frame := 0;
    elsif r = FRAME_SPLIT then
      stream[r].line := 0;
      stream[r].frame := 1;
    else
      stream[r].line := stream[r - 1].line + step;
      stream[r].frame := stream[r - 1].frame;
    endif;

    generated := generated + 1;
  end;
endruleset;

-- issue unit

rule "issue request"
  Running() & !replay_wait & next_issue < REQUEST_COUNT
  & pipe_count < REPLAY_DEPTH & stream[next_issue].frame = frame
==>
begin
  pipe[pipe_count] := next_issue;
  pipe_count := pipe_count + 1;
  next_issue := next_issue + 1;
end;

rule "replay arrives"
  replay_message
==>
begin
  if !replay_wait then
    error "replay message while the issue unit is running";
  endif;
  replay_message := false;
  replay_wait := false;
end;

-- stream head

rule "tag check"
  Running() & pipe_count > 0
==>
var r : Index;
    s : Slot;
    t : Tile;
begin
  r := pipe[0];

  if Hit(r) then
    for p : Part do
      if !isundefined(stream[r].tile[p]) then
        t := stream[r].tile[p];
        s := SlotOf(t);
        assert slot[s].mode = PRESENT "ownership: hit reads a slot that is filling";
        for b : Beat do
          assert !isundefined(bank[b][s].tile) "data: hit reads an unwritten word";
          assert bank[b][s].tile = t & bank[b][s].frame = stream[r].frame
                 "data: hit returns another tile's data";
        endfor;
      endif;
    endfor;

    assert r = retired "order: request retires out of stream order";
    retired := retired + 1;
    misses := 0;
    PopPipe();

    if prefetch_next <= r then
      prefetch_next := r + 1;
      prefetch_part := 0;
    endif;
  else
    if !isundefined(demand_message) then
      error "demand miss while another is in flight";
    endif;
    misses := misses + 1;
    assert misses <= MISS_LIMIT "progress: head request keeps missing";
    demand_message := r;
    if PIN_ON_MISS then
      for p : Part do
        if !isundefined(stream[r].tile[p]) then
          t := stream[r].tile[p];
          if Holds(SlotOf(t), t) then
            pin_line[SlotOf(t)] := stream[r].line;
          endif;
        endif;
      endfor;
    endif;

    for i : PipeIndex do
      undefine pipe[i];
    endfor;
    pipe_count := 0;
    if FAULT = 3 then
      next_issue := r + 1;
    else
      next_issue := r;
    endif;
    replay_wait := true;
  endif;
end;

-- miss handler

rule "demand arrives"
  !isundefined(demand_message)
==>
var r : Index;
    t : Tile;
begin
  r := demand_message;
  undefine demand_message;
  if !isundefined(demand_head) then
    error "demand miss while the miss handler is busy";
  endif;

  demand_head := r;
  for p : Part do
    if !isundefined(stream[r].tile[p]) then
      t := stream[r].tile[p];
      if !Holds(SlotOf(t), t) then
        demand_tile[SlotOf(t)] := t;
      endif;
    endif;
  endfor;
end;

ruleset s : Slot do
  rule "demand evicts"
    !isundefined(demand_tile[s]) & burst_count < BURST_BUDGET
    & (slot[s].mode = INVALID
       | (slot[s].mode = PRESENT & slot[s].tile != demand_tile[s]))
    & (FAULT = 4 -> !Pinned(s))
  ==>
  begin
    StartFill(s, demand_tile[s], stream[demand_head].line);
    wait_tile[s] := demand_tile[s];
    undefine demand_tile[s];
  end;

  rule "demand joins fill"
    !isundefined(demand_tile[s]) & slot[s].mode != INVALID
    & slot[s].tile = demand_tile[s]
  ==>
  begin
    wait_tile[s] := demand_tile[s];
    undefine demand_tile[s];
  end;
endruleset;

-- Replay is released by the present state of the tiles, polled, so a fill
-- that lands before the handler looks is never missed.
rule "miss handler sends replay"
  !isundefined(demand_head) & !DemandOpen() & !replay_message
  & (FAULT = 6
     | forall s : Slot do
         isundefined(wait_tile[s]) | Holds(s, wait_tile[s])
       endforall)
==>
begin
  replay_message := true;
  undefine demand_head;
  for s : Slot do
    undefine wait_tile[s];
  endfor;
end;

-- prefetcher

rule "prefetcher visits tile"
  Running() & prefetch_next < REQUEST_COUNT
  & prefetch_next <= retired + LOOKAHEAD
  & stream[prefetch_next].frame = frame
  & isundefined(prefetch_message.tile)
==>
var r : Index;
begin
  r := prefetch_next;
  prefetch_message.tile := stream[r].tile[prefetch_part];
  prefetch_message.line := stream[r].line;

  if prefetch_part = 0 & !isundefined(stream[r].tile[1]) then
    prefetch_part := 1;
  else
    prefetch_part := 0;
    prefetch_next := r + 1;
  endif;
end;

-- A prefetch that needs a burst waits while the budget is used or a demand
-- still has a burst to issue, which gives demand the priority.
rule "prefetch arrives"
  !isundefined(prefetch_message.tile)
  & (Action(prefetch_message) = EVICT
     -> (burst_count < BURST_BUDGET & !DemandOpen()))
==>
var s : Slot;
begin
  s := SlotOf(prefetch_message.tile);
  switch Action(prefetch_message)
    case PIN:
      pin_line[s] := prefetch_message.line;
    case EVICT:
      StartFill(s, prefetch_message.tile, prefetch_message.line);
    case SKIP, DROP:
  endswitch;
  undefine prefetch_message;
end;

-- memory returns bursts in issue order

rule "memory returns beat"
  burst_count > 0 & queue_count[beat_next] < QUEUE_DEPTH
==>
var b : Beat;
    f : Fill;
begin
  b := beat_next;
  f := burst[0];
  if !FillExpected(f) then
    error "beat arrives for a slot that is not filling its tile";
  endif;

  queue[b][queue_count[b]] := f;
  queue_count[b] := queue_count[b] + 1;

  if FAULT = 2 & b = BEAT_COUNT - 1 then
    MarkPresent(SlotOf(f.tile));
  endif;

  if b = BEAT_COUNT - 1 then
    for i : BurstIndex do
      if i + 1 < burst_count then
        burst[i] := burst[i + 1];
      endif;
    endfor;
    burst_count := burst_count - 1;
    undefine burst[burst_count];
    beat_next := 0;
  else
    beat_next := b + 1;
  endif;
end;

-- bank writes

ruleset b : Beat do
  rule "bank writes beat"
    queue_count[b] > 0
  ==>
  var f : Fill;
      s : Slot;
  begin
    f := queue[b][0];
    s := SlotOf(f.tile);
    if !FillExpected(f) then
      error "bank write for a slot that is not filling its tile";
    endif;

    bank[b][s] := f;
    for i : QueueIndex do
      if i + 1 < queue_count[b] then
        queue[b][i] := queue[b][i + 1];
      endif;
    endfor;
    queue_count[b] := queue_count[b] - 1;
    undefine queue[b][queue_count[b]];

    written[s] := written[s] + 1;
    if ALL_BEATS_WRITTEN & FAULT != 2 then
      if written[s] = BEAT_COUNT then
        MarkPresent(s);
      endif;
    elsif FAULT != 2 & b = BEAT_COUNT - 1 then
      MarkPresent(s);
    endif;
    if written[s] = BEAT_COUNT then
      undefine written[s];
    endif;
  end;
endruleset;

-- frame start

rule "frame start"
  Running() & frame = 0 & retired < REQUEST_COUNT
  & stream[retired].frame = 1
  & isundefined(demand_head) & isundefined(demand_message)
  & burst_count = 0
  & forall b : Beat do queue_count[b] = 0 endforall
  & forall s : Slot do slot[s].mode != FILLING endforall
==>
begin
  frame := 1;
  if FAULT != 5 then
    for s : Slot do
      slot[s].mode := INVALID;
      undefine slot[s].tile;
      undefine slot[s].frame;
      undefine pin_line[s];
      undefine written[s];
    endfor;
  endif;
  undefine prefetch_message;
end;

rule "stream finished"
  retired = REQUEST_COUNT
==>
begin
end;

startstate "reset"
begin
  generated := 0;
  undefine stream;
  frame := 0;

  next_issue := 0;
  replay_wait := false;
  undefine pipe;
  pipe_count := 0;

  retired := 0;
  misses := 0;

  undefine demand_message;
  replay_message := false;
  undefine prefetch_message;

  for s : Slot do
    slot[s].mode := INVALID;
    undefine slot[s].tile;
    undefine slot[s].frame;
  endfor;
  undefine pin_line;
  undefine written;
  undefine demand_head;
  undefine demand_tile;
  undefine wait_tile;

  prefetch_next := 0;
  prefetch_part := 0;

  undefine burst;
  burst_count := 0;
  beat_next := 0;
  undefine queue;
  for b : Beat do
    queue_count[b] := 0;
  endfor;
  undefine bank;
end;

-- properties

invariant "ownership: every fill in flight belongs to its slot's tile"
  (forall i : BurstIndex do
     i < burst_count -> FillExpected(burst[i])
   endforall)
  & (forall b : Beat do
       forall j : QueueIndex do
         j < queue_count[b] -> FillExpected(queue[b][j])
       endforall
     endforall);

invariant "ownership: one fill per slot"
  forall i : BurstIndex do
    forall j : BurstIndex do
      (i < j & j < burst_count)
      -> SlotOf(burst[i].tile) != SlotOf(burst[j].tile)
    endforall
  endforall;

liveness "stream finishes"
  retired = REQUEST_COUNT;
