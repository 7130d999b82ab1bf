// Four-state reset check: no control output is X or Z once both resets have been applied
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_PERIOD = 0.588;
  localparam real CFG_HALF_PERIOD = 5.0;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 50;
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

  // Payloads
  // Every valid and request stays low, so the payloads may change each cycle without starting a
  // transfer. Known random values keep an X that the design makes apart from one that it was given.
  always @(posedge core_clk) begin
    scan_in <= $urandom;
    {sta0_idx, sta0_age, sta0_mask, sta0_attr} <= {$urandom, $urandom};
    sta0_addr <= {$urandom, $urandom};
    {sta1_idx, sta1_age, sta1_mask, sta1_attr} <= {$urandom, $urandom};
    sta1_addr <= {$urandom, $urandom};
    std0_idx <= $urandom;
    std0_data <= {$urandom, $urandom};
    std1_idx <= $urandom;
    std1_data <= {$urandom, $urandom};
    {ldu_ex0_idx, ldu_ex0_age, ldu_ex0_mask} <= $urandom;
    ldu_ex0_addr <= {$urandom, $urandom};
    {ldu_ex1_idx, ldu_ex1_age, ldu_ex1_mask} <= $urandom;
    ldu_ex1_addr <= {$urandom, $urandom};
    ldu_cp0_idx <= $urandom;
    ldu_cp1_idx <= $urandom;
    {rob_ret_store, rob_ret_load, rob_flush_sq_pos, rob_flush_lq_pos} <= $urandom;
    snp_addr <= {$urandom, $urandom};
  end

  always @(posedge cfg_clk) begin
    csr_write <= $urandom;
    csr_addr <= $urandom;
    csr_wdata <= $urandom;
  end

  // Checks
  int unknown_count = 0;
  int check_count = 0;
  bit checking = 1'b0;

  task automatic check_known(string name, logic [8:0] value, int width, string clock);
    logic [8:0] used = (9'd1 << width) - 9'd1;
    check_count++;
    if ($isunknown(value & used)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $error("reset_x: %s is %0b at %0.3f ns, %s sample", name, value & used, $realtime, clock);
      end
    end
  endtask

  task automatic check_outputs(string clock);
    check_known("sta0_ready", sta0_ready, 1, clock);
    check_known("sta1_ready", sta1_ready, 1, clock);
    check_known("std0_ready", std0_ready, 1, clock);
    check_known("std1_ready", std1_ready, 1, clock);
    check_known("rob_viol_valid", rob_viol_valid, 1, clock);
    check_known("rob_sq_freed", rob_sq_freed, 2, clock);
    check_known("rob_lq_freed", rob_lq_freed, 3, clock);
    check_known("l1s0_valid", l1s0_valid, 1, clock);
    check_known("l1s1_valid", l1s1_valid, 1, clock);
    check_known("csr_ack", csr_ack, 1, clock);
    check_known("scan_out", scan_out, 9, clock);
  endtask

  // Samples are taken on falling edges, half a cycle away from any change of the outputs.
  always @(negedge core_clk) begin
    if (checking) begin
      check_outputs("core_clk");
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      check_outputs("cfg_clk");
    end
  end

  // Reset sequence
  initial begin
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    fork
      repeat (CHECK_CYCLES) @(posedge core_clk);
      repeat (CHECK_CYCLES) @(posedge cfg_clk);
    join
    @(negedge cfg_clk);
    checking = 1'b0;
    if (check_count == 0) begin
      $error("reset_x: no output was sampled");
    end
    $display("reset_x: %0d samples of control outputs, %0d unknown", check_count, unknown_count);
    if (unknown_count == 0 && check_count > 0) begin
      $display("reset_x: PASS");
    end else begin
      $error("reset_x: FAIL");
    end
    $finish;
  end

endmodule
