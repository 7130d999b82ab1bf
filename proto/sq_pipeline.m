-- Release gate and load-ordering filter pipelines, one rule per core_clk cycle

const
  OQ_DEPTH: 6;
  L1_HOLD: 4;
  SEQS: 16;
  WARMUP: 4;
  FILTER_DEPTH: 2;
  BUNDLE_MAX: 2;
  RETIRE_WAIT: 4;

type
  Kind: enum {PLAIN, FENCE, ORDERED};
  Seq: 0..SEQS-1;
  Grant: 0..2;
  Release: record
    seq: Seq;
    barrier: boolean;
  end;

  LqPos: 0..2*FILTER_DEPTH-1;
  LqIdx: 0..FILTER_DEPTH-1;
  Line: scalarset(2);

  CoreLoad: record
    line: Line;
    executed: boolean;
  end;

  FilterEntry: record
    executed: boolean;
    line: Line;
  end;

  -- the oldest hit that a search must report, and its oldest store hit
  Expected: record
    report: boolean;
    report_idx: LqIdx;
    store: boolean;
    store_idx: LqIdx;
  end;

var
  filter_mode: boolean;

  -- when set, the L1 is always ready and every store is plain
  steady: boolean;
  cycle: 0..WARMUP;

  -- the two oldest senior stores, address and data present
  window: array [0..1] of Kind;

  -- R1
  r1: array [0..1] of Release;
  r1_count: Grant;

  -- output queue, its front hole and its room flag
  oq: array [0..OQ_DEPTH-1] of Release;
  oq_count: 0..OQ_DEPTH;
  hole: boolean;
  room: 0..OQ_DEPTH;

  outstanding: 0..OQ_DEPTH+2+L1_HOLD;
  ack_reg: 0..2;
  after_barrier: boolean;
  next_seq: Seq;

  -- L1
  l1_unacked: 0..L1_HOLD;
  l1_seq: Seq;

  -- filter: core side
  core_alloc: LqPos;
  core_retire: LqPos;
  core_free: LqPos;
  core_load: array [LqIdx] of CoreLoad;
  store_live: boolean;
  store_line: Line;
  store_load_pos: LqPos;
  store_age: 0..RETIRE_WAIT;

  -- filter: L0
  l0_ex_valid: boolean;
  l0_ex_idx: LqIdx;
  l0_ex_line: Line;
  l0_snoop_valid: boolean;
  l0_snoop_line: Line;
  key_valid: boolean;
  key_line: Line;
  key_load_pos: LqPos;
  retire_q: 0..BUNDLE_MAX;
  flush_q_valid: boolean;
  flush_q_pos: LqPos;

  -- filter: entries, pointers, F1 and F2 registers
  head_pos: LqPos;
  retire_pos: LqPos;
  filter: array [LqIdx] of FilterEntry;
  hit_q: array [LqIdx] of boolean;
  viol_valid: boolean;
  viol_idx: LqIdx;

  -- searches of the last three cycles, newest first
  expected: array [0..2] of Expected;

startstate "random traffic"
begin
  filter_mode := false;
  steady := false;
  cycle := 0;
  window[0] := PLAIN;
  window[1] := PLAIN;
  undefine r1;
  r1_count := 0;
  undefine oq;
  oq_count := 0;
  hole := false;
  room := OQ_DEPTH;
  outstanding := 0;
  ack_reg := 0;
  after_barrier := false;
  next_seq := 0;
  l1_unacked := 0;
  l1_seq := 0;
end;

startstate "sustained traffic"
begin
  filter_mode := false;
  steady := true;
  cycle := 0;
  window[0] := PLAIN;
  window[1] := PLAIN;
  undefine r1;
  r1_count := 0;
  undefine oq;
  oq_count := 0;
  hole := false;
  room := OQ_DEPTH;
  outstanding := 0;
  ack_reg := 0;
  after_barrier := false;
  next_seq := 0;
  l1_unacked := 0;
  l1_seq := 0;
end;

-- L1 ports: slot 0 drives port 0 unless it is the hole, slot 1 drives port 1
function port_valid(port: 0..1): boolean;
begin
  if port = 0 then
    return oq_count >= 1 & !hole;
  end;
  return oq_count >= 2;
end;

-- The L1 takes any offered port, except port 1 while it refuses a store on
-- port 0. In sustained traffic it takes every offered store.
ruleset new0: Kind; new1: Kind; take0: boolean; take1: boolean; ack: 0..2 do
  rule "release cycle"
    !filter_mode
    & (!take0 | port_valid(0))
    & (!take1 | port_valid(1))
    & !(take1 & port_valid(0) & !take0)
    & l1_unacked + (take0 ? 1 : 0) + (take1 ? 1 : 0) <= L1_HOLD
    & ack <= l1_unacked
    & (!steady | (new0 = PLAIN & new1 = PLAIN & take0 = port_valid(0) & take1 = port_valid(1) & ack = l1_unacked))
  ==>
  var
    grants: Grant;
    taken: Grant;
    pops: Grant;
    take: array [0..1] of boolean;
    offered: array [0..1] of boolean;
    offered_seq: array [0..1] of Seq;
    record_out: Release;
    next_window: array [0..1] of Kind;
  begin
    -- R0: the fence rule and the room flag
    grants := 0;
    if window[0] = PLAIN then
      if room >= 1 then
        grants := 1;
        if window[1] = PLAIN & room >= 2 then
          grants := 2;
        end;
      end;
    else
      -- fences and ordered stores leave only at the head with nothing outstanding
      if outstanding = 0 then
        grants := 1;
        if window[0] = ORDERED & room < 1 then
          grants := 0;
        end;
      end;
    end;

    if steady & cycle = WARMUP then
      assert grants = 2 "fewer than two stores granted in sustained traffic";
    end;

    -- L1 side, port 0 read before port 1
    take[0] := take0;
    take[1] := take1;
    taken := 0;
    for k: 0..1 do
      offered[k] := port_valid(k);
      undefine offered_seq[k];
      if offered[k] then
        offered_seq[k] := oq[k].seq;
      end;
      if take[k] then
        assert oq[k].seq = l1_seq "store at the L1 out of program order";
        if oq[k].barrier then
          assert l1_unacked = 0 & taken = 0 "store passed a fence or ordered store with an older store unacknowledged";
        end;
        l1_seq := (l1_seq + 1) % SEQS;
        taken := taken + 1;
      end;
    end;
    l1_unacked := l1_unacked + taken - ack;

    -- edge: output queue pops
    -- A store refused on port 1 while port 0 is taken keeps its slot, and
    -- slot 0 becomes the hole until port 1 is taken.
    pops := 0;
    if take1 then
      pops := 2;
      hole := false;
    elsif take0 then
      if oq_count >= 2 then
        hole := true;
        undefine oq[0];
      else
        pops := 1;
      end;
    end;
    for k: 0..OQ_DEPTH-1 do
      if k + pops < oq_count then
        oq[k] := oq[k + pops];
      else
        undefine oq[k];
      end;
    end;
    oq_count := oq_count - pops;

    -- edge: the queue takes R1
    for k: 0..1 do
      if k < r1_count then
        assert oq_count < OQ_DEPTH "output queue overflow";
        oq[oq_count] := r1[k];
        oq_count := oq_count + 1;
      end;
    end;

    -- a refused store is offered again on the same port
    for k: 0..1 do
      if offered[k] & !take[k] then
        assert port_valid(k) & oq[k].seq = offered_seq[k] "store left its port before the L1 took it there";
      end;
    end;

    -- edge: R1 takes the grants
    undefine r1;
    r1_count := 0;
    for k: 0..1 do
      if k < grants then
        if window[k] = FENCE then
          after_barrier := true;
        else
          record_out.seq := next_seq;
          record_out.barrier := after_barrier | window[k] = ORDERED;
          r1[r1_count] := record_out;
          r1_count := r1_count + 1;
          outstanding := outstanding + 1;
          next_seq := (next_seq + 1) % SEQS;
          after_barrier := false;
        end;
      end;
    end;

    -- edge: acknowledgements count from the next cycle
    outstanding := outstanding - ack_reg;
    ack_reg := ack;

    -- edge: room for the next decision, the hole counted as used
    room := OQ_DEPTH - oq_count - r1_count;

    -- edge: the window refills behind the granted stores
    if grants = 0 then
      next_window[0] := window[0];
      next_window[1] := window[1];
    elsif grants = 1 then
      next_window[0] := window[1];
      next_window[1] := new0;
    else
      next_window[0] := new0;
      next_window[1] := new1;
    end;
    window := next_window;

    if cycle < WARMUP then
      cycle := cycle + 1;
    end;
  end;
end;

invariant "outstanding covers every store not acknowledged"
  filter_mode | outstanding = r1_count + oq_count - (hole ? 1 : 0) + l1_unacked + ack_reg;

invariant "the hole stands only before a store on port 1"
  filter_mode | !hole | oq_count >= 2;

-- load positions

function lq_add(p: LqPos; n: 0..2*FILTER_DEPTH): LqPos;
begin
  return (p + n) % (2*FILTER_DEPTH);
end;

function lq_dist(first: LqPos; last: LqPos): LqPos;
begin
  return (last + 2*FILTER_DEPTH - first) % (2*FILTER_DEPTH);
end;

-- program order of a load that the core holds, 0 for the oldest
function core_order(l: LqIdx): LqIdx;
begin
  return (l + FILTER_DEPTH - core_free % FILTER_DEPTH) % FILTER_DEPTH;
end;

function core_holds(l: LqIdx): boolean;
begin
  return core_order(l) < lq_dist(core_free, core_alloc);
end;

function core_retired(l: LqIdx): boolean;
begin
  return core_order(l) < lq_dist(core_free, core_retire);
end;

function core_after(l: LqIdx; p: LqPos): boolean;
begin
  return core_order(l) >= lq_dist(core_free, p);
end;

-- the filter's view, with wrap bits as in the RTL
function entry_retired(e: LqIdx): boolean;
var
  after_head: boolean;
  after_retire: boolean;
begin
  after_head := e >= head_pos % FILTER_DEPTH;
  after_retire := e >= retire_pos % FILTER_DEPTH;
  if head_pos / FILTER_DEPTH = retire_pos / FILTER_DEPTH then
    return after_head & !after_retire;
  else
    return after_head | !after_retire;
  end;
end;

function entry_killed(e: LqIdx): boolean;
var
  after_head: boolean;
  after_flush: boolean;
begin
  if !flush_q_valid then
    return false;
  end;
  after_head := e >= head_pos % FILTER_DEPTH;
  after_flush := e >= flush_q_pos % FILTER_DEPTH;
  if head_pos / FILTER_DEPTH = flush_q_pos / FILTER_DEPTH then
    return !after_head | after_flush;
  else
    return !after_head & after_flush;
  end;
end;

-- The age compare is modelled by load positions. The search key carries
-- the position of the first load allocated after the store.
function younger_than_key(e: LqIdx): boolean;
var
  position: LqPos;
begin
  position := lq_add(head_pos, (e + FILTER_DEPTH - head_pos % FILTER_DEPTH) % FILTER_DEPTH);
  return lq_dist(key_load_pos, position) < FILTER_DEPTH;
end;

-- The retire bundle takes ops in program order and a store no earlier than
-- four cycles after its address. Returns the loads after the bundle, or
-- none when the bundle is not allowed.
function bundle_end(bundle: 0..BUNDLE_MAX; ex: 0..FILTER_DEPTH): 0..2*FILTER_DEPTH;
var
  position: LqPos;
  store_done: boolean;
  l: LqIdx;
begin
  position := core_retire;
  store_done := !store_live;
  for k: 0..BUNDLE_MAX-1 do
    if k < bundle then
      if !store_done & position = store_load_pos then
        if store_age < RETIRE_WAIT then
          return 2*FILTER_DEPTH;
        end;
        store_done := true;
      elsif position = core_alloc then
        return 2*FILTER_DEPTH;
      else
        l := position % FILTER_DEPTH;
        if !core_load[l].executed & ex != l then
          return 2*FILTER_DEPTH;
        end;
        position := lq_add(position, 1);
      end;
    end;
  end;
  return position;
end;

function bundle_has_store(bundle: 0..BUNDLE_MAX): boolean;
begin
  return store_live & bundle > lq_dist(core_retire, store_load_pos);
end;

-- ops left after the bundle, the store included
function ops_after(bundle: 0..BUNDLE_MAX; position: LqPos): 0..FILTER_DEPTH+1;
begin
  if store_live & !bundle_has_store(bundle) then
    return lq_dist(position, core_alloc) + 1;
  end;
  return lq_dist(position, core_alloc);
end;

startstate "filter"
begin
  filter_mode := true;

  core_alloc := 0;
  core_retire := 0;
  core_free := 0;
  undefine core_load;
  store_live := false;
  undefine store_line;
  undefine store_load_pos;
  undefine store_age;

  l0_ex_valid := false;
  l0_snoop_valid := false;
  key_valid := false;
  retire_q := 0;
  flush_q_valid := false;

  head_pos := 0;
  retire_pos := 0;
  for e: LqIdx do
    filter[e].executed := false;
    hit_q[e] := false;
  end;
  viol_valid := false;

  for k: 0..2 do
    expected[k].report := false;
    expected[k].store := false;
  end;
end;

-- core: allocation, between cycles

ruleset line: Line do
  rule "core allocates a load"
    filter_mode & lq_dist(core_free, core_alloc) < FILTER_DEPTH
  ==>
  begin
    core_load[core_alloc % FILTER_DEPTH].line := line;
    core_load[core_alloc % FILTER_DEPTH].executed := false;
    core_alloc := lq_add(core_alloc, 1);
  end;

  rule "core allocates a store"
    filter_mode & !store_live
  ==>
  begin
    store_live := true;
    store_line := line;
    store_load_pos := core_alloc;
    store_age := 0;
  end;
end;

-- One cycle of the filter. The core offers at most one execute update, one
-- store address, one snoop, one retire bundle and one flush. The flush names
-- the first flushed op among those left after the bundle.
ruleset ex: 0..FILTER_DEPTH; address: boolean; snoop: boolean; snoop_line: Line;
        bundle: 0..BUNDLE_MAX; flush: 0..FILTER_DEPTH+1 do
  rule "filter cycle"
    filter_mode
    & (ex = FILTER_DEPTH | (core_holds(ex) & !core_load[ex].executed))
    & (!address | (store_live & store_age = 0))
    & bundle_end(bundle, ex) != 2*FILTER_DEPTH
    & (flush > FILTER_DEPTH | flush < ops_after(bundle, bundle_end(bundle, ex)))
  ==>
  var
    position: LqPos;
    bundle_loads: 0..BUNDLE_MAX;
    bundle_store: boolean;
    flush_valid: boolean;
    flush_pos: LqPos;
    flush_store: boolean;
    search: Expected;
    covered: boolean;
    l: LqIdx;
    e: LqIdx;
    retired: array [LqIdx] of boolean;
    killed: array [LqIdx] of boolean;
    ex_here: array [LqIdx] of boolean;
    hit: array [LqIdx] of boolean;
    store_hit: boolean;
    snoop_hit: boolean;
    found: boolean;
    oldest: LqIdx;
    free_count: 0..FILTER_DEPTH;
    freed: array [LqIdx] of boolean;
    stop: boolean;
  begin
    position := bundle_end(bundle, ex);
    bundle_loads := lq_dist(core_retire, position);
    bundle_store := bundle_has_store(bundle);

    -- flush position and whether the store goes too
    flush_valid := flush <= FILTER_DEPTH;
    flush_store := false;
    undefine flush_pos;
    if flush_valid then
      if store_live & !bundle_store & flush > lq_dist(position, store_load_pos) then
        flush_pos := lq_add(position, flush - 1);
      else
        flush_pos := lq_add(position, flush);
      end;
      flush_store := store_live & !bundle_store & flush <= lq_dist(position, store_load_pos);
    end;

    -- report of cycle t+3 against the search of cycle t
    assert viol_valid = expected[2].report "violation report missing or extra";
    if viol_valid then
      assert viol_idx = expected[2].report_idx "report names another load than the oldest hit";
    end;

    -- searches of this cycle, as the interface defines their coverage
    search.report := false;
    search.store := false;
    undefine search.report_idx;
    undefine search.store_idx;
    for d: 0..FILTER_DEPTH-1 do
      l := (core_free + d) % FILTER_DEPTH;
      if d < lq_dist(core_free, core_alloc) then
        covered := (core_load[l].executed | ex = l) & !core_retired(l);
        store_hit := covered & address & core_load[l].line = store_line & core_after(l, store_load_pos);
        snoop_hit := covered & snoop & core_load[l].line = snoop_line;
        if (store_hit | snoop_hit) & !search.report then
          search.report := true;
          search.report_idx := l;
        end;
        if store_hit & !search.store then
          search.store := true;
          search.store_idx := l;
        end;
      end;
    end;

    -- A flush in cycle t or t+1 removes its loads from the report of the
    -- search of cycle t. One in t+2 leaves the report, which the core then
    -- ignores, but the load no longer needs to stay unretired.
    if flush_valid then
      if search.report then
        if core_after(search.report_idx, flush_pos) then
          search.report := false;
          undefine search.report_idx;
        end;
      end;
      if expected[0].report then
        if core_after(expected[0].report_idx, flush_pos) then
          expected[0].report := false;
          undefine expected[0].report_idx;
        end;
      end;
      if search.store then
        if core_after(search.store_idx, flush_pos) then
          search.store := false;
          undefine search.store_idx;
        end;
      end;
      for k: 0..1 do
        if expected[k].store then
          if core_after(expected[k].store_idx, flush_pos) then
            expected[k].store := false;
            undefine expected[k].store_idx;
          end;
        end;
      end;
    end;

    -- a load hit by a store retires only after the report
    for d: 0..BUNDLE_MAX-1 do
      if d < bundle_loads then
        l := (core_retire + d) % FILTER_DEPTH;
        assert !(search.store & search.store_idx = l) "load retired before the report of a store that hit it";
        for k: 0..2 do
          assert !(expected[k].store & expected[k].store_idx = l) "load retired before the report of a store that hit it";
        end;
      end;
    end;

    -- block: entry state of this cycle
    for i: LqIdx do
      retired[i] := entry_retired(i);
      killed[i] := entry_killed(i);
      ex_here[i] := l0_ex_valid & l0_ex_idx = i;
      if ex_here[i] & !killed[i] then
        assert !filter[i].executed "execute update for an entry in use";
      end;
    end;

    -- F1: compare against the entries and the L0 bypass
    for i: LqIdx do
      store_hit := false;
      snoop_hit := false;
      if filter[i].executed & !retired[i] then
        if key_valid then
          store_hit := filter[i].line = key_line & younger_than_key(i);
        end;
        if l0_snoop_valid then
          snoop_hit := filter[i].line = l0_snoop_line;
        end;
      end;
      if ex_here[i] then
        if key_valid then
          store_hit := store_hit | (l0_ex_line = key_line & younger_than_key(i));
        end;
        if l0_snoop_valid then
          snoop_hit := snoop_hit | l0_ex_line = l0_snoop_line;
        end;
      end;
      hit[i] := (store_hit | snoop_hit) & !killed[i];
    end;

    -- F2: drop flushed loads, oldest hit from the head
    found := false;
    undefine oldest;
    for d: 0..FILTER_DEPTH-1 do
      e := (head_pos + d) % FILTER_DEPTH;
      if hit_q[e] & !killed[e] & !found then
        found := true;
        oldest := e;
      end;
    end;

    -- loads leave in order once retired
    free_count := 0;
    stop := false;
    for i: LqIdx do
      freed[i] := false;
    end;
    for d: 0..FILTER_DEPTH-1 do
      e := (head_pos + d) % FILTER_DEPTH;
      if !stop & filter[e].executed & retired[e] then
        assert core_retired(e) "load freed before it retired";
        freed[e] := true;
        free_count := free_count + 1;
      else
        stop := true;
      end;
    end;

    -- edge: entries
    for i: LqIdx do
      filter[i].executed := !killed[i] & (filter[i].executed & !freed[i] | ex_here[i]);
      if ex_here[i] then
        filter[i].line := l0_ex_line;
      end;
      if !filter[i].executed then
        undefine filter[i].line;
      end;
      hit_q[i] := hit[i];
    end;
    head_pos := lq_add(head_pos, free_count);
    retire_pos := lq_add(retire_pos, retire_q);
    viol_valid := found;
    undefine viol_idx;
    if found then
      viol_idx := oldest;
    end;

    -- edge: L0 takes this cycle's inputs
    l0_ex_valid := ex != FILTER_DEPTH;
    undefine l0_ex_idx;
    undefine l0_ex_line;
    if l0_ex_valid then
      l0_ex_idx := ex;
      l0_ex_line := core_load[ex].line;
    end;
    l0_snoop_valid := snoop;
    undefine l0_snoop_line;
    if snoop then
      l0_snoop_line := snoop_line;
    end;
    key_valid := address;
    undefine key_line;
    undefine key_load_pos;
    if address then
      key_line := store_line;
      key_load_pos := store_load_pos;
    end;
    retire_q := bundle_loads;
    flush_q_valid := flush_valid;
    undefine flush_q_pos;
    if flush_valid then
      flush_q_pos := flush_pos;
    end;

    -- core
    if ex != FILTER_DEPTH then
      core_load[ex].executed := true;
    end;
    if store_live then
      if address then
        store_age := 1;
      elsif store_age > 0 & store_age < RETIRE_WAIT then
        store_age := store_age + 1;
      end;
    end;
    core_retire := lq_add(core_retire, bundle_loads);
    if bundle_store | flush_store then
      store_live := false;
      undefine store_line;
      undefine store_load_pos;
      undefine store_age;
    end;
    if flush_valid then
      while core_alloc != flush_pos do
        core_alloc := lq_add(core_alloc, 2*FILTER_DEPTH - 1);
        undefine core_load[core_alloc % FILTER_DEPTH];
      end;
    end;
    for d: 0..FILTER_DEPTH-1 do
      if d < free_count then
        undefine core_load[(core_free + d) % FILTER_DEPTH];
      end;
    end;
    core_free := lq_add(core_free, free_count);

    expected[2] := expected[1];
    expected[1] := expected[0];
    expected[0] := search;
  end;
end;
