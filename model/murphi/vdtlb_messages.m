-- SIZES
const
  SLICES     : 2;    -- slice 0 near the east end, slice 1 far
  PAGES      : 2;    -- page p hashes to slice p
  FIFO_SLOTS : 2;    -- response slots, one credit each

-- TIMING
  HOPS_NEAR   : 2;   -- registers from the east end to slice 0, and back
  HOPS_FAR    : 3;   -- the same to slice 1, with a mid-spine register
  HOPS_MAX    : 3;
  RSP_SPARE   : 2;   -- mid-spine registers on the response path
  LINE        : 4 + RSP_SPARE;   -- S0, S1, S2, response register, spine
  WAIT_CYCLES : 4;

-- VARIANTS
  COUNT_CHECK       : true;
  DROP_HELD         : true;
  START_AFTER_FILLS : true;
  FAR_EXTRA         : 0;     -- extra lookup latency of slice 1

type
  Slice : 0..SLICES-1;
  Page  : 0..PAGES-1;
  Desc  : 0..PAGES;          -- 0 all, else page Desc-1
  Hop   : 1..HOPS_MAX;
  Stage : 0..LINE-1;

  Lookup : record
    valid : boolean;
    page  : Page;
    read  : boolean;         -- past S1
    hit   : boolean;
  end;

  Tag : record
    valid : boolean;
    page  : Page;
  end;

  FillMsg : record
    valid : boolean;
    page  : Page;
  end;

  WalkState : enum { WALK_IDLE, WALK_ACTIVE, WALK_CLEARED };

  IuState : enum { IU_IDLE, IU_HOLD, IU_WALKING, IU_WAITING, IU_NOTING, IU_DONE };

var
-- SLICES
  present   : array [Slice] of boolean;    -- translation of page s held in slice s
  slot      : array [Slice] of boolean;    -- fill held in the slice
  walk      : array [Slice] of WalkState;
  fill_done : array [Slice] of array [Hop] of boolean;
  walk_done : array [Slice] of array [Hop] of boolean;
  fill_line : array [Slice] of array [Hop] of FillMsg;
  start     : array [Slice] of array [Hop] of boolean;

-- WEST END
  line       : array [Stage] of Lookup;
  extra      : Lookup;                     -- slice 1 only, when FAR_EXTRA is 1
  tags       : array [Stage] of Tag;
  fifo       : array [0..FIFO_SLOTS-1] of Lookup;
  fifo_count : 0..FIFO_SLOTS;
  noting     : boolean;
  drain      : 0..FIFO_SLOTS;
  drained    : boolean;

-- EAST END
  held       : FillMsg;                    -- fill unit register
  held_old   : boolean;                    -- taken before the invalidation
  credit     : array [Slice] of boolean;
  iu         : IuState;
  desc       : Desc;
  pending    : array [Slice] of boolean;   -- walk done not yet seen
  iu_wait    : 0..WAIT_CYCLES;
  note_req   : boolean;
  inv_done   : boolean;

-- HELPERS
function hops(s : Slice) : Hop;
begin
  if s = 0 then return HOPS_NEAR; else return HOPS_FAR; endif;
end;

function covers(d : Desc; p : Page) : boolean;
begin
  return d = 0 | d = p + 1;
end;

function inflight() : 0..LINE + FIFO_SLOTS + 1;
var n : 0..LINE + FIFO_SLOTS + 1;
begin
  n := fifo_count;
  for k : Stage do
    if line[k].valid then n := n + 1; endif;
  endfor;
  if extra.valid then n := n + 1; endif;
  return n;
end;

function stale(r : Lookup) : boolean;
begin
  return r.valid & r.read & r.hit & covers(desc, r.page);
end;

function fill_covered(f : FillMsg) : boolean;
begin
  return f.valid & covers(desc, f.page);
end;

procedure idle_lookup(var r : Lookup);
begin
  undefine r;
  r.valid := false;
end;

procedure idle_fill(var f : FillMsg);
begin
  undefine f;
  f.valid := false;
end;

-- START
startstate
begin
  for s : Slice do
    present[s] := false;
    slot[s] := false;
    walk[s] := WALK_IDLE;
    credit[s] := true;
    pending[s] := false;
    for h : Hop do
      fill_done[s][h] := false;
      walk_done[s][h] := false;
      start[s][h] := false;
      idle_fill(fill_line[s][h]);
    endfor;
  endfor;
  for k : Stage do
    idle_lookup(line[k]);
    undefine tags[k];
    tags[k].valid := false;
  endfor;
  idle_lookup(extra);
  for k : 0..FIFO_SLOTS-1 do idle_lookup(fifo[k]); endfor;
  fifo_count := 0;
  noting := false;
  undefine drain;
  drained := false;
  idle_fill(held);
  undefine held_old;
  iu := IU_IDLE;
  undefine desc;
  undefine iu_wait;
  note_req := false;
  inv_done := false;
end;

-- CYCLE
-- look and fill are PAGES for none, inv is 0 for none. act0 and act1 let
-- each slice make progress: 1 takes the next step of a walk or writes the
-- fill, 2 clears and ends a walk in one cycle.
ruleset look : 0..PAGES; fill : 0..PAGES; inv : 0..PAGES + 1; ready : boolean;
        act0 : 0..2; act1 : 0..2 do
rule "cycle"
  (fill = PAGES | !held.valid)
  & (inv = 0 | iu = IU_IDLE)
  & (ready | fifo_count > 0)
  & (look = PAGES | inflight() < FIFO_SLOTS)
  & (act0 != 2 | walk[0] = WALK_ACTIVE)
  & (act1 != 2 | walk[1] = WALK_ACTIVE)
  & (act0 = 0 | walk[0] != WALK_IDLE | slot[0])
  & (act1 = 0 | walk[1] != WALK_IDLE | slot[1])
==>
var
  act       : array [Slice] of 0..2;
  busy      : boolean;
  holding   : boolean;
  note_now  : boolean;
  taken     : boolean;
  arrive    : Lookup;
  late      : Lookup;
  tag       : Tag;
  send      : boolean;
  broadcast : boolean;
  target    : Slice;
  d         : Desc;
  fill_in   : array [Slice] of boolean;
  start_in  : array [Slice] of boolean;
begin
  act[0] := act0;
  act[1] := act1;
  busy := iu != IU_IDLE;
  if busy then d := desc; endif;
  holding := iu = IU_HOLD;
  note_now := note_req;
  for x : Slice do
    fill_in[x] := fill_line[x][hops(x)].valid;
    start_in[x] := start[x][hops(x)];
  endfor;

  -- EAST END STATUS
  for x : Slice do
    if fill_done[x][hops(x)] then
      assert !credit[x] "fill done with no fill sent";
      credit[x] := true;
    endif;
    if walk_done[x][hops(x)] then
      assert iu = IU_WALKING & pending[x] "walk done with no walk";
      pending[x] := false;
    endif;
  endfor;

  -- INVALIDATION UNIT
  if drained then
    assert iu = IU_NOTING "drained with no count noted";
  endif;
  broadcast := false;
  note_req := false;
  switch iu
  case IU_HOLD:
    if !START_AFTER_FILLS | (forall x : Slice do credit[x] endforall) then
      broadcast := true;
      for x : Slice do pending[x] := true; endfor;
      iu := IU_WALKING;
    endif;
  case IU_WALKING:
    if forall x : Slice do !pending[x] endforall then
      if WAIT_CYCLES = 0 then
        iu := IU_NOTING;
        note_req := COUNT_CHECK;
      else
        iu := IU_WAITING;
        iu_wait := WAIT_CYCLES - 1;
      endif;
    endif;
  case IU_WAITING:
    if iu_wait = 0 then
      iu := IU_NOTING;
      note_req := COUNT_CHECK;
      undefine iu_wait;
    else
      iu_wait := iu_wait - 1;
    endif;
  case IU_NOTING:
    if drained | !COUNT_CHECK then
      iu := IU_DONE;
      inv_done := true;
    endif;
  case IU_DONE:
    iu := IU_IDLE;
    inv_done := false;
    undefine desc;
  else
  endswitch;

  -- FILL UNIT
  if held.valid & (DROP_HELD | !held_old)
     & ((busy & covers(d, held.page)) | (inv != 0 & covers(inv - 1, held.page))) then
    idle_fill(held);
    undefine held_old;
  endif;
  send := held.valid & !holding & !broadcast
        & !(inv != 0 & covers(inv - 1, held.page));
  if send then
    target := held.page;
    send := credit[target];
  endif;

  -- CROSSINGS
  for x : Slice do
    for h := HOPS_MAX to 2 by -1 do
      if h <= hops(x) then
        fill_line[x][h] := fill_line[x][h - 1];
        start[x][h] := start[x][h - 1];
        fill_done[x][h] := fill_done[x][h - 1];
        walk_done[x][h] := walk_done[x][h - 1];
      endif;
    endfor;
    idle_fill(fill_line[x][1]);
    start[x][1] := broadcast;
    fill_done[x][1] := false;
    walk_done[x][1] := false;
  endfor;
  if send then
    fill_line[target][1] := held;
    credit[target] := false;
    idle_fill(held);
    undefine held_old;
  endif;

  -- WEST END
  taken := ready & fifo_count > 0;
  if taken then
    for k : 0..FIFO_SLOTS-2 do fifo[k] := fifo[k + 1]; endfor;
    idle_lookup(fifo[FIFO_SLOTS - 1]);
    fifo_count := fifo_count - 1;
  endif;
  drained := false;
  if note_now then
    assert !noting "count asked while one is noted";
    noting := true;
    drain := fifo_count;
  elsif noting & taken then
    drain := drain - 1;
  endif;
  if noting & drain = 0 then
    noting := false;
    undefine drain;
    drained := true;
  endif;

  -- RESPONSE PATH AND TAG JOIN
  arrive := line[LINE - 1];
  tag := tags[LINE - 1];
  if FAR_EXTRA = 1 then
    late := extra;
    idle_lookup(extra);
    if arrive.valid & arrive.page = 1 then
      extra := arrive;
      idle_lookup(arrive);
    endif;
    if late.valid then
      assert !arrive.valid "response joins the wrong request";
      arrive := late;
    endif;
  endif;
  assert arrive.valid = tag.valid & (!tag.valid | arrive.page = tag.page)
    "response joins the wrong request";
  if arrive.valid then
    assert fifo_count < FIFO_SLOTS "response with no free slot";
    fifo[fifo_count] := arrive;
    fifo_count := fifo_count + 1;
  endif;
  for k := LINE - 1 to 1 by -1 do
    line[k] := line[k - 1];
    tags[k] := tags[k - 1];
  endfor;

  -- SLICES
  -- A lookup in S1 reads the valid bits before a walk clear of the same cycle.
  if line[2].valid then
    line[2].read := true;
    line[2].hit := present[line[2].page];
  endif;
  for x : Slice do
    if walk[x] = WALK_ACTIVE & act[x] > 0 then
      if covers(desc, x) then present[x] := false; endif;
      walk[x] := WALK_CLEARED;
      if act[x] = 2 then
        walk[x] := WALK_IDLE;
        walk_done[x][1] := true;
      endif;
    elsif walk[x] = WALK_CLEARED & act[x] = 1 then
      walk[x] := WALK_IDLE;
      walk_done[x][1] := true;
    elsif walk[x] = WALK_IDLE & slot[x] & act[x] = 1 then
      present[x] := true;
      slot[x] := false;
      fill_done[x][1] := true;
    endif;

    if start_in[x] then
      assert !slot[x] & walk[x] = WALK_IDLE "walk start at a slice that holds a fill";
      walk[x] := WALK_ACTIVE;
    endif;
    if fill_in[x] then
      assert !slot[x] "fill at a slice that holds one";
      slot[x] := true;
    endif;
  endfor;

  idle_lookup(line[0]);
  undefine tags[0];
  tags[0].valid := false;
  if look != PAGES then
    line[0].valid := true;
    line[0].page := look;
    line[0].read := false;
    tags[0].valid := true;
    tags[0].page := look;
  endif;

  -- EAST END INPUTS
  if fill != PAGES & !((busy & covers(d, fill)) | (inv != 0 & covers(inv - 1, fill))) then
    held.valid := true;
    held.page := fill;
    held_old := !busy & inv = 0;
  endif;
  if inv != 0 then
    iu := IU_HOLD;
    desc := inv - 1;
  endif;
end;
endruleset;

-- PROPERTIES
invariant "fill survives an invalidation that covers it"
  iu = IU_DONE ->
    (!fill_covered(held)
     & forall x : Slice do
         !(covers(desc, x) & (present[x] | slot[x]))
         & forall h : Hop do !fill_covered(fill_line[x][h]) endforall
       endforall);

invariant "completion after every removed response"
  iu = IU_DONE ->
    (!stale(extra)
     & (forall k : Stage do !stale(line[k]) endforall)
     & (forall k : 0..FIFO_SLOTS-1 do !stale(fifo[k]) endforall));

liveness "every invalidation completes"
  iu = IU_IDLE;

liveness "every fill ends"
  !held.valid & forall x : Slice do credit[x] endforall;
