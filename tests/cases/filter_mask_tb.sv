// Load-ordering filter: byte-mask sweep over every filter entry
`timescale 1ns/1ps

module filter_mask_tb;

  localparam real CORE_HALF_PERIOD = 0.526;
  localparam real CFG_HALF_PERIOD = 5.0;
  localparam int RESET_CYCLES = 8;
  localparam int FILTER_DEPTH = 104;
  localparam int STORE_ENTRIES = 128;
  localparam int ROB_DEPTH = 256;
  localparam int LOADS_PER_ROUND = FILTER_DEPTH / 2;
  localparam int ROUNDS = 8 * FILTER_DEPTH / LOADS_PER_ROUND;
  localparam int OPS_PER_LOAD = 4;
  localparam int REPORT_DELAY = 3;
  localparam int RETIRE_DELAY = 4;
  localparam int READY_LIMIT = 50;
  localparam int DRAIN_LIMIT = 500;
  localparam int REPORT_LIMIT = 20;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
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

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  always #(CFG_HALF_PERIOD) cfg_clk = ~cfg_clk;

  // Failures
  int failure_count = 0;

  function automatic void fail(string message);
    failure_count++;
    if (failure_count <= REPORT_LIMIT) begin
      $display("filter_mask: failure: %s", message);
    end
  endfunction

  // Verdict lines
  // The run script reads the last filter_mask line, and sign-off's bench runs read the BENCH line,
  // which has to be the last line printed.
  function automatic void print_verdict(bit passed);
    if (passed) begin
      $display("filter_mask: PASS");
      $display("BENCH PASS");
    end else begin
      $display("filter_mask: FAIL");
      $display("BENCH FAIL");
    end
  endfunction

  // Line hash
  function automatic logic [11:0] line_hash(logic [45:0] addr);
    return addr[17:6] ^ addr[29:18] ^ addr[41:30] ^ {8'b0, addr[45:42]};
  endfunction

  // A line with random upper bits whose hash is the given value
  function automatic logic [45:0] line_with_hash(logic [11:0] hash);
    logic [45:0] addr;
    addr = {$urandom, $urandom};
    addr[17:6] = '0;
    addr[17:6] = hash ^ line_hash(addr);
    addr[5:0] = '0;
    return addr;
  endfunction

  // Cycle count
  // Cycle n ends with the n-th rising edge after reset. Inputs are driven at the falling edge
  // inside the cycle they belong to, and outputs are sampled at the rising edge that ends it.
  int cycle = 0;

  function automatic int driven_cycle();
    return cycle + 1;
  endfunction

  // Expected violation reports, by cycle
  typedef struct {
    int entry;
    logic [8:0] age;
    int byte_index;
  } report_t;

  report_t expected_reports[int];
  string search_notes[int];
  int reports_expected = 0;
  int reports_seen = 0;
  int searches_with_overlap = 0;
  int searches_without_overlap = 0;

  always @(posedge core_clk) begin
    report_t report;
    if (core_rst_n) begin
      cycle++;
      if (expected_reports.exists(cycle)) begin
        report = expected_reports[cycle];
        expected_reports.delete(cycle);
        if (rob_viol_valid !== 1'b1) begin
          fail($sformatf("cycle %0d: no report for load entry %0d (age %0d, byte %0d)",
                         cycle, report.entry, report.age, report.byte_index));
        end else if (rob_viol_idx !== report.entry[6:0] || rob_viol_age !== report.age) begin
          fail($sformatf("cycle %0d: report names entry %0d age %0d, expected entry %0d age %0d",
                         cycle, rob_viol_idx, rob_viol_age, report.entry, report.age));
        end else begin
          reports_seen++;
        end
      end else if (rob_viol_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: unexpected report of entry %0d age %0d%s", cycle, rob_viol_idx,
                       rob_viol_age, search_notes.exists(cycle - REPORT_DELAY) ?
                       {" after ", search_notes[cycle - REPORT_DELAY]} : ""));
      end
      search_notes.delete(cycle - REPORT_DELAY);
    end
  end

  // Entries held by the core
  int stores_held = 0;
  int loads_held = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      stores_held -= rob_sq_freed;
      loads_held -= rob_lq_freed;
      if (stores_held < 0 || loads_held < 0) begin
        fail($sformatf("cycle %0d: more entries returned than allocated (stores %0d, loads %0d)",
                       cycle, stores_held, loads_held));
        stores_held = 0;
        loads_held = 0;
      end
    end
  end

  // L1
  // Both ports are always ready, and every store taken is acknowledged in the next cycle.
  typedef struct {
    logic [45:0] addr;
    logic [63:0] data;
    logic [7:0] mask;
  } l1_store_t;

  l1_store_t l1_expected[$];
  int l1_taken = 0;

  task automatic check_l1_store(int port, logic [45:0] addr, logic [63:0] data, logic [7:0] mask);
    l1_store_t store;
    if (l1_expected.size() == 0) begin
      fail($sformatf("cycle %0d: L1 port %0d takes a store that was never sent", cycle, port));
      return;
    end
    store = l1_expected.pop_front();
    if (addr !== store.addr || data !== store.data || mask !== store.mask) begin
      fail($sformatf("cycle %0d: L1 port %0d takes %h/%h/%h, expected %h/%h/%h in program order",
                     cycle, port, addr, mask, data, store.addr, store.mask, store.data));
    end
  endtask

  always @(posedge core_clk) begin
    l1_taken = 0;
    if (core_rst_n) begin
      if (l1s0_valid && l1s0_ready) begin
        check_l1_store(0, l1s0_addr, l1s0_data, l1s0_mask);
        l1_taken++;
      end
      if (l1s1_valid && l1s1_ready) begin
        check_l1_store(1, l1s1_addr, l1s1_data, l1s1_mask);
        l1_taken++;
      end
    end
  end

  always @(negedge core_clk) begin
    l1_ack_count <= 2'(l1_taken);
  end

  // Mutant
  // +mutant=ENTRY:BIT holds one bit of an entry's mask at 0 from the end of reset, and
  // +mutant=ENTRY:BIT:1 holds it at 1. A force needs a constant hierarchical name, so every entry
  // has its own block and the bit is picked by a case. The standard does not allow a force on one
  // bit of a variable, and a simulator may warn about it or refuse it.
  // The forces are built only with FILTER_MASK_MUTANT defined, because sign-off builds this bench
  // against a flattened design that has no u_filter scope. Without the define a +mutant= request
  // fails the run, so an unmutated pass is never taken for a mutant that was missed.
  event reset_done;

`ifdef FILTER_MASK_MUTANT
  int mutant_entry = -1;
  int mutant_bit = 0;
  int mutant_value = 0;

  for (genvar e = 0; e < FILTER_DEPTH; e++) begin : mutant
    initial begin
      @(reset_done);
      if (mutant_entry == e) begin
        case (mutant_bit)
          0: force dut.u_filter.entry[e].mask[0] = mutant_value[0];
          1: force dut.u_filter.entry[e].mask[1] = mutant_value[0];
          2: force dut.u_filter.entry[e].mask[2] = mutant_value[0];
          3: force dut.u_filter.entry[e].mask[3] = mutant_value[0];
          4: force dut.u_filter.entry[e].mask[4] = mutant_value[0];
          5: force dut.u_filter.entry[e].mask[5] = mutant_value[0];
          6: force dut.u_filter.entry[e].mask[6] = mutant_value[0];
          7: force dut.u_filter.entry[e].mask[7] = mutant_value[0];
          default: ;
        endcase
      end
    end
  end

  initial begin
    string text;
    int fields;
    if ($value$plusargs("mutant=%s", text)) begin
      fields = $sscanf(text, "%d:%d:%d", mutant_entry, mutant_bit, mutant_value);
      if (fields < 2 || mutant_entry < 0 || mutant_entry >= FILTER_DEPTH || mutant_bit < 0 ||
          mutant_bit > 7 || mutant_value < 0 || mutant_value > 1) begin
        print_verdict(1'b0);
        $fatal(1, "filter_mask: +mutant=%s is not ENTRY:BIT or ENTRY:BIT:VALUE", text);
      end
      $display("filter_mask: mutant u_filter.entry[%0d].mask[%0d] held at %0d", mutant_entry,
               mutant_bit, mutant_value);
    end
  end
`else
  initial begin
    if ($test$plusargs("mutant=")) begin
      print_verdict(1'b0);
      $fatal(1, "filter_mask: +mutant= given, but the bench was built without FILTER_MASK_MUTANT");
    end
  end
`endif

  // Core model state
  // Positions and ages carry over from round to round, so the load positions wrap every two
  // rounds and the ages wrap several times over the run.
  logic [7:0] store_position = '0;
  logic [6:0] load_index = '0;
  logic [8:0] next_age = '0;

  typedef struct {
    int entry;
    logic [8:0] age;
    logic [45:0] addr;
    logic [7:0] mask;
    int byte_index;
    logic [6:0] hit_store;
    logic [6:0] miss_store;
    logic [8:0] hit_age;
    logic [8:0] miss_age;
    logic [7:0] hit_mask;
    logic [7:0] miss_mask;
    logic [63:0] hit_data;
    logic [63:0] miss_data;
  } plan_t;

  plan_t plan[LOADS_PER_ROUND];

  // A store mask of 1, 2, 4 or 8 bytes that contains the load's byte
  function automatic logic [7:0] covering_mask(int byte_index, int size_code);
    case (size_code % 4)
      0: return 8'b1 << byte_index;
      1: return 8'b11 << (byte_index & 6);
      2: return 8'b1111 << (byte_index & 4);
      default: return 8'hff;
    endcase
  endfunction

  // Allocation
  // In program order each load comes after its two stores and one other op, so every group of
  // four fills one retire bundle (store, store, other, load). Each load of a round has its own line
  // hash, so a store search can hit no load but its own. A load reads one byte, (entry + round / 2)
  // mod 8, so over the run every entry holds a load of every byte once.
  task automatic allocate_round(int round);
    int rotation = round / (ROUNDS / 8);
    for (int j = 0; j < LOADS_PER_ROUND; j++) begin
      plan_t item;
      item.hit_store = store_position[6:0];
      item.hit_age = next_age;
      store_position++;
      item.miss_store = store_position[6:0];
      item.miss_age = next_age + 9'd1;
      store_position++;
      item.age = next_age + 9'd3;
      next_age += 9'(OPS_PER_LOAD);

      item.entry = load_index;
      item.byte_index = (load_index + rotation) % 8;
      item.mask = 8'b1 << item.byte_index;
      item.addr = line_with_hash(12'(round * LOADS_PER_ROUND + j)) |
                  46'(($urandom % 8) << 3 | item.byte_index);
      item.hit_mask = covering_mask(item.byte_index, j);
      item.miss_mask = ~item.mask;
      item.hit_data = {$urandom, $urandom};
      item.miss_data = {$urandom, $urandom};
      load_index = load_index == FILTER_DEPTH - 1 ? '0 : load_index + 7'd1;
      plan[j] = item;
    end

    stores_held += 2 * LOADS_PER_ROUND;
    loads_held += LOADS_PER_ROUND;
    if (stores_held > STORE_ENTRIES || loads_held > FILTER_DEPTH ||
        OPS_PER_LOAD * LOADS_PER_ROUND > ROB_DEPTH) begin
      $fatal(1, "filter_mask: round %0d allocates more entries than the core has", round);
    end
  endtask

  // Load execution
  // The loads execute two a cycle in a shuffled order, and each completes in the cycle of its
  // execute update.
  task automatic execute_loads();
    int order[LOADS_PER_ROUND];
    foreach (order[i]) order[i] = i;
    order.shuffle();
    for (int i = 0; i < LOADS_PER_ROUND; i += 2) begin
      @(negedge core_clk);
      ldu_ex0_valid = 1'b1;
      ldu_ex0_idx = 7'(plan[order[i]].entry);
      ldu_ex0_age = plan[order[i]].age;
      ldu_ex0_addr = plan[order[i]].addr;
      ldu_ex0_mask = plan[order[i]].mask;
      ldu_cp0_valid = 1'b1;
      ldu_cp0_idx = 7'(plan[order[i]].entry);
      ldu_ex1_valid = 1'b0;
      ldu_cp1_valid = 1'b0;
      if (i + 1 < LOADS_PER_ROUND) begin
        ldu_ex1_valid = 1'b1;
        ldu_ex1_idx = 7'(plan[order[i + 1]].entry);
        ldu_ex1_age = plan[order[i + 1]].age;
        ldu_ex1_addr = plan[order[i + 1]].addr;
        ldu_ex1_mask = plan[order[i + 1]].mask;
        ldu_cp1_valid = 1'b1;
        ldu_cp1_idx = 7'(plan[order[i + 1]].entry);
      end
    end
    @(negedge core_clk);
    ldu_ex0_valid = 1'b0;
    ldu_ex1_valid = 1'b0;
    ldu_cp0_valid = 1'b0;
    ldu_cp1_valid = 1'b0;
  endtask

  // Store ports
  task automatic clear_store_ports();
    sta0_valid = 1'b0;
    std0_valid = 1'b0;
    sta1_valid = 1'b0;
    std1_valid = 1'b0;
  endtask

  // One store, address and data in one cycle on one port pair, returning the transfer's cycle.
  // Only one store is sent per cycle, so no two transfers meet on a bank and no two searches
  // merge their hits.
  task automatic send_store(int port, logic [6:0] index, logic [8:0] age, logic [45:0] addr,
                            logic [7:0] mask, logic [63:0] data, output int transfer_cycle);
    int waited = 0;
    @(negedge core_clk);
    clear_store_ports();
    while (!(port == 0 ? sta0_ready && std0_ready : sta1_ready && std1_ready)) begin
      waited++;
      if (waited > READY_LIMIT) begin
        $fatal(1, "filter_mask: store port %0d not ready for %0d cycles", port, READY_LIMIT);
      end
      @(negedge core_clk);
    end
    if (port == 0) begin
      {sta0_valid, sta0_idx, sta0_age, sta0_addr, sta0_mask} = {1'b1, index, age, addr, mask};
      {std0_valid, std0_idx, std0_data} = {1'b1, index, data};
    end else begin
      {sta1_valid, sta1_idx, sta1_age, sta1_addr, sta1_mask} = {1'b1, index, age, addr, mask};
      {std1_valid, std1_idx, std1_data} = {1'b1, index, data};
    end
    transfer_cycle = driven_cycle();
  endtask

  // Searches
  // Each load gets one store that shares exactly its byte, which must be reported with the
  // load's entry and age in cycle t+3, and one store to the same word whose mask covers every
  // other byte, which must report nothing. The ports alternate so both see both kinds.
  int last_address_cycle = 0;

  task automatic search_round();
    for (int j = 0; j < LOADS_PER_ROUND; j++) begin
      plan_t item = plan[j];
      logic [45:0] word = {item.addr[45:3], 3'b0};
      int hit_cycle;
      int miss_cycle;

      send_store(j % 2, item.hit_store, item.hit_age, word, item.hit_mask, item.hit_data,
                 hit_cycle);
      expected_reports[hit_cycle + REPORT_DELAY] = '{item.entry, item.age, item.byte_index};
      reports_expected++;
      searches_with_overlap++;
      l1_expected.push_back('{word, item.hit_data, item.hit_mask});

      send_store(1 - j % 2, item.miss_store, item.miss_age, word, item.miss_mask, item.miss_data,
                 miss_cycle);
      search_notes[miss_cycle] = $sformatf("store mask %b on entry %0d (load byte %0d)",
                                           item.miss_mask, item.entry, item.byte_index);
      searches_without_overlap++;
      l1_expected.push_back('{word, item.miss_data, item.miss_mask});
      last_address_cycle = miss_cycle;
    end
    @(negedge core_clk);
    clear_store_ports();
  endtask

  // Retire
  // One bundle a cycle, no earlier than four cycles after the round's last address transfer,
  // which also lets the last report go out while its load is still unretired.
  task automatic retire_round();
    while (driven_cycle() < last_address_cycle + RETIRE_DELAY) @(negedge core_clk);
    for (int j = 0; j < LOADS_PER_ROUND; j++) begin
      if (j > 0) @(negedge core_clk);
      rob_ret_valid = 1'b1;
      rob_ret_store = 4'b0011;
      rob_ret_load = 4'b1000;
    end
    @(negedge core_clk);
    rob_ret_valid = 1'b0;
    rob_ret_store = '0;
    rob_ret_load = '0;
  endtask

  // Drain
  // The document gives no fixed latency from retire to rob_sq_freed and rob_lq_freed under the
  // L1's and the filter's pace, so the bench waits for every entry within a bounded window.
  task automatic drain_round(int round);
    int waited = 0;
    while (stores_held != 0 || loads_held != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail($sformatf("round %0d: %0d store and %0d load entries not returned after %0d cycles",
                       round, stores_held, loads_held, DRAIN_LIMIT));
        stores_held = 0;
        loads_held = 0;
      end
    end
  endtask

  // Reset and sweep
  initial begin
    automatic int waited = 0;
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge core_clk);
    while (!(sta0_ready && sta1_ready && std0_ready && std1_ready)) begin
      waited++;
      if (waited > READY_LIMIT) begin
        $fatal(1, "filter_mask: store ports not ready %0d cycles after reset", READY_LIMIT);
      end
      @(negedge core_clk);
    end
    -> reset_done;

    for (int round = 0; round < ROUNDS; round++) begin
      allocate_round(round);
      execute_loads();
      search_round();
      retire_round();
      drain_round(round);
    end
    repeat (2 * REPORT_DELAY) @(negedge core_clk);

    if (expected_reports.size() != 0) begin
      fail($sformatf("%0d expected reports still pending at the end", expected_reports.size()));
    end
    if (l1_expected.size() != 0) begin
      fail($sformatf("%0d stores never reached the L1", l1_expected.size()));
    end
    $display("filter_mask: %0d cycles, %0d searches sharing one byte, %0d reported, %0d sharing none",
             cycle, searches_with_overlap, reports_seen, searches_without_overlap);
    if (failure_count > REPORT_LIMIT) begin
      $display("filter_mask: %0d more failures not shown", failure_count - REPORT_LIMIT);
    end

    // Verdict
    // A simulator may run on past $finish to the end of the block, so FAIL and $fatal sit in an
    // else branch rather than after the PASS branch.
    if (failure_count == 0 && reports_seen == reports_expected &&
        searches_with_overlap == 8 * FILTER_DEPTH) begin
      print_verdict(1'b1);
      $finish;
    end else begin
      print_verdict(1'b0);
      $fatal(1, "filter_mask: %0d failures, %0d of %0d reports seen", failure_count, reports_seen,
             reports_expected);
    end
  end

  // Watchdog
  initial begin
    #(100us);
    print_verdict(1'b0);
    $fatal(1, "filter_mask: time-out at cycle %0d", cycle);
  end

endmodule
