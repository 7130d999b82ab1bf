// Register reads after power-up, with the core_clk domain out of reset before cfg_clk's first edge
`timescale 1ns/1ps

module regs_powerup_tb;

  // Case A: both clocks at their rated frequencies. Times count from power-up.
  localparam int A_CORE_EDGES = 1;
  localparam realtime A_CFG_START = 9.0;
  localparam realtime A_CFG_RELEASE = 30.0;
  // Case B: cfg_clk starts long after the core_clk domain has left reset.
  localparam int B_CORE_EDGES = 25;
  localparam int B_CFG_DELAY = 500;
  localparam int B_CFG_CYCLES = 3;

  localparam realtime CFG_HALF_PERIOD = 5.0;
  localparam int SYNC_STAGES = 2;
  localparam int ACK_LIMIT = 50;
  localparam realtime TIME_LIMIT = 20us;

  localparam logic [5:0] CTRL = 6'd0;
  localparam logic [5:0] EVENT0 = 6'd8;
  localparam int EVENT_COUNT = 8;

  // Ports
  // Every input but the clocks and resets stays idle from power-up on: no valid, no request, no
  // scan shift, both L1 ports ready.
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

  // Settings
  // +case=A or +case=B, +ctrl_reset=HEX (CTRL's reset value in the release under test) and
  // +core_period_ns=REAL (the release's core_clk period) are all required. +deposit_register=N
  // needs REGS_POWERUP_DEPOSIT, which only the RTL takes (see the deposit below).
  string power_case;
  logic [31:0] ctrl_reset;
  real core_period = 0.0;

  // Progress and failures
  bit powered_up = 1'b0;
  bit cfg_running = 1'b0;
  bit request_open = 1'b0;
  int failure_count = 0;
  int read_count = 0;
  realtime core_release_time;
  realtime cfg_start_time;
  realtime cfg_release_time;

  // The bench's share of the start state: the deposit, if any. The simulator's own start state,
  // four states or two, is set on its command line.
  string start_state = "no deposit";
  logic [5:0] deposit_register;

  function automatic logic [31:0] reset_value(logic [5:0] number);
    return (number == CTRL) ? ctrl_reset : '0;
  endfunction

  function automatic void fail(string message);
    failure_count++;
    $error("regs_powerup: failure: %s", message);
  endfunction

  task automatic give_up(string message);
    $display("regs_powerup: failure: %s", message);
    $display("regs_powerup: FAIL, case %s, %s", power_case, start_state);
    $fatal(1, "regs_powerup: %s", message);
  endtask

  // Clocks
  // core_clk rises at every whole period after power-up. cfg_clk stands low until cfg_running is
  // set, then rises at once and runs.
  initial begin
    wait (powered_up);
    forever begin
      #(core_period / 2.0) core_clk = 1'b0;
      #(core_period / 2.0) core_clk = 1'b1;
    end
  end

  initial begin
    wait (cfg_running);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_HALF_PERIOD) cfg_clk = 1'b0;
      #(CFG_HALF_PERIOD);
    end
  end

  // csr_ack is low from power-up on, and high only for an open request. Both clocks' falling
  // edges sample it, the core_clk edges while cfg_clk stands.
  always @(negedge core_clk or negedge cfg_clk) begin
    if (powered_up) begin
      if ($isunknown(csr_ack)) begin
        give_up($sformatf("csr_ack is %b at %0.3f ns", csr_ack, $realtime));
      end else if (csr_ack && !request_open) begin
        give_up($sformatf("csr_ack is high at %0.3f ns with no request open", $realtime));
      end
    end
  end

  // Register reads
  // Called at a falling edge of cfg_clk. The read's csr_wdata is all ones, so that a read taken
  // as a write would show in a later read.
  task automatic read_register(input logic [5:0] number, input string name,
                               input logic [31:0] expected);
    logic [31:0] value;
    int waited = 0;
    csr_write = 1'b0;
    csr_addr = number;
    csr_wdata = '1;
    csr_req = 1'b1;
    request_open = 1'b1;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        give_up($sformatf("read of %s: no csr_ack within %0d cfg_clk cycles", name, ACK_LIMIT));
      end
    end while (csr_ack !== 1'b1);
    value = csr_rdata;
    csr_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        give_up($sformatf("read of %s: csr_ack high %0d cfg_clk cycles after the request fell",
                          name, ACK_LIMIT));
      end
    end while (csr_ack !== 1'b0);
    request_open = 1'b0;
    read_count++;
    if ($isunknown(value)) begin
      fail($sformatf("%s reads %h (%b), unknown bits, expected %h", name, value, value, expected));
    end else if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end else begin
      $display("regs_powerup: %s reads %h", name, value);
    end
  endtask

  // Power-up and reads
  initial begin
    if (!$value$plusargs("case=%s", power_case) || !(power_case inside {"A", "B"})) begin
      $fatal(1, "regs_powerup: +case=A or +case=B is required");
    end
    if (!$value$plusargs("ctrl_reset=%h", ctrl_reset)) begin
      $fatal(1, "regs_powerup: +ctrl_reset=HEX is required");
    end
    if (!$value$plusargs("core_period_ns=%f", core_period) || core_period <= 0.0) begin
      $fatal(1, "regs_powerup: +core_period_ns=REAL is required");
    end

    // The deposit comes after the simulator's own start at time 0 and before the resets fall, as
    // a power-up value would: all ones, or with +deposit_register=N a write of register N with the
    // complement of its reset value. Both resets then fall, with every process of the block
    // waiting on its edges.
    #0;
`ifdef REGS_POWERUP_DEPOSIT
    if ($value$plusargs("deposit_register=%d", deposit_register)) begin
      dut.u_regs.cfg_req_q = 1'b1;
      dut.u_regs.cfg_write_q = 1'b1;
      dut.u_regs.cfg_addr_q = deposit_register;
      dut.u_regs.cfg_wdata_q = ~reset_value(deposit_register);
      start_state = $sformatf("request flop and fields deposited to a write of register %0d, %h",
                              deposit_register, ~reset_value(deposit_register));
    end else begin
      dut.u_regs.cfg_req_q = '1;
      dut.u_regs.cfg_write_q = '1;
      dut.u_regs.cfg_addr_q = '1;
      dut.u_regs.cfg_wdata_q = '1;
      start_state = "request flop and fields deposited to ones";
    end
`else
    if ($test$plusargs("deposit_register=")) begin
      $fatal(1, "regs_powerup: +deposit_register needs REGS_POWERUP_DEPOSIT");
    end
`endif
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    powered_up = 1'b1;

    if (power_case == "A") begin
      repeat (A_CORE_EDGES) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      core_release_time = $realtime;
      #(A_CFG_START - $realtime);
      cfg_running = 1'b1;
      cfg_start_time = $realtime;
      #(A_CFG_RELEASE - $realtime);
      cfg_rst_n = 1'b1;
      cfg_release_time = $realtime;
    end else begin
      repeat (B_CORE_EDGES) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      core_release_time = $realtime;
      repeat (B_CFG_DELAY) @(posedge core_clk);
      @(negedge core_clk);
      cfg_running = 1'b1;
      cfg_start_time = $realtime;
      repeat (B_CFG_CYCLES) @(posedge cfg_clk);
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      cfg_release_time = $realtime;
    end

    // The synchronized cfg_clk reset ends at the second rising edge after cfg_rst_n rises, and
    // the first request follows half a cycle later.
    repeat (SYNC_STAGES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    $display({"regs_powerup: case %s, %s: core_rst_n rises at %0.3f ns, cfg_clk first rises at ",
              "%0.3f ns, cfg_rst_n rises at %0.3f ns, first request at %0.3f ns"},
             power_case, start_state, core_release_time, cfg_start_time, cfg_release_time,
             $realtime);

    // CTRL first and last, so that a read answered with the data of the access before it shows.
    read_register(CTRL, "CTRL", reset_value(CTRL));
    for (int event_index = 0; event_index < EVENT_COUNT; event_index++) begin
      read_register(EVENT0 + event_index, $sformatf("EVENT%0d", event_index),
                    reset_value(EVENT0 + event_index));
    end
    read_register(CTRL, "CTRL, read again", reset_value(CTRL));

    // A simulator may run on past $finish to the end of the block, so FAIL and $fatal sit in an
    // else branch.
    if (failure_count == 0) begin
      $display("regs_powerup: PASS, case %s, %s, %0d reads", power_case, start_state, read_count);
      $finish;
    end else begin
      $display("regs_powerup: FAIL, case %s, %s, %0d of %0d reads wrong", power_case, start_state,
               failure_count, read_count);
      $fatal(1, "regs_powerup: %0d failures", failure_count);
    end
  end

  // Watchdog
  initial begin
    #(TIME_LIMIT);
    give_up($sformatf("time-out at %0.3f ns", $realtime));
  end

endmodule
