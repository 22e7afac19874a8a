-- Slice pipeline of one instrument's bid ladder: lookup, accumulate, update

const
  -- book size
  TICKS: 6;
  BOOK_DEPTH: 2;
  RESERVE: 0;
  VICTIM: 0;
  COUNT_MAX: 2;
  QTY_MOD: 1;

  -- saturated count state kept beside each occupancy bit
  COUNT_STATE_MAX: 3;

  -- lookup sees the occupancy left by the operation just ahead (case 1)
  EXACT_OCCUPANCY: true;

  -- accumulate takes a level prefetched by the operation just ahead (case 3)
  PREFETCH_SOURCE: true;

  -- accumulate and prefetch take the write-back register
  WRITEBACK_FORWARD: true;

  -- every operation reads its own level but a removal that prefetches, whose
  -- result is zero, in place of the held-list and prefetch sources
  READ_OWN_LEVEL: false;

  -- check only what a revealed record shows, at the reveals of a replayed case
  REVEAL_CHECKS_ONLY: false;

  -- operations in a replayed case, zero for every legal sequence
  SCRIPT_LENGTH: 0;

  LIST: BOOK_DEPTH + RESERVE;
  SLOTS: BOOK_DEPTH + RESERVE + VICTIM;

type
  tick_t: 0 .. TICKS - 1;
  count_t: 0 .. COUNT_MAX;
  qty_t: 0 .. QTY_MOD - 1;
  count_state_t: 0 .. COUNT_STATE_MAX;
  slot_t: 0 .. SLOTS - 1;
  fill_t: 0 .. SLOTS;

  -- an execute that removes its order changes the level as a delete does
  kind_t: enum { ADD, DELETE, EXECUTE, MODIFY };

  -- what the operation does to the held list, decided at lookup
  action_t: enum { OUTSIDE, UPDATE, REMOVE, INSERT };

  -- where accumulate finds the level's old value
  source_t: enum { HELD, MACRO, EMPTY, REMOVED };

  level_t: record
    count: count_t;
    qty: qty_t;
  end;

  held_t: record
    tick: tick_t;
    level: level_t;
  end;

  stage_t: record
    valid: boolean;
    tick: tick_t;
    count_change: -1 .. 1;
    qty_change: qty_t;
    action: action_t;
    removes_best: boolean;
    source: source_t;
    prefetch: boolean;
    prefetch_tick: tick_t;
    read_data: level_t;
    result: level_t;
    prefetch_level: level_t;
  end;

  script_index_t: 0 .. SCRIPT_LENGTH;

  register_t: record
    valid: boolean;
    tick: tick_t;
    level: level_t;
  end;

var
  -- the macro's words and the exact ladder beside them
  macro: array [tick_t] of level_t;
  book: array [tick_t] of level_t;

  -- held list as written at update, best first, the victim last
  held: array [slot_t] of held_t;
  held_fill: fill_t;

  -- held ticks as lookup sees them, with the operations ahead done
  tags: array [slot_t] of tick_t;
  tag_fill: fill_t;

  accumulating: stage_t;
  updating: stage_t;
  writeback: register_t;

  step: script_index_t;

-- replayed case
function ScriptOperation(index: script_index_t): boolean;
begin
  return false;
end;

function ScriptTick(index: script_index_t): tick_t;
begin
  return 0;
end;

function ScriptKind(index: script_index_t): kind_t;
begin
  return ADD;
end;

function ScriptReveal(index: script_index_t): boolean;
begin
  return false;
end;
-- end of replayed case

-- higher bids are better
function Better(a: tick_t; b: tick_t): boolean;
begin
  return a > b;
end;

function CountChange(kind: kind_t): -1 .. 1;
begin
  switch kind
  case ADD:
    return 1;
  case DELETE:
    return -1;
  else
    return 0;
  end;
end;

function QtyChange(kind: kind_t): qty_t;
begin
  if kind = ADD | kind = MODIFY then
    return 1 % QTY_MOD;
  end;
  return QTY_MOD - 1;
end;

-- level arithmetic; a level whose count reaches zero is written as zero
function Apply(level: level_t; count_change: -1 .. 1; qty_change: qty_t): level_t;
var
  next: level_t;
begin
  next.count := (level.count + count_change + COUNT_MAX + 1) % (COUNT_MAX + 1);
  if next.count = 0 then
    next.qty := 0;
  else
    next.qty := (level.qty + qty_change) % QTY_MOD;
  end;
  return next;
end;

function Saturate(count: count_t): count_state_t;
begin
  if count > COUNT_STATE_MAX then
    return COUNT_STATE_MAX;
  end;
  return count;
end;

-- the top state stands for that many orders or more, so a step down stays there
function SaturatedAdd(state: count_state_t; change: -1 .. 1): count_state_t;
begin
  if state = COUNT_STATE_MAX | state + change > COUNT_STATE_MAX then
    return COUNT_STATE_MAX;
  elsif state + change < 0 then
    return 0;
  end;
  return state + change;
end;

-- orders resting on a level once every operation in flight has updated it
function PendingCount(tick: tick_t): 0 .. COUNT_MAX + 2;
var
  count: 0 .. COUNT_MAX + 2;
begin
  count := book[tick].count + 1;
  if updating.valid & updating.tick = tick then
    count := count + updating.count_change;
  end;
  if accumulating.valid & accumulating.tick = tick then
    count := count + accumulating.count_change;
  end;
  return count - 1;
end;

-- Count state at lookup: the stored state, the exact result of the operation two ahead,
-- and the change of the operation just ahead.
function CountSeen(tick: tick_t): count_state_t;
var
  state: count_state_t;
begin
  if updating.valid & updating.tick = tick then
    state := Saturate(updating.result.count);
  else
    state := Saturate(macro[tick].count);
  end;
  if accumulating.valid & accumulating.tick = tick then
    if EXACT_OCCUPANCY
       | accumulating.action != OUTSIDE
       | accumulating.count_change >= 0 then
      state := SaturatedAdd(state, accumulating.count_change);
    end;
  end;
  return state;
end;

function HeldSlot(tick: tick_t): 0 .. SLOTS;
begin
  for i: slot_t do
    if i < held_fill then
      if held[i].tick = tick then
        return i;
      end;
    end;
  end;
  return SLOTS;
end;

function TagSlot(tick: tick_t): 0 .. SLOTS;
begin
  for i: slot_t do
    if i < tag_fill then
      if tags[i] = tick then
        return i;
      end;
    end;
  end;
  return SLOTS;
end;

procedure RemoveTag(slot: slot_t);
begin
  for i: slot_t do
    if i >= slot & i + 1 < tag_fill then
      tags[i] := tags[i + 1];
    end;
  end;
  tag_fill := tag_fill - 1;
  undefine tags[tag_fill];
end;

procedure InsertTag(tick: tick_t);
var
  slot: 0 .. SLOTS;
  i: slot_t;
begin
  slot := 0;
  while slot < tag_fill & Better(tags[slot], tick) do
    slot := slot + 1;
  end;

  -- the deepest tag falls off a full list
  if tag_fill = SLOTS then
    tag_fill := SLOTS - 1;
  end;
  for j: slot_t do
    i := SLOTS - 1 - j;
    if i > slot & i <= tag_fill then
      tags[i] := tags[i - 1];
    end;
  end;
  if slot < SLOTS then
    tags[slot] := tick;
    tag_fill := tag_fill + 1;
  end;
end;

procedure RemoveHeld(slot: slot_t);
begin
  for i: slot_t do
    if i >= slot & i + 1 < held_fill then
      held[i] := held[i + 1];
    end;
  end;
  held_fill := held_fill - 1;
  undefine held[held_fill];
end;

procedure InsertHeld(tick: tick_t; level: level_t);
var
  slot: 0 .. SLOTS;
  i: slot_t;
begin
  slot := 0;
  while slot < held_fill & Better(held[slot].tick, tick) do
    slot := slot + 1;
  end;

  if held_fill = SLOTS then
    held_fill := SLOTS - 1;
  end;
  for j: slot_t do
    i := SLOTS - 1 - j;
    if i > slot & i <= held_fill then
      held[i] := held[i - 1];
    end;
  end;
  if slot < SLOTS then
    held[slot].tick := tick;
    held[slot].level := level;
    held_fill := held_fill + 1;
  end;
end;

-- Lookup of a new operation: held-list action, value source and the one macro read.
procedure Lookup(tick: tick_t; kind: kind_t; var next: stage_t);
var
  slot: 0 .. SLOTS;
  before: count_state_t;
  after: count_state_t;
  covered: boolean;
  free: boolean;
  scan: boolean;
  found: boolean;
  candidate: tick_t;
  pending: boolean;
  i: tick_t;
begin
  undefine next;
  next.valid := true;
  next.tick := tick;
  next.count_change := CountChange(kind);
  next.qty_change := QtyChange(kind);
  next.removes_best := false;
  next.prefetch := false;

  before := CountSeen(tick);
  after := SaturatedAdd(before, CountChange(kind));

  -- held list action
  slot := TagSlot(tick);
  if slot < SLOTS then
    pending := (accumulating.valid & accumulating.prefetch & accumulating.prefetch_tick = tick)
               | (updating.valid & updating.prefetch & updating.prefetch_tick = tick);
    next.source := HELD;
    if after > 0 then
      next.action := UPDATE;
    else
      next.action := REMOVE;
      next.removes_best := slot = 0;

      cover "best level removed right behind a new best level"
        slot = 1 & accumulating.valid & accumulating.action = INSERT & tags[0] = accumulating.tick;
      cover "removal of a level whose prefetch is in flight" pending;
      cover "run of three best-level removals"
        slot = 0
        & accumulating.valid & accumulating.removes_best
        & updating.valid & updating.removes_best;
      cover "removal of the level prefetched by the best-level removal just ahead"
        accumulating.valid & accumulating.removes_best
        & accumulating.prefetch & accumulating.prefetch_tick = tick;

      RemoveTag(slot);
    end;
  else
    -- a new level better than the deepest tag, or one that finds room, is inserted
    if tag_fill = 0 then
      covered := true;
    else
      covered := tag_fill < LIST | Better(tick, tags[tag_fill - 1]);
    end;
    next.action := OUTSIDE;
    if before > 0 then
      next.source := MACRO;
      next.read_data := macro[tick];
    else
      next.source := EMPTY;
      if covered & after > 0 then
        next.action := INSERT;
        cover "insert into a full list pushes a level out" tag_fill >= LIST;
        InsertTag(tick);
      end;
    end;
  end;

  -- a read slot not needed for the level itself prefetches the next occupied level
  if READ_OWN_LEVEL then
    free := next.action = REMOVE;
  else
    free := next.source != MACRO;
  end;
  if free & tag_fill < LIST then
    found := false;
    scan := tag_fill = 0;
    for j: tick_t do
      i := TICKS - 1 - j;
      if !scan & tag_fill > 0 then
        scan := tags[tag_fill - 1] = i;
      elsif scan & !found then
        if i = tick then
          found := after > 0;
        else
          found := CountSeen(i) > 0;
        end;
        if found then
          candidate := i;
        end;
      end;
    end;
    if found then
      next.prefetch := true;
      next.prefetch_tick := candidate;
      next.read_data := macro[candidate];
      tags[tag_fill] := candidate;
      tag_fill := tag_fill + 1;
    end;
  end;

  if READ_OWN_LEVEL then
    if next.prefetch then
      next.source := REMOVED;
    else
      next.source := MACRO;
      next.read_data := macro[tick];
    end;
  end;
end;

-- Accumulate: pick the newest copy of the level and of a prefetched level.
procedure Accumulate(var stage: stage_t);
var
  old: level_t;
  slot: 0 .. SLOTS;
  tick: tick_t;
  from_prefetch: boolean;
begin
  tick := stage.tick;
  from_prefetch := false;
  if stage.source = REMOVED then
    -- a prefetching removal did not read its level, and its result is zero
    stage.result.count := 0;
    stage.result.qty := 0;
  else
    if updating.valid & updating.tick = tick then
      old := updating.result;
      cover "accumulate takes the accumulate register" true;
    else
      switch stage.source
      case HELD:
        slot := HeldSlot(tick);
        if PREFETCH_SOURCE & updating.valid & updating.prefetch & updating.prefetch_tick = tick then
          old := updating.prefetch_level;
          from_prefetch := true;
        elsif slot < SLOTS then
          old := held[slot].level;
        elsif REVEAL_CHECKS_ONLY then
          -- a select with no hit gives a zero word
          old.count := 0;
          old.qty := 0;
        else
          error "held level has no source at accumulate, the pipeline would stall";
        end;
      case MACRO:
        if WRITEBACK_FORWARD & writeback.valid & writeback.tick = tick then
          old := writeback.level;
          cover "accumulate takes the write-back register" true;
        else
          old := stage.read_data;
        end;
      case EMPTY:
        old.count := 0;
        old.qty := 0;
      end;
    end;
    stage.result := Apply(old, stage.count_change, stage.qty_change);
  end;

  -- the own-read scheme has no prefetch source
  cover "accumulate takes the prefetch of the operation just ahead" from_prefetch | READ_OWN_LEVEL;

  if stage.prefetch then
    tick := stage.prefetch_tick;
    if updating.valid & updating.tick = tick then
      stage.prefetch_level := updating.result;
      cover "prefetch corrected from the accumulate register" true;
    elsif WRITEBACK_FORWARD & writeback.valid & writeback.tick = tick then
      stage.prefetch_level := writeback.level;
      cover "prefetch corrected from the write-back register" true;
    else
      stage.prefetch_level := stage.read_data;
    end;
  end;
  undefine stage.read_data;
end;

-- Update: write the macro, apply the list action and take the prefetched level.
procedure Update();
var
  slot: 0 .. SLOTS;
  tick: tick_t;
  rank: 0 .. BOOK_DEPTH;
  i: tick_t;
begin
  tick := updating.tick;
  macro[tick] := updating.result;
  book[tick] := Apply(book[tick], updating.count_change, updating.qty_change);
  assert "stored level differs from the exact ladder"
    REVEAL_CHECKS_ONLY | updating.result = book[tick];

  slot := HeldSlot(tick);
  switch updating.action
  case UPDATE:
    if slot < SLOTS then
      held[slot].level := updating.result;
    end;
  case REMOVE:
    if slot < SLOTS then
      RemoveHeld(slot);
    end;
  case INSERT:
    InsertHeld(tick, updating.result);
  end;
  if updating.prefetch then
    InsertHeld(updating.prefetch_tick, updating.prefetch_level);
  end;

  writeback.valid := true;
  writeback.tick := tick;
  writeback.level := updating.result;

  -- visible levels against the best occupied levels of the exact ladder
  if !REVEAL_CHECKS_ONLY then
    rank := 0;
    for j: tick_t do
      i := TICKS - 1 - j;
      if book[i].count > 0 & rank < BOOK_DEPTH then
        assert "visible levels differ from the exact book"
          rank < held_fill & held[rank].tick = i & held[rank].level = book[i];
        rank := rank + 1;
      end;
    end;
    assert "visible levels differ from the exact book" rank = BOOK_DEPTH | held_fill <= rank;
  end;
end;

-- What a record shows: the best level and the total over the visible levels,
-- each order counted once.
procedure RecordCheck();
var
  rank: 0 .. BOOK_DEPTH;
  best: 0 .. TICKS;
  exact_total: 0 .. BOOK_DEPTH * COUNT_MAX;
  shown_total: 0 .. BOOK_DEPTH * COUNT_MAX;
  i: tick_t;
begin
  best := TICKS;
  exact_total := 0;
  rank := 0;
  for j: tick_t do
    i := TICKS - 1 - j;
    if book[i].count > 0 & rank < BOOK_DEPTH then
      if rank = 0 then
        best := i;
      end;
      exact_total := exact_total + book[i].count;
      rank := rank + 1;
    end;
  end;
  shown_total := 0;
  for k: slot_t do
    if k < held_fill & k < BOOK_DEPTH then
      shown_total := shown_total + held[k].level.count;
    end;
  end;
  if held_fill = 0 then
    assert "best level differs from the exact book" best = TICKS;
  else
    assert "best level differs from the exact book" best = held[0].tick;
  end;
  assert "depth total differs from the exact book" shown_total = exact_total;
end;

-- One clock cycle with a new operation at lookup, or with none.
procedure Cycle(operation: boolean; tick: tick_t; kind: kind_t);
var
  next: stage_t;
  advancing: stage_t;
begin
  if operation then
    Lookup(tick, kind, next);
  else
    undefine next;
    next.valid := false;
  end;

  advancing := accumulating;
  if advancing.valid then
    Accumulate(advancing);
  end;

  if updating.valid then
    Update();
  else
    undefine writeback;
    writeback.valid := false;
  end;

  updating := advancing;
  accumulating := next;
end;

startstate "reset"
begin
  for i: tick_t do
    macro[i].count := 0;
    macro[i].qty := 0;
  end;
  book := macro;
  undefine held;
  held_fill := 0;
  undefine tags;
  tag_fill := 0;
  undefine accumulating;
  accumulating.valid := false;
  undefine updating;
  updating.valid := false;
  undefine writeback;
  writeback.valid := false;
  step := 0;
end;

function Legal(tick: tick_t; kind: kind_t): boolean;
begin
  if kind = ADD then
    return PendingCount(tick) < COUNT_MAX;
  end;
  return PendingCount(tick) > 0;
end;

-- with two quantity values a modify changes a level exactly as a partial execute
ruleset tick: tick_t; kind: kind_t do
  rule "operation"
    SCRIPT_LENGTH = 0 & Legal(tick, kind) & (kind != MODIFY | QTY_MOD > 2)
  ==>
  begin
    Cycle(true, tick, kind);
  end;
end;

rule "idle"
  SCRIPT_LENGTH = 0 | step = SCRIPT_LENGTH
==>
begin
  Cycle(false, 0, ADD);
end;

rule "replay"
  step < SCRIPT_LENGTH
==>
begin
  if ScriptOperation(step) then
    assert "replayed operation removes an order that does not exist or passes the count limit"
      Legal(ScriptTick(step), ScriptKind(step));
  end;
  Cycle(ScriptOperation(step), ScriptTick(step), ScriptKind(step));
  if ScriptReveal(step) then
    RecordCheck();
  end;
  step := step + 1;
end;
