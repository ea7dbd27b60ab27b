-- tile_cache tag and bank pipeline, one rule per clock cycle

const
  SLOT_COUNT    : 2;
  TILE_COUNT    : 3;
  BANK_COUNT    : 2;
  WORD_COUNT    : 2;
  BEAT_COUNT    : 4;
  REQUEST_COUNT : 4;
  FRAME_SPLIT   : 3;
  REPLAY_DEPTH  : 2;
  BURST_BUDGET  : 2;
  QUEUE_DEPTH   : 2;
  LOOKAHEAD     : 2;
  MISS_LIMIT    : 2;

  -- Protocol changes found by the models. False gives the rule as first
  -- planned.
  --   ALL_BEATS_WRITTEN  present once every beat is written, not on the
  --                      write of the burst's final beat
  --   IN_FLIGHT_GUARD    prefetch never evicts a slot that a request in
  --                      the tag or bank stage is about to read
  --   GUARD_TAG_STAGE    false leaves the tag stage out of that guard
  ALL_BEATS_WRITTEN : true;
  IN_FLIGHT_GUARD   : true;
  GUARD_TAG_STAGE   : true;

  -- Optional change: a demand miss also pins the slots of the tiles the
  -- head already has, so the prefetcher cannot take them while it waits.
  PIN_ON_MISS : false;

  -- Broken variants for the property tests, 0 in normal runs
  --   1 tag check compares the tag and ignores the filling state
  --   2 a fill write leaves the bank's held flag set
  --   3 a squash leaves the request in the issue stage running
  --   4 replay waits for the fill-done pulse instead of the present state
  --   5 replay buffer one entry deep
  FAULT : 0;

type
  Slot       : 0..SLOT_COUNT-1;
  Tile       : 0..TILE_COUNT-1;
  Bank       : 0..BANK_COUNT-1;
  WordIndex  : 0..WORD_COUNT-1;
  Address    : 0..SLOT_COUNT*WORD_COUNT-1;
  Beat       : 0..BEAT_COUNT-1;
  Index      : 0..REQUEST_COUNT-1;
  Position   : 0..REQUEST_COUNT;
  Line       : 0..REQUEST_COUNT-1;
  Frame      : 0..1;
  Part       : 0..1;
  Kind       : 0..4;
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
  end;

  -- The second tile is undefined for a request inside one tile. The first
  -- tile is read from bank 0, the second (or the first again) from bank 1.
  Request : record
    tile  : array [Part] of Tile;
    line  : Line;
    frame : Frame;
  end;

  -- Bursts, queued beats, SRAM words and output registers all carry the
  -- tile and frame they came from.
  Word : record
    tile  : Tile;
    frame : Frame;
  end;

  QueueEntry : record
    tile  : Tile;
    frame : Frame;
    word  : WordIndex;
  end;

var
  -- stream
  generated : Position;
  stream    : array [Index] of Request;
  frame     : Frame;

  -- pipeline registers, undefined for a bubble
  stage_issue   : Index;
  stage_tag     : Index;
  stage_bank    : Index;
  stage_capture : Index;

  -- replay buffer and stream pointers
  fetched     : Position;
  issue_next  : Position;
  head        : Position;
  retired     : Position;
  replay_wait : boolean;
  misses      : MissCount;

  -- slot table, pins, miss handler
  slot        : array [Slot] of SlotState;
  pin_line    : array [Slot] of Line;
  written     : array [Slot] of WriteCount;
  demand_tile : array [Slot] of Tile;
  wait_tile   : array [Slot] of Tile;
  wait_seen   : array [Slot] of boolean;

  -- prefetcher
  prefetch_next : Position;
  prefetch_part : Part;

  -- memory
  burst       : array [BurstIndex] of Word;
  burst_count : BurstCount;
  beat_next   : Beat;

  -- banks
  queue       : array [Bank] of array [QueueIndex] of QueueEntry;
  queue_count : array [Bank] of QueueCount;
  bank        : array [Bank] of array [Address] of Word;
  output      : array [Bank] of Word;
  held        : array [Bank] of Address;

-- functions

function SlotOf(t : Tile) : Slot;
begin
  return t % SLOT_COUNT;
end;

function Running() : boolean;
begin
  return generated = REQUEST_COUNT;
end;

function TileFor(r : Index; b : Bank) : Tile;
begin
  if b = 1 & !isundefined(stream[r].tile[1]) then
    return stream[r].tile[1];
  endif;
  return stream[r].tile[0];
end;

function Holds(s : SlotState; t : Tile) : boolean;
begin
  if FAULT = 1 then
    return s.mode != INVALID & s.tile = t;
  endif;
  return s.mode = PRESENT & s.tile = t;
end;

-- As the window moves along a row, the word it needs changes every
-- request in bank 0 and every second request in bank 1, the way x[1] and
-- x[2] step at different pixels.
function AddressFor(r : Index; b : Bank) : Address;
begin
  return SlotOf(TileFor(r, b)) * WORD_COUNT + (r / (b + 1)) % WORD_COUNT;
end;

function Uses(r : Index; s : Slot) : boolean;
begin
  return exists b : Bank do SlotOf(TileFor(r, b)) = s endexists;
end;

function Pinned(s : Slot; state : SlotState) : boolean;
begin
  return state.mode = PRESENT & !isundefined(pin_line[s])
         & head < REQUEST_COUNT & stream[head].frame = frame
         & pin_line[s] >= stream[head].line;
end;

function DemandOpen() : boolean;
begin
  return exists s : Slot do !isundefined(demand_tile[s]) endexists;
end;

function FillExpected(t : Tile; f : Frame) : boolean;
var s : Slot;
begin
  s := SlotOf(t);
  if f != frame | slot[s].mode = INVALID | slot[s].tile != t then
    return false;
  endif;
  return slot[s].mode = FILLING | !ALL_BEATS_WRITTEN;
end;

function BufferDepth() : Position;
begin
  if FAULT = 5 then
    return 1;
  endif;
  return REPLAY_DEPTH;
end;

function PipelineEmpty() : boolean;
begin
  return isundefined(stage_issue) & isundefined(stage_tag)
         & isundefined(stage_bank) & isundefined(stage_capture);
end;

procedure StartFill(s : Slot; t : Tile; l : Line);
begin
  slot[s].mode := FILLING;
  slot[s].tile := t;
  pin_line[s] := l;
  written[s] := 0;
  burst[burst_count].tile := t;
  burst[burst_count].frame := frame;
  burst_count := burst_count + 1;
end;

procedure Reset();
begin
  generated := 0;
  undefine stream;
  frame := 0;

  undefine stage_issue;
  undefine stage_tag;
  undefine stage_bank;
  undefine stage_capture;

  fetched := 0;
  issue_next := 0;
  head := 0;
  retired := 0;
  replay_wait := false;
  misses := 0;

  for s : Slot do
    slot[s].mode := INVALID;
    undefine slot[s].tile;
  endfor;
  undefine pin_line;
  undefine written;
  undefine demand_tile;
  undefine wait_tile;
  undefine wait_seen;

  prefetch_next := 0;
  prefetch_part := 0;

  undefine burst;
  burst_count := 0;
  beat_next := 0;

  undefine queue;
  for b : Bank do
    queue_count[b] := 0;
  endfor;
  undefine bank;
  undefine output;
  undefine held;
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

-- clock

-- Inputs each cycle: a beat offered by memory, the output ready, and
-- whether the evaluator's line set-up has a new tile for the prefetcher.
-- Every decision reads the registered state at the start of the cycle
-- (old_slot, old_replay, old_demand and the stage registers).
ruleset beat_valid : boolean; ready : boolean; prefetch_go : boolean do
  rule "clock"
    Running() & retired < REQUEST_COUNT
  ==>
  var
    old_slot     : array [Slot] of SlotState;
    old_replay   : boolean;
    old_demand   : boolean;
    advance      : boolean;
    read_bank    : array [Bank] of boolean;
    accept_beat  : boolean;
    tag_hit      : boolean;
    tag_miss     : boolean;
    squash_issue : boolean;
    r            : Index;
    s            : Slot;
    t            : Tile;
    w            : Word;
    e            : QueueEntry;
    a            : Address;
    target       : Bank;
    l            : Line;
    guard        : boolean;
    skip         : boolean;
    moved        : boolean;
  begin
    old_slot := slot;
    old_replay := replay_wait;
    old_demand := DemandOpen();

    -- stall
    advance := (isundefined(stage_capture) | ready)
               & forall b : Bank do queue_count[b] < QUEUE_DEPTH endforall;
    target := beat_next % BANK_COUNT;
    accept_beat := beat_valid & burst_count > 0
                   & queue_count[target] < QUEUE_DEPTH;

    -- tag check result
    tag_hit := false;
    tag_miss := false;
    if advance & !isundefined(stage_tag) then
      r := stage_tag;
      tag_hit := forall b : Bank do
                   Holds(old_slot[SlotOf(TileFor(r, b))], TileFor(r, b))
                 endforall;
      tag_miss := !tag_hit;
    endif;

    -- capture and retire
    if advance & !isundefined(stage_capture) then
      r := stage_capture;
      for b : Bank do
        assert !isundefined(output[b].tile) "data: capture of an unwritten word";
        assert output[b].tile = TileFor(r, b) & output[b].frame = stream[r].frame
               "data: capture returns another tile's data";
      endfor;
      assert r = retired "order: request retires out of stream order";
      retired := retired + 1;
      undefine stage_capture;
    endif;

    -- The SRAM read is launched only in a cycle the pipeline moves, so a
    -- request can sit in the bank stage through a stall while fills go on.
    for b : Bank do
      read_bank[b] := false;
    endfor;
    if advance & !isundefined(stage_bank) then
      r := stage_bank;
      for b : Bank do
        s := SlotOf(TileFor(r, b));
        a := AddressFor(r, b);
        if isundefined(held[b]) then
          read_bank[b] := true;
        elsif held[b] != a then
          read_bank[b] := true;
        endif;
        if read_bank[b] then
          assert old_slot[s].mode = PRESENT & old_slot[s].tile = TileFor(r, b)
                 "ownership: bank read of a slot the request does not own";
          output[b] := bank[b][a];
          held[b] := a;
        endif;
      endfor;
      stage_capture := r;
      undefine stage_bank;
    endif;

    -- fill writes in banks the pixel path leaves free
    for b : Bank do
      if !read_bank[b] & queue_count[b] > 0 then
        e := queue[b][0];
        w.tile := e.tile;
        w.frame := e.frame;
        s := SlotOf(w.tile);
        if !FillExpected(w.tile, w.frame) then
          error "bank write for a slot that is not filling its tile";
        endif;
        bank[b][s * WORD_COUNT + e.word] := w;
        if FAULT != 2 then
          undefine held[b];
        endif;
        for i : QueueIndex do
          if i + 1 < queue_count[b] then
            queue[b][i] := queue[b][i + 1];
          endif;
        endfor;
        queue_count[b] := queue_count[b] - 1;
        undefine queue[b][queue_count[b]];

        written[s] := written[s] + 1;
        if (ALL_BEATS_WRITTEN & written[s] = BEAT_COUNT)
           | (!ALL_BEATS_WRITTEN & b = BANK_COUNT - 1 & e.word = WORD_COUNT - 1) then
          slot[s].mode := PRESENT;
          if FAULT = 4 & !isundefined(wait_tile[s]) then
            if wait_tile[s] = w.tile then
              wait_seen[s] := true;
            endif;
          endif;
        endif;
        if written[s] = BEAT_COUNT then
          undefine written[s];
        endif;
      endif;
    endfor;

    -- beat arrival, bursts in issue order, beat k to bank k mod 2, word k div 2
    if accept_beat then
      w := burst[0];
      if !FillExpected(w.tile, w.frame) then
        error "beat arrives for a slot that is not filling its tile";
      endif;
      e.tile := w.tile;
      e.frame := w.frame;
      e.word := beat_next / BANK_COUNT;
      queue[target][queue_count[target]] := e;
      queue_count[target] := queue_count[target] + 1;
      if beat_next = BEAT_COUNT - 1 then
        for i : BurstIndex do
          if i + 1 < burst_count then
            burst[i] := burst[i + 1];
          endif;
        endfor;
        burst_count := burst_count - 1;
        undefine burst[burst_count];
        beat_next := 0;
      else
        beat_next := beat_next + 1;
      endif;
    endif;

    -- demand evictions, ahead of prefetch
    for d : Slot do
      if !isundefined(demand_tile[d]) then
        t := demand_tile[d];
        if old_slot[d].mode != INVALID & old_slot[d].tile = t then
          wait_tile[d] := t;
          if FAULT = 4 then
            wait_seen[d] := false;
          endif;
          undefine demand_tile[d];
        elsif old_slot[d].mode != FILLING & burst_count < BURST_BUDGET then
          StartFill(d, t, stream[head].line);
          wait_tile[d] := t;
          if FAULT = 4 then
            wait_seen[d] := false;
          endif;
          undefine demand_tile[d];
        endif;
      endif;
    endfor;

    -- prefetch, one tile a cycle
    -- A prefetcher that has fallen behind the head jumps to it and never
    -- pins a slot for a line the stream has passed.
    if prefetch_next < head then
      prefetch_next := head;
      prefetch_part := 0;
    endif;
    if prefetch_go & prefetch_next < REQUEST_COUNT
       & prefetch_next <= head + LOOKAHEAD
       & stream[prefetch_next].frame = frame then
      r := prefetch_next;
      t := stream[r].tile[prefetch_part];
      l := stream[r].line;
      s := SlotOf(t);
      guard := false;
      if IN_FLIGHT_GUARD then
        if GUARD_TAG_STAGE & !isundefined(stage_tag) then
          guard := Uses(stage_tag, s);
        endif;
        if !isundefined(stage_bank) then
          guard := guard | Uses(stage_bank, s);
        endif;
      endif;

      skip := old_slot[s].mode = FILLING | Pinned(s, old_slot[s]) | guard;
      moved := true;
      if old_slot[s].mode != INVALID & old_slot[s].tile = t then
        pin_line[s] := l;
      elsif !skip then
        if burst_count < BURST_BUDGET & !old_demand & !DemandOpen() then
          StartFill(s, t, l);
        else
          -- no budget, so the same tile is tried again next cycle
          moved := false;
        endif;
      endif;

      if moved then
        if prefetch_part = 0 & !isundefined(stream[r].tile[1]) then
          prefetch_part := 1;
        else
          prefetch_part := 0;
          prefetch_next := r + 1;
        endif;
      endif;
    endif;

    -- pipeline moves
    squash_issue := false;
    if advance then
      if tag_hit then
        r := stage_tag;
        stage_bank := r;
        head := r + 1;
        misses := 0;
      elsif tag_miss then
        r := stage_tag;
        misses := misses + 1;
        assert misses <= MISS_LIMIT "progress: head request keeps missing";
        for b : Bank do
          t := TileFor(r, b);
          if !Holds(old_slot[SlotOf(t)], t) then
            demand_tile[SlotOf(t)] := t;
          elsif PIN_ON_MISS then
            pin_line[SlotOf(t)] := stream[r].line;
          endif;
        endfor;
        if r + BufferDepth() < fetched then
          error "replay window: squashed request has left the replay buffer";
        endif;
        issue_next := r;
        replay_wait := true;
        squash_issue := FAULT != 3;
      endif;

      if squash_issue | isundefined(stage_issue) then
        undefine stage_tag;
      else
        stage_tag := stage_issue;
      endif;
      undefine stage_issue;

      if !old_replay & !tag_miss & issue_next < REQUEST_COUNT then
        if stream[issue_next].frame = frame then
          stage_issue := issue_next;
          if issue_next = fetched then
            fetched := fetched + 1;
          endif;
          issue_next := issue_next + 1;
        endif;
      endif;
    endif;

    -- replay release on the present state of the tiles that missed
    if old_replay & !old_demand then
      if FAULT = 4 then
        if forall d : Slot do isundefined(wait_tile[d]) | wait_seen[d] endforall then
          replay_wait := false;
          undefine wait_tile;
          undefine wait_seen;
        endif;
      elsif forall d : Slot do
              isundefined(wait_tile[d])
              | (old_slot[d].mode = PRESENT & old_slot[d].tile = wait_tile[d])
            endforall then
        replay_wait := false;
        undefine wait_tile;
        undefine wait_seen;
      endif;
    endif;

    -- frame start
    if frame = 0 & FRAME_SPLIT < REQUEST_COUNT & retired = FRAME_SPLIT
       & PipelineEmpty() & !replay_wait & !DemandOpen() & burst_count = 0
       & forall b : Bank do queue_count[b] = 0 endforall
       & forall d : Slot do slot[d].mode != FILLING endforall then
      frame := 1;
      for d : Slot do
        slot[d].mode := INVALID;
        undefine slot[d].tile;
        undefine pin_line[d];
      endfor;
      undefine held;
    endif;
  end;
endruleset;

rule "stream finished"
  retired = REQUEST_COUNT
==>
begin
  Reset();
end;

startstate "reset"
begin
  Reset();
end;

-- properties

invariant "ownership: every fill in flight belongs to its slot's tile"
  (forall i : BurstIndex do
     i < burst_count -> FillExpected(burst[i].tile, burst[i].frame)
   endforall)
  & (forall b : Bank do
       forall j : QueueIndex do
         j < queue_count[b] -> FillExpected(queue[b][j].tile, queue[b][j].frame)
       endforall
     endforall);

invariant "ownership: one fill per slot"
  forall i : BurstIndex do
    forall j : BurstIndex do
      (i < j & j < burst_count)
      -> SlotOf(burst[i].tile) != SlotOf(burst[j].tile)
    endforall
  endforall;
