-- ---------------------------------------------------------------------------
-- lsq_pipeline.m  Queue pointers and search pipeline, cycle by cycle
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes and rule switches
-- ---------------------------------------------------------------------------

const
  BANKS          : 3;
  PER_BANK       : 2;
  QUEUE_SIZE     : 6;
  ROB_SIZE       : 2;
  TAGS           : 4;
  ADDRS          : 1;

  -- Each switch set true puts back one refuted rule
  OLD_HEAD_WRAP  : false;
  OLD_FLUSH_TAIL : false;
  OLD_ADD        : false;
  NO_FULL_WRAP   : false;
  NO_EMPTY_WRAP  : false;

type
  Bank       : 0..BANKS-1;
  BankCount  : 0..BANKS;
  Index      : 0..QUEUE_SIZE;
  Slot       : 0..QUEUE_SIZE-1;
  Tag        : 0..TAGS-1;
  RobPos     : 0..ROB_SIZE-1;
  RobCount   : 0..ROB_SIZE;
  Addr       : 0..ADDRS-1;
  Data       : 0..1;
  Kind       : enum { LOAD, STORE, OTHER };
  Result     : enum { FORWARD, CACHE, RETRY };

  Pointer : record
    lap : boolean;
    idx : Index;
  end;

  Queue : record
    head : Pointer;
    tail : Pointer;
    rec  : Index;
  end;

  LoadEntry : record
    valid    : boolean;
    tag      : Tag;
    executed : boolean;
    addr     : Addr;
  end;

  StoreEntry : record
    valid     : boolean;
    tag       : Tag;
    executed  : boolean;
    addr      : Addr;
    data      : Data;
    committed : boolean;
    sent      : boolean;
  end;

  RobEntry : record
    kind   : Kind;
    lap    : boolean;
    idx    : Slot;
    done   : boolean;
    value  : Data;
    replay : boolean;
  end;

var
  -- entry tables
  lq         : array [Slot] of LoadEntry;
  sq         : array [Slot] of StoreEntry;

  -- pointers
  lp         : Queue;
  sp         : Queue;
  commit_ptr : Pointer;
  drain_ptr  : Pointer;
  wrap_banks : BankCount;

  -- resize state
  live       : array [Bank] of boolean;
  retire     : BankCount;

  -- registered age rank heads, undefined while equal to the head
  lq_rank    : Index;
  sq_rank    : Index;

  -- core side and reference memory
  rob        : array [RobPos] of RobEntry;
  rob_head   : Tag;
  rob_count  : RobCount;
  mem        : array [Addr] of Data;

  -- searches in the tile stage this cycle
  ld_tag     : Tag;
  ld_entry   : Slot;
  ld_addr    : Addr;
  ld_result  : Result;
  ld_value   : Data;
  st_tag     : Tag;
  st_entry   : Slot;
  st_addr    : Addr;
  st_data    : Data;
  st_hit     : boolean;
  st_load    : Slot;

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
  return i / PER_BANK;
end;

function wrap_point() : Index;
begin
  return wrap_banks * PER_BANK;
end;

function in_range(q : Queue; i : Slot) : boolean;
begin
  if q.head.lap = q.tail.lap then
    return q.head.idx <= i & i < q.tail.idx;
  end;
  return (q.head.idx <= i & i < q.rec) | i < q.tail.idx;
end;

-- position age from a head index, false when i is younger than j
function before(h : Index; i : Slot; j : Slot) : boolean;
var gi : boolean; gj : boolean;
begin
  gi := i >= h;
  gj := j >= h;
  if gi != gj then return gi; end;
  return i < j;
end;

function step(p : Pointer; q : Queue) : Pointer;
var n : Pointer;
begin
  n := p;
  if p.lap != q.tail.lap & p.idx + 1 = q.rec then
    n.lap := !p.lap;
    n.idx := 0;
  elsif OLD_HEAD_WRAP & p.lap = q.tail.lap & p.idx + 1 = wrap_point() then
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
      return NO_FULL_WRAP | q.head.idx > 0;
    end;
    return true;
  end;
  return q.tail.idx < q.head.idx & q.tail.idx < wrap_point();
end;

-- ---------------------------------------------------------------------------
-- End of cycle
-- ---------------------------------------------------------------------------

function rob_find(t : Tag) : 0..ROB_SIZE;
begin
  for m : RobPos do
    if m < rob_count & rob_tag(m) = t then return m; end;
  end;
  return ROB_SIZE;
end;

function rob_find_store(i : Slot) : 0..ROB_SIZE;
begin
  for m : RobPos do
    if m < rob_count then
      if rob[rob_slot(m)].kind = STORE then
        if rob[rob_slot(m)].idx = i then return m; end;
      end;
    end;
  end;
  return ROB_SIZE;
end;

-- An empty queue holds nothing in the bank wherever its pointers stand
function queue_clear(q : Queue; r : Bank) : boolean;
begin
  if q.tail.lap = q.head.lap then
    return q.head.idx = q.tail.idx | q.tail.idx <= r * PER_BANK;
  end;
  return q.rec <= r * PER_BANK;
end;

procedure finish_cycle();
var e : Slot; s : RobPos; m : 0..ROB_SIZE;
begin
  -- search writes, dropped for an entry squashed this cycle
  if !isundefined(ld_tag) then
    m := rob_find(ld_tag);
    if m != ROB_SIZE then
      s := rob_slot(m);
      e := ld_entry;
      assert lq[e].valid & lq[e].tag = ld_tag "load write to an entry it does not own";
      lq[e].executed := true;
      lq[e].addr := ld_addr;
      if ld_result != RETRY then
        rob[s].done := true;
        rob[s].value := ld_value;
      end;
    end;
  end;
  if !isundefined(st_tag) then
    m := rob_find(st_tag);
    if m != ROB_SIZE then
      s := rob_slot(m);
      e := st_entry;
      assert sq[e].valid & !sq[e].committed & sq[e].tag = st_tag "store write to an entry it does not own";
      sq[e].executed := true;
      sq[e].addr := st_addr;
      sq[e].data := st_data;
      rob[s].done := true;
    end;
    if st_hit then
      if lq[st_load].valid then
        m := rob_find(lq[st_load].tag);
        if m != ROB_SIZE then
          rob[rob_slot(m)].replay := true;
        end;
      end;
    end;
  end;

  -- retiring bank disable
  if retire != BANKS then
    if queue_clear(lp, retire) & queue_clear(sp, retire) then
      live[retire] := false;
      retire := BANKS;
    end;
  end;

  undefine ld_tag;
  undefine ld_entry;
  undefine ld_addr;
  undefine ld_result;
  undefine ld_value;
  undefine st_tag;
  undefine st_entry;
  undefine st_addr;
  undefine st_data;
  undefine st_hit;
  undefine st_load;
  if lq_rank = lp.head.idx then undefine lq_rank; end;
  if sq_rank = sp.head.idx then undefine sq_rank; end;

  -- the recorded wrap point matters only while the tail is a lap ahead
  if lp.head.lap = lp.tail.lap then undefine lp.rec; end;
  if sp.head.lap = sp.tail.lap then undefine sp.rec; end;
end;

-- ---------------------------------------------------------------------------
-- Searches entering the tile stage
-- ---------------------------------------------------------------------------

-- Store data is the parity of the queue position, so neighbouring stores differ
function store_data(k : RobPos) : Data;
begin
  if (rob[rob_slot(k)].idx % 2 = 1) != rob[rob_slot(k)].lap then
    return 1;
  end;
  return 0;
end;

function search_ok(ld : 0..ROB_SIZE; la : Addr; st : 0..ROB_SIZE; sa : Addr; sd : Data) : boolean;
begin
  return (ld = ROB_SIZE | (ld < rob_count & rob[rob_slot(ld)].kind = LOAD
                           & !rob[rob_slot(ld)].done & !rob[rob_slot(ld)].replay))
       & (st = ROB_SIZE | (st < rob_count & rob[rob_slot(st)].kind = STORE
                           & !rob[rob_slot(st)].done))
       & (ld != ROB_SIZE | la = 0)
       & (st != ROB_SIZE | (sa = 0 & sd = 0))
       & (st = ROB_SIZE | sd = store_data(st));
end;

-- Position ld = ROB_SIZE or st = ROB_SIZE means no search on that port
procedure present(ld : 0..ROB_SIZE; la : Addr; st : 0..ROB_SIZE; sa : Addr; sd : Data);
  var e : Slot; t : Tag; found : boolean; pick : Slot; truth : Slot; has_truth : boolean;
      lr : Index; sr : Index;
  begin
    lr := lp.head.idx;
    sr := sp.head.idx;
    if !isundefined(lq_rank) then lr := lq_rank; end;
    if !isundefined(sq_rank) then sr := sq_rank; end;
    pick := 0;
    truth := 0;
    -- load port
    if ld != ROB_SIZE then
      e := rob[rob_slot(ld)].idx;
      t := rob_tag(ld);
      assert lq[e].valid & lq[e].tag = t "load search names an entry it does not own";
      found := false;
      has_truth := false;
      for j : Slot do
        if live[bank_of(j)] & sq[j].valid & sq[j].executed & sq[j].addr = la
           & (sq[j].committed | tag_older(sq[j].tag, t)) then
          if !found | before(sr, pick, j) then pick := j; end;
          if !has_truth | before(sp.head.idx, truth, j) then truth := j; end;
          found := true;
          has_truth := true;
        end;
      end;
      assert !found | pick = truth "forward pick is not the youngest older store";
      ld_tag := t;
      ld_entry := e;
      ld_addr := la;
      if st != ROB_SIZE & sa = la & tag_older(rob_tag(st), t) then
        ld_result := RETRY;
        cover "same cycle store forces a retry" true;
      elsif found then
        ld_result := FORWARD;
        ld_value := sq[pick].data;
        cover "forward from a committed store" sq[pick].committed;
      else
        ld_result := CACHE;
        ld_value := mem[la];
      end;
    end;

    -- store port
    if st != ROB_SIZE then
      e := rob[rob_slot(st)].idx;
      t := rob_tag(st);
      assert sq[e].valid & !sq[e].committed & sq[e].tag = t
        "store search names an entry it does not own";
      found := false;
      has_truth := false;
      for i : Slot do
        if live[bank_of(i)] & lq[i].valid & lq[i].executed & lq[i].addr = sa
           & tag_older(t, lq[i].tag) then
          if !found | before(lr, i, pick) then pick := i; end;
          if !has_truth | before(lp.head.idx, i, truth) then truth := i; end;
          found := true;
          has_truth := true;
        end;
      end;
      assert !found | pick = truth "violation pick is not the oldest younger load";
      st_tag := t;
      st_entry := e;
      st_addr := sa;
      st_data := sd;
      st_hit := found;
      if found then st_load := pick; end;
    end;

  end;

procedure start_cycle();
begin
  lq_rank := lp.head.idx;
  sq_rank := sp.head.idx;
end;

-- ---------------------------------------------------------------------------
-- Allocation
-- ---------------------------------------------------------------------------

procedure allocate(var q : Queue; var at : Pointer; var moved_drain : boolean; var moved_commit : boolean);
var old : Pointer;
begin
  old := q.tail;
  moved_drain := false;
  moved_commit := false;
  if q.tail.lap = q.head.lap & q.tail.idx >= wrap_point() then
    at.lap := !q.tail.lap;
    at.idx := 0;
    q.rec := q.tail.idx;
    q.tail.lap := at.lap;
    q.tail.idx := 1;

    -- Pointers sitting on the old tail move across the wrap with it
    if !NO_EMPTY_WRAP then
      if q.head = old then q.head := at; end;
      moved_drain := true;
      moved_commit := true;
    end;
  else
    at := q.tail;
    q.tail.idx := q.tail.idx + 1;
  end;
end;

ruleset kind : Kind do
  rule "dispatch"
    rob_count < ROB_SIZE
  ==>
  var k : RobPos; s : RobPos; at : Pointer; old : Pointer; md : boolean; mc : boolean;
  begin
    start_cycle();

    k := rob_count;
    s := rob_slot(k);

    if kind = LOAD & !can_allocate(lp) then
      finish_cycle();
    elsif kind = STORE & !can_allocate(sp) then
      cover "store queue full at one live bank" live_count() = 1;
      cover "store queue full a lap ahead" sp.head.lap != sp.tail.lap;
      finish_cycle();
    else
      undefine rob[s];
      rob[s].kind := kind;
      rob[s].done := (kind = OTHER);
      rob[s].replay := false;

      if kind = LOAD then
        allocate(lp, at, md, mc);
        assert !lq[at.idx].valid "allocation of a live load entry";
        assert live[bank_of(at.idx)] "load allocated in a disabled bank";
        assert bank_of(at.idx) != retire "load allocated in the retiring bank";
        undefine lq[at.idx];
        lq[at.idx].valid := true;
        lq[at.idx].tag := rob_tag(k);
        lq[at.idx].executed := false;
        rob[s].lap := at.lap;
        rob[s].idx := at.idx;
      elsif kind = STORE then
        old := sp.tail;
        allocate(sp, at, md, mc);
        if md & drain_ptr = old then drain_ptr := at; end;
        if mc & commit_ptr = old then commit_ptr := at; end;
        assert !sq[at.idx].valid "allocation of a live store entry";
        assert live[bank_of(at.idx)] "store allocated in a disabled bank";
        assert bank_of(at.idx) != retire "store allocated in the retiring bank";
        undefine sq[at.idx];
        sq[at.idx].valid := true;
        sq[at.idx].tag := rob_tag(k);
        sq[at.idx].executed := false;
        sq[at.idx].committed := false;
        rob[s].lap := at.lap;
        rob[s].idx := at.idx;
      end;
      rob_count := rob_count + 1;
      finish_cycle();
    end;
  end;
end;

ruleset ld : RobPos; la : Addr do
  rule "load search"
    search_ok(ld, la, ROB_SIZE, 0, 0)
  ==>
  begin
    present(ld, la, ROB_SIZE, 0, 0);
    start_cycle();
    finish_cycle();
  end;
end;

ruleset st : RobPos; sa : Addr; sd : Data do
  rule "store search"
    search_ok(ROB_SIZE, 0, st, sa, sd)
  ==>
  begin
    present(ROB_SIZE, 0, st, sa, sd);
    start_cycle();
    finish_cycle();
  end;
end;

-- Neither search sees the other when both enter the tile stage together
ruleset ld : RobPos; la : Addr; st : RobPos; sa : Addr; sd : Data do
  rule "load and store search"
    search_ok(ld, la, st, sa, sd)
  ==>
  begin
    present(ld, la, st, sa, sd);
    start_cycle();
    finish_cycle();
  end;
end;

-- ---------------------------------------------------------------------------
-- Control inputs, at most one per cycle
-- ---------------------------------------------------------------------------

rule "idle"
  true
==>
begin
  start_cycle();

  finish_cycle();
end;

rule "commit"
  rob_count > 0 & rob[rob_slot(0)].done & !rob[rob_slot(0)].replay
==>
var s : RobPos; e : Slot; t : Tag; expect : Slot; found : boolean;
begin
  start_cycle();

  s := rob_slot(0);
  t := rob_tag(0);
  if rob[s].kind = LOAD then
    e := rob[s].idx;
    assert lp.head.idx = e & lp.head.lap = rob[s].lap "load retires away from the head";
    assert lq[e].valid & lq[e].tag = t "retired load entry not owned";

    -- reference value: youngest store in the queue, else memory
    found := false;
    expect := 0;
    for j : Slot do
      if sq[j].valid & sq[j].committed & sq[j].addr = lq[e].addr then
        if !found | before(sp.head.idx, expect, j) then expect := j; end;
        found := true;
      end;
    end;
    if found then
      assert rob[s].value = sq[expect].data "load returned stale store data";
    else
      assert rob[s].value = mem[lq[e].addr] "load returned stale memory data";
    end;

    undefine lq[e];
    lq[e].valid := false;
    lp.head := step(lp.head, lp);
  elsif rob[s].kind = STORE then
    e := rob[s].idx;
    assert commit_ptr.idx = e & commit_ptr.lap = rob[s].lap "store commits out of order";
    assert sq[e].valid & !sq[e].committed & sq[e].tag = t "committed store not owned";
    sq[e].committed := true;
    sq[e].sent := false;

    -- A committed store keeps no tag because its ROB slot may be reused
    undefine sq[e].tag;
    commit_ptr := step(commit_ptr, sp);
  end;
  undefine rob[s];
  rob_head := (rob_head + 1) % TAGS;
  rob_count := rob_count - 1;
  finish_cycle();
end;

ruleset k : RobPos do
  rule "flush"
    k < rob_count
  ==>
  var t : Tag; lv : boolean; sv : boolean; lat : Pointer; sat : Pointer; s : RobPos;
      old_lap : boolean;
  begin
    start_cycle();

    t := rob_tag(k);

    -- oldest squashed entry of each queue
    lv := false;
    sv := false;
    for m : RobPos do
      if m >= k & m < rob_count then
        s := rob_slot(m);
        if rob[s].kind = LOAD & !lv & (!OLD_FLUSH_TAIL | m = k) then
          lv := true;
          lat.lap := rob[s].lap;
          lat.idx := rob[s].idx;
        end;
        if rob[s].kind = STORE & !sv & (!OLD_FLUSH_TAIL | m = k) then
          sv := true;
          sat.lap := rob[s].lap;
          sat.idx := rob[s].idx;
        end;
      end;
    end;
    cover "flush from an op without a load entry, loads squashed"
      rob[rob_slot(k)].kind != LOAD & lv;
    cover "flush from an op without a store entry, stores squashed"
      rob[rob_slot(k)].kind != STORE & sv;

    -- squash by tag, committed stores excluded
    for i : Slot do
      if lq[i].valid & !tag_older(lq[i].tag, t) then
        undefine lq[i];
        lq[i].valid := false;
      end;
      if sq[i].valid & !sq[i].committed & !tag_older(sq[i].tag, t) then
        undefine sq[i];
        sq[i].valid := false;
      end;
    end;

    if lv then
      old_lap := lp.tail.lap;
      lp.tail := lat;
      cover "flush undoes a load wrap" old_lap != lp.head.lap & lat.lap = lp.head.lap;
    end;
    if sv then
      old_lap := sp.tail.lap;
      sp.tail := sat;
      cover "flush undoes a store wrap" old_lap != sp.head.lap & sat.lap = sp.head.lap;
    end;

    for m : RobPos do
      if m >= k & m < rob_count then undefine rob[rob_slot(m)]; end;
    end;
    rob_count := k;
    finish_cycle();
  end;
end;

rule "drain send"
  drain_ptr != commit_ptr
==>
var e : Slot;
begin
  start_cycle();

  e := drain_ptr.idx;
  assert sq[e].valid & sq[e].committed & !sq[e].sent "drain of an entry that is not a committed store";
  sq[e].sent := true;
  drain_ptr := step(drain_ptr, sp);
  finish_cycle();
end;

rule "drain acknowledge"
  sp.head != drain_ptr
==>
var e : Slot;
begin
  start_cycle();

  e := sp.head.idx;
  assert sq[e].valid & sq[e].sent "acknowledge of a store not sent";
  mem[sq[e].addr] := sq[e].data;
  undefine sq[e];
  sq[e].valid := false;
  sp.head := step(sp.head, sp);
  finish_cycle();
end;

-- ---------------------------------------------------------------------------
-- Resize steps
-- ---------------------------------------------------------------------------

-- Averages, stall counts and the forced size only choose when a step is taken
rule "retire"
  live_count() > 1 & retire = BANKS
==>
begin
  start_cycle();

  retire := live_count() - 1;
  wrap_banks := retire;
  cover "retire with both queues in one lap"
    lp.head.lap = lp.tail.lap & sp.head.lap = sp.tail.lap & (lp.head != lp.tail | sp.head != sp.tail);
  cover "retire with a queue a lap ahead" lp.head.lap != lp.tail.lap | sp.head.lap != sp.tail.lap;
  finish_cycle();
end;

rule "add"
  (retire != BANKS | live_count() < BANKS)
==>
var n : BankCount;
begin
  start_cycle();

  n := live_count();
  cover "add with both queues in one lap"
    lp.head.lap = lp.tail.lap & sp.head.lap = sp.tail.lap & (lp.head != lp.tail | sp.head != sp.tail);
  cover "add with a queue a lap ahead" lp.head.lap != lp.tail.lap | sp.head.lap != sp.tail.lap;
  if retire != BANKS & !OLD_ADD then
    cover "add cancels a retirement" true;
    wrap_banks := retire + 1;
    retire := BANKS;
  elsif n < BANKS then
    live[n] := true;
    wrap_banks := n + 1;
  end;
  finish_cycle();
end;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

startstate
begin
  undefine lq;
  undefine sq;
  undefine rob;
  for i : Slot do
    lq[i].valid := false;
    sq[i].valid := false;
  end;
  lp.head.lap := false;
  lp.head.idx := 0;
  lp.tail := lp.head;
  undefine lp.rec;
  sp := lp;
  commit_ptr := sp.head;
  drain_ptr := sp.head;
  for b : Bank do live[b] := true; end;
  wrap_banks := BANKS;
  retire := BANKS;
  undefine lq_rank;
  undefine sq_rank;
  rob_head := 0;
  rob_count := 0;
  for a : Addr do mem[a] := 0; end;
  undefine ld_tag;
  undefine ld_entry;
  undefine ld_addr;
  undefine ld_result;
  undefine ld_value;
  undefine st_tag;
  undefine st_entry;
  undefine st_addr;
  undefine st_data;
  undefine st_hit;
  undefine st_load;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "head never leads the tail"
  (lp.head.lap != lp.tail.lap -> !isundefined(lp.rec) & lp.tail.idx <= lp.head.idx)
  & (sp.head.lap != sp.tail.lap -> !isundefined(sp.rec) & sp.tail.idx <= sp.head.idx);

invariant "entries valid exactly between head and tail"
  forall i : Slot do
    lq[i].valid = in_range(lp, i) & sq[i].valid = in_range(sp, i)
  end;

invariant "no live entry in a disabled bank"
  forall i : Slot do
    (lq[i].valid | sq[i].valid) -> live[bank_of(i)]
  end;

invariant "live banks contiguous from bank 0"
  live[0] & forall b : Bank do (b > 0 & live[b]) -> live[b - 1] end;

invariant "wrap point within the live banks"
  wrap_banks >= 1 & wrap_banks <= live_count();

invariant "no bank left retiring with both queues empty"
  retire != BANKS -> (lp.head != lp.tail | sp.head != sp.tail);

invariant "an empty queue accepts an allocation"
  (lp.head = lp.tail -> can_allocate(lp)) & (sp.head = sp.tail -> can_allocate(sp));

-- With the ROB empty, commits and drains alone must reach empty queues
invariant "an empty ROB leaves no load"
  rob_count = 0 -> lp.head = lp.tail;

invariant "stores left behind an empty ROB can drain"
  (rob_count = 0 & sp.head != sp.tail) -> (drain_ptr != commit_ptr | sp.head != drain_ptr);

invariant "only committed stores lie between head and commit pointer"
  forall i : Slot do
    sq[i].valid -> (sq[i].committed = (rob_find_store(i) = ROB_SIZE))
  end;
