-- Order table: issue of feed messages, the bank rule and write-back on single-port banks

const
  -- cycles after an issue during which its bank stays marked
  BANK_WINDOW: 3;

  -- largest order quantity in the model
  QTY_MAX: 2;

  -- forming removes an executed order when its remaining quantity is zero or below
  EXECUTE_REMOVES_AT_ZERO: true;

  -- scoreboard marks a bank when its message issues, not when it is requested
  MARK_ON_ISSUE: true;

  -- a modify writes its entry back like every other issued message
  MODIFY_WRITES_BACK: true;

type
  -- slots 0, 1 and 4, so two references share bank 0
  ref_t: enum { REF0, REF1, REF4 };
  bank_t: 0 .. 1;
  stage_index_t: 1 .. 3;
  countdown_t: 0 .. 3;
  qty_t: 1 .. QTY_MAX;
  delta_t: -QTY_MAX .. QTY_MAX;

  kind_t: enum { ADD, MODIFY, EXECUTE, DELETE, OTHER };

  -- instrument, side and tick of an order, reduced to two levels
  level_t: enum { LEVEL_A, LEVEL_B };

  reject_t: enum { ACCEPTED, LIVE_ADD, EMPTY_SLOT };

  entry_t: record
    live: boolean;
    level: level_t;
    qty: qty_t;
  end;

  message_t: record
    valid: boolean;
    kind: kind_t;
    ref: ref_t;
    level: level_t;
    qty: qty_t;
  end;

  operation_t: record
    valid: boolean;
    kind: kind_t;
    level: level_t;
    qty_change: delta_t;
    count_change: -1 .. 1;
  end;

  result_t: record
    entry: entry_t;
    operation: operation_t;
    reject: reject_t;
  end;

  -- a table message between its read and its write-back
  stage_t: record
    valid: boolean;
    ref: ref_t;
    write: boolean;
    entry: entry_t;
  end;

var
  -- bank contents, and the table under one-at-a-time semantics
  table: array [ref_t] of entry_t;
  sequential: array [ref_t] of entry_t;

  -- feed word waiting at the bank check
  feed: message_t;
  held_cycles: 0 .. 3;

  -- bank scoreboard
  busy: array [bank_t] of countdown_t;

  -- stage[k] was issued k cycles ago, stage[3] writes this cycle
  stage: array [stage_index_t] of stage_t;

function Bank(ref: ref_t): bank_t;
begin
  if ref = REF1 then
    return 1;
  end;
  return 0;
end;

function UsesBank(kind: kind_t): boolean;
begin
  return kind != OTHER;
end;

procedure ClearEntry(var entry: entry_t);
begin
  undefine entry;
  entry.live := false;
end;

-- Orders table semantics, one message at a time
function Sequential(message: message_t; entry: entry_t): result_t;
var
  result: result_t;
begin
  result.entry := entry;
  result.reject := ACCEPTED;
  undefine result.operation;
  result.operation.valid := false;

  if message.kind = ADD then
    if entry.live then
      result.reject := LIVE_ADD;
    else
      result.entry.live := true;
      result.entry.level := message.level;
      result.entry.qty := message.qty;
      result.operation.valid := true;
      result.operation.level := message.level;
      result.operation.qty_change := message.qty;
      result.operation.count_change := 1;
    end;
  elsif !entry.live then
    result.reject := EMPTY_SLOT;
  else
    result.operation.valid := true;
    result.operation.level := entry.level;
    switch message.kind
    case MODIFY:
      result.entry.qty := message.qty;
      result.operation.qty_change := message.qty - entry.qty;
      result.operation.count_change := 0;
    case EXECUTE:
      result.operation.qty_change := -message.qty;
      if entry.qty - message.qty <= 0 then
        ClearEntry(result.entry);
        result.operation.count_change := -1;
      else
        result.entry.qty := entry.qty - message.qty;
        result.operation.count_change := 0;
      end;
    case DELETE:
      result.operation.qty_change := -entry.qty;
      result.operation.count_change := -1;
      ClearEntry(result.entry);
    end;
  end;

  if result.operation.valid then
    result.operation.kind := message.kind;
  end;
  return result;
end;

-- Forming stage of the design, from the entry read at issue
function Form(message: message_t; read: entry_t): result_t;
var
  result: result_t;
  accepted: boolean;
  remaining: -QTY_MAX .. QTY_MAX;
  removes: boolean;
begin
  accepted := (message.kind = ADD) = !read.live;
  removes := false;
  remaining := 0;
  if message.kind = EXECUTE & read.live then
    remaining := read.qty - message.qty;
    if EXECUTE_REMOVES_AT_ZERO then
      removes := remaining <= 0;
    else
      removes := remaining < 0;
    end;
  end;

  -- error class
  if accepted then
    result.reject := ACCEPTED;
  elsif message.kind = ADD then
    result.reject := LIVE_ADD;
  else
    result.reject := EMPTY_SLOT;
  end;

  -- level operation
  undefine result.operation;
  result.operation.valid := accepted;
  if accepted then
    result.operation.kind := message.kind;
    if message.kind = ADD then
      result.operation.level := message.level;
    else
      result.operation.level := read.level;
    end;
    switch message.kind
    case ADD:
      result.operation.qty_change := message.qty;
      result.operation.count_change := 1;
    case MODIFY:
      result.operation.qty_change := message.qty - read.qty;
      result.operation.count_change := 0;
    case EXECUTE:
      result.operation.qty_change := -message.qty;
      if removes then
        result.operation.count_change := -1;
      else
        result.operation.count_change := 0;
      end;
    case DELETE:
      result.operation.qty_change := -read.qty;
      result.operation.count_change := -1;
    end;
  end;

  -- entry written back
  if !accepted then
    result.entry := read;
  elsif message.kind = DELETE | (message.kind = EXECUTE & removes) then
    ClearEntry(result.entry);
  else
    result.entry.live := true;
    result.entry.level := result.operation.level;
    if message.kind = EXECUTE then
      if remaining > 0 then
        result.entry.qty := remaining;
      else
        -- only the faulty forming keeps an order with nothing left
        undefine result.entry.qty;
      end;
    else
      result.entry.qty := message.qty;
    end;
  end;
  return result;
end;

-- One clock cycle. A new feed word, if offered, is at the bank check in this cycle.
procedure Cycle(stall: boolean);
var
  bank: bank_t;
  blocked: boolean;
  design: result_t;
  expected: result_t;
  issued: stage_t;
begin
  undefine issued;
  issued.valid := false;

  -- bank check, where a dispatcher hold stops only messages that give an operation
  blocked := false;
  if feed.valid & UsesBank(feed.kind) then
    bank := Bank(feed.ref);
    blocked := busy[bank] != 0 | stall;
  end;

  if feed.valid & !blocked then
    if UsesBank(feed.kind) then
      assert "read and write on one bank in one cycle"
        !(stage[3].valid & Bank(stage[3].ref) = bank);

      -- the entry must not be owned by a message that has not written back
      for k: stage_index_t do
        assert "read of an entry with its write-back pending"
          !(stage[k].valid & stage[k].ref = feed.ref);
      end;

      design := Form(feed, table[feed.ref]);
      expected := Sequential(feed, sequential[feed.ref]);
      assert "result differs from sequential semantics" design = expected;
      cover "message dropped by the table check" design.reject != ACCEPTED;
      sequential[feed.ref] := expected.entry;

      issued.valid := true;
      issued.ref := feed.ref;
      -- a dropped message writes its entry back unchanged, in the slot that the rule keeps for it
      issued.write := true;
      if !MODIFY_WRITES_BACK & feed.kind = MODIFY then
        issued.write := false;
      end;
      issued.entry := design.entry;
    end;
    undefine feed;
    feed.valid := false;
    held_cycles := 0;
  elsif feed.valid & !stall then
    assert "feed word held longer than the bank rule allows" held_cycles < 3;
    held_cycles := held_cycles + 1;
  end;

  -- write-back of the message issued three cycles ago
  if stage[3].valid & stage[3].write then
    table[stage[3].ref] := stage[3].entry;
  end;

  -- scoreboard
  for b: bank_t do
    if busy[b] > 0 then
      busy[b] := busy[b] - 1;
    end;
  end;
  if issued.valid then
    busy[Bank(issued.ref)] := BANK_WINDOW;
  end;
  if !MARK_ON_ISSUE & feed.valid & UsesBank(feed.kind) then
    busy[Bank(feed.ref)] := BANK_WINDOW;
  end;

  -- advance
  stage[3] := stage[2];
  stage[2] := stage[1];
  stage[1] := issued;
end;

startstate "reset"
begin
  for r: ref_t do
    ClearEntry(table[r]);
    ClearEntry(sequential[r]);
  end;
  undefine feed;
  feed.valid := false;
  held_cycles := 0;
  for b: bank_t do
    busy[b] := 0;
  end;
  for k: stage_index_t do
    undefine stage[k];
    stage[k].valid := false;
  end;
end;

-- Fields that a kind ignores are fixed to their first value, so every message is offered once.
ruleset kind: kind_t; ref: ref_t; level: level_t; qty: qty_t; stall: boolean do
  rule "offer"
    !feed.valid
    & (kind = ADD | level = LEVEL_A)
    & (kind != DELETE | qty = 1)
    & (kind != OTHER | (ref = REF0 & qty = 1))
  ==>
  begin
    feed.valid := true;
    feed.kind := kind;
    if kind != OTHER then
      feed.ref := ref;
    end;
    if kind = ADD then
      feed.level := level;
    end;
    if kind != DELETE & kind != OTHER then
      feed.qty := qty;
    end;
    Cycle(stall);
  end;
end;

ruleset stall: boolean do
  rule "wait"
  begin
    Cycle(stall);
  end;
end;

invariant "table equals sequential semantics when no write-back is pending"
  (exists k: stage_index_t do stage[k].valid end)
  | (forall r: ref_t do table[r] = sequential[r] end);

cover "message held by the bank rule" held_cycles = 3;
cover "two banks in consecutive cycles" stage[1].valid & stage[2].valid;
