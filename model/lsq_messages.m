-- ---------------------------------------------------------------------------
-- lsq_messages.m  Interface messages against entry states
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes and rule switches
-- ---------------------------------------------------------------------------

const
  BANKS          : 2;
  QUEUE_SIZE     : 2;
  ROB_SIZE       : 2;
  TAGS           : 4;
  DEPTH          : 2;

  -- Set true to disable a bank from the pointers alone, ahead of its entry writes
  EARLY_DISABLE  : false;

  -- Set true to deliver completions of searches squashed by a flush
  LATE_RESULTS   : false;

type
  Bank       : 0..BANKS-1;
  BankCount  : 0..BANKS;
  Index      : 0..QUEUE_SIZE;
  Slot       : 0..QUEUE_SIZE-1;
  Tag        : 0..TAGS-1;
  RobPos     : 0..ROB_SIZE-1;
  RobCount   : 0..ROB_SIZE;
  Side       : enum { LOADS, STORES };
  State      : enum { FREE, ALLOCATED, EXECUTED, COMMITTED, DRAINING };
  OpKind     : enum { LOAD, STORE, OTHER };
  OpState    : enum { WAITING, ISSUED, DONE };

  -- entry writes, in order from the spine to the tiles
  Action     : enum { ALLOCATE, SEARCH, RETIRE, COMMIT, FLUSH, DRAIN, ACKNOWLEDGE, DISABLE, ENABLE };

  Pointer : record
    lap : boolean;
    idx : Index;
  end;

  Queue : record
    head : Pointer;
    tail : Pointer;
    rec  : Index;
  end;

  Entry : record
    state : State;
    tag   : Tag;
  end;

  Message : record
    action : Action;
    side   : Side;
    idx    : Slot;
    tag    : Tag;
    bank   : Bank;
    report : boolean;
  end;

  RobEntry : record
    kind  : OpKind;
    state : OpState;
    lap   : boolean;
    idx   : Slot;
  end;

var
  -- tiles
  loads      : array [Slot] of Entry;
  stores     : array [Slot] of Entry;
  clocked    : array [Bank] of boolean;

  -- spine pointers and resize state
  lp         : Queue;
  sp         : Queue;
  commit_ptr : Pointer;
  drain_ptr  : Pointer;
  wrap_banks : BankCount;
  live       : array [Bank] of boolean;
  retire     : BankCount;
  misses     : 0..1;

  -- spine to tiles, in order
  pipe       : array [0..DEPTH-1] of Message;
  pipe_count : 0..DEPTH;

  -- tiles to core, search completions by tag
  done_count : 0..DEPTH;
  done_tag   : array [0..DEPTH-1] of Tag;

  -- core
  rob        : array [RobPos] of RobEntry;
  rob_head   : Tag;
  rob_count  : RobCount;
  dc_sent    : 0..QUEUE_SIZE;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function tag_older(a : Tag; b : Tag) : boolean;
begin
  if (a < ROB_SIZE) = (b < ROB_SIZE) then
    return a < b;
  end;
  return a % ROB_SIZE > b % ROB_SIZE;
end;

function rob_tag(k : RobPos) : Tag;
begin
  return (rob_head + k) % TAGS;
end;

function rob_slot(k : RobPos) : RobPos;
begin
  return rob_tag(k) % ROB_SIZE;
end;

function live_count() : BankCount;
var n : BankCount;
begin
  n := 0;
  for b : Bank do
    if live[b] then n := n + 1; end;
  end;
  return n;
end;

function bank_of(i : Slot) : Bank;
begin
  return i * BANKS / QUEUE_SIZE;
end;

function wrap_point() : Index;
begin
  return wrap_banks * (QUEUE_SIZE / BANKS);
end;

function step(p : Pointer; q : Queue) : Pointer;
var n : Pointer;
begin
  n := p;
  if p.lap != q.tail.lap & p.idx + 1 = q.rec then
    n.lap := !p.lap;
    n.idx := 0;
  else
    n.idx := p.idx + 1;
  end;
  return n;
end;

function can_allocate(q : Queue) : boolean;
begin
  if q.tail.lap = q.head.lap then
    if q.tail.idx >= wrap_point() then
      return q.head.idx > 0;
    end;
    return true;
  end;
  return q.tail.idx < q.head.idx & q.tail.idx < wrap_point();
end;

procedure allocate(var q : Queue; var at : Pointer);
var old : Pointer;
begin
  old := q.tail;
  if q.tail.lap = q.head.lap & q.tail.idx >= wrap_point() then
    at.lap := !q.tail.lap;
    at.idx := 0;
    q.rec := q.tail.idx;
    q.tail.lap := at.lap;
    q.tail.idx := 1;
    if q.head = old then q.head := at; end;
  else
    at := q.tail;
    q.tail.idx := q.tail.idx + 1;
  end;
end;

-- An empty queue holds nothing in the bank wherever its pointers stand
function queue_clear(q : Queue; r : Bank) : boolean;
begin
  if q.tail.lap = q.head.lap then
    return q.head.idx = q.tail.idx | q.tail.idx <= r * (QUEUE_SIZE / BANKS);
  end;
  return q.rec <= r * (QUEUE_SIZE / BANKS);
end;

procedure send(a : Action; s : Side; i : Slot; t : Tag; b : Bank);
begin
  assert pipe_count < DEPTH "tile pipe overflow";
  undefine pipe[pipe_count];
  pipe[pipe_count].action := a;
  pipe[pipe_count].side := s;
  pipe[pipe_count].idx := i;
  pipe[pipe_count].tag := t;
  pipe[pipe_count].bank := b;
  pipe[pipe_count].report := true;
  pipe_count := pipe_count + 1;
end;

procedure tidy();
begin
  if lp.head.lap = lp.tail.lap then undefine lp.rec; end;
  if sp.head.lap = sp.tail.lap then undefine sp.rec; end;
end;

-- ---------------------------------------------------------------------------
-- Spine: inputs at the pins
-- ---------------------------------------------------------------------------

ruleset kind : OpKind do
  rule "dispatch"
    rob_count < ROB_SIZE & pipe_count < DEPTH
    & (kind != LOAD | can_allocate(lp)) & (kind != STORE | can_allocate(sp))
  ==>
  var s : RobPos; at : Pointer; old : Pointer;
  begin
    s := rob_slot(rob_count);
    undefine rob[s];
    rob[s].kind := kind;
    rob[s].state := WAITING;
    if kind = LOAD then
      allocate(lp, at);
      send(ALLOCATE, LOADS, at.idx, rob_tag(rob_count), 0);
    elsif kind = STORE then
      old := sp.tail;
      allocate(sp, at);
      if drain_ptr = old then drain_ptr := at; end;
      if commit_ptr = old then commit_ptr := at; end;
      send(ALLOCATE, STORES, at.idx, rob_tag(rob_count), 0);
    else
      rob[s].state := DONE;
    end;
    if kind != OTHER then
      rob[s].lap := at.lap;
      rob[s].idx := at.idx;
    end;
    rob_count := rob_count + 1;
    tidy();
  end;
end;

ruleset k : RobPos do
  rule "search"
    k < rob_count & rob[rob_slot(k)].state = WAITING & pipe_count < DEPTH
  ==>
  var s : RobPos;
  begin
    s := rob_slot(k);
    if rob[s].kind = LOAD then
      send(SEARCH, LOADS, rob[s].idx, rob_tag(k), 0);
    else
      send(SEARCH, STORES, rob[s].idx, rob_tag(k), 0);
    end;
    rob[s].state := ISSUED;
  end;
end;

rule "commit"
  rob_count > 0 & rob[rob_slot(0)].state = DONE & pipe_count < DEPTH
==>
var s : RobPos;
begin
  s := rob_slot(0);
  if rob[s].kind = LOAD then
    assert lp.head.idx = rob[s].idx & lp.head.lap = rob[s].lap "load retires away from the head";
    send(RETIRE, LOADS, rob[s].idx, rob_tag(0), 0);
    lp.head := step(lp.head, lp);
  elsif rob[s].kind = STORE then
    assert commit_ptr.idx = rob[s].idx & commit_ptr.lap = rob[s].lap "store commits out of order";
    send(COMMIT, STORES, rob[s].idx, rob_tag(0), 0);
    commit_ptr := step(commit_ptr, sp);
  end;
  undefine rob[s];
  rob_head := (rob_head + 1) % TAGS;
  rob_count := rob_count - 1;
  tidy();
end;

ruleset k : RobPos do
  rule "flush"
    k < rob_count & pipe_count < DEPTH
  ==>
  var s : RobPos; lv : boolean; sv : boolean; n : 0..DEPTH;
  begin
    lv := false;
    sv := false;
    for m : RobPos do
      if m >= k & m < rob_count then
        s := rob_slot(m);
        if rob[s].kind = LOAD & !lv then
          lv := true;
          lp.tail.lap := rob[s].lap;
          lp.tail.idx := rob[s].idx;
        end;
        if rob[s].kind = STORE & !sv then
          sv := true;
          sp.tail.lap := rob[s].lap;
          sp.tail.idx := rob[s].idx;
        end;
        undefine rob[s];
      end;
    end;
    -- squashed searches in flight report nothing
    if !LATE_RESULTS then
      for j : 0..DEPTH-1 do
        if j < pipe_count then
          if pipe[j].action = SEARCH & !tag_older(pipe[j].tag, rob_tag(k)) then
            pipe[j].report := false;
          end;
        end;
      end;
      n := 0;
      for j : 0..DEPTH-1 do
        if j < done_count then
          if tag_older(done_tag[j], rob_tag(k)) then
            done_tag[n] := done_tag[j];
            n := n + 1;
          end;
        end;
      end;
      for j : 0..DEPTH-1 do
        if j >= n then undefine done_tag[j]; end;
      end;
      done_count := n;
    end;

    send(FLUSH, LOADS, 0, rob_tag(k), 0);
    rob_count := k;
    tidy();
  end;
end;

rule "drain send"
  drain_ptr != commit_ptr & pipe_count < DEPTH
==>
begin
  send(DRAIN, STORES, drain_ptr.idx, 0, 0);
  drain_ptr := step(drain_ptr, sp);
  dc_sent := dc_sent + 1;
end;

rule "drain acknowledge"
  dc_sent > 0 & pipe_count < DEPTH
==>
begin
  send(ACKNOWLEDGE, STORES, sp.head.idx, 0, 0);
  sp.head := step(sp.head, sp);
  dc_sent := dc_sent - 1;
  tidy();
end;

rule "miss start"
  misses = 0
==>
begin
  misses := 1;
end;

rule "miss done"
  misses = 1
==>
begin
  misses := 0;
end;

rule "retire"
  live_count() > 1 & misses = 0 & retire = BANKS
==>
begin
  retire := live_count() - 1;
  wrap_banks := retire;
end;

rule "disable"
  retire != BANKS & queue_clear(lp, retire) & queue_clear(sp, retire)
  & (EARLY_DISABLE | pipe_count < DEPTH)
==>
begin
  live[retire] := false;
  if EARLY_DISABLE then
    clocked[retire] := false;
  else
    send(DISABLE, LOADS, 0, 0, retire);
  end;
  retire := BANKS;
end;

rule "add"
  (retire != BANKS | live_count() < BANKS) & pipe_count < DEPTH
==>
var n : BankCount;
begin
  n := live_count();
  if retire != BANKS then
    wrap_banks := retire + 1;
    retire := BANKS;
  else
    live[n] := true;
    wrap_banks := n + 1;
    send(ENABLE, LOADS, 0, 0, n);
  end;
end;

-- ---------------------------------------------------------------------------
-- Tiles: entry writes in order
-- ---------------------------------------------------------------------------

rule "tile write"
  pipe_count > 0
==>
var m : Message; i : Slot;
begin
  m := pipe[0];
  for j : 0..DEPTH-2 do
    if j + 1 < pipe_count then pipe[j] := pipe[j + 1]; end;
  end;
  undefine pipe[pipe_count - 1];
  pipe_count := pipe_count - 1;
  i := m.idx;

  switch m.action
  case ALLOCATE:
    assert clocked[bank_of(i)] "allocation in a gated bank";
    if m.side = LOADS then
      assert loads[i].state = FREE "load allocation of a busy entry";
      loads[i].state := ALLOCATED;
      loads[i].tag := m.tag;
    else
      assert stores[i].state = FREE "store allocation of a busy entry";
      stores[i].state := ALLOCATED;
      stores[i].tag := m.tag;
    end;

  case SEARCH:
    if m.side = LOADS then
      assert clocked[bank_of(i)] "load search in a gated bank";
      assert loads[i].state = ALLOCATED & loads[i].tag = m.tag "load search of an entry not owned";
      loads[i].state := EXECUTED;
    else
      assert clocked[bank_of(i)] "store search in a gated bank";
      assert stores[i].state = ALLOCATED & stores[i].tag = m.tag "store search of an entry not owned";
      stores[i].state := EXECUTED;
    end;
    if m.report then
      assert done_count < DEPTH "completion overflow";
      done_tag[done_count] := m.tag;
      done_count := done_count + 1;
    end;

  case RETIRE:
    assert clocked[bank_of(i)] "retire in a gated bank";
    assert loads[i].state = EXECUTED & loads[i].tag = m.tag "retire of a load not executed";
    loads[i].state := FREE;
    undefine loads[i].tag;

  case COMMIT:
    assert clocked[bank_of(i)] "commit in a gated bank";
    assert stores[i].state = EXECUTED & stores[i].tag = m.tag "commit of a store not executed";
    stores[i].state := COMMITTED;
    undefine stores[i].tag;

  case FLUSH:
    for j : Slot do
      if loads[j].state != FREE then
        if !tag_older(loads[j].tag, m.tag) then
          assert clocked[bank_of(j)] "squash in a gated bank";
          loads[j].state := FREE;
          undefine loads[j].tag;
        end;
      end;
      if stores[j].state = ALLOCATED | stores[j].state = EXECUTED then
        if !tag_older(stores[j].tag, m.tag) then
          assert clocked[bank_of(j)] "squash in a gated bank";
          stores[j].state := FREE;
          undefine stores[j].tag;
        end;
      end;
    end;

  case DRAIN:
    assert clocked[bank_of(i)] "drain read from a gated bank";
    assert stores[i].state = COMMITTED "drain of a store not committed";
    stores[i].state := DRAINING;

  case ACKNOWLEDGE:
    assert clocked[bank_of(i)] "acknowledge in a gated bank";
    assert stores[i].state = DRAINING "acknowledge of a store not draining";
    stores[i].state := FREE;

  case DISABLE:
    for j : Slot do
      if bank_of(j) = m.bank then
        assert loads[j].state = FREE & stores[j].state = FREE "bank disabled with a live entry";
      end;
    end;
    clocked[m.bank] := false;

  case ENABLE:
    clocked[m.bank] := true;
  end;

  if EARLY_DISABLE then
    for b : Bank do
      if !clocked[b] then
        for j : Slot do
          if bank_of(j) = b then
            assert loads[j].state = FREE & stores[j].state = FREE "gated bank holds a live entry";
          end;
        end;
      end;
      if live[b] then clocked[b] := true; end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Core: search completions
-- ---------------------------------------------------------------------------

rule "completion"
  done_count > 0
==>
var t : Tag;
begin
  t := done_tag[0];
  for j : 0..DEPTH-2 do
    if j + 1 < done_count then done_tag[j] := done_tag[j + 1]; end;
  end;
  undefine done_tag[done_count - 1];
  done_count := done_count - 1;
  for k : RobPos do
    if k < rob_count & rob_tag(k) = t then
      assert rob[rob_slot(k)].state = ISSUED "completion for an op that did not search";
      rob[rob_slot(k)].state := DONE;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

startstate
begin
  for i : Slot do
    loads[i].state := FREE;
    undefine loads[i].tag;
    stores[i].state := FREE;
    undefine stores[i].tag;
  end;
  for b : Bank do
    clocked[b] := true;
    live[b] := true;
  end;
  lp.head.lap := false;
  lp.head.idx := 0;
  lp.tail := lp.head;
  undefine lp.rec;
  sp := lp;
  commit_ptr := sp.head;
  drain_ptr := sp.head;
  wrap_banks := BANKS;
  retire := BANKS;
  misses := 0;
  undefine pipe;
  pipe_count := 0;
  undefine done_tag;
  done_count := 0;
  undefine rob;
  rob_head := 0;
  rob_count := 0;
  dc_sent := 0;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "store pointers in order"
  sp.head.lap = sp.tail.lap -> (sp.head.idx <= drain_ptr.idx & drain_ptr.idx <= commit_ptr.idx
                                 & commit_ptr.idx <= sp.tail.idx);

-- With the ROB empty, drains alone must reach empty queues
invariant "an empty ROB leaves no load"
  (rob_count = 0 & pipe_count = 0) -> (lp.head = lp.tail & forall i : Slot do loads[i].state = FREE end);

invariant "stores left behind an empty ROB can drain"
  (rob_count = 0 & sp.head != sp.tail) -> (drain_ptr != commit_ptr | dc_sent > 0);
