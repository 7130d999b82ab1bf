// Self-checking testbench of jibe_sq
`timescale 1ns/1ps

// delays follow the +period_ns plusarg
// verilator lint_off ZERODLY

module jibe_sq_tb;

  import sq_ref_pkg::*;

  // Load queue size of the core. The testbench cannot read the design's FILTER_DEPTH, so this must follow it.
  localparam int FILTER_DEPTH = 104;

  // Ports

  logic        core_clk;
  logic        core_rst_n;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic        scan_en;
  logic [8:0]  scan_in;
  wire  [8:0]  scan_out;

  logic        sta0_valid;
  logic [6:0]  sta0_idx;
  logic [8:0]  sta0_age;
  logic [45:0] sta0_addr;
  logic [7:0]  sta0_mask;
  logic [1:0]  sta0_attr;
  wire         sta0_ready;
  logic        sta1_valid;
  logic [6:0]  sta1_idx;
  logic [8:0]  sta1_age;
  logic [45:0] sta1_addr;
  logic [7:0]  sta1_mask;
  logic [1:0]  sta1_attr;
  wire         sta1_ready;

  logic        std0_valid;
  logic [6:0]  std0_idx;
  logic [63:0] std0_data;
  wire         std0_ready;
  logic        std1_valid;
  logic [6:0]  std1_idx;
  logic [63:0] std1_data;
  wire         std1_ready;

  logic        ldu_ex0_valid;
  logic [6:0]  ldu_ex0_idx;
  logic [8:0]  ldu_ex0_age;
  logic [45:0] ldu_ex0_addr;
  logic [7:0]  ldu_ex0_mask;
  logic        ldu_ex1_valid;
  logic [6:0]  ldu_ex1_idx;
  logic [8:0]  ldu_ex1_age;
  logic [45:0] ldu_ex1_addr;
  logic [7:0]  ldu_ex1_mask;
  logic        ldu_cp0_valid;
  logic [6:0]  ldu_cp0_idx;
  logic        ldu_cp1_valid;
  logic [6:0]  ldu_cp1_idx;

  logic        rob_ret_valid;
  logic [3:0]  rob_ret_store;
  logic [3:0]  rob_ret_load;
  logic        rob_flush_valid;
  logic [7:0]  rob_flush_sq_pos;
  logic [7:0]  rob_flush_lq_pos;
  wire         rob_viol_valid;
  wire  [6:0]  rob_viol_idx;
  wire  [8:0]  rob_viol_age;
  wire  [1:0]  rob_sq_freed;
  wire  [2:0]  rob_lq_freed;

  logic        snp_valid;
  logic [45:6] snp_addr;

  wire         l1s0_valid;
  wire  [45:0] l1s0_addr;
  wire  [63:0] l1s0_data;
  wire  [7:0]  l1s0_mask;
  logic        l1s0_ready;
  wire         l1s1_valid;
  wire  [45:0] l1s1_addr;
  wire  [63:0] l1s1_data;
  wire  [7:0]  l1s1_mask;
  logic        l1s1_ready;
  logic [1:0]  l1_ack_count;

  logic        csr_req;
  logic        csr_write;
  logic [5:0]  csr_addr;
  logic [31:0] csr_wdata;
  wire         csr_ack;
  wire  [31:0] csr_rdata;

  jibe_sq dut (.*);

  // Clocks

  real period_ns;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // cfg_clk starts at an odd phase so that its edges walk across core_clk
  initial begin
    cfg_clk = 1'b0;
    #3.317;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // Random numbers

  longint unsigned rng;

  function int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[47:16];
  endfunction

  function int range(int low, int high);
    if (high <= low) return low;
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function bit chance(int percent);
    return (rand32() % 100) < percent;
  endfunction

  function bit [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  // Results

  sq_ref_model model;
  int     bench_errors;
  int     bench_shown;
  bit     bench_on;
  longint cyc;
  longint watchdog;
  string  test_name;
  string  running;

  function void bench_fail(string msg);
    bench_errors++;
    if (bench_shown < 25) begin
      bench_shown++;
      $display("FAIL cycle %0d: %s", cyc, msg);
    end
  endfunction

  // Core model

  // a store retires no earlier than this many cycles after its address transfer
  localparam longint STORE_RETIRE_GAP = 4;

  localparam int OTHER = 0;
  localparam int LOAD = 1;
  localparam int STORE = 2;

  typedef struct {
    int        kind;
    bit [1:0]  attr;
    bit [45:0] addr;
    bit [7:0]  mask;
    bit [63:0] data;
    longint    addr_delay;
    longint    data_delay;
    longint    ex_delay;
    longint    cp_lat;
    longint    other_lat;
    longint    addr_abs;
    longint    data_abs;
    longint    ex_abs;
    longint    cp_abs;
    longint    retire_abs;
    int        addr_port;
    int        data_port;
    int        ex_port;
    int        cp_port;
    longint    serial;
  } prog_t;

  typedef struct {
    int        kind;
    longint    serial;
    bit [8:0]  age;
    bit [7:0]  sq_pos;
    longint    lq_seq;
    longint    born;
    longint    done_at;
    longint    retire_abs;
  } op_t;

  typedef struct {
    bit        busy;
    longint    serial;
    bit [8:0]  age;
    bit [1:0]  attr;
    bit [45:0] addr;
    bit [7:0]  mask;
    bit [63:0] data;
    bit        addr_sent;
    bit        data_sent;
    longint    addr_at;
    longint    data_at;
    longint    addr_cycle;
    int        addr_port;
    int        data_port;
    longint    born;
    bit        retired;
    longint    retired_at;
  } core_store_t;

  typedef struct {
    bit        busy;
    longint    serial;
    longint    seq;
    bit [8:0]  age;
    bit [45:0] addr;
    bit [7:0]  mask;
    bit        ex_sent;
    longint    ex_cycle;
    longint    ex_at;
    int        ex_port;
    longint    cp_lat;
    longint    cp_abs;
    bit        cp_sent;
    longint    cp_at;
    int        cp_port;
    longint    born;
    bit        retired;
    bit [63:0] value;
    bit        has_value;
    bit [63:0] expect_value;
    bit        has_expect;
  } core_load_t;

  prog_t       prog_q[$];
  op_t         rob_q[$];
  core_store_t cst [128];
  core_load_t  cld [FILTER_DEPTH];
  bit [7:0]    sq_alloc;
  bit [7:0]    sq_free;
  longint      lq_alloc;
  longint      lq_free;
  bit [8:0]    age_next;
  longint      serial_next;
  bit          core_live;
  bit          dut_up;
  longint      drv_sta_serial[2];
  longint      drv_std_serial[2];
  longint      drv_ex_serial[2];
  longint      drv_cp_serial[2];

  // stimulus settings
  int  dispatch_width;
  int  gen_left;
  int  pct_store;
  int  pct_load;
  int  pct_fence;
  int  pct_ordered;
  int  addr_delay_max;
  int  data_delay_max;
  int  late_pct;
  int  late_max;
  int  late_data_pct;
  int  narrow_pct;
  int  ex_delay_max;
  int  cp_lat_max;
  int  miss_pct;
  int  miss_lat;
  int  other_lat_max;
  int  sta_pct;
  int  std_pct;
  int  ex_pct;
  int  cp_pct;
  bit  inorder;
  int  retire_pct;
  int  retire_width;
  bit  retire_hold;
  bit  retire_needs_data;
  bit  ex_hold;
  bit  cp_hold;
  bit  sta_hold;
  bit  std_hold;
  int  flush_pct;
  bit  react;
  int  react_delay_max;
  bit  doomed_ok;
  int  snoop_pct;
  int  snoop_hit_pct;
  int  line_pool;
  bit  stream;
  bit  junk;
  bit  dispatch_in_reset;
  bit  split_hash;

  bit [45:6] pool [32];
  bit [45:6] snoop_q[$];
  bit [45:0] stream_addr;
  bit [45:0] load_stream;

  // flushes
  bit     react_pending;
  longint react_serial;
  longint react_at;
  bit     flush_req;
  longint flush_req_serial;
  longint flush_req_at;
  longint last_flush;
  int     n_flushes;
  int     n_viol_seen;
  longint round_f;
  longint round_mark;
  bit [23:0] doomed_seen;

  // L1 model
  typedef struct {
    longint    serial;
    bit [45:0] addr;
    bit [63:0] data;
    bit [7:0]  mask;
  } store_copy_t;

  int          l1_ready_pct[2];
  int          ack_lat_min;
  int          ack_lat_max;
  int          ack_bunch_pct;
  bit          ack_hold;
  int          ack_bunch_left;
  longint      ack_due[$];
  longint      l1_stores;
  bit [1:0]    l1_plan[$];
  store_copy_t l1_expect[$];
  bit [7:0]    l1_mem [longint];
  longint      l1_quiet_from;
  longint      taken_at [longint];

  // memory as the program wrote it, by retired stores in order
  bit [7:0]    arch_mem [longint];
  longint      loads_checked;
  longint      load_waits;
  longint      port_holds;

  // directed cases
  typedef struct {
    longint   at;
    int       idx;
    bit [8:0] age;
  } report_t;

  typedef struct {
    longint   at;
    bit [1:0] valid;
    bit [1:0] take;
    longint   serial [2];
  } port_note_t;

  bit         watch;
  longint     completed_at[longint];
  longint     retired_at[longint];
  longint     offered_at[longint];
  longint     freed_at[longint];
  longint     addr_taken_at[longint];
  longint     load_done_at[longint];
  bit [63:0]  load_read[longint];
  report_t    reports[$];
  port_note_t port_log[$];
  longint     first_ack_at;
  bit         log_on;
  longint     log_from;
  int         free_log[$];
  int         take_log[$];
  bit         bundle_seen [81];

  // measurement
  longint bundle_cycle;
  longint first_l1_cycle;
  bit     lat_armed;
  longint win_start;
  longint win_end;
  longint win_count;

  function void default_settings();
    dispatch_width = 2;
    gen_left = 0;
    pct_store = 40;
    pct_load = 35;
    pct_fence = 0;
    pct_ordered = 0;
    addr_delay_max = 4;
    data_delay_max = 6;
    late_pct = 0;
    late_max = 30;
    late_data_pct = 0;
    narrow_pct = 0;
    ex_delay_max = 6;
    cp_lat_max = 4;
    miss_pct = 0;
    miss_lat = 80;
    other_lat_max = 3;
    sta_pct = 100;
    std_pct = 100;
    ex_pct = 100;
    cp_pct = 100;
    inorder = 1;
    retire_pct = 100;
    retire_width = 4;
    retire_hold = 0;
    retire_needs_data = 1;
    ex_hold = 0;
    cp_hold = 0;
    sta_hold = 0;
    std_hold = 0;
    flush_pct = 0;
    react = 1;
    react_delay_max = 0;
    doomed_ok = 0;
    snoop_pct = 0;
    snoop_hit_pct = 0;
    line_pool = 16;
    stream = 0;
    junk = 0;
    dispatch_in_reset = 0;
    split_hash = 0;
    l1_ready_pct[0] = 100;
    l1_ready_pct[1] = 100;
    ack_lat_min = 1;
    ack_lat_max = 3;
    ack_bunch_pct = 0;
    ack_hold = 0;
  endfunction

  function void core_clear();
    prog_t keep[$];
    rob_q.delete();
    for (int i = 0; i < 128; i++) begin
      cst[i] = '{busy: 0, serial: -1, age: 0, attr: 0, addr: 0, mask: 0, data: 0, addr_sent: 0, data_sent: 0,
                 addr_at: 0, data_at: 0, addr_cycle: 0, addr_port: -1, data_port: -1, born: 0, retired: 0,
                 retired_at: 0};
    end
    for (int i = 0; i < FILTER_DEPTH; i++) begin
      cld[i] = '{busy: 0, serial: -1, seq: 0, age: 0, addr: 0, mask: 0, ex_sent: 0, ex_cycle: 0, ex_at: 0,
                 ex_port: -1, cp_lat: 0, cp_abs: 0, cp_sent: 0, cp_at: 0, cp_port: -1, born: 0, retired: 0,
                 value: 0, has_value: 0, expect_value: 0, has_expect: 0};
    end
    sq_alloc = 0;
    sq_free = 0;
    lq_alloc = 0;
    lq_free = 0;
    age_next = 9'(rand32());
    react_pending = 0;
    flush_req = 0;
    drv_sta_serial[0] = -1;
    drv_sta_serial[1] = -1;
    drv_std_serial[0] = -1;
    drv_std_serial[1] = -1;
    drv_ex_serial[0] = -1;
    drv_ex_serial[1] = -1;
    drv_cp_serial[0] = -1;
    drv_cp_serial[1] = -1;
    ack_due.delete();
    ack_bunch_left = 0;
    l1_expect.delete();
    l1_quiet_from = 0;
    arch_mem = l1_mem;
  endfunction

  // Addresses

  function bit [45:0] addr_with_hash(bit [11:0] hash, bit [45:18] upper, bit [2:0] word);
    bit [45:0] a;
    a = 0;
    a[45:18] = upper;
    a[17:6] = hash ^ a[29:18] ^ a[41:30] ^ {8'b0, a[45:42]};
    a[5:3] = word;
    return a;
  endfunction

  function void make_pool();
    for (int i = 0; i < 32; i += 2) begin
      pool[i] = 40'({rand32(), rand32()});
      // the pair differs in line but not in hash
      pool[i + 1] = pool[i] ^ 40'h0000_1000 ^ 40'h0000_0001;
    end
  endfunction

  function bit [7:0] rand_mask();
    bit [7:0] m;
    if (chance(narrow_pct)) return 8'h01 << rand32()[2:0];
    if (chance(50)) return 8'hff;
    m = 8'(rand32());
    if (m == 0) m = 8'h01;
    return m;
  endfunction

  function bit [45:0] pick_addr(bit is_load);
    bit [45:0] a;
    if (split_hash) begin
      bit [11:0] h;
      h = 12'(rand32());
      h[11] = is_load;
      return addr_with_hash(h, 28'({rand32(), rand32()}), 3'(rand32()));
    end
    if (stream) begin
      if (is_load) begin
        load_stream += 46'h8;
        if (chance(3)) load_stream = 46'({rand32(), rand32()});
        return {load_stream[45:3], 3'b0};
      end
      stream_addr += 46'h8;
      if (chance(3)) stream_addr = 46'({rand32(), rand32()});
      return {stream_addr[45:3], 3'b0};
    end
    a = {pool[range(0, line_pool - 1)], 6'b0};
    a[5:3] = 3'(rand32());
    return a;
  endfunction

  // Program

  function prog_t blank_op(int kind);
    prog_t op;
    op.kind = kind;
    op.attr = 0;
    op.addr = 0;
    op.mask = 8'hff;
    op.data = 0;
    op.addr_delay = 0;
    op.data_delay = 0;
    op.ex_delay = 0;
    op.cp_lat = 0;
    op.other_lat = 0;
    op.addr_abs = 0;
    op.data_abs = 0;
    op.ex_abs = 0;
    op.cp_abs = 0;
    op.retire_abs = 0;
    op.addr_port = -1;
    op.data_port = -1;
    op.ex_port = -1;
    op.cp_port = -1;
    op.serial = 0;
    return op;
  endfunction

  function longint push(prog_t op);
    op.serial = serial_next;
    serial_next++;
    prog_q.push_back(op);
    return op.serial;
  endfunction

  function longint push_store(bit [1:0] attr, bit [45:0] addr, bit [7:0] mask, bit [63:0] data);
    prog_t op;
    op = blank_op(STORE);
    op.attr = attr;
    op.addr = addr;
    op.mask = mask;
    op.data = data;
    return push(op);
  endfunction

  function longint push_load(bit [45:0] addr, bit [7:0] mask, int ex_delay, int cp_lat);
    prog_t op;
    op = blank_op(LOAD);
    op.addr = addr;
    op.mask = mask;
    op.ex_delay = longint'(ex_delay);
    op.cp_lat = longint'(cp_lat);
    return push(op);
  endfunction

  function longint push_other(int lat);
    prog_t op;
    op = blank_op(OTHER);
    op.other_lat = longint'(lat);
    return push(op);
  endfunction

  function prog_t random_op();
    prog_t op;
    int roll;
    roll = range(0, 99);
    if (roll < pct_store) begin
      op = blank_op(STORE);
      if (chance(pct_fence)) op.attr = 2'b01;
      else if (chance(pct_ordered)) op.attr = 2'b10;
      op.addr = pick_addr(0);
      op.mask = rand_mask();
      op.data = rand64();
      op.addr_delay = chance(late_pct) ? longint'(range(addr_delay_max, late_max)) : longint'(range(0, addr_delay_max));
      op.data_delay = chance(late_data_pct) ? longint'(range(data_delay_max, late_max)) : longint'(range(0, data_delay_max));
    end else if (roll < pct_store + pct_load) begin
      op = blank_op(LOAD);
      op.addr = pick_addr(1);
      op.mask = rand_mask();
      op.ex_delay = longint'(range(0, ex_delay_max));
      op.cp_lat = chance(miss_pct) ? longint'(range(miss_lat / 2, miss_lat)) : longint'(range(0, cp_lat_max));
    end else begin
      op = blank_op(OTHER);
      op.other_lat = longint'(range(0, other_lat_max));
    end
    return op;
  endfunction

  function void dispatch(longint c);
    prog_t op;
    op_t r;
    int n;
    n = 0;
    while (gen_left > 0 && prog_q.size() < 8) begin
      void'(push(random_op()));
      gen_left--;
    end
    while (prog_q.size() > 0 && n < dispatch_width) begin
      op = prog_q[0];
      if (rob_q.size() >= 256) break;
      if (op.kind == STORE && 8'(sq_alloc - sq_free) >= 8'd128) break;
      if (op.kind == LOAD && lq_alloc - lq_free >= FILTER_DEPTH) break;
      void'(prog_q.pop_front());
      r.kind = op.kind;
      r.serial = op.serial;
      r.age = age_next;
      r.sq_pos = sq_alloc;
      r.lq_seq = lq_alloc;
      r.born = c;
      r.done_at = c + 1 + op.other_lat;
      r.retire_abs = op.retire_abs;
      age_next++;
      if (op.kind == STORE) begin
        cst[sq_alloc[6:0]] = '{busy: 1, serial: op.serial, age: r.age, attr: op.attr, addr: op.addr, mask: op.mask,
                               data: op.data, addr_sent: 0, data_sent: op.attr[0],
                               addr_at: (c + 1 + op.addr_delay > op.addr_abs) ? c + 1 + op.addr_delay : op.addr_abs,
                               data_at: (c + 1 + op.data_delay > op.data_abs) ? c + 1 + op.data_delay : op.data_abs,
                               addr_cycle: 0, addr_port: op.addr_port, data_port: op.data_port, born: c, retired: 0,
                               retired_at: 0};
        sq_alloc++;
      end else if (op.kind == LOAD) begin
        cld[slot_of(lq_alloc)] = '{busy: 1, serial: op.serial, seq: lq_alloc, age: r.age, addr: op.addr, mask: op.mask,
                               ex_sent: 0, ex_cycle: 0,
                               ex_at: (c + 1 + op.ex_delay > op.ex_abs) ? c + 1 + op.ex_delay : op.ex_abs,
                               ex_port: op.ex_port, cp_lat: op.cp_lat, cp_abs: op.cp_abs, cp_sent: 0, cp_at: 0,
                               cp_port: op.cp_port, born: c, retired: 0, value: 0, has_value: 0,
                               expect_value: 0, has_expect: 0};
        lq_alloc++;
      end
      rob_q.push_back(r);
      n++;
    end
  endfunction

  // Port drive

  function void drive_idle();
    sta0_valid = 0;
    sta1_valid = 0;
    std0_valid = 0;
    std1_valid = 0;
    ldu_ex0_valid = 0;
    ldu_ex1_valid = 0;
    ldu_cp0_valid = 0;
    ldu_cp1_valid = 0;
    rob_ret_valid = 0;
    rob_flush_valid = 0;
    snp_valid = 0;
    if (junk) begin
      {sta0_idx, sta0_age, sta0_addr, sta0_mask, sta0_attr} = 72'({rand64(), rand64()});
      {sta1_idx, sta1_age, sta1_addr, sta1_mask, sta1_attr} = 72'({rand64(), rand64()});
      {std0_idx, std0_data} = 71'({rand64(), rand64()});
      {std1_idx, std1_data} = 71'({rand64(), rand64()});
      {ldu_ex0_idx, ldu_ex0_age, ldu_ex0_addr, ldu_ex0_mask} = 70'({rand64(), rand64()});
      {ldu_ex1_idx, ldu_ex1_age, ldu_ex1_addr, ldu_ex1_mask} = 70'({rand64(), rand64()});
      {ldu_cp0_idx, ldu_cp1_idx} = 14'(rand32());
      {rob_ret_store, rob_ret_load, rob_flush_sq_pos, rob_flush_lq_pos} = 24'(rand32());
      snp_addr = 40'({rand32(), rand32()});
    end else begin
      {sta0_idx, sta0_age, sta0_addr, sta0_mask, sta0_attr} = 0;
      {sta1_idx, sta1_age, sta1_addr, sta1_mask, sta1_attr} = 0;
      {std0_idx, std0_data} = 0;
      {std1_idx, std1_data} = 0;
      {ldu_ex0_idx, ldu_ex0_age, ldu_ex0_addr, ldu_ex0_mask} = 0;
      {ldu_ex1_idx, ldu_ex1_age, ldu_ex1_addr, ldu_ex1_mask} = 0;
      {ldu_cp0_idx, ldu_cp1_idx} = 0;
      {rob_ret_store, rob_ret_load, rob_flush_sq_pos, rob_flush_lq_pos} = 0;
      snp_addr = 0;
    end
    drv_sta_serial[0] = -1;
    drv_sta_serial[1] = -1;
    drv_std_serial[0] = -1;
    drv_std_serial[1] = -1;
  endfunction

  function void drive_sta(int port, int e);
    if (port == 0) begin
      sta0_valid = 1;
      sta0_idx = 7'(e);
      sta0_age = cst[e].age;
      sta0_addr = cst[e].addr;
      sta0_mask = cst[e].mask;
      sta0_attr = cst[e].attr;
    end else begin
      sta1_valid = 1;
      sta1_idx = 7'(e);
      sta1_age = cst[e].age;
      sta1_addr = cst[e].addr;
      sta1_mask = cst[e].mask;
      sta1_attr = cst[e].attr;
    end
    drv_sta_serial[port] = cst[e].serial;
  endfunction

  function void drive_std(int port, int e);
    if (port == 0) begin
      std0_valid = 1;
      std0_idx = 7'(e);
      std0_data = cst[e].data;
    end else begin
      std1_valid = 1;
      std1_idx = 7'(e);
      std1_data = cst[e].data;
    end
    drv_std_serial[port] = cst[e].serial;
  endfunction

  function void drive_ex(int port, int slot, longint c);
    if (port == 0) begin
      ldu_ex0_valid = 1;
      ldu_ex0_idx = 7'(slot);
      ldu_ex0_age = cld[slot].age;
      ldu_ex0_addr = cld[slot].addr;
      ldu_ex0_mask = cld[slot].mask;
    end else begin
      ldu_ex1_valid = 1;
      ldu_ex1_idx = 7'(slot);
      ldu_ex1_age = cld[slot].age;
      ldu_ex1_addr = cld[slot].addr;
      ldu_ex1_mask = cld[slot].mask;
    end
    cld[slot].ex_sent = 1;
    drv_ex_serial[port] = cld[slot].serial;
    cld[slot].ex_cycle = c;
    cld[slot].cp_at = (c + cld[slot].cp_lat > cld[slot].cp_abs) ? c + cld[slot].cp_lat : cld[slot].cp_abs;
  endfunction

  function void drive_cp(int port, int slot, bit [63:0] value);
    if (port == 0) begin
      ldu_cp0_valid = 1;
      ldu_cp0_idx = 7'(slot);
    end else begin
      ldu_cp1_valid = 1;
      ldu_cp1_idx = 7'(slot);
    end
    cld[slot].cp_sent = 1;
    cld[slot].value = value;
    cld[slot].has_value = 1;
    drv_cp_serial[port] = cld[slot].serial;
    if (watch) begin
      completed_at[cld[slot].seq] = cyc;
      load_done_at[cld[slot].serial] = cyc;
      load_read[cld[slot].serial] = value;
    end
    check_load(slot);
  endfunction

  // Memory

  function bit [7:0] initial_byte(longint unsigned address);
    longint unsigned h;
    h = address * 64'h9e37_79b9_7f4a_7c15;
    return h[63:56];
  endfunction

  function longint byte_address(bit [45:0] addr, int k);
    return longint'({addr[45:3], 3'(k)});
  endfunction

  function bit [7:0] l1_byte(longint address);
    if (l1_mem.exists(address)) return l1_mem[address];
    return initial_byte(address);
  endfunction

  function bit [7:0] arch_byte(longint address);
    if (arch_mem.exists(address)) return arch_mem[address];
    return initial_byte(address);
  endfunction

  function bit [63:0] byte_lanes(bit [7:0] mask);
    bit [63:0] lanes;
    for (int k = 0; k < 8; k++) lanes[8 * k +: 8] = {8{mask[k]}};
    return lanes;
  endfunction

  // The value a load gets now. The core forwards from the youngest older store it still holds whose address
  // is known and that shares a byte with the load. It cannot forward a store that lacks its data or covers
  // only part of the load, and then holds the load (returns 0) until that store is returned.
  function bit load_value(int slot, output bit [63:0] value);
    int from;
    value = 0;
    from = -1;
    for (bit [7:0] pos = sq_free; pos != sq_alloc; pos++) begin
      int e;
      e = int'(pos[6:0]);
      if (!cst[e].busy || cst[e].serial > cld[slot].serial || cst[e].attr[0] || !cst[e].addr_sent) continue;
      if (cst[e].addr[45:3] != cld[slot].addr[45:3] || (cst[e].mask & cld[slot].mask) == 0) continue;
      from = e;
    end
    if (from >= 0) begin
      if (!cst[from].data_sent || (cst[from].mask & cld[slot].mask) != cld[slot].mask) return 0;
      value = cst[from].data & byte_lanes(cld[slot].mask);
      return 1;
    end
    for (int k = 0; k < 8; k++)
      if (cld[slot].mask[k]) value[8 * k +: 8] = l1_byte(byte_address(cld[slot].addr, k));
    return 1;
  endfunction

  // A load that retires must have read what the program wrote before it
  function void check_load(int slot);
    bit [63:0] lanes;
    if (!cld[slot].has_value || !cld[slot].has_expect) return;
    lanes = byte_lanes(cld[slot].mask);
    loads_checked++;
    if (((cld[slot].value ^ cld[slot].expect_value) & lanes) != 0)
      bench_fail($sformatf("load op %0d (entry %0d, address %h, mask %h) read %h, expected %h", cld[slot].serial, slot,
                           cld[slot].addr, cld[slot].mask, cld[slot].value & lanes, cld[slot].expect_value & lanes));
  endfunction

  // Entries eligible for a port, oldest first
  function void store_candidates(longint c, bit data, output int list[$]);
    list.delete();
    for (bit [7:0] pos = sq_free; pos != sq_alloc; pos++) begin
      int e;
      e = int'(pos[6:0]);
      if (!cst[e].busy || cst[e].born >= c) continue;
      if (!data && !cst[e].addr_sent && cst[e].addr_at <= c) list.push_back(e);
      if (data && !cst[e].data_sent && cst[e].data_at <= c) list.push_back(e);
    end
  endfunction

  function void pick_two(int list[$], int port_of[$], int percent, output int chosen[2]);
    int tries;
    chosen[0] = -1;
    chosen[1] = -1;
    if (list.size() == 0) return;
    if (inorder) begin
      foreach (list[i]) begin
        int want;
        want = port_of[i];
        if (want < 0) want = (chosen[0] < 0) ? 0 : 1;
        if (want < 2 && chosen[want] < 0 && chance(percent)) chosen[want] = list[i];
        if (chosen[0] >= 0 && chosen[1] >= 0) break;
      end
      return;
    end
    for (int port = 0; port < 2; port++) begin
      if (!chance(percent)) continue;
      for (tries = 0; tries < 4; tries++) begin
        int i;
        i = range(0, list.size() - 1);
        if (port_of[i] >= 0 && port_of[i] != port) continue;
        if (port == 1 && chosen[0] == list[i]) continue;
        chosen[port] = list[i];
        break;
      end
    end
  endfunction

  function void drive_transfers(longint c, bit live);
    int list[$];
    int ports[$];
    int chosen[2];

    // store addresses and data
    if (!sta_hold) begin
      store_candidates(c, 0, list);
      ports.delete();
      foreach (list[i]) ports.push_back(cst[list[i]].addr_port);
      pick_two(list, ports, sta_pct, chosen);
      for (int port = 0; port < 2; port++)
        if (chosen[port] >= 0) drive_sta(port, chosen[port]);
    end
    if (!std_hold) begin
      store_candidates(c, 1, list);
      ports.delete();
      foreach (list[i]) ports.push_back(cst[list[i]].data_port);
      pick_two(list, ports, std_pct, chosen);
      for (int port = 0; port < 2; port++)
        if (chosen[port] >= 0) drive_std(port, chosen[port]);
    end
    if (!live) return;

    // load execute updates
    if (!ex_hold) begin
      list.delete();
      ports.delete();
      for (longint s = lq_free; s < lq_alloc; s++) begin
        int slot;
        slot = slot_of(s);
        if (cld[slot].busy && !cld[slot].ex_sent && cld[slot].born < c && cld[slot].ex_at <= c) begin
          list.push_back(slot);
          ports.push_back(cld[slot].ex_port);
        end
      end
      pick_two(list, ports, ex_pct, chosen);
      for (int port = 0; port < 2; port++)
        if (chosen[port] >= 0) drive_ex(port, chosen[port], c);
    end

    // completions, oldest first
    if (!cp_hold) begin
      chosen[0] = -1;
      chosen[1] = -1;
      for (longint s = lq_free; s < lq_alloc; s++) begin
        int slot;
        int port;
        bit [63:0] value;
        slot = slot_of(s);
        if (!cld[slot].busy || !cld[slot].ex_sent || cld[slot].cp_sent || cld[slot].cp_at > c) continue;
        if (!chance(cp_pct)) continue;
        port = cld[slot].cp_port;
        if (port < 0) port = (chosen[0] < 0) ? 0 : 1;
        if (chosen[port] >= 0) continue;
        if (!load_value(slot, value)) begin
          load_waits++;
          continue;
        end
        chosen[port] = slot;
        drive_cp(port, slot, value);
        if (chosen[0] >= 0 && chosen[1] >= 0) break;
      end
    end
  endfunction

  function int slot_of(longint seq);
    return int'(seq % FILTER_DEPTH);
  endfunction

  function bit [7:0] load_pos(longint seq);
    return {1'((seq / FILTER_DEPTH) % 2), 7'(seq % FILTER_DEPTH)};
  endfunction

  function int rob_find(longint serial);
    foreach (rob_q[i])
      if (rob_q[i].serial == serial) return i;
    return -1;
  endfunction

  function void do_flush(int j, longint c);
    bit [7:0] sq_pos;
    longint lq_seq;
    bit found_store;
    bit found_load;
    sq_pos = sq_alloc;
    lq_seq = lq_alloc;
    found_store = 0;
    found_load = 0;
    for (int i = j; i < rob_q.size(); i++) begin
      if (rob_q[i].kind == STORE && !found_store) begin
        sq_pos = rob_q[i].sq_pos;
        found_store = 1;
      end
      if (rob_q[i].kind == LOAD && !found_load) begin
        lq_seq = rob_q[i].lq_seq;
        found_load = 1;
      end
    end
    age_next = rob_q[j].age;
    for (bit [7:0] pos = sq_pos; pos != sq_alloc; pos++) cst[pos[6:0]].busy = 0;
    for (longint s = lq_seq; s < lq_alloc; s++) cld[slot_of(s)].busy = 0;
    if (react_pending && react_serial >= rob_q[j].serial) react_pending = 0;
    while (rob_q.size() > j) void'(rob_q.pop_back());
    sq_alloc = sq_pos;
    lq_alloc = lq_seq;
    rob_flush_valid = 1;
    rob_flush_sq_pos = sq_pos;
    rob_flush_lq_pos = load_pos(lq_seq);
    last_flush = c;
    n_flushes++;

    // the core sends nothing more for flushed entries
    if (!doomed_ok) begin
      if (sta0_valid && !cst[sta0_idx].busy) sta0_valid = 0;
      if (sta1_valid && !cst[sta1_idx].busy) sta1_valid = 0;
      if (std0_valid && !cst[std0_idx].busy) std0_valid = 0;
      if (std1_valid && !cst[std1_idx].busy) std1_valid = 0;
      if (ldu_ex0_valid && !cld[ldu_ex0_idx].busy) ldu_ex0_valid = 0;
      if (ldu_ex1_valid && !cld[ldu_ex1_idx].busy) ldu_ex1_valid = 0;
      if (ldu_cp0_valid && !cld[ldu_cp0_idx].busy) ldu_cp0_valid = 0;
      if (ldu_cp1_valid && !cld[ldu_cp1_idx].busy) ldu_cp1_valid = 0;
    end
  endfunction

  function void drive_flush(longint c);
    int j;
    if (react_pending && react_at <= c) begin
      j = rob_find(react_serial);
      react_pending = 0;
      if (j >= 0) begin
        do_flush(j, c);
        return;
      end
    end
    if (flush_req && flush_req_at <= c) begin
      j = rob_find(flush_req_serial);
      flush_req = 0;
      if (j < 0) bench_fail($sformatf("requested flush point (op %0d, cycle %0d) is no longer in the ROB", flush_req_serial, flush_req_at));
      else do_flush(j, c);
      return;
    end
    if (flush_pct > 0 && rob_q.size() > 0 && c > last_flush + 1 && chance(flush_pct)) begin
      j = range(0, rob_q.size() - 1);
      do_flush(j, c);
    end
  endfunction

  function void retire_op(op_t op, longint c);
    if (op.kind == STORE) begin
      int e;
      e = int'(op.sq_pos[6:0]);
      cst[e].retired = 1;
      cst[e].retired_at = c;
      if (watch) retired_at[op.serial] = c;
      if (!cst[e].attr[0]) begin
        for (int k = 0; k < 8; k++)
          if (cst[e].mask[k]) arch_mem[byte_address(cst[e].addr, k)] = cst[e].data[8 * k +: 8];
        l1_expect.push_back('{serial: op.serial, addr: cst[e].addr, data: cst[e].data, mask: cst[e].mask});
      end
    end
    if (op.kind == LOAD) begin
      int slot;
      slot = slot_of(op.lq_seq);
      cld[slot].retired = 1;
      if (watch) retired_at[op.serial] = c;
      for (int k = 0; k < 8; k++)
        cld[slot].expect_value[8 * k +: 8] = cld[slot].mask[k] ? arch_byte(byte_address(cld[slot].addr, k)) : 8'h00;
      cld[slot].has_expect = 1;
      check_load(slot);
    end
  endfunction

  function automatic void drive_retire(longint c);
    op_t bundle[$];
    int slots[$];
    int stores;
    int loads;
    int pattern;
    op_t op;
    stores = 0;
    loads = 0;
    if (retire_hold || !chance(retire_pct)) return;
    while (rob_q.size() > 0 && bundle.size() < retire_width) begin
      op = rob_q[0];
      if (op.born >= c || op.retire_abs > c) break;
      if (react_pending && op.serial >= react_serial) break;
      if (flush_req && op.serial >= flush_req_serial) break;
      if (op.kind == OTHER && op.done_at > c) break;
      if (op.kind == LOAD) begin
        int slot;
        slot = slot_of(op.lq_seq);
        if (!cld[slot].ex_sent || cld[slot].ex_cycle > c) break;
        loads++;
      end
      if (op.kind == STORE) begin
        int e;
        e = int'(op.sq_pos[6:0]);
        if (!cst[e].addr_sent || cst[e].addr_cycle + STORE_RETIRE_GAP > c) break;
        if (retire_needs_data && !cst[e].data_sent) break;
        stores++;
      end
      void'(rob_q.pop_front());
      retire_op(op, c);
      bundle.push_back(op);
    end
    if (bundle.size() == 0) return;
    if (stores == 0 && loads == 0 && !chance(50)) return;

    // the ops keep program order over the four slots, with unused slots left at random between them
    for (int k = 0; k < 4; k++) slots.push_back(k);
    while (slots.size() > bundle.size()) slots.delete(range(0, slots.size() - 1));
    rob_ret_valid = 1;
    rob_ret_store = 0;
    rob_ret_load = 0;
    foreach (bundle[i]) begin
      if (bundle[i].kind == STORE) rob_ret_store[slots[i]] = 1;
      if (bundle[i].kind == LOAD) rob_ret_load[slots[i]] = 1;
    end
    pattern = 0;
    for (int k = 3; k >= 0; k--) pattern = pattern * 3 + (rob_ret_store[k] ? 2 : rob_ret_load[k] ? 1 : 0);
    bundle_seen[pattern] = 1;
    if (stores > 0 && !lat_armed) begin
      bundle_cycle = c;
      lat_armed = 1;
    end
  endfunction

  function void drive_snoop();
    int live[$];
    if (snoop_q.size() > 0) begin
      snp_valid = 1;
      snp_addr = snoop_q.pop_front();
      return;
    end
    if (!chance(snoop_pct)) return;
    snp_valid = 1;
    live.delete();
    for (longint s = lq_free; s < lq_alloc; s++)
      if (cld[slot_of(s)].busy && cld[slot_of(s)].ex_sent && !cld[slot_of(s)].retired) live.push_back(slot_of(s));
    if (live.size() > 0 && chance(snoop_hit_pct)) begin
      snp_addr = cld[live[range(0, live.size() - 1)]].addr[45:6];
    end else if (split_hash) begin
      bit [45:0] a;
      a = addr_with_hash({1'b0, 11'(rand32())}, 28'({rand32(), rand32()}), 3'b0);
      snp_addr = a[45:6];
    end else begin
      snp_addr = chance(50) ? pool[range(0, 31)] : 40'({rand32(), rand32()});
    end
  endfunction

  function void core_drive(longint c);
    drive_idle();
    if (!core_live) return;
    if (!dut_up) begin
      if (dispatch_in_reset) dispatch(c - 1);
      drive_transfers(c, 0);
      return;
    end
    drive_transfers(c, 1);
    drive_flush(c);
    drive_retire(c);
    drive_snoop();
    dispatch(c);
  endfunction

  function automatic void core_observe(const ref sq_ports_t p);
    int slot;
    if (!p.rst_n) begin
      if (core_live || dut_up) core_clear();
      core_live = 0;
      dut_up = 0;
      return;
    end
    core_live = 1;
    if (!dut_up) begin
      if (!p.sta_ready[0]) begin
        return;
      end
      dut_up = 1;
    end
    if (log_on) begin
      if (free_log.size() == 0) log_from = cyc;
      free_log.push_back(int'(p.sq_freed));
    end
    for (int i = 0; i < p.sq_freed; i++) begin
      check_return(int'(sq_free[6:0]));
      if (watch) freed_at[cst[sq_free[6:0]].serial] = cyc;
      cst[sq_free[6:0]].busy = 0;
      sq_free++;
    end
    for (int i = 0; i < p.lq_freed; i++) begin
      slot = slot_of(lq_free);
      if (!cld[slot].retired || !cld[slot].cp_sent) bench_fail($sformatf("load entry %0d returned early", slot));
      cld[slot].busy = 0;
      lq_free++;
    end
    if (p.viol_valid) begin
      n_viol_seen++;
      slot = int'(p.viol_idx);
      if (watch) reports.push_back('{at: cyc, idx: slot, age: p.viol_age});

      // a report that names a retired load may stand for a younger one, so the core replays from its oldest op
      if (react && slot < FILTER_DEPTH && cld[slot].busy && cld[slot].age == p.viol_age) begin
        longint from;
        from = -1;
        if (!cld[slot].retired) from = cld[slot].serial;
        else if (rob_q.size() > 0) from = rob_q[0].serial;
        if (from >= 0 && (!react_pending || from < react_serial)) begin
          react_pending = 1;
          react_serial = from;
          react_at = cyc + 1 + longint'(range(0, react_delay_max));
        end
      end
    end
  endfunction

  // A store entry comes back only after the L1 has taken its store. A fence comes back in the cycle after its
  // grant at the earliest, which is two cycles after its retire bundle and one after the last acknowledgement.
  function void check_return(int e);
    if (!cst[e].busy || sq_free == sq_alloc) begin
      bench_fail($sformatf("store entry %0d returned, but the core holds no store there", e));
      return;
    end
    if (!cst[e].retired) begin
      bench_fail($sformatf("store entry %0d returned before it retired", e));
      return;
    end
    if (cst[e].attr[0]) begin
      string quiet;
      if (l1_quiet_from < 0) quiet = "with stores unacknowledged";
      else quiet = $sformatf("nothing outstanding from cycle %0d", l1_quiet_from);
      assert (cyc >= cst[e].retired_at + 3 && l1_quiet_from >= 0 && cyc > l1_quiet_from)
      else bench_fail($sformatf("fence entry %0d returned in cycle %0d, retired in cycle %0d, %s", e, cyc, cst[e].retired_at,
                                quiet));
    end else begin
      assert (taken_at.exists(cst[e].serial) && taken_at[cst[e].serial] < cyc)
      else bench_fail($sformatf("store entry %0d (op %0d) returned in cycle %0d, before the L1 took its store", e,
                                cst[e].serial, cyc));
      if (!watch) taken_at.delete(cst[e].serial);
    end
  endfunction

  function automatic void core_accept(const ref sq_ports_t p);
    if (!dut_up) return;
    for (int port = 0; port < 2; port++) begin
      if (p.sta_valid[port] && p.sta_ready[port] && cst[p.sta_idx[port]].serial == drv_sta_serial[port]) begin
        cst[p.sta_idx[port]].addr_sent = 1;
        cst[p.sta_idx[port]].addr_cycle = cyc;
        if (watch) addr_taken_at[drv_sta_serial[port]] = cyc;
      end
      if (p.std_valid[port] && p.std_ready[port] && cst[p.std_idx[port]].serial == drv_std_serial[port])
        cst[p.std_idx[port]].data_sent = 1;
    end
  endfunction

  // L1 model

  function automatic void l1_observe(const ref sq_ports_t p);
    bit [1:0] take;
    int next;
    if (!p.rst_n) begin
      ack_due.delete();
      l1_expect.delete();
      l1_quiet_from = 0;
      return;
    end
    take = p.l1_valid & p.l1_ready;
    assert (!(take[1] && p.l1_valid[0] && !p.l1_ready[0]))
    else bench_fail("L1 model took port 1 while refusing a store on port 0");
    if (log_on) take_log.push_back(int'(take[0]) + int'(take[1]));

    // the stores on offer are the oldest untaken ones, port 0 first
    if (watch) begin
      port_note_t note;
      note = '{at: cyc, valid: p.l1_valid, take: take, serial: '{-1, -1}};
      next = 0;
      for (int port = 0; port < 2; port++)
        if (p.l1_valid[port] && next < l1_expect.size()) begin
          note.serial[port] = l1_expect[next].serial;
          if (!offered_at.exists(l1_expect[next].serial)) offered_at[l1_expect[next].serial] = cyc;
          next++;
        end
      port_log.push_back(note);
    end

    for (int port = 0; port < 2; port++)
      if (take[port]) take_store(port, p.l1_addr[port], p.l1_data[port], p.l1_mask[port]);
    if (p.l1_valid[0] && lat_armed && first_l1_cycle < 0) first_l1_cycle = cyc;
    assert (ack_due.size() <= 255) else bench_fail("L1 model holds more than 255 stores unacknowledged");
    if (ack_due.size() > 0) l1_quiet_from = -1;
    else if (l1_quiet_from < 0) l1_quiet_from = cyc + 1;
  endfunction

  // Every store reaches the L1 once, in program order, as the core sent it. Later loads read it.
  function void take_store(int port, bit [45:0] addr, bit [63:0] data, bit [7:0] mask);
    if (l1_expect.size() == 0) begin
      bench_fail($sformatf("L1 took %h/%h/%h on port %0d with no retired store left to take", addr, data, mask, port));
    end else if (addr != l1_expect[0].addr || data != l1_expect[0].data || mask != l1_expect[0].mask) begin
      bench_fail($sformatf("L1 took %h/%h/%h on port %0d, expected store op %0d with %h/%h/%h", addr, data, mask, port,
                           l1_expect[0].serial, l1_expect[0].addr, l1_expect[0].data, l1_expect[0].mask));
    end else begin
      taken_at[l1_expect[0].serial] = cyc;
      void'(l1_expect.pop_front());
    end
    for (int k = 0; k < 8; k++)
      if (mask[k]) l1_mem[byte_address(addr, k)] = data[8 * k +: 8];
    ack_due.push_back(cyc + longint'(range(ack_lat_min, ack_lat_max)));
    l1_stores++;
    if (lat_armed && first_l1_cycle < 0) first_l1_cycle = cyc;
    if (cyc >= win_start && cyc < win_end) win_count++;
  endfunction

  function void l1_drive(longint c);
    int n;
    if (l1_plan.size() > 0) begin
      {l1s1_ready, l1s0_ready} = l1_plan.pop_front();
    end else begin
      l1s0_ready = chance(l1_ready_pct[0]);
      l1s1_ready = chance(l1_ready_pct[1]);
    end

    // port 1 is taken only beside a taken or idle port 0
    if (l1s0_valid === 1'b1 && !l1s0_ready) l1s1_ready = 0;
    l1_ack_count = 0;
    if (!core_live || !dut_up) return;
    if (ack_bunch_left > 0) begin
      ack_bunch_left--;
      return;
    end
    if (ack_hold) return;
    if (chance(ack_bunch_pct)) begin
      ack_bunch_left = range(2, 20);
      return;
    end
    n = 0;
    while (n < 3 && ack_due.size() > n && ack_due[n] <= c) n++;
    for (int i = 0; i < n; i++) void'(ack_due.pop_front());
    l1_ack_count = 2'(n);
    if (n > 0 && first_ack_at < 0) first_ack_at = c;
  endfunction

  // Sampling and checks

  // Taken transfers for entries of the flush round, by port and by cycle before the flush
  function automatic void note_doomed(const ref sq_ports_t p);
    bit [7:0] taken;
    longint serials [8];
    if (cyc < round_f - 2 || cyc > round_f) return;
    taken = {p.cp_valid, p.ex_valid, p.std_valid & p.std_ready, p.sta_valid & p.sta_ready};
    serials = '{drv_sta_serial[0], drv_sta_serial[1], drv_std_serial[0], drv_std_serial[1],
                drv_ex_serial[0], drv_ex_serial[1], drv_cp_serial[0], drv_cp_serial[1]};
    for (int k = 0; k < 8; k++)
      if (taken[k] && serials[k] > round_mark) doomed_seen[k * 3 + int'(round_f - cyc)] = 1;
  endfunction

  // Address-to-retire rule of the core, seen at the ports
  longint   sta_taken_at [128];
  bit [7:0] retire_store_pos;

  function automatic void check_retire_gap(const ref sq_ports_t p);
    int stores;
    if (!p.rst_n) begin
      foreach (sta_taken_at[e]) sta_taken_at[e] = -1;
      retire_store_pos = 0;
      return;
    end
    for (int port = 0; port < 2; port++)
      if (p.sta_valid[port] && p.sta_ready[port]) sta_taken_at[p.sta_idx[port]] = cyc;
    if (p.ret_valid) begin
      stores = 0;
      for (int k = 0; k < 4; k++) begin
        assert (!(p.ret_store[k] && p.ret_load[k]))
        else bench_fail($sformatf("core model marked retire slot %0d as both a store and a load", k));
        if (p.ret_store[k]) begin
          bit [6:0] e;
          e = 7'(retire_store_pos + 8'(stores));
          assert (sta_taken_at[e] >= 0 && cyc - sta_taken_at[e] >= STORE_RETIRE_GAP)
          else begin
            bench_fail($sformatf("core model retired store entry %0d with its address taken in cycle %0d", e,
                                 sta_taken_at[e]));
            $error("store entry %0d retired in cycle %0d, less than %0d cycles after its address transfer", e, cyc,
                   STORE_RETIRE_GAP);
          end
          sta_taken_at[e] = -1;
          stores++;
        end
      end
      retire_store_pos += 8'(stores);
    end
    if (p.flush_valid)
      for (bit [7:0] pos = p.flush_sq_pos; pos != 8'(retire_store_pos + 8'd128); pos++) sta_taken_at[pos[6:0]] = -1;
  endfunction

  // L1 port rules. A store offered on a port stays there, unchanged, until the L1 takes it there, and port 0
  // is idle only while a store refused on port 1 beside a taken port 0 waits to be taken.
  bit         port_waits[2];
  bit [117:0] port_payload[2];
  bit         port0_held;

  function automatic void check_ports(const ref sq_ports_t p);
    if (!p.rst_n) begin
      port_waits[0] = 0;
      port_waits[1] = 0;
      port0_held = 0;
      return;
    end
    for (int port = 0; port < 2; port++)
      if (port_waits[port]) begin
        assert (p.l1_valid[port])
        else bench_fail($sformatf("l1s%0d_valid fell before the L1 took the store", port));
        assert (!p.l1_valid[port] || {p.l1_addr[port], p.l1_data[port], p.l1_mask[port]} == port_payload[port])
        else bench_fail($sformatf("l1s%0d payload changed before the L1 took the store", port));
      end
    assert (p.l1_valid[0] || !p.l1_valid[1] || port0_held)
    else bench_fail("l1s1_valid high with port 0 idle, and no refused store held on port 1");
    assert (!(port0_held && p.l1_valid[0]))
    else bench_fail("l1s0 offers a store while the store refused on port 1 waits there");
    for (int port = 0; port < 2; port++) begin
      port_waits[port] = p.l1_valid[port] && !p.l1_ready[port];
      port_payload[port] = {p.l1_addr[port], p.l1_data[port], p.l1_mask[port]};
    end
    port0_held = (port0_held || (p.l1_valid[0] && p.l1_ready[0])) && p.l1_valid[1] && !p.l1_ready[1];
    if (port0_held) port_holds++;
  endfunction

  sq_ports_t p;

  function void sample_outputs();
    p.rst_n = core_rst_n;
    p.sta_ready = {sta1_ready, sta0_ready};
    p.std_ready = {std1_ready, std0_ready};
    p.viol_valid = rob_viol_valid;
    p.viol_idx = rob_viol_idx;
    p.viol_age = rob_viol_age;
    p.sq_freed = rob_sq_freed;
    p.lq_freed = rob_lq_freed;
    p.l1_valid = {l1s1_valid, l1s0_valid};
    p.l1_addr = {l1s1_addr, l1s0_addr};
    p.l1_data = {l1s1_data, l1s0_data};
    p.l1_mask = {l1s1_mask, l1s0_mask};
  endfunction

  function void sample_inputs();
    p.sta_valid = {sta1_valid, sta0_valid};
    p.sta_idx = {sta1_idx, sta0_idx};
    p.sta_age = {sta1_age, sta0_age};
    p.sta_addr = {sta1_addr, sta0_addr};
    p.sta_mask = {sta1_mask, sta0_mask};
    p.sta_attr = {sta1_attr, sta0_attr};
    p.std_valid = {std1_valid, std0_valid};
    p.std_idx = {std1_idx, std0_idx};
    p.std_data = {std1_data, std0_data};
    p.ex_valid = {ldu_ex1_valid, ldu_ex0_valid};
    p.ex_idx = {ldu_ex1_idx, ldu_ex0_idx};
    p.ex_age = {ldu_ex1_age, ldu_ex0_age};
    p.ex_addr = {ldu_ex1_addr, ldu_ex0_addr};
    p.ex_mask = {ldu_ex1_mask, ldu_ex0_mask};
    p.cp_valid = {ldu_cp1_valid, ldu_cp0_valid};
    p.cp_idx = {ldu_cp1_idx, ldu_cp0_idx};
    p.ret_valid = rob_ret_valid;
    p.ret_store = rob_ret_store;
    p.ret_load = rob_ret_load;
    p.flush_valid = rob_flush_valid;
    p.flush_sq_pos = rob_flush_sq_pos;
    p.flush_lq_pos = rob_flush_lq_pos;
    p.snp_valid = snp_valid;
    p.snp_addr = snp_addr;
    p.l1_ready = {l1s1_ready, l1s0_ready};
    p.ack_count = l1_ack_count;
  endfunction

  function void unknown_checks();
    if ($isunknown({sta0_ready, sta1_ready, std0_ready, std1_ready, l1s0_valid, l1s1_valid, rob_viol_valid,
                    rob_sq_freed, rob_lq_freed}))
      bench_fail("control output unknown");
    if (l1s0_valid === 1'b1 && $isunknown({l1s0_addr, l1s0_data, l1s0_mask})) bench_fail("l1s0 payload unknown");
    if (l1s1_valid === 1'b1 && $isunknown({l1s1_addr, l1s1_data, l1s1_mask})) bench_fail("l1s1 payload unknown");
    if (rob_viol_valid === 1'b1 && $isunknown({rob_viol_idx, rob_viol_age})) bench_fail("violation payload unknown");
  endfunction

  always @(negedge core_clk) begin
    if (bench_on) begin
      cyc = model.cycle;
      sample_outputs();
      if (core_rst_n) unknown_checks();
      core_observe(p);
      core_drive(cyc);
      l1_drive(cyc);
      sample_inputs();
      note_doomed(p);
      check_retire_gap(p);
      check_ports(p);
      model.step(p);
      core_accept(p);
      l1_observe(p);
      if (cyc > watchdog) begin
        bench_fail($sformatf("watchdog: test %s still running in cycle %0d", running, cyc));
        $display("RESULT test %s failed: still running in cycle %0d", running, cyc);
        finish_run();
      end
    end
  end

  // Outputs fall with core_rst_n, before any clock edge
  always @(negedge core_rst_n) begin
    if (bench_on) begin
      #0.02;
      if (sta0_ready !== 1'b0 || sta1_ready !== 1'b0 || std0_ready !== 1'b0 || std1_ready !== 1'b0 ||
          l1s0_valid !== 1'b0 || l1s1_valid !== 1'b0 || rob_viol_valid !== 1'b0 || rob_sq_freed !== 2'b0 ||
          rob_lq_freed !== 3'b0)
        bench_fail("outputs not low 20 ps after core_rst_n fell");
    end
  end

  // csr_ack falls with cfg_rst_n, before any cfg_clk edge
  always @(negedge cfg_rst_n) begin
    if (bench_on) begin
      #0.02;
      if (csr_ack !== 1'b0) bench_fail("csr_ack not low 20 ps after cfg_rst_n fell");
    end
  end

  // Register port

  bit          csr_check_on;
  bit          csr_prev_ack;
  logic [31:0] csr_prev_rdata;
  bit          csr_reading;

  task automatic csr_raise(input bit write, input bit [5:0] addr, input bit [31:0] wdata);
    @(negedge cfg_clk);
    #1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_req = 1;
    csr_reading = !write;
    model.csr_begin(write, addr, wdata);
  endtask

  task automatic csr_raise_now(input bit write, input bit [5:0] addr, input bit [31:0] wdata);
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_req = 1;
    csr_reading = !write;
    model.csr_begin(write, addr, wdata);
  endtask

  task automatic csr_wait_ack(input int limit, output bit got, output bit [31:0] rdata);
    got = 0;
    rdata = 0;
    for (int i = 0; i < limit; i++) begin
      @(negedge cfg_clk);
      if (csr_ack === 1'b1) begin
        got = 1;
        rdata = csr_rdata;
        model.csr_end(rdata);
        #1;
        return;
      end
    end
  endtask

  task automatic csr_drop(input int limit);
    csr_req = 0;
    for (int i = 0; i < limit; i++) begin
      @(negedge cfg_clk);
      if (csr_ack === 1'b0) return;
    end
    bench_fail("csr_ack still high after csr_req fell");
  endtask

  task automatic csr_access(input bit write, input bit [5:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
    bit got;
    csr_raise(write, addr, wdata);
    csr_wait_ack(200, got, rdata);
    if (!got) bench_fail($sformatf("no acknowledge for register %0d", addr));
    csr_drop(200);
  endtask

  task automatic csr_read(input bit [5:0] addr, output bit [31:0] rdata);
    csr_access(0, addr, 0, rdata);
  endtask

  task automatic csr_write_reg(input bit [5:0] addr, input bit [31:0] wdata);
    bit [31:0] unused;
    csr_access(1, addr, wdata, unused);
  endtask

  // four-phase rules as seen from cfg_clk
  always @(negedge cfg_clk) begin
    if (bench_on && csr_check_on && cfg_rst_n === 1'b1) begin
      if ($isunknown(csr_ack)) bench_fail("csr_ack unknown");
      if (csr_ack === 1'b1 && !csr_prev_ack && !csr_req) bench_fail("csr_ack rose without a request");
      if (csr_prev_ack && csr_ack === 1'b0 && csr_req) bench_fail("csr_ack fell while csr_req was high");
      if (csr_prev_ack && csr_ack === 1'b1 && csr_reading && csr_rdata !== csr_prev_rdata)
        bench_fail("csr_rdata changed while csr_ack was high");
      if (!(csr_ack === 1'b1 && !csr_prev_ack) && csr_rdata !== csr_prev_rdata)
        bench_fail("csr_rdata changed without a rising csr_ack");
    end
    csr_prev_ack = (csr_ack === 1'b1);
    csr_prev_rdata = csr_rdata;
  end

  // Test steps

  task automatic cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  function bit core_empty();
    return prog_q.size() == 0 && gen_left == 0 && rob_q.size() == 0 && sq_free == sq_alloc && lq_free == lq_alloc &&
           ack_due.size() == 0 && !react_pending && !flush_req && model.drained();
  endfunction

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (!core_empty() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!core_empty())
      bench_fail($sformatf("traffic not drained after %0d cycles (rob %0d, stores %0d, loads %0d, L1 unacknowledged %0d)",
                           limit, rob_q.size(), 8'(sq_alloc - sq_free), lq_alloc - lq_free, ack_due.size()));
  endtask

  task automatic wait_sent(input int limit);
    int waited;
    bit pending;
    waited = 0;
    do begin
      pending = prog_q.size() > 0;
      for (bit [7:0] pos = sq_free; pos != sq_alloc; pos++)
        if (cst[pos[6:0]].busy && (!cst[pos[6:0]].addr_sent || !cst[pos[6:0]].data_sent)) pending = 1;
      if (pending) begin
        @(posedge core_clk);
        waited++;
      end
    end while (pending && waited < limit);
    if (pending) bench_fail("store transfers not taken in time");
  endtask

  // Grant cycle as the ports show it: a fence's from its return, a store's from its first offer to the L1,
  // which is exact while the output queue is empty
  function longint granted_cycle(longint serial);
    if (offered_at.exists(serial)) return offered_at[serial] - 2;
    if (freed_at.exists(serial)) return freed_at[serial] - 1;
    return -1;
  endfunction

  task automatic wait_granted(input longint serial, input int limit);
    for (int waited = 0; waited < limit && granted_cycle(serial) < 0; waited++) @(posedge core_clk);
    if (granted_cycle(serial) < 0) bench_fail($sformatf("store op %0d not granted within %0d cycles", serial, limit));
  endtask

  task automatic wait_taken(input longint serial, input int limit);
    for (int waited = 0; waited < limit && !taken_at.exists(serial); waited++) @(posedge core_clk);
  endtask

  function void watch_start();
    watch = 1;
    completed_at.delete();
    retired_at.delete();
    offered_at.delete();
    freed_at.delete();
    addr_taken_at.delete();
    load_done_at.delete();
    load_read.delete();
    reports.delete();
    port_log.delete();
    first_ack_at = -1;
  endfunction

  // Index of the first nonzero entry of a per-cycle log, or -1
  function int first_active(int log[$]);
    foreach (log[i])
      if (log[i] != 0) return i;
    return -1;
  endfunction

  // From the fifth active cycle on, two stores a cycle until fewer than two are left
  function void check_two_per_cycle(string what, int log[$], int total);
    int first;
    int done;
    first = first_active(log);
    if (first < 0) begin
      bench_fail($sformatf("sustained traffic: no %s seen", what));
      return;
    end
    done = 0;
    for (int i = first; i < log.size() && total - done >= 2; i++) begin
      if (i - first >= 4 && log[i] != 2) begin
        bench_fail($sformatf("sustained traffic: %0d %s in cycle %0d, cycle %0d of the run, expected 2", log[i], what,
                             log_from + longint'(i), i - first + 1));
        return;
      end
      done += log[i];
    end
    if (total - done >= 2) bench_fail($sformatf("sustained traffic: only %0d of %0d %s logged", done, total, what));
  endfunction

  task automatic start_up();
    bench_on = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    csr_req = 0;
    csr_write = 0;
    csr_addr = 0;
    csr_wdata = 0;
    l1s0_ready = 0;
    l1s1_ready = 0;
    l1_ack_count = 0;
    drive_idle();
    core_clear();
    repeat (4) @(negedge core_clk);
    bench_on = 1;
    csr_check_on = 1;
    #40;
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    while (!dut_up) @(posedge core_clk);
  endtask

  function void finish_run();
    if (model.errors == 0 && bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("RESULT %0d model mismatches, %0d bench failures", model.errors, bench_errors);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endfunction

  // Tests

  task automatic test_workload();
    bit [31:0] value;
    split_hash = 1;
    dispatch_width = 4;
    addr_delay_max = 0;
    data_delay_max = 0;
    ex_delay_max = 0;
    cp_lat_max = 2;
    snoop_pct = 15;
    ack_lat_min = 2;
    ack_lat_max = 12;
    for (int i = 0; i < 2800; i++) begin
      prog_t op;
      op = blank_op(STORE);
      op.addr = pick_addr(0);
      op.mask = chance(80) ? 8'hff : rand_mask();
      op.data = rand64();
      void'(push(op));
      op.addr = pick_addr(0);
      op.mask = chance(80) ? 8'hff : rand_mask();
      op.data = rand64();
      void'(push(op));
      void'(push_load(pick_addr(1), rand_mask(), 0, range(0, cp_lat_max)));
      void'(push_other(range(0, 2)));
    end
    win_start = model.cycle + 400;
    win_end = win_start + 2000;
    win_count = 0;
    cycles(2500);
    drain(3000);
    $display("FIGURE stores_per_cycle %0.3f", real'(win_count) / real'(win_end - win_start));
    csr_read(8, value);
    sustained_release(400);
  endtask

  // Plain stores only, the queue full of sent stores before the first retires, the L1 always ready
  task automatic sustained_release(int stores);
    int waited;
    bit pending;
    drain(3000);
    snoop_pct = 0;
    retire_hold = 1;
    for (int i = 0; i < stores; i++) void'(push_store(0, pick_addr(0), chance(80) ? 8'hff : rand_mask(), rand64()));
    waited = 0;
    do begin
      pending = 8'(sq_alloc - sq_free) < 8'd128;
      for (bit [7:0] pos = sq_free; pos != sq_alloc; pos++)
        if (!cst[pos[6:0]].addr_sent || !cst[pos[6:0]].data_sent) pending = 1;
      @(posedge core_clk);
      waited++;
    end while (pending && waited < 400);
    if (pending) bench_fail("store queue not filled with sent stores");
    free_log.delete();
    take_log.delete();
    log_on = 1;
    retire_hold = 0;
    drain(3000);
    log_on = 0;
    check_two_per_cycle("store entries returned", free_log, stores);
    check_two_per_cycle("stores taken by the L1", take_log, stores);
  endtask

  task automatic latency_case(string name, int stores, int load_slot, bit [1:0] attr, int odd, inout int worst);
    int lat;
    if (odd != 0) begin
      void'(push_store(0, pick_addr(0), 8'hff, rand64()));
      drain(400);
    end
    retire_hold = 1;
    if (load_slot == 1) void'(push_load(pick_addr(1), 8'hff, 0, 0));
    for (int i = 0; i < stores; i++) void'(push_store(i == 0 ? attr : 2'b00, pick_addr(0), rand_mask(), rand64()));
    if (load_slot == 2) void'(push_load(pick_addr(1), 8'hff, 0, 0));
    wait_sent(200);
    cycles(12);
    first_l1_cycle = -1;
    lat_armed = 0;
    retire_hold = 0;
    drain(400);
    lat = int'(first_l1_cycle - bundle_cycle);
    if (odd != 0) name = {name, " (odd head)"};
    $display("latency %s: retire bundle in cycle %0d, l1s0_valid in cycle %0d, %0d cycles", name, bundle_cycle,
             first_l1_cycle, lat);
    if (first_l1_cycle < 0) bench_fail($sformatf("latency case %s never reached the L1", name));
    if (lat > worst) worst = lat;
    lat_armed = 1;
  endtask

  task automatic test_latency();
    int worst;
    worst = 0;
    split_hash = 1;
    lat_armed = 1;
    for (int odd = 0; odd < 2; odd++) begin
      latency_case("one store", 1, 0, 2'b00, odd, worst);
      latency_case("two stores", 2, 0, 2'b00, odd, worst);
      latency_case("store with a completed load", 1, 1, 2'b00, odd, worst);
      latency_case("store ahead of a completed load", 1, 2, 2'b00, odd, worst);
      latency_case("ordered store", 1, 0, 2'b10, odd, worst);
    end
    $display("FIGURE retire_to_release_cycles %0d", worst);
  endtask

  task automatic random_traffic(int ops);
    dispatch_width = 3;
    pct_store = 38;
    pct_load = 38;
    pct_fence = 4;
    pct_ordered = 5;
    addr_delay_max = 6;
    data_delay_max = 10;
    late_pct = 15;
    late_max = 40;
    late_data_pct = 15;
    narrow_pct = 35;
    ex_delay_max = 10;
    cp_lat_max = 6;
    miss_pct = 8;
    miss_lat = 120;
    inorder = 0;
    sta_pct = 80;
    std_pct = 80;
    ex_pct = 85;
    retire_pct = 75;
    retire_needs_data = 0;
    flush_pct = 1;
    react_delay_max = 2;
    snoop_pct = 12;
    snoop_hit_pct = 40;
    line_pool = 24;
    junk = 1;
    l1_ready_pct[0] = 85;
    l1_ready_pct[1] = 80;
    ack_lat_min = 1;
    ack_lat_max = 10;
    ack_bunch_pct = 2;
    gen_left = ops;
    drain(ops * 8);
  endtask

  // X at the head, or at head+1 beside S0 in one bundle; S0's acknowledgement is held until X has waited
  task automatic fence_ack_case(bit [1:0] attr, bit together, int odd);
    longint s0;
    longint x;
    longint s1;
    longint ack;
    longint x_grant;
    longint s1_grant;
    string what;
    if (attr[0]) what = "fence";
    else what = "ordered store";
    if (together) what = {what, " at head+1"};
    else what = {what, " at the head"};
    if (odd != 0) what = {what, ", odd head"};
    else what = {what, ", even head"};
    drain(600);
    if (int'(sq_alloc[0]) != odd) begin
      void'(push_store(0, pick_addr(0), 8'hff, rand64()));
      drain(600);
    end
    l1_ready_pct[0] = 100;
    l1_ready_pct[1] = 100;
    watch_start();
    ack_hold = 1;
    retire_hold = 1;
    s0 = push_store(0, pick_addr(0), 8'hff, rand64());
    if (!together) begin
      wait_sent(200);
      retire_hold = 0;
      wait_granted(s0, 100);
      retire_hold = 1;
    end
    x = push_store(attr, pick_addr(0), rand_mask(), rand64());
    s1 = push_store(0, pick_addr(0), 8'hff, rand64());
    wait_sent(200);
    retire_hold = 0;
    for (int waited = 0; waited < 100 && !retired_at.exists(x); waited++) @(posedge core_clk);
    cycles(10);
    ack_hold = 0;
    drain(600);
    watch = 0;

    ack = first_ack_at;
    x_grant = granted_cycle(x);
    s1_grant = granted_cycle(s1);
    if (ack < 0 || granted_cycle(s0) < 0 || x_grant < 0 || s1_grant < 0 || !retired_at.exists(x)) begin
      bench_fail($sformatf("%s: a store of the case was not retired, granted or offered", what));
      return;
    end
    if (ack < retired_at[x] + 8)
      bench_fail($sformatf("%s: S0 acknowledged in cycle %0d, X retired in cycle %0d, not held long enough", what, ack,
                           retired_at[x]));
    if (x_grant <= ack)
      bench_fail($sformatf("%s: X granted in cycle %0d, S0 acknowledged only in cycle %0d", what, x_grant, ack));
    else if (x_grant != ack + 1)
      bench_fail($sformatf("%s: X granted in cycle %0d, expected %0d", what, x_grant, ack + 1));
    if (s1_grant <= x_grant)
      bench_fail($sformatf("%s: S1 granted in cycle %0d with X granted in cycle %0d", what, s1_grant, x_grant));
    else if (s1_grant != x_grant + 1)
      bench_fail($sformatf("%s: S1 at the L1 in cycle %0d, expected %0d", what, s1_grant + 2, x_grant + 3));
  endtask

  task automatic test_fence();
    bit [1:0] patterns [12][3];
    patterns = '{'{2'b01, 2'b00, 2'b00}, '{2'b00, 2'b01, 2'b00}, '{2'b00, 2'b00, 2'b01},
                 '{2'b10, 2'b00, 2'b00}, '{2'b00, 2'b10, 2'b00}, '{2'b00, 2'b00, 2'b10},
                 '{2'b01, 2'b01, 2'b00}, '{2'b10, 2'b10, 2'b00}, '{2'b01, 2'b10, 2'b01},
                 '{2'b10, 2'b01, 2'b10}, '{2'b00, 2'b01, 2'b10}, '{2'b01, 2'b00, 2'b10}};
    split_hash = 1;
    dispatch_width = 4;
    // directed groups, retired together, at both head parities and with slow acknowledgements
    for (int odd = 0; odd < 2; odd++) begin
      for (int k = 0; k < 12; k++) begin
        ack_lat_min = 1 + 6 * (k % 3);
        ack_lat_max = ack_lat_min + 3 * odd;
        retire_hold = 1;
        for (int i = 0; i < odd + (k % 2); i++) void'(push_store(0, pick_addr(0), 8'hff, rand64()));
        for (int i = 0; i < 3; i++) void'(push_store(patterns[k][i], pick_addr(0), rand_mask(), rand64()));
        void'(push_store(0, pick_addr(0), 8'hff, rand64()));
        wait_sent(200);
        retire_hold = 0;
        if (k % 4 == 3) begin
          // drop the acknowledgements for a while, then let them go three at a time
          ack_hold = 1;
          cycles(30);
          ack_hold = 0;
        end
        drain(600);
      end
    end

    // S0, X, S1 with S0's acknowledgement held, X a fence or an ordered store
    for (int odd = 0; odd < 2; odd++)
      for (int together = 0; together < 2; together++) begin
        fence_ack_case(2'b01, together != 0, odd);
        fence_ack_case(2'b10, together != 0, odd);
      end

    // random mix with bunched acknowledgements, then strict mode
    pct_store = 60;
    pct_load = 20;
    pct_fence = 12;
    pct_ordered = 12;
    inorder = 0;
    ack_lat_min = 1;
    ack_lat_max = 25;
    ack_bunch_pct = 4;
    l1_ready_pct[0] = 90;
    l1_ready_pct[1] = 85;
    retire_pct = 80;
    gen_left = 500;
    drain(6000);
    fork
      begin
        gen_left = 400;
        drain(6000);
      end
      begin
        cycles(100);
        csr_write_reg(0, 32'h13);
        cycles(200);
        csr_write_reg(0, 32'h03);
      end
    join
    csr_write_reg(0, 32'h13);
    gen_left = 200;
    drain(4000);
    csr_write_reg(0, 32'h03);
    gen_left = 100;
    drain(2000);
  endtask

  task automatic test_backpressure();
    split_hash = 1;
    dispatch_width = 4;
    pct_store = 70;
    pct_load = 15;
    inorder = 0;
    sta_pct = 90;
    std_pct = 90;
    addr_delay_max = 3;
    data_delay_max = 3;
    junk = 1;
    ack_lat_min = 1;
    ack_lat_max = 8;
    for (int phase = 0; phase < 6; phase++) begin
      case (phase)
        0: begin l1_ready_pct[0] = 60; l1_ready_pct[1] = 50; end
        1: begin l1_ready_pct[0] = 90; l1_ready_pct[1] = 20; end
        2: begin l1_ready_pct[0] = 30; l1_ready_pct[1] = 90; end
        // port 1 must be taken in the end, because a store refused there holds port 0 idle
        3: begin l1_ready_pct[0] = 100; l1_ready_pct[1] = 10; end
        4: begin l1_ready_pct[0] = 10; l1_ready_pct[1] = 100; end
        default: begin l1_ready_pct[0] = 75; l1_ready_pct[1] = 75; ack_bunch_pct = 5; end
      endcase
      gen_left = 900;
      while (gen_left > 0) begin
        cycles(range(20, 80));
        l1_ready_pct[0] = (phase == 3) ? 100 : range(5, 100);
        if (phase != 3 && phase != 1 && chance(30)) begin
          int keep0;
          int keep1;
          keep0 = l1_ready_pct[0];
          keep1 = l1_ready_pct[1];
          l1_ready_pct[0] = 0;
          cycles(range(5, 40));
          l1_ready_pct[0] = keep0;
          l1_ready_pct[1] = keep1;
        end
      end
      drain(8000);
    end
  endtask

  function int entry_of(longint serial);
    foreach (cst[e])
      if (cst[e].busy && cst[e].serial == serial) return e;
    return -1;
  endfunction

  // Pairs of stores E and L in which L's data is sent only after E has left, so L sits at the head without
  // data. A data-valid bit kept from the entry's last use shows as an early grant. Over five laps every entry
  // is an L after a use as the first and as the second grant of a cycle.
  task automatic late_data_laps();
    longint early[$];
    longint late[$];
    prog_t op;
    int e;
    drain(1000);
    watch_start();
    retire_needs_data = 0;
    if (sq_alloc[0] == 1'b0) void'(push_store(0, pick_addr(0), 8'hff, rand64()));
    for (int lap = 0; lap < 5; lap++) begin
      if (lap == 2 || lap == 4) void'(push_store(0, pick_addr(0), 8'hff, rand64()));
      for (int k = 0; k < 64; k++) begin
        early.push_back(push_store(0, pick_addr(0), rand_mask(), rand64()));
        op = blank_op(STORE);
        op.addr = pick_addr(0);
        op.mask = rand_mask();
        op.data = rand64();
        op.data_abs = 64'h3fff_ffff_ffff_ffff;
        late.push_back(push(op));
      end
    end
    foreach (late[k]) begin
      wait_granted(early[k], 400);
      cycles(2);
      e = entry_of(late[k]);
      if (e < 0 || !cst[e].retired) begin
        bench_fail($sformatf("late data laps: store op %0d not retired when its older store left", late[k]));
        break;
      end
      cst[e].data_at = model.cycle;
    end
    retire_needs_data = 1;
    drain(1000);
    watch = 0;
  endtask

  task automatic test_full();
    longint first_load;
    split_hash = 1;
    dispatch_width = 4;

    // a full filter of loads that do not complete, 128 retired stores behind them, the L1 stalled
    l1_ready_pct[0] = 0;
    l1_ready_pct[1] = 0;
    cp_hold = 1;
    for (int i = 0; i < FILTER_DEPTH; i++) void'(push_load(pick_addr(1), rand_mask(), range(0, 4), range(0, 30)));
    for (int i = 0; i < 128; i++) void'(push_store(i % 17 == 5 ? 2'b10 : 2'b00, pick_addr(0), rand_mask(), rand64()));

    // flush at the full queue that removes nothing: its positions are the heads plus 128 and the filter depth
    flush_req_serial = push_other(0);
    flush_req_at = model.cycle + 250;
    flush_req = 1;
    cycles(200);
    if (8'(sq_alloc - sq_free) != 128 || lq_alloc - lq_free != FILTER_DEPTH || rob_q.size() != 1)
      bench_fail($sformatf("queues not full: %0d stores, %0d loads, %0d ops unretired", 8'(sq_alloc - sq_free),
                           lq_alloc - lq_free, rob_q.size()));
    cycles(60);

    // the loads complete, six stores fill the output queue, the rest wait for the L1
    cp_hold = 0;
    void'(push_store(0, pick_addr(0), 8'hff, rand64()));
    void'(push_load(pick_addr(1), 8'hff, 0, 0));
    cycles(300);
    l1_ready_pct[0] = 100;
    l1_ready_pct[1] = 100;
    drain(3000);

    // 128 stores and a full filter, none retired, then flush all of it
    retire_hold = 1;
    for (int i = 0; i < FILTER_DEPTH; i++) void'(push_load(pick_addr(1), rand_mask(), 0, 400));
    for (int i = 0; i < 128; i++) void'(push_store(0, pick_addr(0), rand_mask(), rand64()));
    cycles(150);
    if (8'(sq_alloc - sq_free) != 128) bench_fail("store queue not full before the second flush");
    flush_req_serial = rob_q[0].serial;
    flush_req_at = model.cycle + 4;
    flush_req = 1;
    cycles(10);
    retire_hold = 0;
    for (int i = 0; i < 128; i++) void'(push_store(0, pick_addr(0), rand_mask(), rand64()));
    drain(3000);

    // everything non-senior flushed while the senior stores wait for the L1
    l1_ready_pct[0] = 0;
    l1_ready_pct[1] = 0;
    for (int i = 0; i < 40; i++) void'(push_store(0, pick_addr(0), rand_mask(), rand64()));
    cycles(80);
    retire_hold = 1;
    first_load = push_load(pick_addr(1), 8'hff, 0, 0);
    for (int i = 0; i < 128 - 40; i++) void'(push_store(0, pick_addr(0), rand_mask(), rand64()));
    cycles(120);
    flush_req_serial = first_load;
    flush_req_at = model.cycle + 3;
    flush_req = 1;
    cycles(10);
    retire_hold = 0;
    for (int i = 0; i < 128 - 40; i++) void'(push_store(0, pick_addr(0), rand_mask(), rand64()));
    cycles(50);
    l1_ready_pct[0] = 100;
    l1_ready_pct[1] = 100;
    drain(3000);

    late_data_laps();
  endtask

  // Transfers for flushed entries at f, f-1 and f-2, then the entries reused from f+1
  task automatic flush_round(int shift);
    longint f;
    longint mark;
    prog_t op;
    int when [8];
    for (int k = 0; k < 8; k++) when[k] = (k + shift) % 3;
    retire_hold = 1;
    sta_hold = 0;
    f = model.cycle + 40;

    // surviving older work, then the flush point
    void'(push_store(0, pick_addr(0), 8'hff, rand64()));
    void'(push_load(pick_addr(1), 8'hff, 0, 0));
    mark = push_other(0);

    for (int k = 0; k < 4; k++) begin
      op = blank_op(STORE);
      op.addr = pick_addr(0);
      op.mask = 8'hff;
      op.data = rand64();
      op.addr_abs = f - longint'(when[k]);
      op.data_abs = f - longint'(when[(k + 1) % 8]);
      op.addr_port = k % 2;
      op.data_port = k / 2;
      void'(push(op));
    end
    for (int k = 0; k < 4; k++) begin
      op = blank_op(LOAD);
      op.addr = pick_addr(1);
      op.mask = 8'hff;
      op.ex_abs = (k < 2) ? f - longint'(when[4 + k]) : f - 6;
      op.ex_port = k % 2;
      op.cp_lat = 0;
      op.cp_abs = (k < 2) ? f + 50 : f - longint'(when[6 + k - 2]);
      op.cp_port = k % 2;
      void'(push(op));
    end
    flush_req_serial = mark;
    flush_req_at = f;
    flush_req = 1;
    round_f = f;
    round_mark = mark;
    doomed_ok = 1;

    // the same entries again, dispatched in the flush cycle and sent from the next one
    while (model.cycle < f) @(posedge core_clk);
    for (int k = 0; k < 4; k++) begin
      op = blank_op(STORE);
      op.addr = pick_addr(0);
      op.mask = rand_mask();
      op.data = rand64();
      op.addr_port = (k + 1) % 2;
      op.data_port = k % 2;
      void'(push(op));
    end
    for (int k = 0; k < 4; k++) void'(push_load(pick_addr(1), rand_mask(), 0, range(0, 3)));
    cycles(3);
    doomed_ok = 0;
    retire_hold = 0;
    drain(1000);
  endtask

  // Flushes at every store position. Each round keeps a few stores in the entries that the last round
  // flushed, and sends their data late and one after another, so each of them waits at the head without
  // data and a data-valid bit that a flush left behind releases stale data. With late_retire these stores
  // retire only after the flush, which must leave them alone.
  task automatic flush_sweep(int keep, bit late_retire, int rounds);
    prog_t op;
    longint mark;
    retire_needs_data = 0;
    for (int round = 0; round < rounds; round++) begin
      retire_hold = late_retire;
      retire_width = 2 + round % 3;
      for (int i = 0; i < keep; i++) begin
        op = blank_op(STORE);
        op.addr = pick_addr(0);
        op.mask = rand_mask();
        op.data = rand64();
        op.data_delay = longint'(late_retire ? 24 + 3 * i : 10 + 3 * i);
        void'(push(op));
      end
      mark = push_other(0);
      for (int i = 0; i < 16; i++) void'(push_store(0, pick_addr(0), rand_mask(), rand64()));
      flush_req_serial = mark;
      flush_req_at = model.cycle + 20;
      flush_req = 1;
      cycles(22);
      if (late_retire) begin
        retire_hold = 0;
        cycles(6);
      end
    end
    retire_width = 4;
    retire_needs_data = 1;
    drain(1000);
  endtask

  task automatic test_flush();
    string port_names [8];
    split_hash = 1;
    line_pool = 6;
    dispatch_width = 4;
    port_names = '{"sta0", "sta1", "std0", "std1", "ldu_ex0", "ldu_ex1", "ldu_cp0", "ldu_cp1"};
    doomed_seen = 0;
    for (int shift = 0; shift < 3; shift++) flush_round(shift);
    round_f = -10;
    for (int k = 0; k < 8; k++)
      for (int d = 0; d < 3; d++)
        if (!doomed_seen[k * 3 + d])
          bench_fail($sformatf("flush round took no transfer for a flushed entry on %s in cycle f-%0d", port_names[k], d));

    flush_sweep(8, 0, 16);
    flush_sweep(3, 1, 44);

    // flushes of a random mix, on top of violations
    split_hash = 0;
    pct_store = 45;
    pct_load = 40;
    inorder = 0;
    late_pct = 20;
    flush_pct = 2;
    doomed_ok = 1;
    react_delay_max = 3;
    gen_left = 5000;
    drain(20000);
  endtask

  task automatic test_loads();
    split_hash = 1;
    dispatch_width = 4;

    // execute and retire in one cycle, then in consecutive cycles
    for (int gap = 0; gap < 3; gap++) begin
      for (int order = 0; order < 2; order++) begin
        retire_hold = 1;
        ex_hold = 1;
        void'(push_other(0));
        void'(push_load(pick_addr(1), 8'hff, 0, 60));
        if (order == 1) void'(push_load(pick_addr(1), 8'hff, 0, 10));
        void'(push_store(0, pick_addr(0), 8'hff, rand64()));
        void'(push_store(0, pick_addr(0), 8'hff, rand64()));
        wait_sent(200);
        cycles(5);
        ex_hold = 0;
        if (gap > 0) cycles(gap);
        retire_hold = 0;
        drain(500);
      end
    end

    // one retired miss, then more than 256 younger ops retire behind it
    void'(push_load(pick_addr(1), 8'hff, 0, 700));
    for (int i = 0; i < 300; i++) begin
      if (i % 3 == 1) void'(push_store(0, pick_addr(0), rand_mask(), rand64()));
      else if (i % 7 == 0) void'(push_load(pick_addr(1), rand_mask(), range(0, 3), range(0, 5)));
      else void'(push_other(0));
    end
    drain(3000);

    // stores held by the L1 while more than a full filter of loads passes through
    l1_ready_pct[0] = 0;
    l1_ready_pct[1] = 0;
    for (int i = 0; i < 40; i++) void'(push_store(0, pick_addr(0), 8'hff, rand64()));
    for (int i = 0; i < 250; i++) void'(push_load(pick_addr(1), rand_mask(), range(0, 2), range(0, 4)));
    while (prog_q.size() > 0 || rob_q.size() > 0) @(posedge core_clk);
    cycles(20);
    l1_ready_pct[0] = 100;
    l1_ready_pct[1] = 100;
    drain(2000);

    // one to two laps of loads past stores held by the L1, then no more loads; the second round starts 61
    // entries on, so that between them every entry waits behind the output queue
    l1_held_case(FILTER_DEPTH + 12);
    for (int i = 0; i < 61; i++) void'(push_store(0, pick_addr(0), 8'hff, rand64()));
    l1_held_case(2 * FILTER_DEPTH - 6);

    // the same with the store held by its own data
    held_head_case(FILTER_DEPTH + 1);
    held_head_case(2 * FILTER_DEPTH - 6);

    filter_sweep();
    full_filter_rounds(12);
    wrap_head_sweep();
    wrap_jump_sweep();
    freed_entry_sweep();

    // random loads with misses against store streams
    pct_store = 40;
    pct_load = 45;
    miss_pct = 15;
    miss_lat = 300;
    cp_lat_max = 4;
    retire_needs_data = 0;
    inorder = 0;
    gen_left = 600;
    drain(6000);
  endtask

  // Every filter entry executed from each port with a new mask and line hash. Each load follows a store whose
  // late address misses it only through the field that changed, so a field kept from the entry's last load
  // shows as a violation.
  task automatic filter_sweep();
    bit [11:0] hash [5];
    bit [7:0] mask [5];
    prog_t op;
    drain(1000);
    for (int lap = 0; lap < 5; lap++) begin
      hash[lap] = 12'(rand32());
      if (lap > 0 && hash[lap] == hash[lap - 1]) hash[lap] = ~hash[lap];
      mask[lap] = lap % 2 == 0 ? 8'h0f : 8'hf0;
    end
    for (int lap = 0; lap < 5; lap++) begin
      for (int i = 0; i < FILTER_DEPTH; i++) begin
        int e;
        bit hash_case;
        e = slot_of(lq_alloc + longint'(prog_q.size() / 2));
        hash_case = lap > 0 && ((lap + 1) / 2 + e) % 2 == 1;
        op = blank_op(STORE);
        op.addr = addr_with_hash(hash_case ? hash[lap - 1] : hash[lap], 28'(rand32()), 3'(rand32()));
        op.mask = hash_case ? mask[lap] : ~mask[lap];
        op.data = rand64();
        op.addr_delay = 6;
        void'(push(op));
        op = blank_op(LOAD);
        op.addr = addr_with_hash(hash[lap], 28'(rand32()), 3'(rand32()));
        op.mask = mask[lap];
        op.ex_port = (lap + e) % 2;
        op.cp_lat = longint'(range(0, 3));
        void'(push(op));
      end
    end
    drain(3000);
  endtask

  // A store behind a nearly full filter of retired loads that have not completed, at filter heads that move
  // round by round, so the store's recorded position lies just under a lap ahead of the head. The store
  // must then leave with the head exactly at its position and no younger load behind it.
  task automatic full_filter_rounds(int rounds);
    for (int round = 0; round < rounds; round++) begin
      drain(1000);
      cp_hold = 1;
      for (int i = 0; i < FILTER_DEPTH - round % 8; i++) void'(push_load(pick_addr(1), rand_mask(), 0, 0));
      void'(push_store(0, pick_addr(0), 8'hff, rand64()));
      while (prog_q.size() > 0 || rob_q.size() > 0) @(posedge core_clk);
      cycles(12);
      cp_hold = 0;
      drain(1000);
      for (int i = 0; i < 3 + 2 * round; i++) void'(push_load(pick_addr(1), rand_mask(), 0, 0));
    end
    drain(1000);
  endtask

  // Eight stores behind a full filter of incomplete retired loads, at every filter head index with bit 3 set.
  // Their positions lie FILTER_DEPTH-7 to FILTER_DEPTH loads ahead, across the wrap at an index up to 7 below the
  // head's, and the last load before each store completes four cycles after the one before. Every store entry is
  // used at least twice.
  task automatic wrap_head_sweep();
    int heads[$];
    longint stores[8];
    longint base;
    longint start;
    prog_t op;
    for (int h = 0; h < FILTER_DEPTH; h++)
      if (h[3]) heads.push_back(h);
    drain(1000);
    watch_start();
    retire_width = 1;
    foreach (heads[r]) begin

      // filter head to the round's index
      for (int i = 0; i < (heads[r] - slot_of(lq_free) + FILTER_DEPTH) % FILTER_DEPTH; i++)
        void'(push_load(pick_addr(1), rand_mask(), 0, 0));
      if (r % 5 == 4) void'(push_store(0, pick_addr(0), 8'hff, rand64()));
      drain(1000);
      if (slot_of(lq_free) != heads[r]) bench_fail($sformatf("wrap head sweep: filter head at %0d, wanted %0d",
                                                            slot_of(lq_free), heads[r]));

      // FILTER_DEPTH-7 loads, then stores and gate loads in turn
      base = lq_alloc;
      op = blank_op(LOAD);
      op.cp_abs = 64'h3fff_ffff_ffff_ffff;
      for (int i = 0; i < FILTER_DEPTH; i++) begin
        if (i > FILTER_DEPTH - 8) stores[i - (FILTER_DEPTH - 7)] = push_store(0, pick_addr(0), rand_mask(), rand64());
        op.addr = pick_addr(1);
        op.mask = rand_mask();
        void'(push(op));
      end
      stores[7] = push_store(0, pick_addr(0), rand_mask(), rand64());
      while (prog_q.size() > 0 || rob_q.size() > 0) @(posedge core_clk);
      cycles(12);

      // complete the ungated loads together, then one gate every four cycles
      start = model.cycle;
      for (int i = 0; i < FILTER_DEPTH; i++)
        cld[slot_of(base + i)].cp_at = i < FILTER_DEPTH - 7 ? start : start + 48 + 4 * longint'(i - (FILTER_DEPTH - 7));
      drain(1000);

      // no store before its gate load has left the filter
      for (int j = 0; j < 8; j++) begin
        longint gate;
        gate = base + longint'(FILTER_DEPTH - 8 + j);
        if (granted_cycle(stores[j]) < 0 || !completed_at.exists(gate))
          bench_fail($sformatf("wrap head sweep, head %0d: store %0d or its gate load never done", heads[r], j));
        else if (granted_cycle(stores[j]) < completed_at[gate] + 3)
          bench_fail($sformatf("wrap head sweep, head %0d: store %0d granted in cycle %0d, its gate load done in %0d",
                               heads[r], j, granted_cycle(stores[j]), completed_at[gate]));
      end
    end
    retire_width = 4;
    watch = 0;
  endtask

  // Stores whose recorded position the filter head passes across the wrap in one step, so that the head never
  // rests at or after their position within the same lap. The head waits at index head on an incomplete
  // load while the next jump-1 loads are retired and complete, and a group of stores sits before each of
  // those loads that lies below the wrap. Completing the first load then moves the head by jump at once.
  task automatic wrap_jump_case(int head, int jump);
    longint stores[$];
    int position[$];
    longint base;
    int per_position;
    prog_t op;

    // filter head to the index
    drain(1000);
    for (int i = 0; i < (head - slot_of(lq_free) + FILTER_DEPTH) % FILTER_DEPTH; i++)
      void'(push_load(pick_addr(1), rand_mask(), 0, 0));
    drain(1000);
    if (slot_of(lq_free) != head)
      bench_fail($sformatf("wrap jump case: filter head at %0d, wanted %0d", slot_of(lq_free), head));
    watch_start();

    // held load, then stores and complete loads in turn
    base = lq_alloc;
    op = blank_op(LOAD);
    op.addr = pick_addr(1);
    op.mask = rand_mask();
    op.cp_abs = 64'h3fff_ffff_ffff_ffff;
    void'(push(op));
    per_position = 24 / (FILTER_DEPTH - 1 - head);
    for (int i = 1; i < jump; i++) begin
      if (head + i < FILTER_DEPTH)
        for (int k = 0; k < per_position; k++) begin
          stores.push_back(push_store(0, pick_addr(0), rand_mask(), rand64()));
          position.push_back(head + i);
        end
      void'(push_load(pick_addr(1), rand_mask(), 0, 0));
    end
    while (prog_q.size() > 0 || rob_q.size() > 0) @(posedge core_clk);
    cycles(12);
    foreach (stores[k])
      if (granted_cycle(stores[k]) >= 0)
        bench_fail($sformatf("wrap jump case, head %0d: store op %0d granted before its older load completed", head,
                             stores[k]));
    if (lq_free != base)
      bench_fail($sformatf("wrap jump case, head %0d: filter head moved before the held load completed", head));

    // release the held load
    cld[slot_of(base)].cp_at = model.cycle;
    for (int waited = 0; waited < 20 && lq_free == base; waited++) @(posedge core_clk);
    if (lq_free - base != longint'(jump))
      bench_fail($sformatf("wrap jump case, head %0d: filter head moved by %0d, wanted %0d in one step", head,
                           lq_free - base, jump));
    foreach (stores[k]) begin
      for (int waited = 0; waited < 200 && granted_cycle(stores[k]) < 0; waited++) @(posedge core_clk);
      if (granted_cycle(stores[k]) < 0) begin
        bench_fail($sformatf("wrap jump case, head %0d by %0d: store op %0d (entry %0d, index %0d) not granted",
                             head, jump, stores[k], entry_of(stores[k]), position[k]));
        break;
      end
    end
    drain(1000);
    watch = 0;
  endtask

  // Every head index and jump that crosses the wrap past a store position, twice and in reverse order the
  // second time, so each pair is seen from both wrap values. Six cases of 24 stores use every store entry.
  task automatic wrap_jump_sweep();
    int below[6];
    int jumps[6];
    below = '{4, 3, 3, 2, 2, 2};
    jumps = '{4, 3, 4, 2, 3, 4};
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < 6; k++) begin
        int c;
        c = round == 0 ? k : 5 - k;
        wrap_jump_case(FILTER_DEPTH - below[c], jumps[c]);
      end
  endtask

  // A full lap of loads leaves the filter, then searches to their lines and bytes arrive before any entry is
  // reused, stores in the first lap and snoops in the second. A freed entry must not hit. The stores are 384
  // ops younger than the loads, so their 9-bit ages read as older and only the freed state stops the hit.
  task automatic freed_entry_sweep();
    bit [45:0] addr [FILTER_DEPTH];
    bit [7:0]  mask [FILTER_DEPTH];
    for (int lap = 0; lap < 2; lap++) begin
      drain(1000);
      watch_start();
      for (int i = 0; i < FILTER_DEPTH; i++) begin
        addr[i] = addr_with_hash(12'(rand32()), 28'({rand32(), rand32()}), 3'(rand32()));
        mask[i] = rand_mask();
        void'(push_load(addr[i], mask[i], range(0, 2), range(0, 3)));
      end
      drain(1000);
      if (lap == 0) begin
        for (int i = 0; i < 384 - FILTER_DEPTH; i++) void'(push_other(0));
        for (int i = 0; i < FILTER_DEPTH; i++) void'(push_store(0, addr[i], mask[i], rand64()));
      end else begin
        for (int i = 0; i < FILTER_DEPTH; i++) snoop_q.push_back(addr[i][45:6]);
        while (snoop_q.size() > 0) @(posedge core_clk);
      end
      drain(2000);
      cycles(4);
      foreach (reports[k])
        bench_fail($sformatf("freed entry sweep: %s hit freed load entry %0d (age %0d) in cycle %0d",
                             lap == 0 ? "store" : "snoop", reports[k].idx, reports[k].age, reports[k].at));
      watch = 0;
    end
  endtask

  // Store S senior at the head without its data while younger loads retire, complete and leave the filter
  task automatic held_head_case(int loads);
    longint s;
    longint start;
    int waited;
    drain(2000);
    watch_start();
    std_hold = 1;
    retire_needs_data = 0;
    start = lq_alloc;
    s = push_store(0, pick_addr(0), 8'hff, rand64());
    for (int i = 0; i < loads; i++) void'(push_load(pick_addr(1), rand_mask(), range(0, 2), range(0, 4)));
    waited = 0;
    while (lq_free < start + loads && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(5);
    if (lq_free < start + loads || !retired_at.exists(s))
      bench_fail($sformatf("held store case: store not retired or only %0d of %0d loads left the filter", lq_free - start,
                           loads));
    if (granted_cycle(s) >= 0) bench_fail("held store case: store granted before its data was sent");
    std_hold = 0;
    retire_needs_data = 1;
    wait_granted(s, 200);
    drain(500);
    watch = 0;
  endtask

  task automatic core_reset_pulse(input int low_cycles);
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 0;
    cycles(low_cycles);
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic test_core_reset();
    bit [31:0] value;
    bit got;
    int fired;
    split_hash = 0;
    line_pool = 10;
    pct_fence = 3;
    pct_ordered = 3;
    inorder = 0;
    late_pct = 10;
    snoop_pct = 10;
    snoop_hit_pct = 30;
    l1_ready_pct[0] = 70;
    l1_ready_pct[1] = 60;
    ack_lat_min = 2;
    ack_lat_max = 12;

    // reset in mid-traffic, then traffic held at the port over the release
    csr_write_reg(0, 32'h11);
    csr_write_reg(9, 32'd1234);
    gen_left = 100000;
    cycles(400);
    dispatch_in_reset = 1;
    gen_left = 0;
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 0;
    cycles(3);
    prog_q.delete();
    void'(push_store(0, pick_addr(0), 8'hff, rand64()));
    void'(push_store(0, pick_addr(0), 8'h0f, rand64()));
    void'(push_load(pick_addr(1), 8'hff, 0, 2));
    gen_left = 100000;
    cycles(3);
    @(negedge core_clk);
    core_rst_n = 1;
    while (!dut_up) @(posedge core_clk);
    cycles(300);
    csr_read(0, value);
    csr_read(9, value);
    csr_read(8, value);

    // reset during an open access, the access made after the reset
    csr_raise(0, 8, 0);
    #1;
    core_reset_pulse(12);
    csr_wait_ack(200, got, value);
    if (!got) bench_fail("no acknowledge for an access open across a core reset");
    csr_drop(200);

    // access raised in reset: no acknowledge until the reset ends
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 0;
    csr_raise(1, 0, 32'h12);
    fired = 0;
    for (int i = 0; i < 6; i++) begin
      @(negedge cfg_clk);
      if (csr_ack === 1'b1) fired = 1;
    end
    if (fired != 0) bench_fail("register access acknowledged during a core reset");
    @(negedge core_clk);
    core_rst_n = 1;
    csr_wait_ack(200, got, value);
    if (!got) bench_fail("no acknowledge for an access raised in a core reset");
    csr_drop(200);
    csr_read(0, value);
    cycles(200);

    // reset right after the acknowledge: csr_ack and csr_rdata hold while csr_req stays high
    csr_raise(0, 0, 0);
    csr_wait_ack(200, got, value);
    core_rst_n = 0;
    for (int i = 0; i < 4; i++) begin
      @(negedge cfg_clk);
      if (csr_ack !== 1'b1 || csr_rdata !== value) bench_fail("csr_ack or csr_rdata changed in a core reset");
    end
    @(negedge core_clk);
    core_rst_n = 1;
    cycles(30);
    for (int i = 0; i < 2; i++) begin
      @(negedge cfg_clk);
      if (csr_ack !== 1'b1 || csr_rdata !== value) bench_fail("csr_ack or csr_rdata changed after a core reset");
    end
    csr_drop(200);

    // CTRL write acknowledged, then a reset with the request still high: the reset value stands
    csr_raise(1, 0, 32'h12);
    csr_wait_ack(200, got, value);
    if (!got) bench_fail("no acknowledge for a CTRL write before a core reset");
    core_reset_pulse(6);
    cycles(20);
    csr_drop(200);
    csr_read(0, value);

    // reset after the request falls while csr_ack is still high: csr_rdata holds until csr_ack falls
    csr_write_reg(0, 32'h13);
    csr_raise(0, 0, 0);
    csr_wait_ack(200, got, value);
    if (!got || value != 32'h13) bench_fail($sformatf("CTRL read 0x%08h before a core reset, expected 0x13", value));
    csr_req = 0;
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 0;
    fired = 0;
    for (int i = 0; i < 200 && csr_ack === 1'b1; i++) begin
      @(negedge cfg_clk);
      if (csr_ack === 1'b1 && csr_rdata !== value) fired = 1;
    end
    if (fired != 0) bench_fail("csr_rdata changed in a core reset while csr_ack was high after a read");
    if (csr_ack !== 1'b0) bench_fail("csr_ack still high in a core reset after csr_req fell");
    cycles(3);
    @(negedge core_clk);
    core_rst_n = 1;
    cycles(20);

    // a short reset right when an access is made
    csr_raise(1, 0, 32'h02);
    core_reset_pulse(1);
    csr_wait_ack(200, got, value);
    if (!got) bench_fail("no acknowledge after a short core reset");
    csr_drop(200);
    csr_read(0, value);
    csr_write_reg(0, 32'h03);
    cycles(300);
    gen_left = 0;
    dispatch_in_reset = 0;
    drain(4000);
    csr_read(0, value);

    counters_over_reset();
  endtask

  // Traffic makes every counter nonzero, core_clk alone is reset while stores still arrive, and the first reads
  // after the reset must give 0. A counter whose gate has lost its reset term is still cleared when its own
  // event pulses at the first edge of the reset, so we pause the counted events just before it (releases off,
  // no snoops or flushes, disjoint line hashes for loads and stores) while transfers and retires go on.
  task automatic counters_over_reset();
    bit [31:0] value;
    bit [31:0] counted[8];
    int held;
    int busy;
    split_hash = 0;
    line_pool = 10;
    pct_fence = 4;
    pct_ordered = 4;
    flush_pct = 1;
    miss_pct = 5;
    snoop_pct = 10;
    snoop_hit_pct = 30;
    l1_ready_pct[0] = 60;
    l1_ready_pct[1] = 50;
    ack_lat_min = 2;
    ack_lat_max = 12;

    // traffic in strict and normal fence mode
    gen_left = 100000;
    csr_write_reg(0, 32'h13);
    cycles(250);
    csr_write_reg(0, 32'h03);
    cycles(250);
    for (int k = 0; k < 8; k++) begin
      csr_read(6'(8 + k), counted[k]);
      if (counted[k] == 0) bench_fail($sformatf("EVENT%0d still 0 after traffic, before the core reset", k));
    end

    // pause the counted events, keep the ports busy
    csr_write_reg(0, 32'h00);
    snoop_pct = 0;
    flush_pct = 0;
    split_hash = 1;
    busy = 0;
    for (int i = 0; i < 80; i++) begin
      @(posedge core_clk);
      if (i >= 60 && (sta0_valid | sta1_valid | std0_valid | std1_valid | ldu_ex0_valid | ldu_ex1_valid)) busy++;
    end
    held = int'(8'(sq_alloc - sq_free));
    if (held == 0 || busy == 0)
      bench_fail($sformatf("no traffic before the counter reset (%0d stores held, %0d busy cycles)", held, busy));

    // reset alone, no traffic after it
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 0;
    gen_left = 0;
    prog_q.delete();
    cycles(4);
    @(negedge core_clk);
    core_rst_n = 1;
    while (!dut_up) @(posedge core_clk);

    for (int k = 0; k < 8; k++) begin
      csr_read(6'(8 + k), value);
      if (value != 0) bench_fail($sformatf("EVENT%0d read %0d after a core reset, expected 0", k, value));
    end
    csr_read(0, value);
    if (value != 32'h03) bench_fail($sformatf("CTRL read 0x%08h after a core reset, expected 0x03", value));
    $display("RESULT counters %0d %0d %0d %0d %0d %0d %0d %0d cleared by a core reset with %0d stores held",
             counted[0], counted[1], counted[2], counted[3], counted[4], counted[5], counted[6], counted[7], held);

    split_hash = 0;
    drain(2000);
  endtask

  task automatic test_cfg_reset();
    bit [31:0] value;
    bit got;
    split_hash = 0;
    line_pool = 10;
    inorder = 0;
    snoop_pct = 8;
    snoop_hit_pct = 30;
    l1_ready_pct[0] = 80;
    l1_ready_pct[1] = 70;
    gen_left = 100000;
    csr_write_reg(0, 32'h01);
    csr_write_reg(12, 32'hfffffff0);
    cycles(200);

    // cfg reset alone in mid-traffic
    @(negedge cfg_clk);
    #1.3;
    cfg_rst_n = 0;
    csr_check_on = 0;
    repeat (3) @(negedge cfg_clk);
    if (csr_ack !== 1'b0) bench_fail("csr_ack not low in a cfg reset");
    cfg_rst_n = 1;
    csr_check_on = 1;
    csr_read(0, value);
    csr_read(12, value);

    // cfg reset during an open write, then an access in the first cycle after it
    for (int round = 0; round < 3; round++) begin
      csr_raise(1, round == 1 ? 6'd12 : 6'd0, round == 1 ? 32'h5 : 32'h10 + round);
      repeat (round) @(negedge cfg_clk);
      #2.1;
      cfg_rst_n = 0;
      csr_check_on = 0;
      csr_req = 0;
      model.csr_abandon();
      repeat (3) @(negedge cfg_clk);
      if (csr_ack !== 1'b0) bench_fail("csr_ack not low in a cfg reset");
      cfg_rst_n = 1;
      csr_check_on = 1;
      csr_raise_now(0, round == 1 ? 6'd12 : 6'd0, 0);
      csr_wait_ack(200, got, value);
      if (!got) bench_fail("no acknowledge for an access right after a cfg reset");
      csr_drop(200);
      cycles(100);
    end

    // a cfg reset while acknowledged, the request still high for a while
    csr_raise(0, 8, 0);
    csr_wait_ack(200, got, value);
    cfg_rst_n = 0;
    csr_check_on = 0;
    repeat (2) @(negedge cfg_clk);
    if (csr_ack !== 1'b0) bench_fail("csr_ack still high two cycles into a cfg reset");
    csr_req = 0;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1;
    csr_check_on = 1;
    csr_write_reg(0, 32'h03);
    csr_read(0, value);
    gen_left = 0;
    drain(4000);
    csr_read(12, value);
    csr_read(8, value);
  endtask

  task automatic test_regs();
    bit [31:0] value;
    split_hash = 0;
    line_pool = 10;
    inorder = 0;
    pct_fence = 5;
    pct_ordered = 5;
    snoop_pct = 10;
    snoop_hit_pct = 30;
    flush_pct = 1;
    l1_ready_pct[0] = 80;
    l1_ready_pct[1] = 70;

    // values after reset
    csr_read(0, value);
    for (int k = 8; k < 16; k++) csr_read(6'(k), value);
    csr_read(1, value);
    csr_read(63, value);
    csr_write_reg(5, 32'hdeadbeef);
    csr_read(5, value);
    csr_write_reg(0, 32'hffffffff);
    csr_read(0, value);
    csr_write_reg(0, 32'h0);
    csr_read(0, value);
    for (int k = 8; k < 16; k++) csr_write_reg(6'(k), 32'hffffff00 + k);
    for (int k = 8; k < 16; k++) csr_read(6'(k), value);

    // enables and fence mode in mid-traffic
    gen_left = 100000;
    cycles(100);
    for (int i = 0; i < 14; i++) begin
      bit [31:0] ctrl;
      ctrl = {27'b0, i % 3 == 0, 2'b00, 2'(rand32())};
      if (i % 4 == 3) ctrl[1:0] = 2'b11;
      csr_write_reg(0, ctrl);
      cycles(range(20, 200));
      csr_read(6'(8 + (i % 8)), value);
      if (i % 5 == 2) csr_write_reg(6'(8 + (i % 8)), rand32());
    end
    csr_write_reg(0, 32'h03);
    for (int k = 8; k < 16; k++) csr_read(6'(k), value);
    gen_left = 0;
    drain(5000);
    for (int k = 8; k < 16; k++) csr_read(6'(k), value);
    csr_read(0, value);
  endtask

  // Store S waits behind six older stores that fill the output queue while the L1 refuses every store, with
  // the rest of the store queue senior behind it. Between one and two laps of younger loads retire, complete
  // and leave the filter, and then no more loads come, so the filter head rests where the recorded position
  // of every waiting store reads as not reached. S must leave as soon as the L1 takes stores again, and the
  // whole queue right after it.
  task automatic l1_held_case(int loads);
    longint held[$];
    longint start;
    longint ready_at;
    longint last;
    int waited;
    drain(2000);
    watch_start();
    l1_ready_pct[0] = 0;
    l1_ready_pct[1] = 0;
    for (int i = 0; i < 2; i++) void'(push_load(pick_addr(1), rand_mask(), 0, 0));
    for (int i = 0; i < 6; i++) void'(push_store(0, pick_addr(0), 8'hff, rand64()));
    for (int i = 0; i < 122; i++) held.push_back(push_store(0, pick_addr(0), 8'hff, rand64()));
    start = lq_alloc + 2;
    for (int i = 0; i < loads; i++) void'(push_load(pick_addr(1), rand_mask(), range(0, 2), range(0, 4)));
    waited = 0;
    while (lq_free < start + loads && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(10);
    if (lq_free < start + loads || !retired_at.exists(held[held.size() - 1]))
      bench_fail($sformatf("L1 held store case: stores not retired or only %0d of %0d loads left the filter",
                           lq_free - start, loads));
    if (offered_at.exists(held[0])) bench_fail("L1 held store case: store offered while the output queue was full");
    ready_at = model.cycle;
    l1_ready_pct[0] = 100;
    l1_ready_pct[1] = 100;
    wait_taken(held[held.size() - 1], 120);
    if (!taken_at.exists(held[0]))
      bench_fail($sformatf("L1 held store case, %0d loads: store op %0d not taken within 120 cycles of the L1 taking stores",
                           loads, held[0]));
    else if (taken_at[held[0]] > ready_at + 8)
      bench_fail($sformatf("L1 held store case, %0d loads: store op %0d taken in cycle %0d, the L1 ready from cycle %0d",
                           loads, held[0], taken_at[held[0]], ready_at));
    last = ready_at + 8 + held.size() / 2;
    foreach (held[i])
      if (!taken_at.exists(held[i]) || taken_at[held[i]] > last) begin
        bench_fail($sformatf("L1 held store case, %0d loads: store op %0d (%0d of %0d held) not taken by cycle %0d", loads,
                             held[i], i + 1, held.size(), last));
        break;
      end
    drain(500);
    watch = 0;
  endtask

  // What the core still holds, for a message on a stalled case
  function string stall_report();
    string text;
    text = "";
    for (bit [7:0] pos = sq_free; pos != sq_alloc; pos++) begin
      int e;
      e = int'(pos[6:0]);
      if (!cst[e].busy) continue;
      text = {text, $sformatf(" store op %0d", cst[e].serial)};
      if (!cst[e].retired) text = {text, " not retired,"};
      else if (taken_at.exists(cst[e].serial)) text = {text, " taken by the L1,"};
      else if (offered_at.exists(cst[e].serial)) text = {text, " offered to the L1,"};
      else text = {text, " retired and not granted,"};
    end
    for (longint q = lq_free; q < lq_alloc; q++) begin
      int slot;
      slot = slot_of(q);
      if (!cld[slot].busy) continue;
      text = {text, $sformatf(" load op %0d", cld[slot].serial)};
      if (cld[slot].retired) text = {text, " retired,"};
      if (cld[slot].cp_sent) text = {text, " complete,"};
      else text = {text, " waiting for an older store to reach the L1,"};
    end
    return text;
  endfunction

  function bit [7:0] part_mask();
    case (range(0, 3))
      0: return 8'h01 << rand32()[2:0];
      1: return 8'h0f;
      2: return 8'hf0;
      default: return 8'h3c;
    endcase
  endfunction

  // One retire bundle in the given slot order, all on one word. Each store writes part of the word and each
  // load reads all of it, so the core completes a load only after every older store of the bundle has
  // reached the L1, and a store must not wait for a load that follows it.
  task automatic bundle_case(string order, output bit ok);
    bit [45:0] word;
    longint serials[$];
    longint bundle_at;
    int waited;
    ok = 1;
    drain(1000);
    watch_start();
    retire_hold = 1;
    ex_hold = 1;
    word = pick_addr(0);
    for (int i = 0; i < order.len(); i++)
      case (order[i])
        "S": serials.push_back(push_store(0, word, part_mask(), rand64()));
        "L": serials.push_back(push_load(word, 8'hff, 0, range(0, 2)));
        default: serials.push_back(push_other(0));
      endcase
    wait_sent(200);
    ex_hold = 0;
    cycles(6);
    retire_hold = 0;
    waited = 0;
    while (!core_empty() && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (!core_empty()) begin
      bench_fail($sformatf("bundle %s deadlocked, no progress for 400 cycles:%s", order, stall_report()));
      ok = 0;
      return;
    end

    // one bundle, and each load complete only after the older stores of its bundle were taken
    bundle_at = -1;
    for (int i = 0; i < order.len(); i++) begin
      if (order[i] == "O") continue;
      if (!retired_at.exists(serials[i])) begin
        bench_fail($sformatf("bundle %s: op %0d never retired", order, serials[i]));
        continue;
      end
      if (bundle_at < 0) bundle_at = retired_at[serials[i]];
      else if (retired_at[serials[i]] != bundle_at)
        bench_fail($sformatf("bundle %s: op %0d retired in cycle %0d, apart from the bundle in cycle %0d", order,
                             serials[i], retired_at[serials[i]], bundle_at));
      if (order[i] != "L") continue;
      for (int j = 0; j < i; j++)
        if (order[j] == "S" && (!taken_at.exists(serials[j]) || !load_done_at.exists(serials[i]) ||
                                load_done_at[serials[i]] <= taken_at[serials[j]]))
          bench_fail($sformatf("bundle %s: load op %0d complete in cycle %0d, its older store op %0d taken in cycle %0d",
                               order, serials[i], load_done_at.exists(serials[i]) ? load_done_at[serials[i]] : -1,
                               serials[j], taken_at.exists(serials[j]) ? taken_at[serials[j]] : -1));
    end
    watch = 0;
  endtask

  task automatic test_bundle_order();
    string orders[$];
    bit ok;
    orders = '{"SL", "LS", "SLS", "LSL", "SOL", "LOS", "SLL", "LLS", "OSLO", "SOOL", "SLSL", "LSLS", "SSLL", "LLSS",
               "SOLS", "LOSL"};
    split_hash = 1;
    for (int round = 0; round < 2; round++)
      foreach (orders[i]) begin
        bundle_case(orders[i], ok);
        if (!ok) return;
      end
  endtask

  // Store S is granted, then the L1 refuses it for 50 cycles while a younger load of its word executes. S's
  // entry must stay with the core, which forwards S to a load that it covers, and holds a load that it covers
  // only in part until S has reached the L1. Each case runs with S on port 0 and on port 1.
  task automatic freed_late_case(bit partial, bit on_port1);
    bit [45:0] word;
    bit [7:0] store_mask;
    bit [7:0] load_mask;
    bit [63:0] data;
    bit [63:0] lanes;
    longint s;
    longint load;
    longint refused_until;
    int e;
    bit returned;
    returned = 0;
    drain(1000);
    watch_start();
    l1_ready_pct[0] = 0;
    l1_ready_pct[1] = 0;
    ex_hold = 1;
    word = pick_addr(0);
    store_mask = partial ? 8'h0f : 8'hff;
    load_mask = 8'h3c;
    data = rand64();
    if (on_port1) void'(push_store(0, pick_addr(0), 8'hff, rand64()));
    s = push_store(0, word, store_mask, data);
    load = push_load(word, load_mask, 0, range(0, 2));
    cycles(2);
    e = entry_of(s);

    // S offered two cycles after its grant, then refused for 50 cycles from the grant
    for (int waited = 0; waited < 200 && !offered_at.exists(s); waited++) @(posedge core_clk);
    if (!offered_at.exists(s)) bench_fail($sformatf("freed late: store op %0d never offered to the L1", s));
    refused_until = granted_cycle(s) + 50;
    ex_hold = 0;
    while (model.cycle < refused_until) begin
      if (!returned && (e < 0 || !cst[e].busy || cst[e].serial != s)) begin
        bench_fail($sformatf("freed late: store op %0d returned by cycle %0d while the L1 refused it", s, model.cycle - 1));
        returned = 1;
      end
      @(posedge core_clk);
    end

    // by now the load has S's bytes, forwarded, or is still held
    lanes = byte_lanes(store_mask & load_mask);
    if (!partial && !load_done_at.exists(load))
      bench_fail($sformatf("freed late: load op %0d covered by store op %0d not complete during the refusal", load, s));
    else if (!partial && (load_read[load] & lanes) != (data & lanes))
      bench_fail($sformatf("freed late: load op %0d read %h, the store's bytes are %h", load, load_read[load] & lanes,
                           data & lanes));
    if (partial && load_done_at.exists(load))
      bench_fail($sformatf("freed late: load op %0d complete in cycle %0d, before its store reached the L1", load,
                           load_done_at[load]));

    l1_ready_pct[0] = 100;
    l1_ready_pct[1] = 100;
    drain(500);
    if (!taken_at.exists(s) || !freed_at.exists(s))
      bench_fail($sformatf("freed late: store op %0d never taken or never returned", s));
    else if (freed_at[s] != taken_at[s] + 1)
      bench_fail($sformatf("freed late: store op %0d taken in cycle %0d, returned in cycle %0d", s, taken_at[s],
                           freed_at[s]));
    if (partial && (!load_done_at.exists(load) || (load_read[load] & lanes) != (data & lanes)))
      bench_fail($sformatf("freed late: load op %0d did not read the store's bytes %h", load, data & lanes));
    watch = 0;
  endtask

  task automatic test_freed_late();
    split_hash = 1;
    for (int round = 0; round < 2; round++)
      for (int port = 0; port < 2; port++) begin
        freed_late_case(0, port != 0);
        freed_late_case(1, port != 0);
      end
  endtask

  // Store S sends its address in cycle t and retires in t+4, the earliest the core allows, and a younger
  // load of the same bytes executed before t is due to retire with it. The report must come in t+3 and name
  // the load, so the core flushes it and S retires alone. Bank conflicts use a store four entries after S,
  // which meets S's address bank on the other port in cycle t.
  task automatic search_retire_case(int variant);
    string what;
    bit [45:0] word;
    longint t;
    longint s;
    longint load;
    longint other;
    int slot;
    int found;
    prog_t op;
    case (variant)
      0: what = "address on port 0";
      1: what = "address on port 1";
      2: what = "address on port 1 beside a bank conflict on port 0";
      default: what = "address on port 0 beside a bank conflict on port 1";
    endcase
    drain(1000);
    watch_start();
    t = model.cycle + 30;
    word = pick_addr(0);

    op = blank_op(STORE);
    op.addr = word;
    op.mask = rand_mask();
    op.data = rand64();
    op.addr_abs = t;
    op.addr_port = (variant == 1 || variant == 2) ? 1 : 0;
    op.retire_abs = t + 4;
    s = push(op);
    load = push_load(word, op.mask, 0, 0);
    prog_q[prog_q.size() - 1].ex_abs = t - 2;
    prog_q[prog_q.size() - 1].ex_port = 0;
    prog_q[prog_q.size() - 1].retire_abs = t + 4;
    other = -1;
    if (variant >= 2) begin
      for (int i = 0; i < 3; i++) void'(push_store(0, pick_addr(0), 8'hff, rand64()));
      op = blank_op(STORE);
      do op.addr = pick_addr(0);
      while (op.addr[17:6] == word[17:6]);
      op.mask = 8'hff;
      op.data = rand64();
      op.addr_abs = t;
      op.addr_port = variant == 2 ? 0 : 1;
      other = push(op);
    end
    cycles(4);
    slot = -1;
    for (longint q = lq_free; q < lq_alloc; q++)
      if (cld[slot_of(q)].busy && cld[slot_of(q)].serial == load) slot = slot_of(q);
    if (slot < 0 || (other >= 0 && (entry_of(other) < 0 || entry_of(s) < 0 || entry_of(other) % 4 != entry_of(s) % 4))) begin
      bench_fail($sformatf("search and retire, %s: case not set up", what));
      return;
    end
    while (model.cycle < t + 12) @(posedge core_clk);

    if (!addr_taken_at.exists(s) || addr_taken_at[s] != t)
      bench_fail($sformatf("search and retire, %s: store address not taken in cycle %0d", what, t));
    if (other >= 0 && (!addr_taken_at.exists(other) || addr_taken_at[other] != t))
      bench_fail($sformatf("search and retire, %s: conflicting address not taken in cycle %0d", what, t));
    found = 0;
    foreach (reports[i]) begin
      if (reports[i].at == t + 3 && reports[i].idx == slot && reports[i].age == cld[slot].age) found++;
      else if (reports[i].at <= t + 3)
        bench_fail($sformatf("search and retire, %s: report in cycle %0d names entry %0d age %0d", what, reports[i].at,
                             reports[i].idx, reports[i].age));
    end
    if (found != 1)
      bench_fail($sformatf("search and retire, %s: no report in cycle %0d naming load entry %0d", what, t + 3, slot));
    if (!retired_at.exists(s) || retired_at[s] != t + 4)
      bench_fail($sformatf("search and retire, %s: store retired in cycle %0d, planned for %0d", what,
                           retired_at.exists(s) ? retired_at[s] : -1, t + 4));
    if (retired_at.exists(load))
      bench_fail($sformatf("search and retire, %s: load retired in cycle %0d despite the report", what, retired_at[load]));
    drain(1000);
    watch = 0;
  endtask

  task automatic test_search_retire();
    split_hash = 1;
    for (int round = 0; round < 3; round++)
      for (int variant = 0; variant < 4; variant++) search_retire_case(variant);
  endtask

  // The L1 takes port 0 and refuses port 1 with the output queue full and more stores retired behind it,
  // then keeps refusing port 1 for a while. Port 0 must stay idle with the refused store held on port 1, and
  // once that store is taken both ports must carry two stores a cycle in program order.
  task automatic port_hold_case(int refusals, bit port0_ready);
    longint stores[$];
    longint start;
    longint taken;
    int first;
    int total;
    drain(1000);
    watch_start();
    l1_ready_pct[0] = 0;
    l1_ready_pct[1] = 0;
    total = 16;
    for (int i = 0; i < total; i++) stores.push_back(push_store(0, pick_addr(0), 8'hff, rand64()));
    wait_sent(200);
    for (int waited = 0; waited < 100 && !retired_at.exists(stores[total - 1]); waited++) @(posedge core_clk);
    cycles(12);
    if (!offered_at.exists(stores[0]) || !offered_at.exists(stores[1]) || taken_at.exists(stores[0])) begin
      bench_fail("port hold: the first two stores are not both waiting on the L1 ports");
      return;
    end

    // take port 0 and refuse port 1, with port 0 then idle and ready or not
    start = model.cycle;
    l1_plan.push_back(2'b01);
    for (int i = 1; i < refusals; i++) l1_plan.push_back({1'b0, port0_ready});
    l1_ready_pct[0] = 100;
    l1_ready_pct[1] = 100;
    drain(500);

    first = -1;
    foreach (port_log[i])
      if (port_log[i].at == start) first = i;
    if (first < 0 || first + refusals + 1 >= port_log.size()) begin
      bench_fail("port hold: port log incomplete");
      return;
    end
    if (port_log[first].take != 2'b01 || port_log[first].serial[0] != stores[0] || port_log[first].serial[1] != stores[1])
      bench_fail($sformatf("port hold: cycle %0d should take store op %0d on port 0 and refuse op %0d on port 1", start,
                           stores[0], stores[1]));
    for (int i = first + 1; i < first + refusals; i++)
      if (port_log[i].valid != 2'b10 || port_log[i].take != 2'b00)
        bench_fail($sformatf("port hold: cycle %0d, %0d after the refusal, valid %b taken %b, expected port 0 idle and port 1 held",
                             port_log[i].at, i - first, port_log[i].valid, port_log[i].take));
    if (port_log[first + refusals].valid != 2'b10 || port_log[first + refusals].take != 2'b10)
      bench_fail($sformatf("port hold: cycle %0d, valid %b taken %b, expected port 1 alone taken",
                           port_log[first + refusals].at, port_log[first + refusals].valid,
                           port_log[first + refusals].take));
    if (port_log[first + refusals + 1].serial[0] != stores[2] || port_log[first + refusals + 1].serial[1] != stores[3])
      bench_fail($sformatf("port hold: cycle %0d should offer store ops %0d and %0d after the held store",
                           port_log[first + refusals + 1].at, stores[2], stores[3]));

    // both ports at full rate from the cycle after the held store is taken
    taken = 2;
    for (int i = first + refusals + 1; i < port_log.size() && total - taken >= 2; i++) begin
      if (port_log[i].take != 2'b11) begin
        bench_fail($sformatf("port hold: cycle %0d takes %b with %0d stores left, expected both ports", port_log[i].at,
                             port_log[i].take, total - taken));
        break;
      end
      taken += 2;
    end
    foreach (stores[i])
      if (!taken_at.exists(stores[i]) || (i > 0 && taken_at.exists(stores[i - 1]) && taken_at[stores[i]] < taken_at[stores[i - 1]]))
        bench_fail($sformatf("port hold: store op %0d not taken, or taken before the store ahead of it", stores[i]));
    watch = 0;
  endtask

  task automatic test_port_hold();
    split_hash = 1;
    dispatch_width = 4;
    port_hold_case(1, 0);
    port_hold_case(2, 1);
    port_hold_case(5, 0);
    port_hold_case(12, 1);
  endtask

  // Every slot order of store, load and other op in a bundle
  function void check_bundle_orders();
    string missing;
    int count;
    missing = "";
    count = 0;
    for (int pattern = 0; pattern < 81; pattern++) begin
      if (bundle_seen[pattern]) continue;
      count++;
      if (count <= 4) begin
        int code;
        string text;
        code = pattern;
        text = "";
        for (int k = 0; k < 4; k++) begin
          if (code % 3 == 2) text = {text, "S"};
          else if (code % 3 == 1) text = {text, "L"};
          else text = {text, "-"};
          code /= 3;
        end
        missing = {missing, " ", text};
      end
    end
    if (count > 0) bench_fail($sformatf("retire bundles: %0d of 81 slot orders never sent, among them%s", count, missing));
  endfunction

  // Run

  function void bench_clear();
    n_flushes = 0;
    n_viol_seen = 0;
    round_f = -10;
    round_mark = 0;
    doomed_seen = 0;
    l1_stores = 0;
    last_flush = -10;
    bundle_cycle = 0;
    first_l1_cycle = -1;
    lat_armed = 1;
    win_start = -1;
    win_end = -1;
    win_count = 0;
    watch = 0;
    first_ack_at = -1;
    log_on = 0;
    l1_plan.delete();
    snoop_q.delete();
    foreach (bundle_seen[i]) bundle_seen[i] = 0;
    stream_addr = 46'h1000;
    load_stream = 46'h2_0000_0000;
  endfunction

  task automatic run_test(string name);
    int errors;
    longint start;
    longint grants;
    longint fences;
    longint viols;
    longint frees;
    longint conflicts;
    longint cleared;
    longint checked;
    longint waits;
    longint holds;
    running = name;
    default_settings();
    bench_clear();
    make_pool();
    errors = model.errors + bench_errors;
    start = model.cycle;
    grants = model.stat_grants;
    fences = model.stat_fences;
    viols = model.stat_viols;
    frees = model.stat_frees;
    conflicts = model.stat_conflicts;
    cleared = model.stat_flushed_stores;
    checked = loads_checked;
    waits = load_waits;
    holds = port_holds;
    watchdog = start + (name == "random" ? 90000 : 30000);
    start_up();
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "random": begin
        random_traffic(20000);
        check_bundle_orders();
      end
      "fence": test_fence();
      "backpressure": test_backpressure();
      "full": test_full();
      "flush": test_flush();
      "loads": test_loads();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "regs": test_regs();
      "bundle_order": test_bundle_order();
      "freed_late": test_freed_late();
      "search_retire": test_search_retire();
      "port_hold": test_port_hold();
      default: bench_fail($sformatf("unknown test %s", name));
    endcase
    cycles(10);
    if (model.errors + bench_errors == errors) begin
      $display("RESULT test %s passed: %0d cycles, %0d stores to the L1, %0d fences, %0d violations, %0d flushes",
               name, model.cycle - start, model.stat_grants - grants, model.stat_fences - fences,
               model.stat_viols - viols, n_flushes);
      $display("RESULT %0d loads freed, %0d bank conflicts, %0d entries cleared by flushes", model.stat_frees - frees,
               model.stat_conflicts - conflicts, model.stat_flushed_stores - cleared);
      $display("RESULT %0d load values checked, %0d cycles of loads held for an older store, %0d cycles of port 0 held idle",
               loads_checked - checked, load_waits - waits, port_holds - holds);
    end else
      $display("RESULT test %s failed: %0d model mismatches and bench failures", name,
               model.errors + bench_errors - errors);
  endtask

  // +test= takes one test or several, separated by commas, each from its own reset
  initial begin
    int seed;
    string names[$];
    model = new();
    bench_errors = 0;
    bench_shown = 0;
    bench_on = 0;
    cyc = 0;
    loads_checked = 0;
    load_waits = 0;
    port_holds = 0;
    serial_next = 1;
    core_live = 0;
    dut_up = 0;
    csr_check_on = 0;
    csr_prev_ack = 0;
    csr_prev_rdata = 0;
    csr_reading = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h2545_f491_4f6c_dd1d);
    for (int i = 0; i < test_name.len(); i++) rng = (rng ^ 64'(test_name[i])) * 64'h100_0000_01b3;
    if (rng == 0) rng = 1;
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          if (i > from) names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
    end
    if (FILTER_DEPTH != LOADS)
      bench_fail($sformatf("filter depth %0d in the testbench, %0d in the reference model", FILTER_DEPTH, LOADS));
    else
      foreach (names[i]) run_test(names[i]);
    finish_run();
  end

endmodule
