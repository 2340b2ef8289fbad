-- SIZES
const
  SETS        : 2;    -- 4 KB sets and walk steps
  WAYS        : 2;
  VWAYS       : 2;    -- one victim set
  MWAYS       : 1;    -- one 2 MB set
  GWAYS       : 1;    -- 1 GB entries
  PAGES       : 2;
  PAS         : 2;
  LARGE       : false;   -- 2 MB and 1 GB fills

-- TIMING
  FILL_WAIT    : 4;
  SLOT_LAG     : 3;   -- st_slot_req flop to the first S0 that the dispatcher can free
  RSP_SPARE    : 0;   -- mid-spine registers on the response path
  FIFO_SLOTS   : RSP_SPARE + 5;   -- one credit a slot, covering S0 to the port
  WAIT_CYCLES  : 4;

-- BOUNDS
  BOUNDS      : false;   -- count cycles and assert the limits below
  WALK_LIMIT  : 10;
  FILL_LIMIT  : 14;
  INV_LIMIT   : 20;

-- VARIANTS
  PROBE_FIRST      : false;
  MOVE_WALK_CHECK  : true;
  MOVE_VALID_CHECK : true;

type
  Page   : 0..PAGES-1;
  Pa     : 0..PAS-1;
  Set    : 0..SETS-1;
  Way    : 0..WAYS-1;
  VWay   : 0..VWAYS-1;
  MWay   : 0..MWAYS-1;
  GWay   : 0..GWAYS-1;
  Size   : 0..3;        -- 0 4 KB, 1 2 MB, 2 1 GB, 3 invalid
  Mask   : 0..3;
  Desc   : 0..PAGES;    -- 0 all, else page Desc-1
  Step   : 0..SETS;
  Bit    : 0..1;
  FillChoice : 0..21;

  Entry : record
    page : Page;
    pa   : Pa;
  end;

  Response : record
    valid : boolean;
    hit   : boolean;
    page  : Page;
  end;

  Op : enum { OP_NONE, OP_LOOKUP, OP_STEP, OP_PROBE };

  Stage1 : record
    op   : Op;
    page : Page;
    step : Set;
  end;

  FillState : enum { FILL_EMPTY, FILL_WAITING, FILL_PROBING, FILL_READY };

  Fill : record
    state   : FillState;
    page    : Page;
    pa      : Pa;
    size    : Size;
    mask    : Mask;
    age     : 0..FILL_LIMIT;
    way     : Way;        -- target in the bank of its size
    evict   : boolean;
    evicted : Entry;
    move    : VWay;
    copy    : boolean;    -- own copy in the victim bank
    copyway : VWay;
  end;

  IuState : enum { IU_IDLE, IU_WALKING, IU_WAITING, IU_NOTING, IU_DONE };

var
-- TABLES
  kvalid : array [Set] of array [Way] of boolean;
  krow   : array [Set] of array [Way] of Entry;
  klru   : array [Set] of Way;
  vvalid : array [VWay] of boolean;
  vrow   : array [VWay] of Entry;
  vlru   : VWay;
  mvalid : array [MWay] of boolean;
  mrow   : array [MWay] of Entry;
  mlru   : MWay;
  gvalid : array [GWay] of boolean;
  grow   : array [GWay] of Entry;
  glru   : GWay;

-- PIPELINE
  s1         : Stage1;
  s2         : Response;
  path       : array [0..RSP_SPARE] of Response;   -- path[0] is the slice response register
  fifo       : array [0..FIFO_SLOTS-1] of Response;
  fifo_count : 0..FIFO_SLOTS;
  stalled    : boolean;   -- rsp_ready was low once in this invalidation

-- FILL AND WALK
  fill         : Fill;
  walk_active  : boolean;
  walk_issued  : Step;
  walk_cycles  : 0..WALK_LIMIT;
  slot_req     : boolean;
  slot_seen    : array [1..SLOT_LAG] of boolean;
  phase        : 0..2;
  walk_done    : boolean;
  fill_done    : boolean;
  fill_drop    : boolean;

-- TOP
  credit     : boolean;
  iu         : IuState;
  desc       : Desc;
  iu_age     : 0..INV_LIMIT;
  iu_wait    : 0..WAIT_CYCLES;
  walk_seen  : boolean;
  note_req   : boolean;
  noting     : boolean;
  drain      : 0..FIFO_SLOTS;
  drained    : boolean;
  inv_done   : boolean;

-- GHOST
  cur : array [Page] of array [Size] of Pa;   -- last translation written

-- HELPERS
function kset(p : Page) : Set;
begin
  return SETS - 1;
end;

function covers(d : Desc; p : Page) : boolean;
begin
  return d = 0 | d = p + 1;
end;

function allowed(m : Mask; w : Way) : boolean;
begin
  if w = 0 then return m = 1 | m = 3; else return m >= 2; endif;
end;

function away(w : Bit; n : 1..2) : Bit;
begin
  if n = 1 then return 0; else return 1 - w; endif;
end;

-- Tree pseudo-LRU of two ways. The upper way is taken when it may be chosen
-- and either the bit points at it or the lower way may not be chosen.
function pick(lower : boolean; upper : boolean; b : Bit) : Bit;
begin
  if upper & (b = 1 | !lower) then return 1; else return 0; endif;
end;

function inflight() : 0..FIFO_SLOTS + 1;
var n : 0..FIFO_SLOTS + 1;
begin
  n := fifo_count;
  if s1.op = OP_LOOKUP then n := n + 1; endif;
  if s2.valid then n := n + 1; endif;
  for k : 0..RSP_SPARE do
    if path[k].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function stale(r : Response) : boolean;
begin
  return r.valid & r.hit & covers(desc, r.page);
end;

function clean(d : Desc) : boolean;
begin
  for s : Set do
    for w : Way do
      if kvalid[s][w] & covers(d, krow[s][w].page) then return false; endif;
    endfor;
  endfor;
  for w : VWay do
    if vvalid[w] & covers(d, vrow[w].page) then return false; endif;
  endfor;
  for w : MWay do
    if mvalid[w] & covers(d, mrow[w].page) then return false; endif;
  endfor;
  for w : GWay do
    if gvalid[w] & covers(d, grow[w].page) then return false; endif;
  endfor;
  return true;
end;

function copies(p : Page) : 0..SETS * WAYS + VWAYS;
var n : 0..SETS * WAYS + VWAYS;
begin
  n := 0;
  for s : Set do
    for w : Way do
      if kvalid[s][w] & krow[s][w].page = p then n := n + 1; endif;
    endfor;
  endfor;
  for w : VWay do
    if vvalid[w] & vrow[w].page = p then n := n + 1; endif;
  endfor;
  return n;
end;

-- Fill choices: 0 none, 1 dropped, then 4 KB fills by page, PA and mask 1 to
-- 3, then 2 MB and 1 GB fills by page and PA.
function fill_page(f : FillChoice) : Page;
begin
  if f < 2 then return 0; elsif f < 14 then return (f - 2) % 2; else return (f - 14) % 2; endif;
end;

function fill_pa(f : FillChoice) : 0..1;
begin
  if f < 2 then return 0; elsif f < 14 then return (f - 2) / 2 % 2; else return (f - 14) / 2 % 2; endif;
end;

function fill_size(f : FillChoice) : Size;
begin
  if f = 1 then return 3; elsif f < 14 then return 0; else return (f - 14) / 4 + 1; endif;
end;

function fill_mask(f : FillChoice) : Mask;
begin
  if f = 1 then return 0; elsif f < 14 then return (f - 2) / 4 + 1; else return 3; endif;
end;

-- While an invalidation runs, a response keeps its page only if the
-- invalidation covers it, so that states differ only in what is checked.
procedure normalize(var r : Response);
begin
  if iu != IU_IDLE & r.valid & r.hit then
    if !covers(desc, r.page) then
      r.hit := false;
      undefine r.page;
    elsif desc = 0 then
      r.page := 0;
    endif;
  endif;
end;

function current(e : Entry; size : Size) : boolean;
begin
  return !isundefined(cur[e.page][size]) & cur[e.page][size] = e.pa;
end;

procedure idle_response(var r : Response);
begin
  r.valid := false;
  undefine r.hit;
  undefine r.page;
end;

procedure empty_fill();
begin
  undefine fill;
  fill.state := FILL_EMPTY;
end;

-- S1 OF A WALK STEP
procedure walk_step(i : Set);
begin
  for w : Way do
    if kvalid[i][w] & covers(desc, krow[i][w].page) then
      kvalid[i][w] := false;
      undefine krow[i][w];
    endif;
  endfor;
  if i = 0 then
    for w : VWay do
      if vvalid[w] & covers(desc, vrow[w].page) then
        vvalid[w] := false;
        undefine vrow[w];
      endif;
    endfor;
    for w : MWay do
      if mvalid[w] & covers(desc, mrow[w].page) then
        mvalid[w] := false;
        undefine mrow[w];
      endif;
    endfor;
    for w : GWay do
      if gvalid[w] & covers(desc, grow[w].page) then
        gvalid[w] := false;
        undefine grow[w];
      endif;
    endfor;
  endif;
end;

-- S1 OF A LOOKUP
procedure lookup(p : Page; var r : Response);
var
  s    : Set;
  hit  : boolean;
  size : Size;
  pa   : Pa;
begin
  s := kset(p);
  hit := false;
  undefine size;
  undefine pa;

  for w : GWay do
    if gvalid[w] & grow[w].page = p then
      hit := true; size := 2; pa := grow[w].pa;
      glru := away(w, GWAYS);
    endif;
  endfor;
  for w : MWay do
    if mvalid[w] & mrow[w].page = p then
      hit := true; size := 1; pa := mrow[w].pa;
      mlru := away(w, MWAYS);
    endif;
  endfor;
  for w : VWay do
    if vvalid[w] & vrow[w].page = p then
      hit := true; size := 0; pa := vrow[w].pa;
      vlru := away(w, VWAYS);
    endif;
  endfor;
  for w : Way do
    if kvalid[s][w] & krow[s][w].page = p then
      hit := true; size := 0; pa := krow[s][w].pa;
      klru[s] := away(w, WAYS);
    endif;
  endfor;

  if hit then
    assert !isundefined(cur[p][size]) & cur[p][size] = pa "hit returns a translation that was not filled";
  endif;
  r.valid := true;
  r.hit := hit;
  if hit then r.page := p; else undefine r.page; endif;
end;

-- S1 OF A FILL PROBE
procedure probe();
var
  s     : Set;
  found : boolean;
begin
  fill.evict := false;
  fill.copy := false;
  found := false;

  if fill.size = 0 then
    s := kset(fill.page);
    for w : Way do
      if kvalid[s][w] & krow[s][w].page = fill.page then
        fill.way := w; found := true;
      endif;
    endfor;
    for w : Way do
      if !found & !kvalid[s][w] & allowed(fill.mask, w) then
        fill.way := w; found := true;
      endif;
    endfor;
    if !found then
      fill.way := pick(allowed(fill.mask, 0), WAYS > 1 & allowed(fill.mask, WAYS - 1), klru[s]);
      fill.evict := true;
      fill.evicted := krow[s][fill.way];
    endif;

    for w : VWay do
      if vvalid[w] & vrow[w].page = fill.page then
        fill.copy := true; fill.copyway := w;
      endif;
    endfor;
    if fill.evict then
      if fill.copy then
        fill.move := fill.copyway;
      else
        found := false;
        for w : VWay do
          if !found & !vvalid[w] then fill.move := w; found := true; endif;
        endfor;
        if !found then fill.move := vlru; endif;
      endif;
    endif;

  elsif fill.size = 1 then
    for w : MWay do
      if mvalid[w] & mrow[w].page = fill.page then fill.way := w; found := true; endif;
    endfor;
    for w : MWay do
      if !found & !mvalid[w] then fill.way := w; found := true; endif;
    endfor;
    if !found then fill.way := mlru; endif;

  else
    for w : GWay do
      if gvalid[w] & grow[w].page = fill.page then fill.way := w; found := true; endif;
    endfor;
    for w : GWay do
      if !found & !gvalid[w] then fill.way := w; found := true; endif;
    endfor;
    if !found then fill.way := glru; endif;
  endif;

  undefine fill.mask;
  fill.state := FILL_READY;
end;

-- S0 FILL WRITE
procedure fill_write(still_valid : boolean; in_walk : boolean);
var
  s    : Set;
  e    : Entry;
  move : boolean;
begin
  e.page := fill.page;
  e.pa := fill.pa;

  if fill.size = 0 then
    s := kset(fill.page);
    move := fill.evict;
    if MOVE_VALID_CHECK then move := move & still_valid; endif;
    if MOVE_WALK_CHECK then move := move & !(in_walk & covers(desc, fill.evicted.page)); endif;

    if fill.copy then
      vvalid[fill.copyway] := false;
      undefine vrow[fill.copyway];
    endif;
    if move then
      vrow[fill.move] := fill.evicted;
      vvalid[fill.move] := true;
      vlru := away(fill.move, VWAYS);
    endif;
    krow[s][fill.way] := e;
    kvalid[s][fill.way] := true;
    klru[s] := away(fill.way, WAYS);

  elsif fill.size = 1 then
    mrow[fill.way] := e;
    mvalid[fill.way] := true;
    mlru := away(fill.way, MWAYS);

  else
    grow[fill.way] := e;
    gvalid[fill.way] := true;
    glru := away(fill.way, GWAYS);
  endif;

  cur[fill.page][fill.size] := fill.pa;
end;

-- The ghost value is dropped once no entry holds it, so that states differ
-- only in what the slice can still return.
procedure tidy_ghost();
var held : boolean;
begin
  for p : Page do
    held := false;
    for s : Set do
      for w : Way do
        if kvalid[s][w] & krow[s][w].page = p then held := true; endif;
      endfor;
    endfor;
    for w : VWay do
      if vvalid[w] & vrow[w].page = p then held := true; endif;
    endfor;
    if !held then undefine cur[p][0]; endif;

    held := false;
    for w : MWay do
      if mvalid[w] & mrow[w].page = p then held := true; endif;
    endfor;
    if !held then undefine cur[p][1]; endif;

    held := false;
    for w : GWay do
      if gvalid[w] & grow[w].page = p then held := true; endif;
    endfor;
    if !held then undefine cur[p][2]; endif;
    undefine cur[p][3];
  endfor;
end;

-- START
startstate
begin
  for s : Set do
    for w : Way do
      kvalid[s][w] := false;
      undefine krow[s][w];
    endfor;
    klru[s] := 0;
  endfor;
  for w : VWay do vvalid[w] := false; undefine vrow[w]; endfor;
  for w : MWay do mvalid[w] := false; undefine mrow[w]; endfor;
  for w : GWay do gvalid[w] := false; undefine grow[w]; endfor;
  vlru := 0;
  mlru := 0;
  glru := 0;

  s1.op := OP_NONE;
  undefine s1.page;
  undefine s1.step;
  idle_response(s2);
  for k : 0..RSP_SPARE do idle_response(path[k]); endfor;
  for k : 0..FIFO_SLOTS-1 do idle_response(fifo[k]); endfor;
  fifo_count := 0;
  stalled := false;

  empty_fill();
  walk_active := false;
  undefine walk_issued;
  undefine walk_cycles;
  slot_req := false;
  for k : 1..SLOT_LAG do slot_seen[k] := false; endfor;
  phase := 0;
  walk_done := false;
  fill_done := false;
  fill_drop := false;

  credit := true;
  iu := IU_IDLE;
  undefine desc;
  undefine iu_age;
  undefine iu_wait;
  walk_seen := false;
  note_req := false;
  noting := false;
  undefine drain;
  drained := false;
  inv_done := false;

  undefine cur;
end;

-- CYCLE
-- Lookups name page 0 alone, so that a response carries only its hit bit.
-- rsp_ready falls in at most one cycle of each invalidation.
ruleset look : boolean; fsel : FillChoice; isel : 0..PAGES + 1; ready : boolean do
rule "cycle"
  (fsel = 0 | (credit & isel = 0 & (LARGE | fsel < 14) & fill_pa(fsel) < PAS
      & !(iu != IU_IDLE & covers(desc, fill_page(fsel)))))
  & (isel = 0 | (iu = IU_IDLE & credit & fill.state = FILL_EMPTY & !walk_active))
  & (ready | (iu != IU_IDLE & !stalled & fifo_count > 0))
  & (!look | (inflight() < FIFO_SLOTS & !(slot_seen[SLOT_LAG] & phase = 2)))
==>
var
  take        : Op;
  write       : boolean;
  still_valid : boolean;
  in_walk     : boolean;
  step_wanted : boolean;
  taken       : boolean;
  note_now    : boolean;
  stage       : 0..RSP_SPARE;
  next_slot   : boolean;
  result      : Response;
  fpage       : Page;
  fpa         : Pa;
  fsize       : Size;
  fmask       : Mask;
begin
  -- S0 CHOICE
  step_wanted := walk_active & walk_issued < SETS;
  write := false;
  take := OP_NONE;
  if look then
    take := OP_LOOKUP;
  elsif fill.state = FILL_READY then
    write := true;
  elsif PROBE_FIRST & fill.state = FILL_WAITING then
    take := OP_PROBE;
  elsif step_wanted then
    take := OP_STEP;
  elsif fill.state = FILL_WAITING then
    take := OP_PROBE;
  endif;

  still_valid := false;
  if write & fill.size = 0 & fill.evict then
    still_valid := kvalid[kset(fill.page)][fill.way];
  endif;
  in_walk := walk_active;

  -- A fill asks for no cycles while walk steps remain to be issued, and the
  -- walk asks for none once its last step has left S0.
  next_slot := (step_wanted & 3 * walk_issued <= walk_cycles)
             | (!step_wanted & fill.state != FILL_EMPTY & fill.age >= FILL_WAIT);

  note_now := note_req;

  -- EAST END
  if fill_done then
    assert !credit "fill done with no fill in the slice";
    credit := true;
  endif;

  if walk_seen then
    assert iu = IU_WALKING "walk done with no walk";
  endif;
  if drained then
    assert iu = IU_NOTING "drained with no count noted";
  endif;

  note_req := false;
  switch iu
  case IU_WALKING:
    if walk_seen then
      if WAIT_CYCLES = 0 then
        note_req := true;
        iu := IU_NOTING;
      else
        iu_wait := WAIT_CYCLES - 1;
        iu := IU_WAITING;
      endif;
    endif;
  case IU_WAITING:
    if iu_wait = 0 then
      note_req := true;
      iu := IU_NOTING;
      undefine iu_wait;
    else
      iu_wait := iu_wait - 1;
    endif;
  case IU_NOTING:
    if drained then
      inv_done := true;
      iu := IU_DONE;
    endif;
  case IU_DONE:
    inv_done := false;
    iu := IU_IDLE;
    undefine desc;
    undefine iu_age;
  else
  endswitch;
  if BOUNDS & iu != IU_IDLE then
    assert iu_age < INV_LIMIT "invalidation not complete in time";
    iu_age := iu_age + 1;
  endif;
  walk_seen := walk_done;

  -- WEST END
  taken := ready & fifo_count > 0;
  if taken then
    for k : 0..FIFO_SLOTS-2 do fifo[k] := fifo[k + 1]; endfor;
    idle_response(fifo[FIFO_SLOTS - 1]);
    fifo_count := fifo_count - 1;
  endif;
  if !ready then
    stalled := true;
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
    drained := true;
    noting := false;
    undefine drain;
  endif;

  if path[RSP_SPARE].valid then
    assert fifo_count < FIFO_SLOTS "response with no free slot";
    fifo[fifo_count] := path[RSP_SPARE];
    fifo_count := fifo_count + 1;
  endif;
  stage := RSP_SPARE;
  while stage > 0 do
    path[stage] := path[stage - 1];
    stage := stage - 1;
  end;
  path[0] := s2;

  -- S1
  idle_response(s2);
  switch s1.op
  case OP_LOOKUP:
    lookup(s1.page, result);
    s2 := result;
  case OP_STEP:
    walk_step(s1.step);
    if s1.step = SETS - 1 then
      walk_done := true;
      walk_active := false;
      undefine walk_issued;
      undefine walk_cycles;
    endif;
  case OP_PROBE:
    probe();
  else
  endswitch;
  if !(s1.op = OP_STEP & s1.step = SETS - 1) then
    walk_done := false;
  endif;

  -- S0
  fill_done := false;
  fill_drop := false;
  s1.op := take;
  undefine s1.page;
  undefine s1.step;
  switch take
  case OP_LOOKUP:
    s1.page := 0;
  case OP_STEP:
    s1.step := walk_issued;
    walk_issued := walk_issued + 1;
  case OP_PROBE:
    fill.state := FILL_PROBING;
  else
  endswitch;
  if write then
    fill_write(still_valid, in_walk);
    fill_done := true;
    empty_fill();
  endif;

  if fill.state != FILL_EMPTY then
    if BOUNDS then
      assert fill.age < FILL_LIMIT "fill not written in time";
      fill.age := fill.age + 1;
    elsif fill.age < FILL_WAIT then
      fill.age := fill.age + 1;
    endif;
  endif;
  if walk_active then
    if BOUNDS then
      assert walk_cycles < WALK_LIMIT "walk not finished in time";
      walk_cycles := walk_cycles + 1;
    elsif walk_cycles < 3 * SETS then
      walk_cycles := walk_cycles + 1;
    endif;
  endif;

  -- INPUT REGISTERS
  if fsel != 0 then
    credit := false;
    fpage := fill_page(fsel);
    fpa := fill_pa(fsel);
    fsize := fill_size(fsel);
    fmask := fill_mask(fsel);
    if fsize = 3 | (fsize = 0 & fmask = 0) then
      fill_done := true;
      fill_drop := true;
    else
      fill.state := FILL_WAITING;
      fill.page := fpage;
      fill.pa := fpa;
      fill.size := fsize;
      fill.mask := fmask;
      fill.age := 0;
    endif;
  endif;

  if isel != 0 then
    iu := IU_WALKING;
    desc := isel - 1;
    if BOUNDS then iu_age := 0; endif;
    stalled := false;
    walk_active := true;
    walk_issued := 0;
    walk_cycles := 0;
  endif;

  normalize(s2);
  for k : 0..RSP_SPARE do normalize(path[k]); endfor;
  for k : 0..FIFO_SLOTS-1 do normalize(fifo[k]); endfor;

  -- DISPATCHER VIEW OF ST_SLOT_REQ
  if slot_seen[SLOT_LAG] then
    phase := (phase + 1) % 3;
  else
    phase := 0;
  endif;
  for k := SLOT_LAG to 2 by -1 do
    slot_seen[k] := slot_seen[k - 1];
  endfor;
  slot_seen[1] := slot_req;
  slot_req := next_slot;

  tidy_ghost();
end;
endruleset;

-- PROPERTIES
invariant "walk leaves no matching entry"
  (iu != IU_IDLE & !walk_active) -> clean(desc);

invariant "completion after every removed response"
  iu = IU_DONE ->
    (!stale(s2)
     & (forall k : 0..RSP_SPARE do !stale(path[k]) endforall)
     & (forall k : 0..FIFO_SLOTS-1 do !stale(fifo[k]) endforall));

invariant "a page is in one place"
  forall p : Page do copies(p) <= 1 endforall;

invariant "every valid entry holds its last fill"
  (forall s : Set do forall w : Way do
     kvalid[s][w] -> current(krow[s][w], 0) endforall endforall)
  & (forall w : VWay do vvalid[w] -> current(vrow[w], 0) endforall)
  & (forall w : MWay do mvalid[w] -> current(mrow[w], 1) endforall)
  & (forall w : GWay do gvalid[w] -> current(grow[w], 2) endforall);
