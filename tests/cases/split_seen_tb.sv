// CTRL.SPLIT_SEEN (release 1.4): set, clear, priority and resets on exact core_clk cycles
`timescale 1ns/1ps

module split_seen_tb;

  localparam int CFG_RATIO = 8;
  localparam int RESET_CYCLES = 16;
  localparam int STORE_ENTRIES = 128;
  localparam int STREAM_STORES = 120;
  localparam int MAX_STORES = 1024;
  localparam int MAX_CYCLES = 20000;
  localparam int READY_LIMIT = 50;
  localparam int DRAIN_LIMIT = 400;
  localparam int ACK_LIMIT = 40;
  localparam int HOLD_LIMIT = 200;
  localparam int REFUSE_CYCLES = 4;
  localparam int RETIRE_DELAY = 4;
  localparam int RETIRE_TO_OFFER = 4;
  localparam int GRANT_TO_OFFER = 2;
  localparam int SYNC_STAGES = 2;
  localparam int REPORT_LIMIT = 20;

  localparam logic [5:0] CTRL = 6'd0;
  localparam logic [5:0] UNUSED_REGISTER = 6'd1;
  localparam logic [5:0] EVENT0 = 6'd8;
  localparam logic [5:0] EVENT1 = 6'd9;

  localparam logic [31:0] CTRL_RESET = 32'h0000_0003;
  localparam logic [31:0] CTRL_FIELDS = 32'h0000_0033;
  localparam logic [31:0] REL_EN0 = 32'h0000_0001;
  localparam logic [31:0] FENCE_STRICT = 32'h0000_0010;
  localparam logic [31:0] PAIR_SAME_WORD = 32'h0000_0020;
  localparam logic [31:0] SPLIT_SEEN = 32'h0000_0100;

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
  // cfg_clk runs at exactly eight core_clk periods, with its edges a quarter of a core_clk period
  // away from core_clk's. Every register access then crosses with the same latency, which the
  // bench measures once at the ports and then uses to place events on exact core_clk cycles.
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

  initial begin
    real half_ns;
    half_ns = core_half_period() * CFG_RATIO;
    #(half_ns / (2.0 * CFG_RATIO));
    forever #(half_ns) cfg_clk = ~cfg_clk;
  end

  // Failures
  int failure_count = 0;

  function automatic void fail(string message);
    failure_count++;
    if (failure_count <= REPORT_LIMIT) begin
      $display("split_seen: failure: %s", message);
    end
  endfunction

  // Verdict lines
  // Sign-off's bench runs read the BENCH line, which has to be the last line printed.
  function automatic void print_verdict(bit passed);
    if (passed) begin
      $display("split_seen: PASS");
      $display("BENCH PASS");
    end else begin
      $display("split_seen: FAIL");
      $display("BENCH FAIL");
    end
  endfunction

  task automatic give_up(string message);
    $display("split_seen: failure: %s", message);
    print_verdict(1'b0);
    $fatal(1, "split_seen: %s", message);
  endtask

  // Cycle count
  // cycle is the core_clk cycle in progress, and cycle n ends with the n-th rising edge. It runs
  // through resets. Inputs are driven at the falling edge inside their cycle, and outputs are
  // sampled at the rising edge that ends it.
  int cycle = 1;
  int cfg_edge_cycle = 0;

  // Stores
  typedef struct {
    logic [45:0] addr;
    logic [7:0] mask;
    logic [63:0] data;
    int address_cycle;
    int shown_cycle;
    int offer1_cycle;
    int hold_first;
    int hold_count;
  } store_t;

  store_t stores[MAX_STORES];
  int store_count = 0;
  int reset_first_store = 0;
  int l1_expected[$];
  int unretired[$];
  int stores_held = 0;
  int word_count = 0;
  logic [7:0] next_position = '0;
  logic [8:0] next_age = '0;

  // Reference of the bit
  // seen_after[n] is SPLIT_SEEN after the edge that ends cycle n, from the ports: set by a cycle
  // in which port 0 offers a store, port 1 does not, and port 1's payload is the next store in
  // program order (slot 1 holds it), and cleared by a reset cycle or by a clearing write whose
  // cycle is known.
  bit seen_after[MAX_CYCLES];
  bit clear_at[MAX_CYCLES];
  bit seen = 1'b0;
  bit core_watch = 1'b0;
  logic [31:0] ctrl_fields = CTRL_RESET;
  int read_delay = -1;
  int write_delay = -1;
  int l1_taken = 0;

  function automatic bit port_shows(int port, int id);
    if (port == 0) begin
      return l1s0_addr === stores[id].addr && l1s0_mask === stores[id].mask &&
             l1s0_data === stores[id].data;
    end
    return l1s1_addr === stores[id].addr && l1s1_mask === stores[id].mask &&
           l1s1_data === stores[id].data;
  endfunction

  function automatic void note_shown(int id);
    if (stores[id].shown_cycle < 0) stores[id].shown_cycle = cycle;
  endfunction

  function automatic void take(int port);
    int id;
    if (l1_expected.size() == 0) begin
      fail($sformatf("cycle %0d: L1 port %0d takes a store that was never sent", cycle, port));
      return;
    end
    id = l1_expected.pop_front();
    if (!port_shows(port, id)) begin
      fail($sformatf("cycle %0d: L1 port %0d takes %h, expected store %0d (%h) in program order",
                     cycle, port, port == 0 ? l1s0_data : l1s1_data, id, stores[id].data));
    end
    l1_taken++;
  endfunction

  function automatic void watch_ports();
    bit in_reset;
    bit hold;
    int front;
    int next;
    int id;
    in_reset = !core_watch || !(sta0_ready === 1'b1 && sta1_ready === 1'b1 &&
                                std0_ready === 1'b1 && std1_ready === 1'b1);
    hold = 1'b0;
    front = l1_expected.size() > 0 ? l1_expected[0] : -1;
    next = l1_expected.size() > 1 ? l1_expected[1] : -1;
    l1_taken = 0;

    if (!in_reset) begin
      if (l1s0_valid === 1'b1) begin
        if (front < 0 || !port_shows(0, front)) begin
          fail($sformatf("cycle %0d: port 0 offers %h, not the oldest store not yet taken",
                         cycle, l1s0_data));
        end else begin
          note_shown(front);
        end
      end else if (l1s0_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: l1s0_valid is %b", cycle, l1s0_valid));
      end

      if (l1s1_valid === 1'b1) begin
        id = l1s0_valid === 1'b1 ? next : front;
        if (id < 0 || !port_shows(1, id)) begin
          fail($sformatf("cycle %0d: port 1 offers %h, not the next store in program order",
                         cycle, l1s1_data));
        end else begin
          note_shown(id);
          if (stores[id].offer1_cycle < 0) stores[id].offer1_cycle = cycle;
        end
      end else if (l1s1_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: l1s1_valid is %b", cycle, l1s1_valid));
      end else if (l1s0_valid === 1'b1 && next >= 0 && port_shows(1, next)) begin
        hold = 1'b1;
        note_shown(next);
        if (stores[next].hold_first < 0) stores[next].hold_first = cycle;
        stores[next].hold_count++;
      end

      if (l1s0_valid === 1'b1 && l1s0_ready !== 1'b1 && l1s1_valid === 1'b1 &&
          l1s1_ready === 1'b1) begin
        fail($sformatf("cycle %0d: bench L1 takes port 1 while refusing port 0", cycle));
      end
      if (l1s0_valid === 1'b1 && l1s0_ready === 1'b1) take(0);
      if (l1s1_valid === 1'b1 && l1s1_ready === 1'b1) take(1);

      if ($isunknown(rob_sq_freed)) begin
        fail($sformatf("cycle %0d: rob_sq_freed is %b", cycle, rob_sq_freed));
      end else begin
        stores_held -= int'(rob_sq_freed);
      end
    end

    seen = !in_reset && (hold || (seen && !clear_at[cycle]));
    seen_after[cycle] = seen;
  endfunction

  always @(posedge core_clk) begin
    watch_ports();
    cycle++;
    if (cycle >= MAX_CYCLES) give_up($sformatf("time-out at cycle %0d", cycle));
  end

  // L1 acknowledgements, one cycle after the take
  always @(negedge core_clk) begin
    l1_ack_count <= 2'(l1_taken);
  end

  // Register port watch
  // csr_ack may rise only once for an open request, and csr_rdata may change only at that edge.
  bit request_open = 1'b0;
  bit request_acked = 1'b0;
  bit cfg_watch = 1'b0;
  logic ack_before = 1'b0;
  logic [31:0] rdata_before = '0;

  always @(posedge cfg_clk) begin
    if (cfg_edge_cycle != 0 && cycle != cfg_edge_cycle + CFG_RATIO) begin
      give_up($sformatf("cfg_clk edge in core_clk cycle %0d, expected %0d", cycle,
                        cfg_edge_cycle + CFG_RATIO));
    end
    cfg_edge_cycle = cycle;
    if (cfg_watch) begin
      if (csr_ack !== 1'b0 && csr_ack !== 1'b1) begin
        fail($sformatf("cycle %0d: csr_ack is %b", cycle, csr_ack));
      end else if (csr_ack === 1'b1 && ack_before === 1'b0) begin
        if (!request_open) begin
          fail($sformatf("cycle %0d: csr_ack rises with no request open", cycle));
        end else if (request_acked) begin
          fail($sformatf("cycle %0d: csr_ack rises twice for one request", cycle));
        end
        request_acked = 1'b1;
      end else if (csr_rdata !== rdata_before) begin
        fail($sformatf("cycle %0d: csr_rdata changes from %h to %h without a rising csr_ack",
                       cycle, rdata_before, csr_rdata));
      end
    end
    ack_before = csr_ack;
    rdata_before = csr_rdata;
  end

  // Register accesses
  // launch, when not 0, is the core_clk cycle of the cfg_clk edge that is to sample the request.
  task automatic csr_begin(input bit write, input logic [5:0] address, input logic [31:0] data,
                           input int launch, output int request_cycle, output int ack_cycle,
                           output logic [31:0] read_data);
    int waited = 0;
    @(negedge cfg_clk);
    while (launch > 0 && cfg_edge_cycle + CFG_RATIO < launch) @(negedge cfg_clk);
    if (launch > 0 && cfg_edge_cycle + CFG_RATIO != launch) begin
      give_up($sformatf("access planned for cycle %0d, next cfg_clk edge in cycle %0d", launch,
                        cfg_edge_cycle + CFG_RATIO));
    end
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    request_open = 1'b1;
    request_acked = 1'b0;
    @(posedge cfg_clk);
    request_cycle = cycle;
    if (write && address == CTRL && data[8] && write_delay >= 0) begin
      clear_at[request_cycle + write_delay] = 1'b1;
    end
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        give_up($sformatf("no csr_ack %0d cfg_clk cycles after the request in cycle %0d",
                          ACK_LIMIT, request_cycle));
      end
    end while (csr_ack !== 1'b1);
    ack_cycle = cycle;
    read_data = csr_rdata;
  endtask

  task automatic csr_end();
    int waited = 0;
    @(negedge cfg_clk);
    csr_req = 1'b0;
    request_open = 1'b0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > ACK_LIMIT) give_up("csr_ack stays high after the request fell");
    end while (csr_ack !== 1'b0);
  endtask

  task automatic csr_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            input int launch, output logic [31:0] read_data,
                            output int request_cycle, output int ack_cycle);
    csr_begin(write, address, data, launch, request_cycle, ack_cycle, read_data);
    csr_end();
    if (write && address == CTRL) ctrl_fields = data & CTRL_FIELDS;
  endtask

  task automatic csr_write_register(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    int request_cycle;
    int ack_cycle;
    csr_access(1'b1, address, data, 0, unused_data, request_cycle, ack_cycle);
  endtask

  // Access agent
  // A case posts an access here and goes on driving core_clk inputs until it collects the
  // result. The cases use no fork, because Verilator inlines their tasks into one long coroutine,
  // split it between two C++ functions, and left a fork's join in one and its declaration in the
  // other, so the build failed.
  bit access_posted = 1'b0;
  bit access_done = 1'b0;
  bit posted_write;
  logic [5:0] posted_address;
  logic [31:0] posted_data;
  int posted_launch;
  logic [31:0] posted_read_data;
  int posted_request_cycle;
  int posted_ack_cycle;

  initial forever begin
    wait (access_posted);
    csr_access(posted_write, posted_address, posted_data, posted_launch, posted_read_data,
               posted_request_cycle, posted_ack_cycle);
    access_posted = 1'b0;
    access_done = 1'b1;
  end

  task automatic post_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                             input int launch);
    if (access_posted) give_up("bench posts a register access while one is open");
    posted_write = write;
    posted_address = address;
    posted_data = data;
    posted_launch = launch;
    access_done = 1'b0;
    access_posted = 1'b1;
  endtask

  task automatic collect_access(output logic [31:0] read_data, output int request_cycle,
                                output int ack_cycle);
    wait (access_done);
    access_done = 1'b0;
    read_data = posted_read_data;
    request_cycle = posted_request_cycle;
    ack_cycle = posted_ack_cycle;
  endtask

  // Watches of the register port through a core_clk reset
  // ack_held_low: no request open before the reset may be acknowledged while it lasts.
  // held_read: an acknowledged read keeps csr_ack and csr_rdata while csr_req stays high.
  bit ack_held_low = 1'b0;
  bit held_read = 1'b0;
  logic [31:0] held_value = '0;

  always @(negedge core_clk) begin
    if (ack_held_low && csr_ack !== 1'b0) begin
      fail($sformatf("cycle %0d: csr_ack %b during a core_clk reset", cycle, csr_ack));
    end
  end

  always @(posedge cfg_clk) begin
    if (held_read && (csr_ack !== 1'b1 || csr_rdata !== held_value)) begin
      fail($sformatf("cycle %0d: held read shows csr_ack %b, csr_rdata %h through the reset",
                     cycle, csr_ack, csr_rdata));
    end
  end

  // CTRL reads
  // Before the crossing is measured the bench knows only that the read saw an edge between the
  // request and the acknowledge, so every edge in that window must give the same value.
  task automatic check_ctrl(input string label, input logic [31:0] value, input int request_cycle,
                            input int ack_cycle, input int expect_seen);
    logic [31:0] expected;
    int last;
    if (read_delay >= 0) begin
      last = request_cycle + read_delay;
    end else begin
      last = request_cycle - 1;
      for (int edge_cycle = last; edge_cycle <= ack_cycle; edge_cycle++) begin
        if (seen_after[edge_cycle] != seen_after[last]) begin
          give_up($sformatf("%s: read window %0d to %0d spans a change of the bit", label, last,
                            ack_cycle));
        end
      end
    end
    expected = ctrl_fields | (seen_after[last] ? SPLIT_SEEN : '0);
    if (value !== expected) begin
      fail($sformatf("%s: CTRL reads %h, expected %h (read sees the edge ending cycle %0d)",
                     label, value, expected, last));
    end else if (expect_seen >= 0 && value[8] !== expect_seen[0]) begin
      fail($sformatf("%s: bench set-up, SPLIT_SEEN %0d from the ports, planned %0d", label,
                     value[8], expect_seen));
    end else begin
      $display("split_seen: %s: CTRL %h, edge %0d", label, value, last);
    end
  endtask

  task automatic read_ctrl(input int launch, input string label, input int expect_seen);
    logic [31:0] value;
    int request_cycle;
    int ack_cycle;
    csr_access(1'b0, CTRL, '0, launch, value, request_cycle, ack_cycle);
    check_ctrl(label, value, request_cycle, ack_cycle, expect_seen);
  endtask

  task automatic read_expect(input logic [5:0] address, input logic [31:0] expected,
                             input string label);
    logic [31:0] value;
    int request_cycle;
    int ack_cycle;
    csr_access(1'b0, address, '0, 0, value, request_cycle, ack_cycle);
    if (value !== expected) begin
      fail($sformatf("%s: register %0d reads %h, expected %h", label, address, value, expected));
    end else begin
      $display("split_seen: %s: register %0d %h", label, address, value);
    end
  endtask

  // Planning
  // The first cfg_clk edge at least two cfg_clk cycles ahead whose access puts an event, offset
  // cycles after the request, no earlier than the cycle given.
  function automatic int plan_launch(int offset, int earliest);
    int launch = cfg_edge_cycle + 2 * CFG_RATIO;
    while (launch + offset < earliest || launch + offset < cycle + 2) launch += CFG_RATIO;
    return launch;
  endfunction

  task automatic goto_cycle(input int target);
    do @(negedge core_clk); while (cycle < target);
    if (cycle != target) give_up($sformatf("planned cycle %0d already passed", target));
  endtask

  // Core side
  // Each store goes out on port 0 with its address and data in one cycle, so no two transfers
  // meet on a bank.
  function automatic logic [45:0] fresh_word();
    word_count++;
    return 46'h0123_4560_0000 + 46'(word_count) * 46'd8;
  endfunction

  task automatic send_store(input logic [45:0] addr, input logic [7:0] mask);
    int waited = 0;
    @(negedge core_clk);
    while (sta0_ready !== 1'b1 || std0_ready !== 1'b1) begin
      waited++;
      if (waited > READY_LIMIT) give_up("store port 0 not ready");
      @(negedge core_clk);
    end
    drive_store(addr, mask);
  endtask

  // Drives the store in the cycle in progress, at its falling edge
  task automatic drive_store(input logic [45:0] addr, input logic [7:0] mask);
    int id = store_count;
    if (sta0_ready !== 1'b1 || std0_ready !== 1'b1) give_up("store port 0 not ready");
    if (stores_held >= STORE_ENTRIES || id >= MAX_STORES) give_up("bench runs out of store entries");
    stores[id] = '{addr, mask, {16'h5e1f, 16'(id), 32'(id) * 32'h9e37_79b9}, cycle, -1, -1, -1, 0};
    sta0_valid = 1'b1;
    sta0_idx = next_position[6:0];
    sta0_age = next_age;
    sta0_addr = addr;
    sta0_mask = mask;
    sta0_attr = 2'b00;
    std0_valid = 1'b1;
    std0_idx = next_position[6:0];
    std0_data = stores[id].data;
    store_count++;
    stores_held++;
    next_position++;
    next_age++;
    l1_expected.push_back(id);
    unretired.push_back(id);
  endtask

  task automatic release_store_port();
    @(negedge core_clk);
    sta0_valid = 1'b0;
    std0_valid = 1'b0;
  endtask

  // Two stores, to one word (masks 0x0f and 0xf0) or to two words
  task automatic send_pair(input bit same_word, output int first);
    logic [45:0] word = fresh_word();
    first = store_count;
    send_store(word, same_word ? 8'h0f : 8'hff);
    send_store(same_word ? word : fresh_word(), same_word ? 8'hf0 : 8'hff);
    release_store_port();
  endtask

  function automatic int earliest_retire(int count);
    int start = stores[unretired[count - 1]].address_cycle + RETIRE_DELAY;
    return start < cycle + 1 ? cycle + 1 : start;
  endfunction

  // Retire in bundles of up to four stores, from cycle start (0: the earliest allowed)
  task automatic retire(input int count, input int start);
    int bundle;
    int id;
    if (count > unretired.size()) give_up("bench retires stores it never sent");
    if (start == 0) start = earliest_retire(count);
    goto_cycle(start);
    while (count > 0) begin
      bundle = count > 4 ? 4 : count;
      for (int k = 0; k < bundle; k++) begin
        id = unretired.pop_front();
        if (cycle < stores[id].address_cycle + RETIRE_DELAY) give_up("bench retires a store too early");
      end
      rob_ret_valid = 1'b1;
      rob_ret_store = 4'((1 << bundle) - 1);
      rob_ret_load = 4'b0000;
      count -= bundle;
      @(negedge core_clk);
    end
    rob_ret_valid = 1'b0;
    rob_ret_store = 4'b0000;
  endtask

  task automatic wait_shown(input int id);
    int waited = 0;
    while (stores[id].shown_cycle < 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > HOLD_LIMIT) give_up($sformatf("store %0d never reaches the L1 ports", id));
    end
  endtask

  task automatic wait_held(input int id);
    int waited = 0;
    while (stores[id].hold_first < 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > HOLD_LIMIT) give_up($sformatf("store %0d never held back on port 1", id));
    end
  endtask

  task automatic drain();
    int waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        give_up($sformatf("%0d stores not taken, %0d entries not returned", l1_expected.size(),
                          stores_held));
      end
    end while (l1_expected.size() != 0 || stores_held != 0);
    @(negedge core_clk);
  endtask

  function automatic void check_holds(int id, int first, int count, string label);
    if (stores[id].hold_count != count || (count > 0 && stores[id].hold_first != first)) begin
      fail($sformatf("%s: bench set-up, store %0d held back in %0d cycles from %0d, planned %0d from %0d",
                     label, id, stores[id].hold_count, stores[id].hold_first, count, first));
    end
  endfunction

  // One same-word pair whose second store is held back in one cycle, to set the bit
  task automatic set_bit(input string label);
    int first;
    send_pair(1'b1, first);
    retire(2, 0);
    drain();
    check_holds(first + 1, stores[first].shown_cycle, 1, label);
  endtask

  // Resets
  task automatic wait_core_ready(output int first_ready);
    int waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (waited > READY_LIMIT) give_up("store ports not ready after reset");
    end while (!(sta0_ready === 1'b1 && sta1_ready === 1'b1 && std0_ready === 1'b1 &&
                 std1_ready === 1'b1));
    first_ready = cycle;
  endtask

  // The ready outputs rise in the first cycle after the two-flop synchronizer lets go, so with
  // core_rst_n rising inside cycle c the block leaves reset at the start of cycle c + 2.
  task automatic core_reset(input int length, output int first_ready);
    int released;
    if (l1_expected.size() != 0 || stores_held != 0) give_up("bench resets with stores in flight");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
    released = cycle;
    wait_core_ready(first_ready);
    if (first_ready != released + SYNC_STAGES) begin
      fail($sformatf("core_rst_n released in cycle %0d, store ports ready in cycle %0d", released,
                     first_ready));
    end
    next_position = '0;
    next_age = '0;
    ctrl_fields = CTRL_RESET;
    reset_first_store = store_count;
  endtask

  // Crossing latency
  // The access cycle itself is not visible at the ports. The bench sees the cfg_clk edge that
  // samples csr_req (request_cycle) and the one that returns csr_ack, several core_clk cycles
  // apart. With the fixed clock ratio the latency from request_cycle is the same for every
  // access. A write's cycle w is seen exactly: a write that clears REL_EN0 while stores are
  // granted two per cycle lets the decision of cycle w grant, and each grant reaches the L1
  // ports two cycles later, so the last store shown names w. The PAIR_SAME_WORD write of case 2
  // sees it a second way.
  // A read's cycle is not seen. The bench takes a read to be made in the cycle in which a write
  // launched at the same edge would be, returning the registers as they are after the edge that
  // ends the cycle before. An EVENT0 read in the grant stream bounds this from below, because the
  // counter cannot count a grant before its cycle. The two case 1 reads, on the edge before a
  // hold and on the edge of a one-cycle hold, can then both pass only if a read sees exactly the
  // edge taken here.
  // The cycle in which an access held through a core_clk reset is made is not seen either. For
  // those accesses the bench checks only that they are made after the reset, are acknowledged
  // once, and return what the reset and the write leave.
  function automatic int grants_by(int last);
    int count = 0;
    for (int id = reset_first_store; id < store_count; id++) begin
      if (stores[id].shown_cycle >= 0 && stores[id].shown_cycle - GRANT_TO_OFFER <= last) count++;
    end
    return count;
  endfunction

  function automatic int latest_shown(int first);
    int latest = -1;
    for (int id = first; id < store_count; id++) begin
      if (stores[id].shown_cycle > latest) latest = stores[id].shown_cycle;
    end
    return latest;
  endfunction

  task automatic send_stream(output int first);
    first = store_count;
    for (int k = 0; k < STREAM_STORES; k++) send_store(fresh_word(), 8'hff);
    release_store_port();
  endtask

  task automatic measure_crossing();
    logic [31:0] value;
    logic [31:0] unused_data;
    int stop_request;
    int event_request;
    int ack_cycle;
    int first;
    int start;
    int fits = 0;
    int counted = 0;
    int write_cycle = 0;
    send_stream(first);
    start = earliest_retire(STREAM_STORES);
    post_access(1'b1, CTRL, CTRL_RESET & ~REL_EN0, plan_launch(0, start + 2 * RETIRE_TO_OFFER));
    retire(STREAM_STORES, start);
    collect_access(unused_data, stop_request, ack_cycle);
    if (stores[store_count - 1].shown_cycle >= 0 || stores[first].shown_cycle < 0) begin
      give_up("REL_EN0 write falls outside the grant stream");
    end
    write_cycle = latest_shown(first) - GRANT_TO_OFFER;
    csr_write_register(CTRL, CTRL_RESET);
    drain();

    send_stream(first);
    start = earliest_retire(STREAM_STORES);
    post_access(1'b0, EVENT0, '0, plan_launch(0, start + 2 * RETIRE_TO_OFFER));
    retire(STREAM_STORES, start);
    collect_access(value, event_request, ack_cycle);
    drain();
    write_delay = write_cycle - stop_request;
    read_delay = write_delay - 1;
    $display("split_seen: a write launched in cycle n is made in cycle n + %0d", write_delay);
    if (write_delay < SYNC_STAGES) give_up("write made sooner than the synchronizer allows");

    for (int last = event_request - 1; last <= ack_cycle; last++) begin
      if (grants_by(last) == int'(value)) begin
        fits++;
        counted = last;
      end
    end
    if (fits != 1) begin
      give_up($sformatf("EVENT0 reads %0d, which fits %0d edges between cycles %0d and %0d",
                        value, fits, event_request - 1, ack_cycle));
    end
    if (counted > event_request + read_delay) begin
      fail($sformatf("EVENT0 counts grants up to cycle %0d, after the edge %0d that the read sees",
                     counted, event_request + read_delay));
    end
    $display("split_seen: EVENT0 %0d counts grants up to cycle n + %0d, the read sees the edge of n + %0d",
             value, counted - event_request, read_delay);
  endtask

  // Case 2, port view: a clearing write that also sets PAIR_SAME_WORD while port 1 holds a store
  // back. The store is held in the write's cycle and offered after it, so the hold in the cycle
  // of the clearing write has to win.
  task automatic hold_through_write();
    logic [31:0] unused_data;
    int request_cycle;
    int ack_cycle;
    int first;
    int waited = 0;
    int write_cycle;
    send_pair(1'b1, first);
    l1s0_ready = 1'b0;
    l1s1_ready = 1'b0;
    retire(2, 0);
    wait_held(first + 1);
    post_access(1'b1, CTRL, CTRL_RESET | PAIR_SAME_WORD | SPLIT_SEEN, 0);
    while (stores[first + 1].offer1_cycle < 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > HOLD_LIMIT) give_up("held store never offered after the write");
    end
    repeat (2) @(negedge core_clk);
    l1s0_ready = 1'b1;
    l1s1_ready = 1'b1;
    collect_access(unused_data, request_cycle, ack_cycle);
    drain();
    write_cycle = stores[first + 1].offer1_cycle - 1;
    if (write_cycle != request_cycle + write_delay) begin
      fail($sformatf("case 2: PAIR_SAME_WORD write made in cycle %0d, expected %0d", write_cycle,
                     request_cycle + write_delay));
    end
    check_holds(first + 1, stores[first + 1].hold_first,
                write_cycle - stores[first + 1].hold_first + 1, "case 2, write releases a hold");
  endtask

  // Case 1: a hold planned offset cycles after the edge that a read sees, with the L1 refusing
  // port 0 for refuse cycles from the hold's first cycle
  task automatic read_around_hold(input int offset, input int refuse, input int expect_seen,
                                  input string label);
    logic [31:0] value;
    int request_cycle;
    int ack_cycle;
    int first;
    int launch;
    int hold_cycle;
    send_pair(1'b1, first);
    launch = plan_launch(read_delay + offset - RETIRE_TO_OFFER,
                         stores[first + 1].address_cycle + RETIRE_DELAY);
    hold_cycle = launch + read_delay + offset;
    post_access(1'b0, CTRL, '0, launch);
    retire(2, hold_cycle - RETIRE_TO_OFFER);
    if (refuse > 0) begin
      goto_cycle(hold_cycle);
      l1s0_ready = 1'b0;
      l1s1_ready = 1'b0;
      goto_cycle(hold_cycle + refuse);
      l1s0_ready = 1'b1;
      l1s1_ready = 1'b1;
    end
    collect_access(value, request_cycle, ack_cycle);
    check_ctrl(label, value, request_cycle, ack_cycle, expect_seen);
    drain();
    check_holds(first + 1, hold_cycle, refuse + 1, label);
  endtask

  // Case 2: a clearing write in cycle w with a one-cycle hold in cycle w + offset
  task automatic clear_around_hold(input int offset, input int expect_seen, input string label);
    logic [31:0] unused_data;
    int request_cycle;
    int ack_cycle;
    int first;
    int launch;
    int hold_cycle;
    send_pair(1'b1, first);
    launch = plan_launch(write_delay + offset - RETIRE_TO_OFFER,
                         stores[first + 1].address_cycle + RETIRE_DELAY);
    hold_cycle = launch + write_delay + offset;
    post_access(1'b1, CTRL, CTRL_RESET | SPLIT_SEEN, launch);
    retire(2, hold_cycle - RETIRE_TO_OFFER);
    collect_access(unused_data, request_cycle, ack_cycle);
    drain();
    check_holds(first + 1, hold_cycle, 1, label);
    read_ctrl(0, label, expect_seen);
  endtask

  // Stores that are never held back: slot 1 empty, offered and refused, refused behind a hole,
  // and a same-word pair with PAIR_SAME_WORD set
  task automatic unheld_pair(input bit same_word, input bit refuse_port0, input string label);
    int first;
    send_pair(same_word, first);
    l1s0_ready = !refuse_port0;
    l1s1_ready = 1'b0;
    retire(2, 0);
    wait_shown(first);
    repeat (REFUSE_CYCLES) @(negedge core_clk);
    l1s0_ready = 1'b1;
    l1s1_ready = 1'b1;
    drain();
    check_holds(first + 1, -1, 0, label);
  endtask

  // Case 4: cfg_clk reset alone with the bit set, then the first access after it (case 6)
  task automatic cfg_reset_alone();
    cfg_watch = 1'b0;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (4) begin
      @(posedge cfg_clk);
      if (csr_ack !== 1'b0) fail("csr_ack high during the cfg_clk reset");
    end
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (SYNC_STAGES) @(posedge cfg_clk);
    cfg_watch = 1'b1;
    read_ctrl(0, "case 4, first access after the cfg_clk reset", 1);
  endtask

  // Case 5: clearing write open across a core_clk reset, made after it
  task automatic write_through_core_reset();
    logic [31:0] unused_data;
    int request_cycle;
    int ack_cycle;
    int first_ready;
    int launch;
    launch = plan_launch(0, cycle + 2);
    post_access(1'b1, CTRL, CTRL_RESET | FENCE_STRICT | SPLIT_SEEN, launch);
    goto_cycle(launch);
    ack_held_low = 1'b1;
    core_reset(RESET_CYCLES, first_ready);
    ack_held_low = 1'b0;
    collect_access(unused_data, request_cycle, ack_cycle);
    if (ack_cycle <= first_ready) fail("case 5: write acknowledged before the core_clk reset ended");
    read_ctrl(0, "case 5, after the write held through the reset", 0);
    csr_write_register(CTRL, CTRL_RESET);
    read_ctrl(0, "case 5, CTRL restored", 0);
  endtask

  // Case 5: read acknowledged before a core_clk reset keeps its data through it
  task automatic read_acked_through_core_reset();
    logic [31:0] value;
    int request_cycle;
    int ack_cycle;
    int first_ready;
    set_bit("case 5, set");
    csr_begin(1'b0, CTRL, '0, 0, request_cycle, ack_cycle, value);
    check_ctrl("case 5, read held through a reset", value, request_cycle, ack_cycle, 1);
    held_value = value;
    held_read = 1'b1;
    core_reset(RESET_CYCLES, first_ready);
    repeat (2 * CFG_RATIO) @(negedge core_clk);
    held_read = 1'b0;
    csr_end();
    read_ctrl(0, "case 5, cleared by the core_clk reset", 0);
  endtask

  // Case 6: read that arrives during a core_clk reset and is held until it ends, and a store
  // sent in the first cycle after it
  task automatic read_during_core_reset();
    logic [31:0] value;
    int request_cycle;
    int ack_cycle;
    int first_ready;
    int launch;
    set_bit("case 6, set");
    read_ctrl(0, "case 6, set", 1);
    launch = plan_launch(0, cycle + 2);
    if (launch + SYNC_STAGES >= cycle + 1 + 4 * CFG_RATIO) give_up("read would arrive after the reset");
    post_access(1'b0, CTRL, '0, launch);
    ack_held_low = 1'b1;
    core_reset(4 * CFG_RATIO, first_ready);
    ack_held_low = 1'b0;
    drive_store(fresh_word(), 8'h0f);
    send_store(stores[store_count - 1].addr, 8'hf0);
    release_store_port();
    collect_access(value, request_cycle, ack_cycle);
    if (ack_cycle <= first_ready) fail("case 6: read acknowledged before the core_clk reset ended");
    if (value !== CTRL_RESET) begin
      fail($sformatf("case 6: read held through the reset returns %h, expected %h", value,
                     CTRL_RESET));
    end else begin
      $display("split_seen: case 6, read held through the reset: CTRL %h", value);
    end
    retire(2, 0);
    drain();
    check_holds(store_count - 1, stores[store_count - 2].shown_cycle, 1, "case 6, store after reset");
    if (stores[store_count - 2].address_cycle != first_ready) begin
      fail($sformatf("case 6: store sent in cycle %0d, first cycle after the reset %0d",
                     stores[store_count - 2].address_cycle, first_ready));
    end
    read_ctrl(0, "case 6, set by the first stores after the reset", 1);
  endtask

  // Both resets fall just after time 0, so that the asynchronous clears see an edge
  initial begin
    #(0.001);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  // Directed cases
  initial begin
    int first_ready;

    // Reset of both domains, then the first access after it (case 6)
    // The flops start from any state, so the ports are watched only from the first cycle after
    // this reset.
    repeat (4 * CFG_RATIO) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core_ready(first_ready);
    core_watch = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (SYNC_STAGES) @(posedge cfg_clk);
    cfg_watch = 1'b1;
    read_ctrl(0, "first access after reset", 0);

    // Crossing, and stores that are never held back (case 1)
    measure_crossing();
    send_store(fresh_word(), 8'hff);
    release_store_port();
    retire(1, 0);
    drain();
    unheld_pair(1'b0, 1'b1, "two words, both refused");
    unheld_pair(1'b0, 1'b0, "two words, port 1 refused");
    csr_write_register(CTRL, CTRL_RESET | PAIR_SAME_WORD);
    unheld_pair(1'b1, 1'b1, "one word, PAIR_SAME_WORD set");
    csr_write_register(CTRL, CTRL_RESET);
    read_ctrl(0, "no store held back yet", 0);

    // Case 1: the read that sees the edge before the first hold reads 0
    read_around_hold(1, REFUSE_CYCLES, 0, "case 1, edge before the first hold");
    read_ctrl(0, "case 1, after the hold", 1);

    // Case 2: hold in the cycle of a clearing write, seen at the ports alone
    hold_through_write();
    read_ctrl(0, "case 2, hold in the write's cycle released by it", 1);
    csr_write_register(CTRL, CTRL_RESET);
    read_ctrl(0, "case 2, write with bit 8 at 0", 1);

    // Case 2: clearing write against a one-cycle hold, and case 1's edge of the hold itself
    clear_around_hold(-1, 0, "case 2, hold in the cycle before the write");
    clear_around_hold(-2 * CFG_RATIO, 0, "case 2, no hold near the write");
    read_around_hold(0, 0, 1, "case 1, edge of a one-cycle hold");
    clear_around_hold(0, 1, "case 2, hold in the write's cycle");
    clear_around_hold(1, 1, "case 2, hold in the cycle after the write");
    csr_write_register(CTRL, CTRL_RESET | SPLIT_SEEN);
    read_ctrl(0, "case 2, cleared", 0);

    // Case 3: counter and unused register writes with bit 8 set
    csr_write_register(EVENT1, SPLIT_SEEN);
    read_ctrl(0, "case 3, EVENT1 written with the bit clear", 0);
    read_expect(EVENT1, SPLIT_SEEN, "case 3, EVENT1");
    set_bit("case 3, set");
    read_ctrl(0, "case 3, set", 1);
    csr_write_register(EVENT1, '1);
    read_ctrl(0, "case 3, EVENT1 written with the bit set", 1);
    read_expect(EVENT1, '1, "case 3, EVENT1");
    csr_write_register(UNUSED_REGISTER, '1);
    read_ctrl(0, "case 3, unused register written", 1);
    read_expect(UNUSED_REGISTER, '0, "case 3, unused register");

    // Resets (cases 4 to 6)
    cfg_reset_alone();
    write_through_core_reset();
    read_acked_through_core_reset();
    read_during_core_reset();

    // Verdict
    // A simulator may run on past $finish to the end of the block, so FAIL and $fatal sit in an
    // else branch rather than after the PASS branch.
    $display("split_seen: %0d cycles, %0d stores", cycle, store_count);
    if (failure_count > REPORT_LIMIT) begin
      $display("split_seen: %0d more failures not shown", failure_count - REPORT_LIMIT);
    end
    if (failure_count == 0) begin
      print_verdict(1'b1);
      $finish;
    end else begin
      print_verdict(1'b0);
      $fatal(1, "split_seen: %0d failures", failure_count);
    end
  end

  // Watchdog
  initial begin
    #(200us);
    give_up($sformatf("time-out at cycle %0d", cycle));
  end

endmodule
