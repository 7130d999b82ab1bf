// Scan capture from a shifted pattern on a stitched netlist, with the banks unknown from power-up
`timescale 1ns/1ps

module scan_capture_tb;

  import scan_chains::*;
  import scan_capture_pattern::*;

  localparam real HALF_PERIOD = 5.0;
  localparam int RESET_CYCLES = 4;
  localparam int RELEASE_CYCLES = 4;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_clk = 1'b0;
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

  // Clock edges
  // The capture edge is on core_clk alone. Every other edge runs both clocks in phase at the
  // shift rate.
  task automatic clock_edge(bit with_cfg);
    #(HALF_PERIOD);
    core_clk = 1'b1;
    cfg_clk = with_cfg;
    #(HALF_PERIOD);
    core_clk = 1'b0;
    cfg_clk = 1'b0;
  endtask

  // Port checks
  int port_failures = 0;

  task automatic check_port(string stage, string name, logic [127:0] value, int width, bit expect_unknown);
    automatic int unknown = 0;
    automatic int expected = expect_unknown ? width : 0;
    for (int index = 0; index < width; index++) begin
      unknown += $isunknown(value[index]);
    end
    if (unknown != expected) begin
      port_failures++;
      $display("scan_capture: %s: %s has %0d of %0d bits unknown, expected %0d",
               stage, name, unknown, width, expected);
    end
  endtask

  // l1s0_addr, l1s0_data and l1s0_mask show output queue slot 0 directly and follow its lanes.
  task automatic check_ports(string stage, bit slot_unknown);
    check_port(stage, "l1s0_addr", l1s0_addr, 46, slot_unknown);
    check_port(stage, "l1s0_data", l1s0_data, 64, slot_unknown);
    check_port(stage, "l1s0_mask", l1s0_mask, 8, slot_unknown);
    check_port(stage, "l1s0_valid", l1s0_valid, 1, 1'b0);
    check_port(stage, "l1s1_valid", l1s1_valid, 1, 1'b0);
    check_port(stage, "l1s1_addr", l1s1_addr, 46, 1'b0);
    check_port(stage, "l1s1_data", l1s1_data, 64, 1'b0);
    check_port(stage, "l1s1_mask", l1s1_mask, 8, 1'b0);
    check_port(stage, "sta0_ready", sta0_ready, 1, 1'b0);
    check_port(stage, "sta1_ready", sta1_ready, 1, 1'b0);
    check_port(stage, "std0_ready", std0_ready, 1, 1'b0);
    check_port(stage, "std1_ready", std1_ready, 1, 1'b0);
    check_port(stage, "rob_viol_valid", rob_viol_valid, 1, 1'b0);
    check_port(stage, "rob_viol_idx", rob_viol_idx, 7, 1'b0);
    check_port(stage, "rob_viol_age", rob_viol_age, 9, 1'b0);
    check_port(stage, "rob_sq_freed", rob_sq_freed, 2, 1'b0);
    check_port(stage, "rob_lq_freed", rob_lq_freed, 3, 1'b0);
    check_port(stage, "csr_ack", csr_ack, 1, 1'b0);
    check_port(stage, "csr_rdata", csr_rdata, 32, 1'b0);
    check_port(stage, "scan_out", scan_out, 9, 1'b0);
  endtask

  // Sequence
  int unknown_flops = 0;
  int expected_flops = 0;
  int flop_mismatches = 0;
  bit pushed = 1'b0;

  initial begin
    if (PATTERN_LENGTH != LONGEST_CHAIN) begin
      $error("scan_capture: the pattern has %0d bits for a longest chain of %0d", PATTERN_LENGTH, LONGEST_CHAIN);
    end

    // Reset from power-up
    // The synchronizers clear at once and release two edges after the reset inputs rise. The
    // reset writes no bank row, so every bank word stays unknown.
    repeat (RESET_CYCLES) clock_edge(1'b1);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (RELEASE_CYCLES) clock_edge(1'b1);

    // Load
    scan_en = 1'b1;
    for (int cycle = 0; cycle < PATTERN_LENGTH; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = SHIFT_IN[chain][cycle];
      end
      clock_edge(1'b1);
    end

    // Capture
    scan_en = 1'b0;
    scan_in = '0;
    clock_edge(1'b0);
    #1;
    pushed = (l1s0_valid === 1'b1);
    if (!pushed) begin
      $display("scan_capture: l1s0_valid is %b after capture, so slot 0 took no push", l1s0_valid);
    end
    check_ports("after capture", 1'b1);

    // Unload
    // The bit on scan_out before the k-th shift edge is the chain's k-th flop from its end.
    scan_en = 1'b1;
    for (int bit_index = 0; bit_index < LONGEST_CHAIN; bit_index++) begin
      #1;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        automatic bit unknown;
        if (bit_index >= CHAIN_LENGTH[chain]) begin
          continue;
        end
        unknown = $isunknown(scan_out[chain]);
        unknown_flops += unknown;
        expected_flops += EXPECT_UNKNOWN[chain][bit_index];
        if (unknown != EXPECT_UNKNOWN[chain][bit_index]) begin
          flop_mismatches++;
          $display("scan_capture: chain %0d bit %0d %s, expected %s", chain, bit_index,
                   unknown ? "unknown" : "known", unknown ? "known" : "unknown");
        end else if (unknown) begin
          $display("scan_capture: chain %0d bit %0d unknown", chain, bit_index);
        end
      end
      clock_edge(1'b1);
    end

    // Zeros were shifted in behind the captured bits, so nothing may be left unknown.
    scan_en = 1'b0;
    #1;
    check_ports("after unload", 1'b0);

    $display("scan_capture: %0d flops unknown after capture, %0d expected, %0d mismatches, %0d port failures",
             unknown_flops, expected_flops, flop_mismatches, port_failures);
    if (pushed && expected_flops > 0 && flop_mismatches == 0 && port_failures == 0) begin
      $display("scan_capture: PASS");
    end else begin
      $error("scan_capture: FAIL");
    end
    $finish;
  end

endmodule
