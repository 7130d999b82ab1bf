// Cycle-level reference model of jibe_sq at its ports
`timescale 1ns/1ps

package sq_ref_pkg;

  localparam int STORES = 128;
  localparam int LOADS = 88;
  localparam longint LOAD_SPAN = LOADS;
  localparam int OUT_SLOTS = 6;
  localparam longint FREE_SLACK = 4;
  localparam int RELEASE_WAIT = 4;
  localparam bit [4:0] CTRL_RESET = 5'h03;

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
    bit [2:0]       ret_stores;
    bit [2:0]       ret_loads;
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
    longint rec;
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

  typedef struct {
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
    bit [7:0]  head;
    bit [7:0]  senior;
    bank_write_t  writes[$];
    senior_step_t seniors_due[$];
    store_flush_t flushes_due[$];
    bit        sta_block;
    bit        std_block;
    bit        sta_block_next;
    bit        std_block_next;

    // release and L1
    release_t  out_q[$];
    int        inflight;
    int        outstanding;
    bit        have_pred;
    bit [4:0]  pred_ctrl[$];
    int        pred_n[$];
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
      head = 0;
      senior = 0;
      writes.delete();
      seniors_due.delete();
      flushes_due.delete();
      sta_block = 0;
      std_block = 0;
      sta_block_next = 0;
      std_block_next = 0;
      out_q.delete();
      inflight = 0;
      outstanding = 0;
      have_pred = 0;
      pred_ctrl.delete();
      pred_n.delete();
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
      foreach (ctrl_cand[i])
        if (ctrl_cand[i] == value) return;
      ctrl_cand.push_back(value);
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
          if (csr_over_reset) begin
            ctrl_cand.delete();
            ctrl_cand.push_back(CTRL_RESET);
            add_ctrl_cand(csr_wd[4:0] & 5'h13);
          end else begin
            ctrl_cand.delete();
            ctrl_cand.push_back(csr_wd[4:0] & 5'h13);
          end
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
        else if (!csr_over_reset && ctrl_cand.size() > 1) begin
          ctrl_cand.delete();
          ctrl_cand.push_back(rdata[4:0]);
        end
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
      clear_state();
      ctrl_cand.delete();
      ctrl_cand.push_back(CTRL_RESET);
      if (csr_busy && csr_w && csr_a == 0 && csr_over_reset) add_ctrl_cand(csr_wd[4:0] & 5'h13);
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

    // Release decision for one CTRL value

    function int decide(bit [4:0] ctrl, output int fences, output bit [2:0] ev_hi, output bit [2:0] ev_lo);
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
      seniors = senior - head;
      for (int k = 0; k < 2; k++) begin
        e = 7'(head + k);
        fence = st_attr[e][0];
        fencelike = fence || st_attr[e][1] || ctrl[4];
        if (int'(seniors) <= k) break;
        if (!st_addr_vis[e]) break;
        if (!fence && !st_data_vis[e]) break;
        if (fhead < st_rec[e]) break;
        if (!ctrl[0]) break;
        if (k == 1 && !ctrl[1]) break;
        if (fencelike && (k == 1 || outstanding != 0)) break;
        if (k == 1 && first_fencelike) break;
        if (!fence && inflight + nonfence >= OUT_SLOTS) break;
        n++;
        if (fence) fences++;
        else nonfence++;
        if (k == 0) first_fencelike = fencelike;
      end

      e = head[6:0];
      fence = st_attr[e][0];
      fencelike = fence || st_attr[e][1] || ctrl[4];
      present = seniors >= 1 && st_addr_vis[e] && (fence || st_data_vis[e]);
      loads_ok = fhead >= st_rec[e];
      hold = fencelike && outstanding != 0;
      room = fence || inflight < OUT_SLOTS;
      ev_hi[0] = present && !loads_ok;
      ev_lo[0] = ev_hi[0] && ctrl[0] && room && !hold;
      ev_hi[1] = present && loads_ok && hold;
      ev_lo[1] = ev_hi[1] && ctrl[0] && room;
      ev_hi[2] = present && loads_ok && !hold && !room;
      ev_lo[2] = ev_hi[2] && ctrl[0];
      return n;
    endfunction

    // Grants of the previous cycle, seen on rob_sq_freed

    function void apply_grants(int n);
      bit [6:0] e;
      bit [4:0] keep[$];
      bit match;
      int nonfence;
      int fences;
      if (have_pred) begin
        match = 0;
        foreach (pred_n[i])
          if (pred_n[i] == n) match = 1;
        if (!match) begin
          fail($sformatf("rob_sq_freed %0d, expected %0d (head %0d senior %0d, outstanding %0d, in flight %0d, filter head %0d)",
                         n, pred_n[0], head, senior, outstanding, inflight, fhead));
        end else begin
          keep.delete();
          foreach (ctrl_cand[c]) begin
            bit drop;
            drop = 0;
            foreach (pred_ctrl[i])
              if (pred_ctrl[i] == ctrl_cand[c] && pred_n[i] != n) drop = 1;
            if (csr_busy && csr_w && csr_a == 0 && ctrl_cand[c] == (csr_wd[4:0] & 5'h13)) drop = 0;
            if (cycle <= abandoned_until && ctrl_cand[c] == abandoned_ctrl) drop = 0;
            if (!drop) keep.push_back(ctrl_cand[c]);
          end
          if (keep.size() > 0) ctrl_cand = keep;
        end
      end else if (n != 0) begin
        fail($sformatf("rob_sq_freed %0d with nothing granted", n));
      end
      if (n > 2) fail("rob_sq_freed above 2");
      nonfence = 0;
      fences = 0;
      for (int i = 0; i < n && i < 2; i++) begin
        e = head[6:0];
        if (st_attr[e][0]) begin
          fences++;
        end else begin
          out_q.push_back('{addr: st_addr[e], data: st_data[e], mask: st_mask[e], offer: cycle + 1});
          nonfence++;
        end
        st_addr_vis[e] = 0;
        st_data_vis[e] = 0;
        head++;
      end
      inflight += nonfence;
      outstanding += nonfence;
      stat_grants += longint'(nonfence);
      stat_fences += longint'(fences);
      lo_future[3'(cycle)][0] += nonfence;
      lo_future[3'(cycle)][1] += fences;
      if (inflight > OUT_SLOTS) fail("more than six stores granted and not taken");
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
      int fences;
      bit [2:0] ev_hi;
      bit [2:0] ev_lo;
      bit [2:0] ev_hi_all;
      bit [2:0] ev_lo_all;
      int n;
      int n_max;
      int f_max;
      search_t s;
      bit [15:0] due;
      bit flush_now;
      longint flush_seq;
      bit [1:0] take;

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

      // grants and frees at the previous edge
      apply_grants(int'(p.sq_freed));
      apply_frees(int'(p.lq_freed));

      // outputs of this cycle
      if (p.sta_ready != {2{!sta_block}})
        fail($sformatf("sta ready %b, expected %b", p.sta_ready, {2{!sta_block}}));
      if (p.std_ready != {2{!std_block}})
        fail($sformatf("std ready %b, expected %b", p.std_ready, {2{!std_block}}));
      for (int port = 0; port < 2; port++) begin
        bit expect_valid;
        expect_valid = out_q.size() > port && out_q[port].offer <= cycle;
        if (p.l1_valid[port] != expect_valid)
          fail($sformatf("l1s%0d_valid %b, expected %b", port, p.l1_valid[port], expect_valid));
        else if (expect_valid && (p.l1_addr[port] != out_q[port].addr || p.l1_data[port] != out_q[port].data ||
                                  p.l1_mask[port] != out_q[port].mask))
          fail($sformatf("l1s%0d offers %h/%h/%h, expected %h/%h/%h", port, p.l1_addr[port], p.l1_data[port],
                         p.l1_mask[port], out_q[port].addr, out_q[port].data, out_q[port].mask));
        take[port] = expect_valid && p.l1_ready[port];
      end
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

      // retire bundle
      if (p.ret_valid) begin
        if (p.ret_stores + p.ret_loads > 4) fail("retire bundle above four");
        for (int i = 0; i < p.ret_loads; i++) begin
          int slot;
          slot = int'((lret + longint'(i)) % LOAD_SPAN);
          if (!ld[slot].valid || ld[slot].seq != lret + longint'(i) || ld[slot].retired)
            fail($sformatf("retire of load position %0d, which has not executed", lret + longint'(i)));
          else begin
            ld[slot].retired = 1;
            ld[slot].ret_cycle = cycle;
          end
        end
        lret += longint'(p.ret_loads);
        if (p.ret_stores != 0) seniors_due.push_back('{at: cycle + 1, count: int'(p.ret_stores), rec: lret});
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
      pred_ctrl.delete();
      pred_n.delete();
      n_max = 0;
      f_max = 0;
      ev_hi_all = 0;
      ev_lo_all = 3'b111;
      foreach (ctrl_cand[c]) begin
        n = decide(ctrl_cand[c], fences, ev_hi, ev_lo);
        pred_ctrl.push_back(ctrl_cand[c]);
        pred_n.push_back(n);
        if (n - fences > n_max) n_max = n - fences;
        if (fences > f_max) f_max = fences;
        ev_hi_all |= ev_hi;
        ev_lo_all &= ev_lo;
      end
      have_pred = 1;
      cum_hi[0] += longint'(n_max);
      cum_hi[1] += longint'(f_max);
      for (int k = 0; k < 3; k++) count_event(5 + k, int'(ev_hi_all[k]), int'(ev_lo_all[k]), 1);

      // edge at the end of the cycle
      if (take[1] && !take[0]) fail("L1 took port 1 while refusing port 0");
      for (int i = 0; i < int'(take[0]) + int'(take[1]); i++) void'(out_q.pop_front());
      inflight -= int'(take[0]) + int'(take[1]);
      if (int'(p.ack_count) > outstanding) fail("L1 acknowledged more stores than are outstanding");
      else outstanding -= int'(p.ack_count);
      while (seniors_due.size() > 0 && seniors_due[0].at == cycle) begin
        senior_step_t st;
        st = seniors_due.pop_front();
        for (int i = 0; i < st.count; i++) st_rec[7'(senior + i)] = st.rec;
        senior += 8'(st.count);
        if (8'(senior - head) > 8'd128) fail("senior pointer beyond the queue");
      end
      while (flushes_due.size() > 0 && flushes_due[0].at == cycle) begin
        store_flush_t fl;
        bit [7:0] count;
        bit [STORES-1:0] gone;
        bank_write_t kept[$];
        fl = flushes_due.pop_front();
        count = head + 8'd128 - fl.pos;
        if (8'(fl.pos - senior) > 8'(head + 8'd128 - senior)) fail("store flush position inside the senior stores");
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
      return out_q.size() == 0 && outstanding == 0 && inflight == 0 && head == senior && searches.size() == 0 &&
             viol_due.size() == 0;
    endfunction

  endclass

endpackage
