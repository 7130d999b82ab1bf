-- Store queue messages between the core, the block and the L1

const
  SQ_DEPTH: 2;
  LQ_DEPTH: 2;
  ROB_DEPTH: 2;
  BUNDLE_MAX: 2;
  OQ_DEPTH: 2;
  L1_HOLD: 2;

type
  SqPos: 0..2*SQ_DEPTH-1;
  SqIdx: 0..SQ_DEPTH-1;
  LqPos: 0..2*LQ_DEPTH-1;
  LqIdx: 0..LQ_DEPTH-1;
  RobIdx: 0..ROB_DEPTH-1;
  RobCount: 0..ROB_DEPTH;
  Tag: SqPos;
  Kind: enum {PLAIN, FENCE, ORDERED};
  OpKind: enum {LOAD_OP, STORE_OP};
  LoadSet: array [LqIdx] of boolean;

  CoreStore: record
    attr: Kind;
    tag: Tag;
    sent: boolean;
    older: LoadSet;
    barrier: boolean;
  end;

  CoreLoad: record
    executed: boolean;
    completed: boolean;
    waits_for_store: boolean;
    store_idx: SqIdx;
  end;

  Entry: record
    addr_valid: boolean;
    attr: Kind;
    addr_tag: Tag;
    data_valid: boolean;
    data_tag: Tag;
    load_pos: LqPos;
    loads_done: boolean;
  end;

  FilterEntry: record
    executed: boolean;
    completed: boolean;
  end;

  Release: record
    tag: Tag;
    barrier: boolean;
  end;

var
  -- core
  draining: boolean;
  rob: array [RobIdx] of OpKind;
  rob_count: RobCount;
  core_sq_alloc: SqPos;
  core_sq_retire: SqPos;
  core_sq_free: SqPos;
  core_store: array [SqIdx] of CoreStore;
  core_lq_alloc: LqPos;
  core_lq_retire: LqPos;
  core_lq_free: LqPos;
  core_load: array [LqIdx] of CoreLoad;

  -- block
  sq_head: SqPos;
  sq_senior: SqPos;
  entry: array [SqIdx] of Entry;
  lq_head: LqPos;
  lq_retired: LqPos;
  filter: array [LqIdx] of FilterEntry;
  oq: array [0..OQ_DEPTH-1] of Release;
  oq_count: 0..OQ_DEPTH;
  outstanding: 0..OQ_DEPTH+L1_HOLD;

  -- L1
  l1_unacked: 0..L1_HOLD;

  -- retired stores not yet at the L1, by tag
  fence_retired: boolean;
  l1_owed: array [Tag] of boolean;

-- position arithmetic

function sq_add(p: SqPos; n: 0..2*SQ_DEPTH): SqPos;
begin
  return (p + n) % (2*SQ_DEPTH);
end;

function sq_dist(first: SqPos; last: SqPos): SqPos;
begin
  return (last + 2*SQ_DEPTH - first) % (2*SQ_DEPTH);
end;

function lq_add(p: LqPos; n: 0..2*LQ_DEPTH): LqPos;
begin
  return (p + n) % (2*LQ_DEPTH);
end;

function lq_dist(first: LqPos; last: LqPos): LqPos;
begin
  return (last + 2*LQ_DEPTH - first) % (2*LQ_DEPTH);
end;

function core_holds_store(i: SqIdx): boolean;
begin
  return exists d: 0..SQ_DEPTH-1 do
    d < sq_dist(core_sq_free, core_sq_alloc) & sq_add(core_sq_free, d) % SQ_DEPTH = i
  end;
end;

function core_holds_load(l: LqIdx): boolean;
begin
  return exists d: 0..LQ_DEPTH-1 do
    d < lq_dist(core_lq_free, core_lq_alloc) & lq_add(core_lq_free, d) % LQ_DEPTH = l
  end;
end;

function core_holds_tag(t: Tag): boolean;
begin
  return core_holds_store(t % SQ_DEPTH) & core_store[t % SQ_DEPTH].tag = t;
end;

function senior(i: SqIdx): boolean;
begin
  return exists d: 0..SQ_DEPTH-1 do
    d < sq_dist(sq_head, sq_senior) & sq_add(sq_head, d) % SQ_DEPTH = i
  end;
end;

-- filter head at or past the recorded position, compared by wrap bit
function head_reached(recorded: LqPos): boolean;
begin
  if (lq_head / LQ_DEPTH) = (recorded / LQ_DEPTH) then
    return (lq_head % LQ_DEPTH) >= (recorded % LQ_DEPTH);
  else
    return (lq_head % LQ_DEPTH) < (recorded % LQ_DEPTH);
  end;
end;

-- A store owed to the L1 retired at most 2*SQ_DEPTH positions ago.
function retired_age(t: Tag): 1..2*SQ_DEPTH;
begin
  if t = core_sq_retire then
    return 2*SQ_DEPTH;
  end;
  return sq_dist(t, core_sq_retire);
end;

procedure clear_entry(i: SqIdx);
begin
  undefine entry[i];
  entry[i].addr_valid := false;
  entry[i].data_valid := false;
end;

procedure clear_filter(l: LqIdx);
begin
  filter[l].executed := false;
  filter[l].completed := false;
end;

procedure drop_load_everywhere(l: LqIdx);
begin
  for i: SqIdx do
    if !isundefined(core_store[i].older[l]) then
      core_store[i].older[l] := false;
    end;
  end;
end;

startstate "reset"
begin
  draining := false;
  undefine rob;
  rob_count := 0;
  core_sq_alloc := 0;
  core_sq_retire := 0;
  core_sq_free := 0;
  undefine core_store;
  core_lq_alloc := 0;
  core_lq_retire := 0;
  core_lq_free := 0;
  undefine core_load;

  for i: SqIdx do
    clear_entry(i);
  end;
  for l: LqIdx do
    clear_filter(l);
  end;

  sq_head := 0;
  sq_senior := 0;
  lq_head := 0;
  lq_retired := 0;
  undefine oq;
  oq_count := 0;
  outstanding := 0;
  l1_unacked := 0;
  fence_retired := false;
  for t: Tag do
    l1_owed[t] := false;
  end;
end;

-- core: program

ruleset attr: Kind do
  rule "core allocates a store"
    !draining & rob_count < ROB_DEPTH & sq_dist(core_sq_free, core_sq_alloc) < SQ_DEPTH
  ==>
  var
    i: SqIdx;
  begin
    i := core_sq_alloc % SQ_DEPTH;
    core_store[i].attr := attr;
    core_store[i].tag := core_sq_alloc;
    core_store[i].sent := false;
    undefine core_store[i].barrier;
    for l: LqIdx do
      core_store[i].older[l] := core_holds_load(l) & !core_load[l].completed;
    end;
    core_sq_alloc := sq_add(core_sq_alloc, 1);
    rob[rob_count] := STORE_OP;
    rob_count := rob_count + 1;
  end;
end;

-- A load that needs bytes from an older store and from the L1 cannot be
-- forwarded, so the core may choose to complete it only after the L1 has
-- taken that store. The store may be in the load's own retire bundle.
ruleset store: 0..SQ_DEPTH do
  rule "core allocates a load"
    !draining & rob_count < ROB_DEPTH & lq_dist(core_lq_free, core_lq_alloc) < LQ_DEPTH
    & (store = SQ_DEPTH | (core_holds_store(store) & core_store[store].attr != FENCE))
  ==>
  var
    l: LqIdx;
  begin
    l := core_lq_alloc % LQ_DEPTH;
    core_load[l].executed := false;
    core_load[l].completed := false;
    core_load[l].waits_for_store := store != SQ_DEPTH;
    undefine core_load[l].store_idx;
    if store != SQ_DEPTH then
      core_load[l].store_idx := store;
    end;
    core_lq_alloc := lq_add(core_lq_alloc, 1);
    rob[rob_count] := LOAD_OP;
    rob_count := rob_count + 1;
  end;
end;

rule "core stops allocating"
  !draining
==>
begin
  draining := true;
end;

-- core: transfers

-- Address and data go as one transfer. Their order, and data that comes
-- after the retire bundle, matter only to the intake and to how long the
-- head waits.
ruleset i: SqIdx do
  rule "core sends a store"
    core_holds_store(i) & !core_store[i].sent
  ==>
  begin
    assert !entry[i].addr_valid & !entry[i].data_valid "transfer for an entry that holds one";
    entry[i].addr_valid := true;
    entry[i].attr := core_store[i].attr;
    entry[i].addr_tag := core_store[i].tag;
    if core_store[i].attr != FENCE then
      entry[i].data_valid := true;
      entry[i].data_tag := core_store[i].tag;
    end;
    core_store[i].sent := true;
  end;
end;

ruleset l: LqIdx do
  -- Every load is taken to overlap every older store, so a retired store
  -- that is not yet in the L1 must still be held by the core for forwarding.
  rule "core executes a load"
    core_holds_load(l) & !core_load[l].executed
  ==>
  begin
    assert !filter[l].executed "execute update for an executed load";
    assert forall t: Tag do !l1_owed[t] | core_holds_tag(t) end "load read the L1 while an older store was neither in the L1 nor held by the core";
    filter[l].executed := true;
    core_load[l].executed := true;
  end;

  rule "core completes a load"
    core_holds_load(l) & core_load[l].executed & !core_load[l].completed
    & !core_load[l].waits_for_store
  ==>
  begin
    assert filter[l].executed & !filter[l].completed "completion for a load not executed";
    filter[l].completed := true;
    core_load[l].completed := true;
    drop_load_everywhere(l);
  end;
end;

-- core: retire and flush

-- A load retires after its execute update at the earliest. A store retires
-- only once the block holds its address, which is what the four-cycle
-- obligation gives in a model without cycles.
function bundle_allowed(n: RobCount): boolean;
var
  loads: 0..BUNDLE_MAX;
  stores: 0..BUNDLE_MAX;
begin
  if n > rob_count then
    return false;
  end;
  loads := 0;
  stores := 0;
  for k: RobIdx do
    if k < n then
      if rob[k] = LOAD_OP then
        if !core_load[lq_add(core_lq_retire, loads) % LQ_DEPTH].executed then
          return false;
        end;
        loads := loads + 1;
      else
        if !core_store[sq_add(core_sq_retire, stores) % SQ_DEPTH].sent then
          return false;
        end;
        stores := stores + 1;
      end;
    end;
  end;
  return true;
end;

-- The block takes the bundle in the same step. The slots are the ops in
-- program order, and each store records the retire position after the
-- loads in the slots before its own.
ruleset n: 1..BUNDLE_MAX do
  rule "core retires a bundle"
    bundle_allowed(n)
  ==>
  var
    stores: 0..BUNDLE_MAX;
    loads: 0..BUNDLE_MAX;
    i: SqIdx;
  begin
    stores := 0;
    loads := 0;
    for k: RobIdx do
      if k < n then
        if rob[k] = STORE_OP then
          i := sq_add(core_sq_retire, stores) % SQ_DEPTH;
          if core_store[i].attr = FENCE then
            fence_retired := true;
          else
            core_store[i].barrier := fence_retired | core_store[i].attr = ORDERED;
            fence_retired := false;
            assert !l1_owed[core_store[i].tag] "store tags alias";
            l1_owed[core_store[i].tag] := true;
          end;
          i := sq_add(sq_senior, stores) % SQ_DEPTH;
          entry[i].load_pos := lq_add(lq_retired, loads);
          entry[i].loads_done := false;
          stores := stores + 1;
        else
          loads := loads + 1;
        end;
      end;
    end;

    for k: RobIdx do
      if k + n < rob_count then
        rob[k] := rob[k+n];
      else
        undefine rob[k];
      end;
    end;
    rob_count := rob_count - n;
    core_sq_retire := sq_add(core_sq_retire, stores);
    core_lq_retire := lq_add(core_lq_retire, loads);

    assert lq_dist(lq_head, lq_retired) + loads <= LQ_DEPTH "load retire past the filter";
    assert sq_dist(sq_head, sq_senior) + stores <= SQ_DEPTH "store retire past the queue";
    lq_retired := lq_add(lq_retired, loads);
    sq_senior := sq_add(sq_senior, stores);
  end;
end;

-- The flush acts on the block at the edge that the specification names and
-- drops every transfer still in flight for a flushed entry, so it is one
-- step here.
ruleset k: RobIdx do
  rule "core flushes"
    k < rob_count
  ==>
  var
    stores: 0..ROB_DEPTH;
    loads: 0..ROB_DEPTH;
    sq_pos: SqPos;
    lq_pos: LqPos;
    p: SqPos;
    q: LqPos;
  begin
    stores := 0;
    loads := 0;
    for j: RobIdx do
      if j < k then
        if rob[j] = STORE_OP then
          stores := stores + 1;
        else
          loads := loads + 1;
        end;
      end;
    end;
    sq_pos := sq_add(core_sq_retire, stores);
    lq_pos := lq_add(core_lq_retire, loads);

    -- core side
    p := sq_pos;
    while p != core_sq_alloc do
      undefine core_store[p % SQ_DEPTH];
      p := sq_add(p, 1);
    end;
    q := lq_pos;
    while q != core_lq_alloc do
      undefine core_load[q % LQ_DEPTH];
      q := lq_add(q, 1);
    end;
    core_sq_alloc := sq_pos;
    core_lq_alloc := lq_pos;
    for j: RobIdx do
      if j >= k then
        undefine rob[j];
      end;
    end;
    rob_count := k;

    -- block side
    assert sq_dist(sq_head, sq_senior) <= sq_dist(sq_head, sq_pos) "flush of a senior store";
    p := sq_pos;
    while sq_dist(sq_head, p) < SQ_DEPTH do
      clear_entry(p % SQ_DEPTH);
      p := sq_add(p, 1);
    end;
    q := lq_pos;
    while lq_dist(lq_head, q) < LQ_DEPTH do
      clear_filter(q % LQ_DEPTH);
      q := lq_add(q, 1);
    end;
  end;
end;

-- returned entries

procedure return_store(i: SqIdx);
begin
  assert core_sq_free != core_sq_retire "store entry returned before it retired";
  assert core_sq_free % SQ_DEPTH = i "store entry returned out of order";
  assert core_store[i].attr = FENCE | !l1_owed[core_store[i].tag] "store entry returned before the L1 took its store";
  undefine core_store[i];
  core_sq_free := sq_add(core_sq_free, 1);
end;

procedure return_load(l: LqIdx);
begin
  assert core_lq_free != core_lq_retire "load entry returned before it retired";
  assert core_lq_free % LQ_DEPTH = l "load entry returned out of order";
  assert core_load[l].completed "load entry returned before it completed";
  undefine core_load[l];
  core_lq_free := lq_add(core_lq_free, 1);
end;

-- block: filter head

-- Every senior store whose recorded position the new head has reached sets
-- its loads-done bit. The head moves one load per step here, so no position
-- is skipped.
rule "block frees a load"
  lq_head != lq_retired & filter[lq_head % LQ_DEPTH].executed & filter[lq_head % LQ_DEPTH].completed
==>
begin
  return_load(lq_head % LQ_DEPTH);
  clear_filter(lq_head % LQ_DEPTH);
  lq_head := lq_add(lq_head, 1);
  for i: SqIdx do
    if senior(i) then
      if head_reached(entry[i].load_pos) then
        entry[i].loads_done := true;
      end;
    end;
  end;
end;

-- block: release gate

-- A fence's entry is returned at its grant, a store's when the L1 takes it.
rule "block grants the head store"
  sq_head != sq_senior
  & entry[sq_head % SQ_DEPTH].addr_valid
  & (entry[sq_head % SQ_DEPTH].attr = FENCE | entry[sq_head % SQ_DEPTH].data_valid)
  & (entry[sq_head % SQ_DEPTH].loads_done | head_reached(entry[sq_head % SQ_DEPTH].load_pos))
  & (entry[sq_head % SQ_DEPTH].attr = FENCE | oq_count < OQ_DEPTH)
  & (entry[sq_head % SQ_DEPTH].attr = PLAIN | outstanding = 0)
==>
var
  i: SqIdx;
begin
  i := sq_head % SQ_DEPTH;
  assert !(exists l: LqIdx do core_store[i].older[l] end) "store granted before an older load completed";
  assert entry[i].addr_tag = core_store[i].tag "store granted with another store's address";
  if entry[i].attr != FENCE then
    assert entry[i].data_tag = core_store[i].tag "store granted with another store's data";
    oq[oq_count].tag := core_store[i].tag;
    oq[oq_count].barrier := core_store[i].barrier;
    oq_count := oq_count + 1;
    outstanding := outstanding + 1;
    undefine core_store[i].barrier;
    undefine core_store[i].older;
  end;
  clear_entry(i);
  if core_store[i].attr = FENCE then
    return_store(i);
  end;
  sq_head := sq_add(sq_head, 1);
end;

-- L1

rule "L1 takes the oldest store"
  oq_count > 0 & l1_unacked < L1_HOLD
==>
var
  i: SqIdx;
begin
  assert l1_owed[oq[0].tag] "store at the L1 that never retired";
  assert !(exists t: Tag do l1_owed[t] & retired_age(t) > retired_age(oq[0].tag) end) "store at the L1 out of program order";
  if oq[0].barrier then
    assert l1_unacked = 0 "store passed a fence or ordered store with an older store unacknowledged";
  end;
  l1_owed[oq[0].tag] := false;

  -- the entry goes back and loads waiting for the store may complete
  i := oq[0].tag % SQ_DEPTH;
  for l: LqIdx do
    if core_holds_load(l) then
      if core_load[l].waits_for_store & core_load[l].store_idx = i then
        core_load[l].waits_for_store := false;
        undefine core_load[l].store_idx;
      end;
    end;
  end;
  return_store(i);

  for k: 0..OQ_DEPTH-2 do
    oq[k] := oq[k+1];
  end;
  undefine oq[OQ_DEPTH-1];
  oq_count := oq_count - 1;
  l1_unacked := l1_unacked + 1;
end;

rule "L1 acknowledges"
  l1_unacked > 0
==>
begin
  assert outstanding > 0 "acknowledgement with nothing outstanding";
  l1_unacked := l1_unacked - 1;
  outstanding := outstanding - 1;
end;

-- ownership

invariant "a store entry the core holds free is empty"
  forall i: SqIdx do
    core_holds_store(i) | (!entry[i].addr_valid & !entry[i].data_valid)
  end;

invariant "a load entry the core holds free is empty"
  forall l: LqIdx do
    core_holds_load(l) | (!filter[l].executed)
  end;

-- deadlock: once the core stops allocating, every retired store reaches the L1
liveness "retired stores drain"
  draining & forall t: Tag do !l1_owed[t] end;
