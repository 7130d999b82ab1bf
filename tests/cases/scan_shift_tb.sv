// Scan shift through every chain of a stitched netlist, with the chains from package scan_chains
`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains::*;

  localparam real HALF_PERIOD = 5.0;
  localparam int PATTERN_LENGTH = LONGEST_CHAIN + 64;
  localparam int SHIFT_CYCLES = PATTERN_LENGTH + LONGEST_CHAIN;
  localparam int REPORT_LIMIT = 10;

  wire         core_clk;
  logic        core_rst_n = 1'b0;
  wire         cfg_clk;
  logic        cfg_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  // Functional inputs are held idle and known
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

  // Both clocks run in phase at the shift rate, so every chain moves one bit on each edge.
  logic shift_clk = 1'b0;
  always #(HALF_PERIOD) shift_clk = ~shift_clk;
  assign core_clk = shift_clk;
  assign cfg_clk = shift_clk;

  // Patterns
  // Each chain gets alternating bits, then walking ones with a growing gap, then random bits. The
  // walking ones and the random tail make a chain that is one flop too long or too short fail.
  bit pattern [CHAIN_COUNT][PATTERN_LENGTH];

  function automatic void make_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int position = 0;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        pattern[chain][position++] = bit_index[0];
      end
      for (int gap = 1; position < PATTERN_LENGTH && gap <= 16; gap++) begin
        for (int step = 0; step <= gap && position < PATTERN_LENGTH; step++) begin
          pattern[chain][position++] = (step == 0);
        end
      end
      while (position < PATTERN_LENGTH) begin
        pattern[chain][position++] = $urandom_range(1);
      end
    end
  endfunction

  // Shift and compare
  // A bit driven before edge k leaves chain c after edge k + CHAIN_LENGTH[c] - 1, inverted once
  // for every inverting stage.
  int mismatches = 0;
  int compared = 0;

  initial begin
    make_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] < 1) begin
        $error("scan_shift: chain %0d has no flops", chain);
      end
    end

    repeat (4) @(negedge shift_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_en = 1'b1;
    repeat (2) @(negedge shift_clk);

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = cycle < PATTERN_LENGTH ? pattern[chain][cycle] : 1'b0;
      end
      @(posedge shift_clk);
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        automatic int sent = cycle - CHAIN_LENGTH[chain] + 1;
        automatic logic expected;
        if (sent < 0 || sent >= PATTERN_LENGTH) begin
          continue;
        end
        expected = pattern[chain][sent] ^ CHAIN_INVERTS[chain];
        compared++;
        if (scan_out[chain] !== expected) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            $error("scan_shift: chain %0d bit %0d came out as %b, expected %b", chain, sent, scan_out[chain], expected);
          end
        end
      end
    end

    $display("scan_shift: %0d chains, longest %0d flops, %0d bits compared, %0d mismatches",
             CHAIN_COUNT, LONGEST_CHAIN, compared, mismatches);
    if (mismatches == 0 && compared == CHAIN_COUNT * PATTERN_LENGTH) begin
      $display("scan_shift: PASS");
    end else begin
      $error("scan_shift: FAIL");
    end
    $finish;
  end

endmodule
