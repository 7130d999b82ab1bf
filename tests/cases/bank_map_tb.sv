// Bank map of release 1.6: every entry's address, data and byte mask through both address banks
`timescale 1ns/1ps

module bank_map_tb;

  localparam int STORE_ENTRIES = 128;
  localparam int QUEUE_SLOTS = 6;
  localparam int RETIRE_DELAY = 4;
  localparam int VISIBLE_DELAY = 2;
  localparam int SENIOR_DELAY = 2;
  localparam int GRANT_TO_OFFER = 2;
  localparam int SYNC_STAGES = 2;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_STORES = 1024;
  localparam int MAX_CYCLES = 12000;
  localparam int DRAIN_LIMIT = 800;
  localparam int FLUSH_LIMIT = 400;
  localparam int REPORT_LIMIT = 20;
  localparam int STRETCH_MIN = 64;
  localparam int TIGHT_REUSE_MIN = 8;
  localparam int NEVER = 32'h7fff_ffff;
  localparam int NONE = -1;
  localparam int HOLE = -2;

  localparam bit ADDRESS = 1'b0;
  localparam bit DATA = 1'b1;

  typedef enum int {L1_ALWAYS, L1_HOLD, L1_PORT0_ONLY, L1_PATTERN} l1_mode_t;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  logic        sta0_valid = 1'b0;
  logic [6:0]  sta0_idx = '0;
  logic [8:0]  sta0_age = '0;
  logic [45:0] sta0_addr = '0;
  logic [7:0]  sta0_mask = '0;
  logic [1:0]  sta0_attr = '0;
  wire         sta0_ready;
  logic        sta1_valid = 1'b0;
  logic [6:0]  sta1_idx = '0;
  logic [8:0]  sta1_age = '0;
  logic [45:0] sta1_addr = '0;
  logic [7:0]  sta1_mask = '0;
  logic [1:0]  sta1_attr = '0;
  wire         sta1_ready;

  logic        std0_valid = 1'b0;
  logic [6:0]  std0_idx = '0;
  logic [63:0] std0_data = '0;
  wire         std0_ready;
  logic        std1_valid = 1'b0;
  logic [6:0]  std1_idx = '0;
  logic [63:0] std1_data = '0;
  wire         std1_ready;

  logic        ldu_ex0_valid = 1'b0;
  logic [6:0]  ldu_ex0_idx = '0;
  logic [8:0]  ldu_ex0_age = '0;
  logic [45:0] ldu_ex0_addr = '0;
  logic [7:0]  ldu_ex0_mask = '0;
  logic        ldu_ex1_valid = 1'b0;
  logic [6:0]  ldu_ex1_idx = '0;
  logic [8:0]  ldu_ex1_age = '0;
  logic [45:0] ldu_ex1_addr = '0;
  logic [7:0]  ldu_ex1_mask = '0;
  logic        ldu_cp0_valid = 1'b0;
  logic [6:0]  ldu_cp0_idx = '0;
  logic        ldu_cp1_valid = 1'b0;
  logic [6:0]  ldu_cp1_idx = '0;

  logic        rob_ret_valid = 1'b0;
  logic [3:0]  rob_ret_store = '0;
  logic [3:0]  rob_ret_load = '0;
  logic        rob_flush_valid = 1'b0;
  logic [7:0]  rob_flush_sq_pos = '0;
  logic [7:0]  rob_flush_lq_pos = '0;
  wire         rob_viol_valid;
  wire  [6:0]  rob_viol_idx;
  wire  [8:0]  rob_viol_age;
  wire  [1:0]  rob_sq_freed;
  wire  [2:0]  rob_lq_freed;

  logic        snp_valid = 1'b0;
  logic [45:6] snp_addr = '0;

  wire         l1s0_valid;
  wire  [45:0] l1s0_addr;
  wire  [63:0] l1s0_data;
  wire  [7:0]  l1s0_mask;
  logic        l1s0_ready = 1'b1;
  wire         l1s1_valid;
  wire  [45:0] l1s1_addr;
  wire  [63:0] l1s1_data;
  wire  [7:0]  l1s1_mask;
  logic        l1s1_ready = 1'b1;
  logic [1:0]  l1_ack_count = '0;

  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [5:0]  csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire         csr_ack;
  wire  [31:0] csr_rdata;

  jibe_sq dut (.*);

  // Clocks
  function automatic real core_half_period();
    real period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    return $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
  endfunction

  initial begin
    real half_ns;
    half_ns = core_half_period();
    forever #(half_ns) core_clk = ~core_clk;
  end

  initial forever #5.0 cfg_clk = ~cfg_clk;

  // Failures, counted by check
  localparam int CHECK_ADDRESS_READY = 0;
  localparam int CHECK_DATA_READY = 1;
  localparam int CHECK_PORTS = 2;
  localparam int CHECK_FREED = 3;
  localparam int CHECK_RESET = 4;
  localparam int CHECK_OTHER = 5;
  localparam int CHECKS = 6;

  int failure_count = 0;
  int check_failures[CHECKS] = '{default: 0};

  function automatic string check_name(int check);
    case (check)
      CHECK_ADDRESS_READY: return "sta ready rule";
      CHECK_DATA_READY: return "std ready rule";
      CHECK_PORTS: return "L1 ports";
      CHECK_FREED: return "rob_sq_freed";
      CHECK_RESET: return "outputs in reset";
      default: return "other outputs and set-up";
    endcase
  endfunction

  function automatic void fail(int check, string message);
    failure_count++;
    check_failures[check]++;
    if (failure_count <= REPORT_LIMIT) $display("bank_map: failure: %s", message);
  endfunction

  // Sign-off's bench runs read the BENCH line, which has to be the last line printed.
  function automatic void print_verdict(bit passed);
    if (passed) begin
      $display("bank_map: PASS");
      $display("BENCH PASS");
    end else begin
      $display("bank_map: FAIL");
      $display("BENCH FAIL");
    end
  endfunction

  function automatic void give_up(string message);
    $display("bank_map: failure: %s", message);
    print_verdict(1'b0);
    $fatal(1, "bank_map: %s", message);
  endfunction

  // Cycle count
  // cycle n ends with the n-th rising edge of core_clk. Inputs change at the falling edge inside
  // their cycle and outputs are sampled at the rising edge that ends it.
  int cycle = 1;
  int ready_from = NEVER;

  // Stores
  typedef struct {
    int position;
    logic [45:0] addr;
    logic [7:0] mask;
    logic [63:0] data;
    bit doomed;
    bit flushed;
    int addr_cycle;
    int addr_visible;
    int data_cycle;
    int data_visible;
    int retire_cycle;
    int grant_cycle;
    int take_cycle;
  } store_t;

  store_t stores[MAX_STORES];
  int store_count = 0;
  int next_position = 0;
  int returned_position = 0;
  logic [7:0] entry_mask[STORE_ENTRIES] = '{default: 8'h00};
  int entry_returned[STORE_ENTRIES] = '{default: -1};
  int word_owner[logic [42:0]];

  // Every store has a word of its own, so port 1 never holds one back under the same-word rule.
  function automatic logic [45:0] word_address(int id);
    logic [42:0] word = 43'(id) * 43'h2e5_bf27_1a3d ^ 43'h1a5_0c3f_96e1;
    return {word, 3'b000};
  endfunction

  function automatic logic [63:0] word_data(int id);
    return {32'(id) * 32'h9e37_79b9, 16'hd47a, 16'(id)};
  endfunction

  function automatic int entry_of(int id);
    return stores[id].position % STORE_ENTRIES;
  endfunction

  // Core side
  // unreleased holds the stores not yet granted in program order, outq the granted stores not yet
  // popped from the output queue, with HOLE for a slot taken on port 0 while port 1 was refused.
  int unretired[$];
  int unreleased[$];
  int outq[$];
  int address_plan0[$];
  int address_plan1[$];
  int data_plan0[$];
  int data_plan1[$];
  int presented[2][2] = '{'{NONE, NONE}, '{NONE, NONE}};
  int plan_start[2] = '{0, 0};

  // A new store takes the next position and, in its entry, a mask unlike the entry's last one.
  function automatic int add_store(bit doomed);
    int id = store_count;
    int entry = next_position % STORE_ENTRIES;
    logic [7:0] mask = 8'(id * 77 + 19);
    if (id >= MAX_STORES) give_up("bench runs out of stores");
    while (mask == 8'h00 || mask == entry_mask[entry]) mask = mask * 8'd5 + 8'd3;
    stores[id] = '{next_position, word_address(id), mask, word_data(id), doomed, 1'b0,
                   -1, -1, -1, -1, -1, -1, -1};
    entry_mask[entry] = mask;
    word_owner[stores[id].addr[45:3]] = id;
    next_position++;
    store_count++;
    unretired.push_back(id);
    unreleased.push_back(id);
    return id;
  endfunction

  function automatic void plan(bit kind, int first_id, int second_id);
    if (kind == ADDRESS) begin
      address_plan0.push_back(first_id);
      address_plan1.push_back(second_id);
    end else begin
      data_plan0.push_back(first_id);
      data_plan1.push_back(second_id);
    end
  endfunction

  // Stores first to first + count - 1 in pairs of consecutive entries, which never meet
  function automatic void plan_in_order(bit kind, int first, int count);
    for (int k = 0; k < count; k += 2) plan(kind, first + k, k + 1 < count ? first + k + 1 : NONE);
  endfunction

  // Groups of eight stores in pairs of one parity, out of program order. Half of the pairs have
  // equal idx[1:0] and half differ in idx[1], and the younger store goes first on either port.
  function automatic void plan_one_parity(bit kind, int first, int count);
    for (int base = first; base < first + count; base += 8) begin
      plan(kind, base + 4, base);
      plan(kind, base + 2, base + 6);
      plan(kind, base + 1, base + 3);
      plan(kind, base + 7, base + 5);
    end
  endfunction

  function automatic int plan_size(bit kind);
    return kind == ADDRESS ? address_plan0.size() : data_plan0.size();
  endfunction

  function automatic int plan_front(bit kind, int port);
    if (kind == ADDRESS) return port == 0 ? address_plan0[0] : address_plan1[0];
    return port == 0 ? data_plan0[0] : data_plan1[0];
  endfunction

  function automatic void plan_pop(bit kind);
    if (kind == ADDRESS) begin
      void'(address_plan0.pop_front());
      void'(address_plan1.pop_front());
    end else begin
      void'(data_plan0.pop_front());
      void'(data_plan1.pop_front());
    end
  endfunction

  // The entry of a store is free once every older entry is returned, counting the returns shown
  // in this cycle, which the core may use at once.
  function automatic bit sendable(int id, int freed_now);
    if (id == NONE) return 1'b1;
    return stores[id].position < returned_position + freed_now + STORE_ENTRIES;
  endfunction

  // A pair stays on the ports until it is taken. The core sends nothing for a flushed store after
  // the flush cycle.
  function automatic void present(bit kind, int freed_now);
    int first_id;
    int second_id;
    for (int port = 0; port < 2; port++) begin
      if (presented[kind][port] >= 0 && stores[presented[kind][port]].flushed) begin
        presented[kind][port] = NONE;
      end
    end
    if (cycle < plan_start[kind] || presented[kind][0] != NONE || presented[kind][1] != NONE) return;
    while (plan_size(kind) > 0) begin
      first_id = plan_front(kind, 0);
      second_id = plan_front(kind, 1);
      if (first_id >= 0 && stores[first_id].flushed) first_id = NONE;
      if (second_id >= 0 && stores[second_id].flushed) second_id = NONE;
      if (first_id == NONE && second_id == NONE) begin
        plan_pop(kind);
      end else begin
        if (sendable(first_id, freed_now) && sendable(second_id, freed_now)) begin
          presented[kind][0] = first_id;
          presented[kind][1] = second_id;
          plan_pop(kind);
        end
        break;
      end
    end
  endfunction

  function automatic void drive_ports();
    int id;
    id = presented[ADDRESS][0];
    sta0_valid = id >= 0;
    if (id >= 0) begin
      sta0_idx = 7'(entry_of(id));
      sta0_age = 9'(stores[id].position);
      sta0_addr = stores[id].addr;
      sta0_mask = stores[id].mask;
    end
    id = presented[ADDRESS][1];
    sta1_valid = id >= 0;
    if (id >= 0) begin
      sta1_idx = 7'(entry_of(id));
      sta1_age = 9'(stores[id].position);
      sta1_addr = stores[id].addr;
      sta1_mask = stores[id].mask;
    end
    id = presented[DATA][0];
    std0_valid = id >= 0;
    if (id >= 0) begin
      std0_idx = 7'(entry_of(id));
      std0_data = stores[id].data;
    end
    id = presented[DATA][1];
    std1_valid = id >= 0;
    if (id >= 0) begin
      std1_idx = 7'(entry_of(id));
      std1_data = stores[id].data;
    end
  endfunction

  // Retire
  // Up to four stores a cycle in program order, each at least four cycles after its address
  // transfer. Stores that are to be flushed never retire. Other ops fill the free slots.
  function automatic logic [3:0] bundle_slots(int count);
    case (count)
      1: return cycle % 2 ? 4'b0001 : 4'b0100;
      2: return cycle % 2 ? 4'b0011 : 4'b1010;
      3: return cycle % 2 ? 4'b0111 : 4'b1101;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic void drive_retire();
    int count = 0;
    int id;
    rob_ret_valid = 1'b0;
    rob_ret_store = 4'b0000;
    rob_ret_load = 4'b0000;
    while (count < 4 && count < unretired.size()) begin
      id = unretired[count];
      if (stores[id].doomed || stores[id].addr_cycle < 0 || stores[id].addr_cycle + RETIRE_DELAY > cycle) break;
      count++;
    end
    if (count == 0) return;
    for (int k = 0; k < count; k++) begin
      id = unretired.pop_front();
      stores[id].retire_cycle = cycle;
    end
    rob_ret_valid = 1'b1;
    rob_ret_store = bundle_slots(count);
  endfunction

  // Flush
  // Armed with the first flushed position and a trigger: with no trigger it acts in the next
  // cycle, with delay 0 in the cycle in which the trigger store's address transfer is taken, and
  // with delay d that many cycles after it.
  bit flush_armed = 1'b0;
  int flush_position = 0;
  int flush_trigger = NONE;
  int flush_delay = 0;
  int flush_cycle = -1;
  int flush_count = 0;

  function automatic void arm_flush(int position, int trigger, int delay);
    flush_armed = 1'b1;
    flush_position = position;
    flush_trigger = trigger;
    flush_delay = delay;
  endfunction

  function automatic void remove_flushed(ref int list[$]);
    int kept[$];
    foreach (list[k]) if (!stores[list[k]].flushed) kept.push_back(list[k]);
    list = kept;
  endfunction

  function automatic void drive_flush();
    bit fire;
    rob_flush_valid = 1'b0;
    if (!flush_armed) return;
    if (flush_trigger == NONE) begin
      fire = 1'b1;
    end else if (flush_delay == 0) begin
      fire = (presented[ADDRESS][0] == flush_trigger || presented[ADDRESS][1] == flush_trigger) &&
             sta0_ready === 1'b1;
    end else begin
      fire = stores[flush_trigger].addr_cycle >= 0 &&
             cycle == stores[flush_trigger].addr_cycle + flush_delay;
    end
    if (!fire) return;

    for (int id = store_count - 1; id >= 0; id--) begin
      if (!stores[id].flushed) begin
        if (stores[id].position < flush_position) break;
        if (!stores[id].doomed || stores[id].retire_cycle >= 0) begin
          give_up($sformatf("bench flushes store %0d, which is retired or not meant to be flushed", id));
        end
        stores[id].flushed = 1'b1;
      end
    end
    remove_flushed(unretired);
    remove_flushed(unreleased);
    next_position = flush_position;
    rob_flush_valid = 1'b1;
    rob_flush_sq_pos = 8'(flush_position);
    rob_flush_lq_pos = 8'h00;
    flush_cycle = cycle;
    flush_count++;
    flush_armed = 1'b0;
  endfunction

  // L1 side
  // The L1 never takes port 1 while it refuses a store offered on port 0, and acknowledges each
  // store in the cycle after it takes it.
  l1_mode_t l1_mode = L1_ALWAYS;
  int schedule_start = -1;
  int ack_pending = 0;
  logic [31:0] pattern_state = 32'h1d87_2b41;

  function automatic l1_mode_t scheduled_mode(int offset);
    if (offset < 24) return L1_ALWAYS;
    if (offset < 70) return L1_HOLD;
    if (offset < 84) return L1_PORT0_ONLY;
    if (offset < 124) return L1_PATTERN;
    return L1_ALWAYS;
  endfunction

  function automatic void drive_l1();
    bit take0;
    bit take1;
    if (schedule_start >= 0) l1_mode = scheduled_mode(cycle - schedule_start);
    pattern_state ^= pattern_state << 13;
    pattern_state ^= pattern_state >> 17;
    pattern_state ^= pattern_state << 5;
    case (l1_mode)
      L1_HOLD: {take0, take1} = 2'b00;
      L1_PORT0_ONLY: {take0, take1} = {1'b1, l1s0_valid !== 1'b1};
      L1_PATTERN: {take0, take1} = {pattern_state[3] | pattern_state[9], pattern_state[17]};
      default: {take0, take1} = 2'b11;
    endcase
    l1s0_ready = take0;
    l1s1_ready = take1 && (take0 || l1s0_valid !== 1'b1);
    l1_ack_count = 2'(ack_pending > 3 ? 3 : ack_pending);
    ack_pending -= int'(l1_ack_count);
  endfunction

  function automatic void drive_cycle();
    int freed_now = 0;
    if (cycle < ready_from) return;
    if (!$isunknown(rob_sq_freed)) freed_now = int'(rob_sq_freed);
    present(ADDRESS, freed_now);
    present(DATA, freed_now);
    drive_ports();
    drive_retire();
    drive_flush();
    drive_l1();
  endfunction

  task automatic step();
    @(negedge core_clk);
    drive_cycle();
  endtask

  // Reference of the release path
  int granted_total = 0;
  int popped_total = 0;
  int taken_before = 0;
  bit address_met = 1'b0;
  bit data_met = 1'b0;
  string address_met_note = "";
  string data_met_note = "";

  function automatic bit shown(int slot);
    return slot < outq.size() && outq[slot] >= 0 && stores[outq[slot]].grant_cycle <= cycle - GRANT_TO_OFFER;
  endfunction

  function automatic bit grantable(int id);
    return stores[id].retire_cycle >= 0 && stores[id].retire_cycle + SENIOR_DELAY <= cycle &&
           stores[id].addr_visible >= 0 && stores[id].addr_visible <= cycle &&
           stores[id].data_visible >= 0 && stores[id].data_visible <= cycle;
  endfunction

  function automatic string owner(logic [45:0] addr, logic [63:0] data);
    int id;
    string text = "";
    if (word_owner.exists(addr[45:3])) begin
      id = word_owner[addr[45:3]];
      text = $sformatf("store %0d's address, entry %0d%s%s", id, entry_of(id), stores[id].flushed ? ", flushed" : "",
                       stores[id].take_cycle >= 0 ? $sformatf(", taken in cycle %0d", stores[id].take_cycle) : "");
    end else begin
      text = "no store's address";
    end
    id = int'(data[15:0]);
    if (data[31:16] == 16'hd47a && id < store_count && data == stores[id].data && addr !== stores[id].addr) begin
      text = {text, $sformatf(", store %0d's data%s", id, stores[id].flushed ? " (flushed)" : "")};
    end
    return text;
  endfunction

  function automatic string describe(logic [45:0] addr, logic [63:0] data, logic [7:0] mask);
    return $sformatf("addr %h data %h mask %h (%s)", addr, data, mask, owner(addr, data));
  endfunction

  function automatic void check_port(int port, int id, logic valid, logic [45:0] addr,
                                     logic [63:0] data, logic [7:0] mask);
    string wrong = "";
    if (valid !== (id >= 0)) begin
      fail(CHECK_PORTS, $sformatf("cycle %0d: l1s%0d_valid is %b, expected %0d%s", cycle, port, valid,
                                  id >= 0, id >= 0 ? $sformatf(" with store %0d", id) :
                                  $sformatf(", port shows %s", describe(addr, data, mask))));
      return;
    end
    if (id < 0) return;
    if (addr !== stores[id].addr) wrong = {wrong, " address"};
    if (data !== stores[id].data) wrong = {wrong, " data"};
    if (mask !== stores[id].mask) wrong = {wrong, " mask"};
    if (wrong != "") begin
      fail(CHECK_PORTS, $sformatf("cycle %0d: l1s%0d, wrong%s: shows %s, expected store %0d (entry %0d) addr %h data %h mask %h",
                                  cycle, port, wrong, describe(addr, data, mask), id, entry_of(id),
                                  stores[id].addr, stores[id].data, stores[id].mask));
    end
  endfunction

  function automatic void check_ready(int check, string kind, logic ready0, logic ready1, bit expected,
                                      string note);
    if (ready0 !== expected || ready1 !== expected) begin
      fail(check, $sformatf("cycle %0d: %s0_ready %b, %s1_ready %b, expected %0d%s", cycle, kind, ready0,
                            kind, ready1, expected, note));
    end
  endfunction

  // Watch of case 1 and of the stretch in case 2
  bit coverage_on = 1'b0;
  bit left_on[2][STORE_ENTRIES];
  int stretch = 0;
  int longest_stretch = 0;
  int address_meetings = 0;
  int meetings_apart = 0;
  int data_meetings = 0;
  int tight_reuses = 0;
  int address_ready_low = 0;
  int room_waits = 0;

  function automatic void take(int port, int id);
    stores[id].take_cycle = cycle;
    if (coverage_on) left_on[port][entry_of(id)] = 1'b1;
  endfunction

  function automatic void record_transfer(bit kind, int port, bit met);
    int id = presented[kind][port];
    int entry;
    if (id < 0) give_up($sformatf("cycle %0d: transfer on a port that the bench left idle", cycle));
    entry = entry_of(id);
    if (stores[id].position >= returned_position + STORE_ENTRIES) begin
      fail(CHECK_OTHER, $sformatf("cycle %0d: bench set-up, store %0d sent before its entry was returned", cycle, id));
    end
    if (stores[id].addr_cycle < 0 && stores[id].data_cycle < 0 && entry_returned[entry] == cycle) tight_reuses++;
    if (kind == ADDRESS) begin
      stores[id].addr_cycle = cycle;
      stores[id].addr_visible = cycle + VISIBLE_DELAY + int'(port == 1 && met);
    end else begin
      stores[id].data_cycle = cycle;
      stores[id].data_visible = cycle + VISIBLE_DELAY + int'(port == 1 && met);
    end
    presented[kind][port] = NONE;
  endfunction

  function automatic void watch_reset();
    if (cycle >= 2 && (sta0_ready !== 1'b0 || sta1_ready !== 1'b0 || std0_ready !== 1'b0 ||
                       std1_ready !== 1'b0 || l1s0_valid !== 1'b0 || l1s1_valid !== 1'b0 ||
                       rob_viol_valid !== 1'b0 || rob_sq_freed !== 2'd0 || rob_lq_freed !== 3'd0)) begin
      fail(CHECK_RESET, $sformatf("cycle %0d: in reset, ready %b%b%b%b, l1s valid %b%b, viol %b, freed %0d %0d",
                                  cycle, sta0_ready, sta1_ready, std0_ready, std1_ready, l1s0_valid,
                                  l1s1_valid, rob_viol_valid, rob_sq_freed, rob_lq_freed));
    end
  endfunction

  function automatic void watch();
    int expect0 = NONE;
    int expect1 = NONE;
    bit take0;
    bit take1;
    bit hole;
    int taken_now;
    int used;
    int grants = 0;
    bit sta_take0;
    bit sta_take1;
    bit std_take0;
    bit std_take1;

    if (cycle < ready_from) begin
      watch_reset();
      return;
    end

    // Intake ready rule
    check_ready(CHECK_ADDRESS_READY, "sta", sta0_ready, sta1_ready, !address_met, address_met_note);
    check_ready(CHECK_DATA_READY, "std", std0_ready, std1_ready, !data_met, data_met_note);
    if (sta0_ready !== 1'b1) address_ready_low++;

    // L1 ports against the queue of granted stores
    hole = outq.size() > 0 && outq[0] == HOLE;
    if (hole) begin
      if (shown(1)) expect1 = outq[1];
    end else if (shown(0)) begin
      expect0 = outq[0];
      if (shown(1)) expect1 = outq[1];
    end
    check_port(0, expect0, l1s0_valid, l1s0_addr, l1s0_data, l1s0_mask);
    check_port(1, expect1, l1s1_valid, l1s1_addr, l1s1_data, l1s1_mask);
    take0 = expect0 >= 0 && l1s0_ready === 1'b1;
    take1 = expect1 >= 0 && l1s1_ready === 1'b1;
    if (expect0 >= 0 && !take0 && take1) give_up($sformatf("cycle %0d: bench L1 takes port 1 while refusing port 0", cycle));
    if (take0) take(0, expect0);
    if (take1) take(1, expect1);
    taken_now = int'(take0) + int'(take1);
    ack_pending += taken_now;

    // Returns
    if (rob_sq_freed !== 2'(taken_before)) begin
      fail(CHECK_FREED, $sformatf("cycle %0d: rob_sq_freed %b, expected %0d for the stores taken in cycle %0d",
                                  cycle, rob_sq_freed, taken_before, cycle - 1));
    end
    if (!$isunknown(rob_sq_freed)) begin
      for (int k = 0; k < int'(rob_sq_freed); k++) begin
        entry_returned[(returned_position + k) % STORE_ENTRIES] = cycle;
      end
      returned_position += int'(rob_sq_freed);
    end
    taken_before = taken_now;

    // No loads and no snoops, so nothing is ever reported
    if (rob_viol_valid !== 1'b0 || rob_lq_freed !== 3'd0) begin
      fail(CHECK_OTHER, $sformatf("cycle %0d: rob_viol_valid %b, rob_lq_freed %b with no loads", cycle,
                                  rob_viol_valid, rob_lq_freed));
    end

    // Grants of this cycle, with room seen as it stood before this cycle's pops
    used = granted_total - popped_total;
    while (grants < 2 && grants < unreleased.size() && grantable(unreleased[grants]) &&
           used + grants + 1 <= QUEUE_SLOTS) begin
      grants++;
    end
    if (grants < 2 && grants < unreleased.size() && grantable(unreleased[grants])) room_waits++;

    // Pops: the taken prefix, or a hole when port 0 is taken and port 1 refused
    if (hole) begin
      if (take1) begin
        void'(outq.pop_front());
        void'(outq.pop_front());
        popped_total += 2;
      end
    end else if (take0 && take1) begin
      void'(outq.pop_front());
      void'(outq.pop_front());
      popped_total += 2;
    end else if (take0 && expect1 >= 0) begin
      outq[0] = HOLE;
    end else if (take0) begin
      void'(outq.pop_front());
      popped_total += 1;
    end

    for (int k = 0; k < grants; k++) begin
      int id = unreleased.pop_front();
      stores[id].grant_cycle = cycle;
      outq.push_back(id);
      granted_total++;
    end

    // Transfers of this cycle
    sta_take0 = sta0_valid === 1'b1 && sta0_ready === 1'b1;
    sta_take1 = sta1_valid === 1'b1 && sta1_ready === 1'b1;
    std_take0 = std0_valid === 1'b1 && std0_ready === 1'b1;
    std_take1 = std1_valid === 1'b1 && std1_ready === 1'b1;
    address_met = sta_take0 && sta_take1 && sta0_idx[0] == sta1_idx[0];
    data_met = std_take0 && std_take1 && std0_idx[0] == std1_idx[0];
    address_met_note = address_met ? $sformatf(" after address transfers to entries %0d and %0d in cycle %0d",
                                               sta0_idx, sta1_idx, cycle) : "";
    data_met_note = data_met ? $sformatf(" after data transfers to entries %0d and %0d in cycle %0d",
                                         std0_idx, std1_idx, cycle) : "";
    if (address_met) begin
      address_meetings++;
      if (sta0_idx[1] != sta1_idx[1]) meetings_apart++;
    end
    if (data_met) data_meetings++;
    if (sta_take0) record_transfer(ADDRESS, 0, address_met);
    if (sta_take1) record_transfer(ADDRESS, 1, address_met);
    if (std_take0) record_transfer(DATA, 0, data_met);
    if (std_take1) record_transfer(DATA, 1, data_met);

    if (sta0_valid === 1'b1 && sta1_valid === 1'b1 && sta0_idx[0] == sta1_idx[0]) begin
      stretch++;
      if (stretch > longest_stretch) longest_stretch = stretch;
    end else begin
      stretch = 0;
    end
  endfunction

  always @(posedge core_clk) begin
    watch();
    cycle++;
    if (cycle >= MAX_CYCLES) give_up($sformatf("time-out at cycle %0d", cycle));
  end

  // Waits
  function automatic bit quiet();
    return address_plan0.size() == 0 && data_plan0.size() == 0 && presented[ADDRESS][0] == NONE &&
           presented[ADDRESS][1] == NONE && presented[DATA][0] == NONE && presented[DATA][1] == NONE &&
           unretired.size() == 0 && unreleased.size() == 0 && outq.size() == 0 &&
           returned_position == next_position && ack_pending == 0 && !flush_armed;
  endfunction

  task automatic drain(string label);
    int waited = 0;
    while (!quiet()) begin
      step();
      waited++;
      if (waited > DRAIN_LIMIT) begin
        give_up($sformatf("%s: not drained after %0d cycles, %0d stores not retired, %0d not granted, %0d in the output queue, %0d entries not returned",
                          label, DRAIN_LIMIT, unretired.size(), unreleased.size(), outq.size(),
                          next_position - returned_position));
      end
    end
    step();
  endtask

  task automatic wait_flush(string label);
    int waited = 0;
    while (flush_armed) begin
      step();
      waited++;
      if (waited > FLUSH_LIMIT) give_up($sformatf("%s: flush trigger never met", label));
    end
  endtask

  function automatic void check_left(string label, int id);
    if (stores[id].take_cycle < 0) begin
      fail(CHECK_OTHER, $sformatf("%s: store %0d never taken", label, id));
    end
  endfunction

  // Case 1: every entry leaves on both L1 ports
  // In the first pass stores leave in pairs from entry 0, so even entries go out on port 0 and odd
  // ones on port 1. One store sent alone then moves the pairing by one entry for the second pass.
  task automatic case_port_map();
    int first;
    int missing = 0;
    foreach (left_on[port, entry]) left_on[port][entry] = 1'b0;
    coverage_on = 1'b1;

    first = store_count;
    for (int k = 0; k < STORE_ENTRIES; k++) void'(add_store(1'b0));
    plan_in_order(ADDRESS, first, STORE_ENTRIES);
    plan_in_order(DATA, first, STORE_ENTRIES);
    plan_start[DATA] = cycle + 3;
    drain("case 1, first pass");

    first = store_count;
    void'(add_store(1'b0));
    plan(ADDRESS, first, NONE);
    plan(DATA, first, NONE);
    drain("case 1, single store");

    // Data ahead of the addresses in the second pass
    first = store_count;
    for (int k = 0; k < STORE_ENTRIES; k++) void'(add_store(1'b0));
    plan_in_order(ADDRESS, first, STORE_ENTRIES);
    plan_in_order(DATA, first, STORE_ENTRIES);
    plan_start[ADDRESS] = cycle + 6;
    drain("case 1, second pass");
    coverage_on = 1'b0;

    for (int entry = 0; entry < STORE_ENTRIES; entry++) begin
      for (int port = 0; port < 2; port++) begin
        if (!left_on[port][entry]) begin
          missing++;
          fail(CHECK_OTHER, $sformatf("case 1: bench set-up, entry %0d never left on port %0d", entry, port));
        end
      end
    end
    $display("bank_map: case 1: %0d stores, %0d of 256 entry and port pairs seen, %0d address meetings",
             store_count, 2 * STORE_ENTRIES - missing, address_meetings);
  endtask

  // Case 2: one parity on both address ports in every cycle, two flushes and an L1 that stops
  // The first flush comes in the cycle of a meeting pair whose port 1 store it removes, the second
  // a cycle after one, at the edge that would write the held store. The stores after each flush
  // take the flushed entries again with new masks.
  task automatic case_one_parity();
    int batch;
    int meetings_before = address_meetings;
    int apart_before = meetings_apart;
    int data_before = data_meetings;
    int low_before = address_ready_low;
    int room_before = room_waits;
    schedule_start = cycle;
    longest_stretch = 0;

    batch = store_count;
    for (int k = 0; k < 96; k++) void'(add_store(k >= 56));
    plan_one_parity(ADDRESS, batch, 96);
    plan_one_parity(DATA, batch, 48);
    plan_in_order(DATA, batch + 48, 48);
    plan_start[DATA] = cycle + 2;
    arm_flush(stores[batch + 56].position, batch + 70, 0);
    wait_flush("case 2, first flush");
    $display("bank_map: case 2: flush of positions from %0d in cycle %0d, store %0d's address taken on port 1 in that cycle",
             8'(stores[batch + 56].position), flush_cycle, batch + 70);

    batch = store_count;
    for (int k = 0; k < 64; k++) void'(add_store(k >= 48));
    plan_one_parity(ADDRESS, batch, 64);
    plan_in_order(DATA, batch, 64);
    arm_flush(stores[batch + 48].position, batch + 48, 1);
    wait_flush("case 2, second flush");
    $display("bank_map: case 2: flush of positions from %0d in cycle %0d, a cycle after store %0d's address met another",
             8'(stores[batch + 48].position), flush_cycle, batch + 48);

    // Data after the retire bundle
    batch = store_count;
    for (int k = 0; k < 24; k++) void'(add_store(1'b0));
    plan_in_order(ADDRESS, batch, 24);
    plan_in_order(DATA, batch, 24);
    plan_start[DATA] = cycle + 12;
    drain("case 2");
    schedule_start = -1;
    l1_mode = L1_ALWAYS;

    if (longest_stretch < STRETCH_MIN) begin
      fail(CHECK_OTHER, $sformatf("case 2: bench set-up, both sta ports valid with one parity for only %0d cycles",
                                  longest_stretch));
    end
    $display("bank_map: case 2: %0d cycles with both sta ports valid and equal idx[0], %0d address meetings (%0d with idx[1] apart), %0d data meetings, %0d cycles of sta_ready low",
             longest_stretch, address_meetings - meetings_before, meetings_apart - apart_before,
             data_meetings - data_before, address_ready_low - low_before);
    $display("bank_map: case 2: %0d cycles in which a store ready to leave waited for room in the output queue",
             room_waits - room_before);
  endtask

  // Case 3: entries taken again with new masks, right after their return and after a flush
  task automatic case_reuse_after_return();
    int first;
    int tight_before = tight_reuses;
    l1_mode = L1_HOLD;
    first = store_count;
    for (int k = 0; k < 160; k++) void'(add_store(1'b0));
    plan_in_order(ADDRESS, first, 160);
    plan_in_order(DATA, first, 160);
    while (stores[first + STORE_ENTRIES - 1].addr_cycle < 0) step();
    l1_mode = L1_PATTERN;
    drain("case 3, full queue");
    l1_mode = L1_ALWAYS;
    if (tight_reuses - tight_before < TIGHT_REUSE_MIN) begin
      fail(CHECK_OTHER, $sformatf("case 3: bench set-up, only %0d entries sent again in their return cycle",
                                  tight_reuses - tight_before));
    end
    $display("bank_map: case 3: 160 stores through a full queue, %0d entries sent again in the cycle of their return",
             tight_reuses - tight_before);
  endtask

  // Store C goes on both port 1s beside an older store of its parity, distance entries before it,
  // and is flushed in that cycle (delay 0) or in the next (delay 1). Store D then takes C's entry
  // with a new mask. Both releases meet on a distance of 4, only release 1.6 on a distance of 2.
  // With a distance of 4, D's data comes after its retire bundle, so a held data transfer of C
  // that the flush failed to drop would let D leave with C's data.
  task automatic case_reuse_after_flush(int delay, int distance);
    int first;
    int flushed_id;
    int reused_id;
    string label;
    string timing = "a cycle after";
    if (delay == 0) timing = "in the cycle of";
    label = $sformatf("case 3, flush %s a held transfer %0d entries apart", timing, distance);
    first = store_count;
    for (int k = 0; k < distance; k++) void'(add_store(1'b0));
    flushed_id = add_store(1'b1);
    plan_in_order(ADDRESS, first + 1, distance - 1);
    plan(ADDRESS, first, flushed_id);
    plan_in_order(DATA, first + 1, distance - 1);
    plan(DATA, first, flushed_id);
    arm_flush(stores[flushed_id].position, flushed_id, delay);
    wait_flush(label);
    reused_id = add_store(1'b0);
    plan(ADDRESS, reused_id, NONE);
    plan(DATA, reused_id, NONE);
    if (distance == 4) plan_start[DATA] = cycle + 12;
    drain(label);
    report_reuse(label, flushed_id, reused_id);
  endtask

  // C's data arrives and C is flushed. D takes the entry and retires before its own data, which
  // must not be taken from C.
  task automatic case_data_after_flush();
    int flushed_id;
    int reused_id;
    string label = "case 3, data of a flushed store";
    flushed_id = add_store(1'b1);
    plan(ADDRESS, flushed_id, NONE);
    plan(DATA, flushed_id, NONE);
    while (stores[flushed_id].data_cycle < 0 || stores[flushed_id].addr_cycle < 0) step();
    repeat (3) step();
    arm_flush(stores[flushed_id].position, NONE, 0);
    wait_flush(label);
    reused_id = add_store(1'b0);
    plan(ADDRESS, reused_id, NONE);
    plan(DATA, reused_id, NONE);
    plan_start[DATA] = cycle + 16;
    drain(label);
    if (stores[reused_id].grant_cycle < stores[reused_id].data_visible) begin
      fail(CHECK_OTHER, $sformatf("%s: store %0d granted in cycle %0d before its data", label, reused_id,
                                  stores[reused_id].grant_cycle));
    end
    report_reuse(label, flushed_id, reused_id);
  endtask

  function automatic void report_reuse(string label, int flushed_id, int reused_id);
    if (entry_of(flushed_id) != entry_of(reused_id) || stores[flushed_id].mask == stores[reused_id].mask) begin
      fail(CHECK_OTHER, $sformatf("%s: bench set-up, stores %0d and %0d do not share an entry with two masks",
                                  label, flushed_id, reused_id));
    end
    check_left(label, reused_id);
    $display("bank_map: %s: entry %0d, mask %h flushed in cycle %0d, mask %h sent in cycles %0d (address) and %0d (data), taken in cycle %0d",
             label, entry_of(reused_id), stores[flushed_id].mask, flush_cycle, stores[reused_id].mask,
             stores[reused_id].addr_cycle, stores[reused_id].data_cycle, stores[reused_id].take_cycle);
  endfunction

  // Both resets fall just after time 0, so that the asynchronous clears see an edge
  initial begin
    #(0.001);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  initial begin
    // Reset
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    ready_from = cycle + SYNC_STAGES;
    while (cycle < ready_from) step();

    case_port_map();
    case_one_parity();
    case_reuse_after_return();
    case_reuse_after_flush(0, 2);
    case_reuse_after_flush(1, 2);
    case_reuse_after_flush(0, 4);
    case_reuse_after_flush(1, 4);
    case_data_after_flush();

    // Verdict
    // A simulator may run on past $finish to the end of the block, so FAIL and $fatal sit in an
    // else branch rather than after the PASS branch.
    $display("bank_map: %0d cycles, %0d stores, %0d flushes, %0d address meetings", cycle, store_count,
             flush_count, address_meetings);
    for (int check = 0; check < CHECKS; check++) begin
      if (check_failures[check] > 0) $display("bank_map: %s: %0d failures", check_name(check), check_failures[check]);
    end
    if (failure_count > REPORT_LIMIT) begin
      $display("bank_map: %0d more failures not shown", failure_count - REPORT_LIMIT);
    end
    if (failure_count == 0) begin
      print_verdict(1'b1);
      $finish;
    end else begin
      print_verdict(1'b0);
      $fatal(1, "bank_map: %0d failures", failure_count);
    end
  end

  // Watchdog
  initial begin
    #(100us);
    give_up($sformatf("time-out at cycle %0d", cycle));
  end

endmodule
