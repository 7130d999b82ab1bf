// Cycle-level reference model of jibe_sq at its ports
`timescale 1ns/1ps

package sq_ref_pkg;

  localparam int STORES = 128;
  // design's FILTER_DEPTH, set by hand
  localparam int LOADS = 104;
  localparam longint LOAD_SPAN = LOADS;
  localparam int OUT_SLOTS = 6;
  localparam longint FREE_SLACK = 4;
  localparam int RELEASE_WAIT = 4;
  localparam bit [4:0] CTRL_RESET = 5'h03;
  localparam int MAX_BRANCHES = 64;

  typedef struct {
    bit             rst_n;
    bit [1:0]       sta_valid;
    bit [1:0][6:0]  sta_idx;
    bit [1:0][8:0]  sta_age;
    bit [1:0][45:0] sta_addr;
    bit [1:0][7:0]  sta_mask;
    bit [1:0][1:0]  sta_attr;
    bit [1:0]       sta_ready;
    bit [1:0]       std_valid;
    bit [1:0][6:0]  std_idx;
    bit [1:0][63:0] std_data;
    bit [1:0]       std_ready;
    bit [1:0]       ex_valid;
    bit [1:0][6:0]  ex_idx;
    bit [1:0][8:0]  ex_age;
    bit [1:0][45:0] ex_addr;
    bit [1:0][7:0]  ex_mask;
    bit [1:0]       cp_valid;
    bit [1:0][6:0]  cp_idx;
    bit             ret_valid;
    bit [3:0]       ret_store;
    bit [3:0]       ret_load;
    bit             flush_valid;
    bit [7:0]       flush_sq_pos;
    bit [7:0]       flush_lq_pos;
    bit             snp_valid;
    bit [45:6]      snp_addr;
    bit             viol_valid;
    bit [6:0]       viol_idx;
    bit [8:0]       viol_age;
    bit [1:0]       sq_freed;
    bit [2:0]       lq_freed;
    bit [1:0]       l1_valid;
    bit [1:0][45:0] l1_addr;
    bit [1:0][63:0] l1_data;
    bit [1:0][7:0]  l1_mask;
    bit [1:0]       l1_ready;
    bit [1:0]       ack_count;
  } sq_ports_t;

  typedef struct {
    bit        is_data;
    bit [6:0]  idx;
    bit [1:0]  attr;
    bit [45:0] addr;
    bit [7:0]  mask;
    bit [63:0] data;
    longint    xfer;
    longint    land;
  } bank_write_t;

  typedef struct {
    longint at;
    int     count;
    longint rec[4];
  } senior_step_t;

  typedef struct {
    longint   at;
    longint   xfer_limit;
    bit [7:0] pos;
  } store_flush_t;

  typedef struct {
    bit        valid;
    longint    uid;
    longint    seq;
    bit [8:0]  age;
    bit [11:0] hash;
    bit [7:0]  mask;
    longint    ex_cycle;
    bit        completed;
    longint    cp_cycle;
    bit        retired;
    longint    ret_cycle;
  } load_t;

  typedef struct {
    longint   uid;
    longint   seq;
    bit [6:0] idx;
    bit [8:0] age;
    bit       snoop;
  } hit_t;

  typedef struct {
    longint start;
    hit_t   hits[$];
  } search_t;

  // An output queue slot. A hole is left by a store taken on port 0 while port 1 was refused.
  typedef struct {
    bit        hole;
    bit [45:0] addr;
    bit [63:0] data;
    bit [7:0]  mask;
    longint    offer;
  } release_t;

  typedef struct {
    longint w;
    longint wmin;
    longint wmax;
  } anchor_t;

  typedef struct {
    longint lo[8];
    longint hi[8];
  } tally_t;

  function automatic bit [11:0] line_hash(bit [45:0] addr);
    return addr[17:6] ^ addr[29:18] ^ addr[41:30] ^ {8'b0, addr[45:42]};
  endfunction

  // b is younger than a
  function automatic bit younger(bit [8:0] b, bit [8:0] a);
    bit [8:0] d;
    d = b - a;
    return d >= 9'd1 && d <= 9'd255;
  endfunction

  // One reading of the release decisions so far. The cycle in which a CTRL write takes effect is not seen at
  // the ports, so while one is in flight the model follows each value that grants differently, and drops a
  // reading as soon as rob_sq_freed or the L1 ports contradict it.
  class sq_release_branch;
    bit [7:0] head;
    release_t out_q[$];
    int       inflight;
    int       outstanding;
    int       stores_granted;
    int       fences_granted;
    int       stores_taken;
    bit [4:0] cands[$];
    string    notes[$];

    function bit offers(int port, longint now);
      if (out_q.size() <= port) return 0;
      return !out_q[port].hole && out_q[port].offer <= now;
    endfunction

    function bit same(sq_release_branch other);
      if (head != other.head || inflight != other.inflight || outstanding != other.outstanding ||
          fences_granted != other.fences_granted || stores_taken != other.stores_taken ||
          out_q.size() != other.out_q.size())
        return 0;
      foreach (out_q[i])
        if (out_q[i] != other.out_q[i]) return 0;
      return 1;
    endfunction

    function void add_cand(bit [4:0] value);
      foreach (cands[i])
        if (cands[i] == value) return;
      cands.push_back(value);
    endfunction
  endclass

  class sq_ref_model;

    int        errors;
    int        shown;
    longint    cycle;
    bit        in_reset;
    int        release_wait;
    longint    reset_end;
    longint    reset_start;

    // store queue
    bit        st_addr_vis [STORES];
    bit        st_data_vis [STORES];
    bit [1:0]  st_attr [STORES];
    bit [45:0] st_addr [STORES];
    bit [7:0]  st_mask [STORES];
    bit [63:0] st_data [STORES];
    longint    st_rec [STORES];
    bit [7:0]  tail;
    bit [7:0]  senior;
    bank_write_t  writes[$];
    senior_step_t seniors_due[$];
    store_flush_t flushes_due[$];
    bit        sta_block;
    bit        std_block;
    bit        sta_block_next;
    bit        std_block_next;

    // release and L1
    sq_release_branch branches[$];
    bit [4:0]  ctrl_cand[$];

    // filter
    load_t     ld [LOADS];
    longint    fhead;
    longint    lret;
    longint    next_uid;
    longint    flushed_at[longint];
    search_t   searches[$];
    bit [15:0] viol_due[longint];

    // registers
    tally_t    hist[$];
    longint    cum_lo[8];
    longint    cum_hi[8];
    int        lo_future[8][8];
    anchor_t   anchors[8][$];
    anchor_t   pre_anchors[8][$];
    bit [4:0]  pre_ctrl[$];
    bit        csr_busy;
    bit        csr_w;
    bit [5:0]  csr_a;
    bit [31:0] csr_wd;
    longint    csr_t0;
    bit        csr_in_reset;
    bit        csr_over_reset;
    longint    abandoned_until;
    bit [4:0]  abandoned_ctrl;

    // statistics
    longint    stat_grants;
    longint    stat_fences;
    longint    stat_viols;
    longint    stat_frees;
    longint    stat_conflicts;
    longint    stat_flushed_stores;

    function new();
      errors = 0;
      shown = 0;
      cycle = 0;
      in_reset = 1;
      release_wait = 0;
      reset_end = 0;
      reset_start = 0;
      stat_grants = 0;
      stat_fences = 0;
      stat_viols = 0;
      stat_frees = 0;
      stat_conflicts = 0;
      stat_flushed_stores = 0;
      next_uid = 1;
      csr_busy = 0;
      csr_w = 0;
      csr_a = 0;
      csr_wd = 0;
      csr_t0 = 0;
      csr_in_reset = 0;
      csr_over_reset = 0;
      abandoned_until = -1;
      abandoned_ctrl = 0;
      for (int k = 0; k < 8; k++) begin
        cum_lo[k] = 0;
        cum_hi[k] = 0;
        anchors[k].delete();
        anchors[k].push_back('{w: 0, wmin: 0, wmax: 0});
      end
      ctrl_cand.delete();
      ctrl_cand.push_back(CTRL_RESET);
      clear_state();
    endfunction

    function void fail(string msg);
      errors++;
      if (shown < 25) begin
        shown++;
        $display("MISMATCH cycle %0d: %s", cycle, msg);
      end
    endfunction

    function void clear_state();
      for (int e = 0; e < STORES; e++) begin
        st_addr_vis[e] = 0;
        st_data_vis[e] = 0;
        st_attr[e] = 0;
        st_addr[e] = 0;
        st_mask[e] = 0;
        st_data[e] = 0;
        st_rec[e] = 0;
      end
      for (int i = 0; i < LOADS; i++) begin
        ld[i] = '{valid: 0, uid: 0, seq: 0, age: 0, hash: 0, mask: 0, ex_cycle: 0,
                  completed: 0, cp_cycle: 0, retired: 0, ret_cycle: 0};
      end
      tail = 0;
      senior = 0;
      writes.delete();
      seniors_due.delete();
      flushes_due.delete();
      sta_block = 0;
      std_block = 0;
      sta_block_next = 0;
      std_block_next = 0;
      restart_release();
      fhead = 0;
      lret = 0;
      searches.delete();
      viol_due.delete();
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < 8; k++)
          lo_future[s][k] = 0;
    endfunction

    // Register history

    function longint lo_at(int k, longint c);
      if (c < 0) return 0;
      if (c >= longint'(hist.size())) c = longint'(hist.size()) - 1;
      if (c < 0) return 0;
      return hist[c].lo[k];
    endfunction

    function longint hi_at(int k, longint c);
      if (c < 0) return 0;
      if (c >= longint'(hist.size())) c = longint'(hist.size()) - 1;
      if (c < 0) return 0;
      return hist[c].hi[k];
    endfunction

    function bit anchor_fits(anchor_t a, int k, longint rmin, longint rmax, bit [31:0] v);
      longint low;
      longint high;
      bit [31:0] d;
      low = a.w + lo_at(k, rmin) - hi_at(k, a.wmax);
      high = a.w + hi_at(k, rmax) - lo_at(k, a.wmin);
      if (high < low) return 0;
      if (high - low >= 64'h1_0000_0000) return 1;
      d = v - low[31:0];
      return longint'(d) <= high - low;
    endfunction

    function void count_event(int k, int hi_now, int lo_later, int lo_delay);
      cum_hi[k] += longint'(hi_now);
      lo_future[3'(cycle + longint'(lo_delay))][k] += lo_later;
    endfunction

    // Register port

    function void csr_begin(bit write, bit [5:0] addr, bit [31:0] wdata);
      csr_busy = 1;
      csr_w = write;
      csr_a = addr;
      csr_wd = wdata;
      csr_t0 = cycle;
      csr_in_reset = in_reset;
      csr_over_reset = 0;
      if (write && addr == 0) add_ctrl_cand(wdata[4:0] & 5'h13);
    endfunction

    function void add_ctrl_cand(bit [4:0] value);
      foreach (branches[b]) branches[b].add_cand(value);
      foreach (ctrl_cand[i])
        if (ctrl_cand[i] == value) return;
      ctrl_cand.push_back(value);
    endfunction

    // a single branch, open to every CTRL value still possible
    function void restart_release();
      sq_release_branch b;
      b = new();
      b.head = tail;
      b.inflight = 0;
      b.outstanding = 0;
      b.stores_granted = 0;
      b.fences_granted = 0;
      b.stores_taken = 0;
      b.cands = ctrl_cand;
      branches.delete();
      branches.push_back(b);
    endfunction

    function void ctrl_to_branches();
      foreach (branches[b]) branches[b].cands = ctrl_cand;
    endfunction

    function void ctrl_from_branches();
      ctrl_cand.delete();
      foreach (branches[b])
        foreach (branches[b].cands[i]) begin
          bit known;
          known = 0;
          foreach (ctrl_cand[k])
            if (ctrl_cand[k] == branches[b].cands[i]) known = 1;
          if (!known) ctrl_cand.push_back(branches[b].cands[i]);
        end
    endfunction

    // A CTRL read settles the value, and drops the branches that did not allow it
    function void narrow_ctrl(bit [4:0] value);
      sq_release_branch keep[$];
      foreach (branches[b]) begin
        bit allowed;
        allowed = 0;
        foreach (branches[b].cands[i])
          if (branches[b].cands[i] == value) allowed = 1;
        if (allowed) keep.push_back(branches[b]);
      end
      if (keep.size() > 0) branches = keep;
      ctrl_cand.delete();
      ctrl_cand.push_back(value);
      ctrl_to_branches();
    endfunction

    function bit fits_any(anchor_t set[$], int k, longint rmin, longint rmax, bit [31:0] v, output int which);
      which = -1;
      foreach (set[i])
        if (anchor_fits(set[i], k, rmin, rmax, v)) begin
          if (which < 0) which = i;
        end
      return which >= 0;
    endfunction

    function void csr_end(bit [31:0] rdata);
      longint t1;
      int k;
      int which;
      bit ok;
      t1 = cycle;
      if (!csr_busy) begin
        fail("register acknowledge without an open access");
        return;
      end
      csr_busy = 0;
      if (csr_w) begin
        if (csr_a == 0) begin
          ctrl_cand.delete();
          if (csr_over_reset) ctrl_cand.push_back(CTRL_RESET);
          add_ctrl_cand(csr_wd[4:0] & 5'h13);
          ctrl_to_branches();
        end else if (csr_a >= 8 && csr_a <= 15) begin
          k = int'(csr_a) - 8;
          if (csr_over_reset) begin
            anchors[k].push_back('{w: longint'(csr_wd), wmin: reset_end, wmax: t1});
          end else begin
            anchors[k].delete();
            anchors[k].push_back('{w: longint'(csr_wd), wmin: csr_in_reset ? reset_end : csr_t0, wmax: t1});
          end
        end
        return;
      end
      if (csr_a == 0) begin
        ok = 0;
        foreach (ctrl_cand[i])
          if (rdata == {27'b0, ctrl_cand[i]}) ok = 1;
        if (csr_over_reset)
          foreach (pre_ctrl[i])
            if (rdata == {27'b0, pre_ctrl[i]}) ok = 1;
        if (!ok) fail($sformatf("CTRL read 0x%08h, expected one of %p", rdata, ctrl_cand));
        else if (!csr_over_reset && ctrl_cand.size() > 1) narrow_ctrl(rdata[4:0]);
      end else if (csr_a >= 8 && csr_a <= 15) begin
        k = int'(csr_a) - 8;
        ok = fits_any(anchors[k], k, csr_in_reset ? reset_end : csr_t0, t1, rdata, which);
        if (ok && !csr_over_reset && anchors[k].size() > 1) begin
          anchor_t keep;
          keep = anchors[k][which];
          anchors[k].delete();
          anchors[k].push_back(keep);
        end
        if (!ok && csr_over_reset)
          ok = fits_any(pre_anchors[k], k, csr_t0, reset_start, rdata, which);
        if (!ok) fail($sformatf("EVENT%0d read %0d outside the range the model allows", k, rdata));
      end else if (rdata != 0) begin
        fail($sformatf("register %0d read 0x%08h, expected 0", csr_a, rdata));
      end
    endfunction

    // The requester was reset with an access open: a write may or may not have been made.
    function void csr_abandon();
      int k;
      if (!csr_busy) return;
      csr_busy = 0;
      if (csr_w && csr_a == 0) begin
        abandoned_until = cycle + 40;
        abandoned_ctrl = csr_wd[4:0] & 5'h13;
      end
      if (csr_w && csr_a >= 8 && csr_a <= 15) begin
        k = int'(csr_a) - 8;
        anchors[k].push_back('{w: longint'(csr_wd), wmin: csr_t0, wmax: cycle + 40});
      end
    endfunction

    // Reset

    function void enter_reset();
      in_reset = 1;
      reset_start = cycle;
      pre_ctrl = ctrl_cand;
      for (int k = 0; k < 8; k++) pre_anchors[k] = anchors[k];
      if (csr_busy && !csr_in_reset) csr_over_reset = 1;
      ctrl_cand.delete();
      ctrl_cand.push_back(CTRL_RESET);
      if (csr_busy && csr_w && csr_a == 0 && csr_over_reset && (csr_wd[4:0] & 5'h13) != CTRL_RESET)
        ctrl_cand.push_back(csr_wd[4:0] & 5'h13);
      clear_state();
    endfunction

    function void leave_reset();
      in_reset = 0;
      reset_end = cycle - 1;
      for (int k = 0; k < 8; k++) begin
        anchors[k].delete();
        anchors[k].push_back('{w: 0, wmin: reset_end, wmax: reset_end});
      end
    endfunction

    function void check_quiet(const ref sq_ports_t p);
      if (p.sta_ready != 0 || p.std_ready != 0) fail("store ready high in reset");
      if (p.l1_valid != 0) fail("L1 request valid in reset");
      if (p.viol_valid) fail("violation valid in reset");
      if (p.sq_freed != 0 || p.lq_freed != 0) fail("freed counts not zero in reset");
    endfunction

    // Load positions

    function longint load_slot_seq(bit [6:0] idx);
      longint base;
      base = fhead % LOAD_SPAN;
      return fhead + ((longint'(idx) - base + LOAD_SPAN) % LOAD_SPAN);
    endfunction

    function longint load_pos_seq(bit [7:0] pos);
      longint lin;
      longint hlin;
      longint distance;
      lin = (pos[7] ? LOAD_SPAN : 0) + longint'(pos[6:0]);
      hlin = fhead % (2 * LOAD_SPAN);
      distance = (lin - hlin + 2 * LOAD_SPAN) % (2 * LOAD_SPAN);
      if (distance > LOAD_SPAN) fail($sformatf("load flush position 0x%02h outside the filter", pos));
      return fhead + distance;
    endfunction

    // Release decision of one branch for one CTRL value

    function int decide(sq_release_branch br, bit [4:0] ctrl, output int fences, output bit [2:0] ev_hi,
                        output bit [2:0] ev_lo);
      int n;
      int nonfence;
      bit first_fencelike;
      bit [7:0] seniors;
      bit [6:0] e;
      bit fence;
      bit fencelike;
      bit present;
      bit loads_ok;
      bit hold;
      bit room;
      n = 0;
      nonfence = 0;
      fences = 0;
      first_fencelike = 0;
      seniors = senior - br.head;
      for (int k = 0; k < 2; k++) begin
        e = 7'(br.head + k);
        fence = st_attr[e][0];
        fencelike = fence || st_attr[e][1] || ctrl[4];
        if (int'(seniors) <= k) break;
        if (!st_addr_vis[e]) break;
        if (!fence && !st_data_vis[e]) break;
        if (fhead < st_rec[e]) break;
        if (!ctrl[0]) break;
        if (k == 1 && !ctrl[1]) break;
        if (fencelike && (k == 1 || br.outstanding != 0)) break;
        if (k == 1 && first_fencelike) break;
        if (!fence && br.inflight + nonfence >= OUT_SLOTS) break;
        n++;
        if (fence) fences++;
        else nonfence++;
        if (k == 0) first_fencelike = fencelike;
      end

      e = br.head[6:0];
      fence = st_attr[e][0];
      fencelike = fence || st_attr[e][1] || ctrl[4];
      present = seniors >= 1 && st_addr_vis[e] && (fence || st_data_vis[e]);
      loads_ok = fhead >= st_rec[e];
      hold = fencelike && br.outstanding != 0;
      room = fence || br.inflight < OUT_SLOTS;
      ev_hi[0] = present && !loads_ok;
      ev_lo[0] = ev_hi[0] && ctrl[0] && room && !hold;
      ev_hi[1] = present && loads_ok && hold;
      ev_lo[1] = ev_hi[1] && ctrl[0] && room;
      ev_hi[2] = present && loads_ok && !hold && !room;
      ev_lo[2] = ev_hi[2] && ctrl[0];
      return n;
    endfunction

    // Stores granted in this cycle enter the output queue and are offered two cycles later
    function void grant(sq_release_branch br, int n);
      bit [6:0] e;
      br.stores_granted = 0;
      br.fences_granted = 0;
      for (int i = 0; i < n; i++) begin
        e = br.head[6:0];
        if (st_attr[e][0]) begin
          br.fences_granted++;
        end else begin
          br.out_q.push_back('{hole: 0, addr: st_addr[e], data: st_data[e], mask: st_mask[e], offer: cycle + 2});
          br.stores_granted++;
        end
        br.head++;
      end
      br.inflight += br.stores_granted;
      br.outstanding += br.stores_granted;
    endfunction

    // Each branch splits by the grant counts of its CTRL values. A value whose count differs from the child's
    // is dropped from it, unless a write of that value may still land.
    function void release_decision();
      sq_release_branch next[$];
      int n_max;
      int f_max;
      int n_min;
      int f_min;
      bit [2:0] ev_hi_all;
      bit [2:0] ev_lo_all;
      n_max = 0;
      f_max = 0;
      n_min = 2;
      f_min = 2;
      ev_hi_all = 0;
      ev_lo_all = 3'b111;
      foreach (branches[b]) begin
        sq_release_branch br;
        sq_release_branch children[$];
        int counts[$];
        int outcomes[$];
        br = branches[b];
        foreach (br.cands[c]) begin
          int fences;
          bit [2:0] ev_hi;
          bit [2:0] ev_lo;
          bit seen;
          counts.push_back(decide(br, br.cands[c], fences, ev_hi, ev_lo));
          if (counts[c] - fences > n_max) n_max = counts[c] - fences;
          if (fences > f_max) f_max = fences;
          ev_hi_all |= ev_hi;
          ev_lo_all &= ev_lo;
          seen = 0;
          foreach (outcomes[o])
            if (outcomes[o] == counts[c]) seen = 1;
          if (!seen) outcomes.push_back(counts[c]);
        end
        foreach (outcomes[o]) begin
          sq_release_branch child;
          if (o == 0) child = br;
          else child = new br;
          children.push_back(child);
        end
        foreach (outcomes[o]) begin
          grant(children[o], outcomes[o]);
          if (children[o].stores_granted < n_min) n_min = children[o].stores_granted;
          if (children[o].fences_granted < f_min) f_min = children[o].fences_granted;
          next.push_back(children[o]);
        end
        // the first child is br itself, so its values are set last
        for (int o = outcomes.size() - 1; o >= 0; o--) begin
          bit [4:0] kept[$];
          foreach (br.cands[c])
            if (counts[c] == outcomes[o] || (csr_busy && csr_w && csr_a == 0 && br.cands[c] == (csr_wd[4:0] & 5'h13)) ||
                (cycle <= abandoned_until && br.cands[c] == abandoned_ctrl))
              kept.push_back(br.cands[c]);
          children[o].cands = kept;
        end
      end

      // merge equal branches
      branches.delete();
      foreach (next[i]) begin
        bit merged;
        merged = 0;
        foreach (branches[j])
          if (!merged && branches[j].same(next[i])) begin
            foreach (next[i].cands[c]) branches[j].add_cand(next[i].cands[c]);
            merged = 1;
          end
        if (!merged) branches.push_back(next[i]);
      end
      if (branches.size() > MAX_BRANCHES) begin
        fail($sformatf("release decisions left open by a CTRL write: %0d readings", branches.size()));
        while (branches.size() > 1) void'(branches.pop_back());
      end
      ctrl_from_branches();

      // event counters take the widest bounds over all branches
      cum_hi[0] += longint'(n_max);
      cum_hi[1] += longint'(f_max);
      lo_future[3'(cycle + 1)][0] += n_min;
      lo_future[3'(cycle + 1)][1] += f_min;
      for (int k = 0; k < 3; k++) count_event(5 + k, int'(ev_hi_all[k]), int'(ev_lo_all[k]), 1);
    endfunction

    // The outputs of this cycle against each branch. Branches that disagree are dropped. If none agrees, the
    // first one's differences are reported and it is kept.
    function void check_release(const ref sq_ports_t p);
      sq_release_branch keep[$];
      foreach (branches[b]) begin
        sq_release_branch br;
        int expect_freed;
        br = branches[b];
        br.notes.delete();
        expect_freed = br.fences_granted + br.stores_taken;
        if (int'(p.sq_freed) != expect_freed)
          br.notes.push_back($sformatf("rob_sq_freed %0d, expected %0d (%0d stores taken and %0d fences granted in the last cycle)",
                                       p.sq_freed, expect_freed, br.stores_taken, br.fences_granted));
        for (int port = 0; port < 2; port++) begin
          bit expect_valid;
          string held;
          expect_valid = br.offers(port, cycle);
          held = "";
          if (br.out_q.size() > 0 && br.out_q[0].hole) held = ", port 0 held idle";
          if (p.l1_valid[port] != expect_valid)
            br.notes.push_back($sformatf("l1s%0d_valid %b, expected %b (%0d stores in the output queue%s)", port,
                                         p.l1_valid[port], expect_valid, br.inflight, held));
          else if (expect_valid && (p.l1_addr[port] != br.out_q[port].addr || p.l1_data[port] != br.out_q[port].data ||
                                    p.l1_mask[port] != br.out_q[port].mask))
            br.notes.push_back($sformatf("l1s%0d offers %h/%h/%h, expected %h/%h/%h", port, p.l1_addr[port],
                                         p.l1_data[port], p.l1_mask[port], br.out_q[port].addr, br.out_q[port].data,
                                         br.out_q[port].mask));
        end
        if (int'(p.ack_count) > br.outstanding) br.notes.push_back("L1 acknowledged more stores than are outstanding");
        if (br.notes.size() == 0) keep.push_back(br);
      end
      if (keep.size() == 0) begin
        foreach (branches[0].notes[i]) fail(branches[0].notes[i]);
        keep.push_back(branches[0]);
      end
      branches = keep;
      ctrl_from_branches();
    endfunction

    // L1 acceptances and acknowledgements at the end of the cycle. When the L1 takes port 0 and refuses port 1,
    // the taken slot stays as a hole, so port 0 is idle until port 1 is taken, and then both slots leave.
    function void l1_edge(sq_release_branch br, const ref sq_ports_t p);
      bit [1:0] offer;
      bit [1:0] take;
      for (int port = 0; port < 2; port++) begin
        offer[port] = br.offers(port, cycle);
        take[port] = offer[port] && p.l1_ready[port];
      end
      br.stores_taken = int'(take[0]) + int'(take[1]);
      if (take[0] && take[1]) begin
        void'(br.out_q.pop_front());
        void'(br.out_q.pop_front());
        br.inflight -= 2;
      end else if (take[0] && offer[1]) begin
        br.out_q[0].hole = 1;
      end else if (take[0]) begin
        void'(br.out_q.pop_front());
        br.inflight--;
      end else if (take[1] && br.out_q[0].hole) begin
        void'(br.out_q.pop_front());
        void'(br.out_q.pop_front());
        br.inflight -= 2;
      end else if (take[1]) begin
        br.stores_taken = 0;
      end
      if (int'(p.ack_count) <= br.outstanding) br.outstanding -= int'(p.ack_count);
    endfunction

    // Store entries returned in this cycle, oldest first
    function void return_entries(int n);
      if (n > 2) fail("rob_sq_freed above 2");
      for (int i = 0; i < n; i++) begin
        st_addr_vis[tail[6:0]] = 0;
        st_data_vis[tail[6:0]] = 0;
        tail++;
      end
    endfunction

    // Loads that left the filter at the previous edge, seen on rob_lq_freed

    function void apply_frees(int n);
      longint edge_at;
      int m;
      int slot;
      longint due;
      edge_at = cycle - 1;
      if (n > 4) fail("rob_lq_freed above 4");
      m = 0;
      for (longint s = fhead; s < lret && m < 4; s++) begin
        slot = int'(s % LOAD_SPAN);
        if (!ld[slot].valid || ld[slot].seq != s || !ld[slot].retired || !ld[slot].completed) break;
        due = ld[slot].ret_cycle + 1;
        if (ld[slot].cp_cycle + 2 > due) due = ld[slot].cp_cycle + 2;
        if (due + FREE_SLACK > edge_at) break;
        m++;
      end
      if (n < m) fail($sformatf("rob_lq_freed %0d, but %0d loads at the filter head are retired and complete for %0d cycles",
                                n, m, FREE_SLACK));
      for (int i = 0; i < n; i++) begin
        slot = int'(fhead % LOAD_SPAN);
        if (!ld[slot].valid || ld[slot].seq != fhead) begin
          fail($sformatf("load position %0d freed but never executed", fhead));
        end else begin
          if (!ld[slot].retired || ld[slot].ret_cycle + 1 > edge_at)
            fail($sformatf("load entry %0d freed before it retired", slot));
          if (!ld[slot].completed || ld[slot].cp_cycle + 2 > edge_at)
            fail($sformatf("load entry %0d freed less than two cycles after its completion", slot));
        end
        ld[slot].valid = 0;
        fhead++;
        stat_frees++;
      end
      if (fhead > lret) fail("filter head passed the retire pointer");
    endfunction

    // Searches

    function void search(bit snoop, bit [11:0] hash, bit [7:0] mask, bit [8:0] age, ref search_t s);
      for (int i = 0; i < LOADS; i++) begin
        if (!ld[i].valid) continue;
        if (ld[i].ex_cycle > cycle) continue;
        if (ld[i].retired && ld[i].ret_cycle < cycle) continue;
        if (ld[i].hash != hash) continue;
        if (!snoop && ((ld[i].mask & mask) == 0 || !younger(ld[i].age, age))) continue;
        s.hits.push_back('{uid: ld[i].uid, seq: ld[i].seq, idx: 7'(i), age: ld[i].age, snoop: snoop});
      end
    endfunction

    function void finalize_searches();
      search_t s;
      hit_t best;
      bit found;
      bit snoop_any;
      while (searches.size() > 0 && searches[0].start < cycle) begin
        s = searches.pop_front();
        found = 0;
        snoop_any = 0;
        foreach (s.hits[i]) begin
          if (flushed_at.exists(s.hits[i].uid) && flushed_at[s.hits[i].uid] <= s.start + 1) continue;
          if (s.hits[i].snoop) snoop_any = 1;
          if (!found || s.hits[i].seq < best.seq) begin
            best = s.hits[i];
            found = 1;
          end
        end
        if (found) viol_due[s.start + 3] = {best.idx, best.age};
        lo_future[3'(cycle + 2)][3] += int'(snoop_any);
      end
    endfunction

    // One core_clk cycle: inputs and outputs as sampled in the cycle

    function void step(const ref sq_ports_t p);
      bit [1:0] sta_take;
      bit [1:0] std_take;
      search_t s;
      bit [15:0] due;
      bit flush_now;
      longint flush_seq;

      if (!p.rst_n) begin
        if (!in_reset) enter_reset();
        release_wait = 0;
        check_quiet(p);
        end_cycle();
        return;
      end
      if (in_reset) begin
        if (!p.sta_ready[0]) begin
          release_wait++;
          if (release_wait > RELEASE_WAIT) fail("store ready still low after the reset ended");
          check_quiet(p);
          end_cycle();
          return;
        end
        leave_reset();
      end

      // L1 ports, returned entries and freed loads
      check_release(p);
      return_entries(int'(p.sq_freed));
      apply_frees(int'(p.lq_freed));

      // outputs of this cycle
      if (p.sta_ready != {2{!sta_block}})
        fail($sformatf("sta ready %b, expected %b", p.sta_ready, {2{!sta_block}}));
      if (p.std_ready != {2{!std_block}})
        fail($sformatf("std ready %b, expected %b", p.std_ready, {2{!std_block}}));
      if (viol_due.exists(cycle)) begin
        due = viol_due[cycle];
        viol_due.delete(cycle);
        if (!p.viol_valid)
          fail($sformatf("violation of load entry %0d (age %0d) not reported", due[15:9], due[8:0]));
        else if (p.viol_idx != due[15:9] || p.viol_age != due[8:0])
          fail($sformatf("violation reports entry %0d age %0d, expected entry %0d age %0d",
                         p.viol_idx, p.viol_age, due[15:9], due[8:0]));
        stat_viols++;
      end else if (p.viol_valid) begin
        fail($sformatf("unexpected violation report, entry %0d age %0d", p.viol_idx, p.viol_age));
      end
      cum_hi[2] += p.viol_valid;
      lo_future[3'(cycle)][2] += int'(p.viol_valid);

      // flush: load side acts on searches at once, store side at the next edge
      flush_now = p.flush_valid;
      flush_seq = 0;
      if (flush_now) begin
        flush_seq = load_pos_seq(p.flush_lq_pos);
        for (int i = 0; i < LOADS; i++) begin
          if (ld[i].valid && ld[i].seq >= flush_seq) begin
            if (ld[i].retired) fail("flush removes a retired load");
            flushed_at[ld[i].uid] = cycle;
            ld[i].valid = 0;
          end
        end
        flushes_due.push_back('{at: cycle + 1, xfer_limit: cycle, pos: p.flush_sq_pos});
        count_event(4, 1, 1, 2);
      end

      // store intake
      s.start = cycle;
      s.hits.delete();
      sta_take = p.sta_valid & p.sta_ready;
      std_take = p.std_valid & p.std_ready;
      sta_block_next = sta_take == 2'b11 && p.sta_idx[0][1:0] == p.sta_idx[1][1:0];
      std_block_next = std_take == 2'b11 && p.std_idx[0][0] == p.std_idx[1][0];
      stat_conflicts += longint'(sta_block_next) + longint'(std_block_next);
      for (int port = 0; port < 2; port++) begin
        if (sta_take[port]) begin
          writes.push_back('{is_data: 0, idx: p.sta_idx[port], attr: p.sta_attr[port], addr: p.sta_addr[port],
                             mask: p.sta_mask[port], data: 0, xfer: cycle,
                             land: cycle + ((port == 1 && sta_block_next) ? 2 : 1)});
        end
        if (std_take[port]) begin
          writes.push_back('{is_data: 1, idx: p.std_idx[port], attr: 0, addr: 0, mask: 0,
                             data: p.std_data[port], xfer: cycle,
                             land: cycle + ((port == 1 && std_block_next) ? 2 : 1)});
        end
      end

      // load updates
      for (int port = 0; port < 2; port++) begin
        if (p.ex_valid[port]) begin
          longint seq;
          int slot;
          slot = int'(p.ex_idx[port]);
          seq = load_slot_seq(p.ex_idx[port]);
          if (slot >= LOADS) fail("execute update beyond the filter");
          else if (flush_now && seq >= flush_seq) begin
          end else if (ld[slot].valid) begin
            fail($sformatf("execute update for load entry %0d, which already holds a load", slot));
          end else begin
            ld[slot] = '{valid: 1, uid: next_uid, seq: seq, age: p.ex_age[port], hash: line_hash(p.ex_addr[port]),
                         mask: p.ex_mask[port], ex_cycle: cycle, completed: 0, cp_cycle: 0, retired: 0,
                         ret_cycle: 0};
            next_uid++;
          end
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (p.cp_valid[port]) begin
          int slot;
          slot = int'(p.cp_idx[port]);
          if (slot >= LOADS) fail("completion beyond the filter");
          else if (flush_now && load_slot_seq(p.cp_idx[port]) >= flush_seq) begin
          end else if (!ld[slot].valid || ld[slot].completed) begin
            fail($sformatf("completion for load entry %0d, which holds no executed load", slot));
          end else begin
            ld[slot].completed = 1;
            ld[slot].cp_cycle = cycle;
          end
        end
      end

      // retire bundle: each store records the retire position after the loads in the slots before it
      if (p.ret_valid) begin
        senior_step_t st;
        st.at = cycle + 1;
        st.count = 0;
        for (int k = 0; k < 4; k++) begin
          if (p.ret_store[k] && p.ret_load[k]) fail($sformatf("retire slot %0d marked as both a store and a load", k));
          if (p.ret_store[k]) begin
            st.rec[st.count] = lret;
            st.count++;
          end else if (p.ret_load[k]) begin
            int slot;
            slot = int'(lret % LOAD_SPAN);
            if (!ld[slot].valid || ld[slot].seq != lret || ld[slot].retired)
              fail($sformatf("retire of load position %0d, which has not executed", lret));
            else begin
              ld[slot].retired = 1;
              ld[slot].ret_cycle = cycle;
            end
            lret++;
          end
        end
        if (st.count != 0) seniors_due.push_back(st);
      end
      if (flush_now && flush_seq < lret) fail("flush position inside the retired loads");

      // searches
      for (int port = 0; port < 2; port++)
        if (sta_take[port] && !p.sta_attr[port][0])
          search(0, line_hash(p.sta_addr[port]), p.sta_mask[port], p.sta_age[port], s);
      if (p.snp_valid) begin
        search(1, line_hash({p.snp_addr, 6'b0}), 8'hff, 9'd0, s);
        foreach (s.hits[i])
          if (s.hits[i].snoop) begin
            cum_hi[3]++;
            break;
          end
      end
      finalize_searches();
      if (s.hits.size() > 0) searches.push_back(s);

      // release decision of this cycle
      release_decision();

      // edge at the end of the cycle
      if (p.l1_valid[0] && !p.l1_ready[0] && p.l1_valid[1] && p.l1_ready[1])
        fail("L1 took port 1 while refusing a store on port 0");
      foreach (branches[b]) l1_edge(branches[b], p);
      stat_grants += longint'(branches[0].stores_taken);
      stat_fences += longint'(branches[0].fences_granted);
      while (seniors_due.size() > 0 && seniors_due[0].at == cycle) begin
        senior_step_t st;
        st = seniors_due.pop_front();
        for (int i = 0; i < st.count; i++) st_rec[7'(senior + i)] = st.rec[i];
        senior += 8'(st.count);
        if (8'(senior - tail) > 8'd128) fail("senior pointer beyond the queue");
      end
      while (flushes_due.size() > 0 && flushes_due[0].at == cycle) begin
        store_flush_t fl;
        bit [7:0] count;
        bit [STORES-1:0] gone;
        bank_write_t kept[$];
        fl = flushes_due.pop_front();
        count = tail + 8'd128 - fl.pos;
        if (8'(fl.pos - senior) > 8'(tail + 8'd128 - senior)) fail("store flush position inside the senior stores");
        gone = 0;
        for (int i = 0; i < count; i++) begin
          if (st_addr_vis[7'(fl.pos + i)] || st_data_vis[7'(fl.pos + i)]) stat_flushed_stores++;
          gone[7'(fl.pos + i)] = 1;
          st_addr_vis[7'(fl.pos + i)] = 0;
          st_data_vis[7'(fl.pos + i)] = 0;
        end
        kept.delete();
        foreach (writes[i])
          if (!(gone[writes[i].idx] && writes[i].xfer <= fl.xfer_limit)) kept.push_back(writes[i]);
        writes = kept;
      end
      for (int i = 0; i < writes.size(); ) begin
        if (writes[i].land == cycle) begin
          if (writes[i].is_data) begin
            st_data[writes[i].idx] = writes[i].data;
            st_data_vis[writes[i].idx] = 1;
          end else begin
            st_addr[writes[i].idx] = writes[i].addr;
            st_mask[writes[i].idx] = writes[i].mask;
            st_attr[writes[i].idx] = writes[i].attr;
            st_addr_vis[writes[i].idx] = 1;
          end
          writes.delete(i);
        end else begin
          i++;
        end
      end
      sta_block = sta_block_next;
      std_block = std_block_next;
      end_cycle();
    endfunction

    function void end_cycle();
      tally_t snap;
      for (int k = 0; k < 8; k++) begin
        cum_lo[k] += longint'(lo_future[3'(cycle)][k]);
        lo_future[3'(cycle)][k] = 0;
        if (cum_lo[k] > cum_hi[k]) cum_lo[k] = cum_hi[k];
        snap.lo[k] = cum_lo[k];
        snap.hi[k] = cum_hi[k];
      end
      hist.push_back(snap);
      cycle++;
    endfunction

    // State for the testbench's end-of-run checks

    function bit drained();
      foreach (branches[b])
        if (branches[b].out_q.size() != 0 || branches[b].outstanding != 0 || branches[b].inflight != 0 ||
            branches[b].head != senior)
          return 0;
      return tail == senior && searches.size() == 0 && viol_due.size() == 0;
    endfunction

  endclass

endpackage
