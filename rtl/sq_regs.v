// Register port. The cfg_clk side registers a four-phase request and passes it
// through a synchronizer to the core_clk side, which captures the request fields,
// makes the access to CTRL or an event counter and holds the acknowledge and read
// data while it sees the request high. The acknowledge returns through a second
// synchronizer, and the cfg_clk side then takes the read data into its own flops.
module sq_regs (
  input  wire        cfg_clk,
  input  wire        cfg_rst_n,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        scan_en,

  input  wire        csr_req,
  input  wire        csr_write,
  input  wire [5:0]  csr_addr,
  input  wire [31:0] csr_wdata,
  output wire        csr_ack,
  output wire [31:0] csr_rdata,

  input  wire [1:0]  ev_store_count,
  input  wire        ev_fence,
  input  wire        ev_viol,
  input  wire        ev_snoop_hit,
  input  wire        ev_flush,
  input  wire        ev_stall_load,
  input  wire        ev_stall_fence,
  input  wire        ev_stall_l1,

  output wire [1:0]  rel_en,
  output wire        fence_strict
);

  // cfg_clk side handshake
  reg        cfg_req_q;
  reg        cfg_ack_q;
  reg        cfg_write_q;
  reg [5:0]  cfg_addr_q;
  reg [31:0] cfg_wdata_q;
  reg [31:0] cfg_rdata_q;

  wire       cfg_ack_sync;
  reg [31:0] core_rdata_q;

  // A new request waits until the acknowledge of the last one has fallen. After a
  // cfg_clk reset alone, the core side may still hold an old acknowledge.
  wire cfg_start = csr_req & ~cfg_req_q & ~cfg_ack_sync;
  wire cfg_take_rdata = cfg_ack_sync & cfg_req_q & ~cfg_ack_q;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_req_q <= 1'b0;
      cfg_ack_q <= 1'b0;
    end else begin
      cfg_req_q <= csr_req & (cfg_req_q | ~cfg_ack_sync);
      cfg_ack_q <= cfg_ack_sync & (cfg_ack_q | cfg_req_q);
    end
  end

  // Request fields and read data on gated clocks
  wire cfg_request_clk;
  wire cfg_rdata_clk;

  sq_clock_gate #(.DRIVE(8)) u_cfg_request_gate (
    .clk       (cfg_clk),
    .enable    (cfg_start),
    .scan_en   (scan_en),
    .gated_clk (cfg_request_clk)
  );

  sq_clock_gate #(.DRIVE(8)) u_cfg_rdata_gate (
    .clk       (cfg_clk),
    .enable    (cfg_take_rdata),
    .scan_en   (scan_en),
    .gated_clk (cfg_rdata_clk)
  );

  always @(posedge cfg_request_clk) begin
    cfg_write_q <= csr_write;
    cfg_addr_q <= csr_addr;
    cfg_wdata_q <= csr_wdata;
  end

  always @(posedge cfg_rdata_clk) begin
    cfg_rdata_q <= core_rdata_q;
  end

  assign csr_ack = cfg_ack_q;
  assign csr_rdata = cfg_rdata_q;

  // Crossings
  // The request flop clears only on a cfg_clk edge, so it is held low here while the
  // cfg_clk domain is in reset. Otherwise its power-up value could reach the core_clk
  // side before cfg_clk has run. The gate changes with one input at a time, because
  // the request flop is already low when the reset ends.
  wire cfg_req_out = cfg_req_q & cfg_rst_n;
  wire core_req_sync;
  reg  core_ack_q;

  sq_sync u_req_sync (
    .clk (core_clk),
    .d   (cfg_req_out),
    .q   (core_req_sync)
  );

  sq_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack_q),
    .q   (cfg_ack_sync)
  );

  // core_clk side handshake
  // These flops have no reset, so that an acknowledged access keeps its acknowledge
  // and read data through a core_clk reset. They clear when the request falls.
  reg        core_taken_q;
  reg        core_write_q;
  reg [5:0]  core_addr_q;
  reg [31:0] core_wdata_q;

  wire core_capture = core_req_sync & ~core_taken_q;
  wire core_access = core_req_sync & core_taken_q & ~core_ack_q & core_rst_n;

  always @(posedge core_clk) begin
    core_taken_q <= core_req_sync;
    core_ack_q <= core_req_sync & (core_ack_q | core_access);
  end

  wire core_request_clk;

  sq_clock_gate #(.DRIVE(8)) u_core_request_gate (
    .clk       (core_clk),
    .enable    (core_capture),
    .scan_en   (scan_en),
    .gated_clk (core_request_clk)
  );

  always @(posedge core_request_clk) begin
    core_write_q <= cfg_write_q;
    core_addr_q <= cfg_addr_q;
    core_wdata_q <= cfg_wdata_q;
  end

  // Register decode
  wire ctrl_hit = (core_addr_q == 6'd0);
  wire event_hit = (core_addr_q[5:3] == 3'b001);
  wire ctrl_write = core_access & core_write_q & ctrl_hit;

  wire [7:0] event_write;
  assign event_write = {8{core_access & core_write_q & event_hit}} & (8'b1 << core_addr_q[2:0]);

  // CTRL
  reg [1:0] rel_en_q;
  reg       fence_strict_q;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      rel_en_q <= 2'b11;
      fence_strict_q <= 1'b0;
    end else if (ctrl_write) begin
      rel_en_q <= core_wdata_q[1:0];
      fence_strict_q <= core_wdata_q[4];
    end
  end

  assign rel_en = rel_en_q;
  assign fence_strict = fence_strict_q;

  // Event steps, every one a flop output in its own unit
  wire [6:0] event_pulse = {ev_stall_l1, ev_stall_fence, ev_stall_load, ev_flush, ev_snoop_hit, ev_viol, ev_fence};
  wire [15:0] event_step;

  assign event_step[1:0] = ev_store_count;

  genvar k;
  generate
    for (k = 1; k < 8; k = k + 1) begin : g_step
      assign event_step[k*2 +: 2] = {1'b0, event_pulse[k-1]};
    end
  endgenerate

  // Event counters, EVENT0 in bits 31:0
  // Each counter is clocked only in a cycle that resets, writes or counts it.
  wire [255:0] event_count;

  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : counter
      wire counter_clk;

      sq_clock_gate #(.DRIVE(8)) u_gate (
        .clk       (core_clk),
        .enable    (~core_rst_n | event_write[n] | (event_step[n*2 +: 2] != 2'd0)),
        .scan_en   (scan_en),
        .gated_clk (counter_clk)
      );

      reg [31:0] count;

      always @(posedge counter_clk) begin
        if (!core_rst_n) begin
          count <= 32'd0;
        end else if (event_write[n]) begin
          count <= core_wdata_q;
        end else begin
          count <= count + {30'd0, event_step[n*2 +: 2]};
        end
      end

      assign event_count[n*32 +: 32] = count;
    end
  endgenerate

  // Read data, held until the next access
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (ctrl_hit) begin
      read_value = {27'd0, fence_strict_q, 2'b00, rel_en_q};
    end else if (event_hit) begin
      read_value = event_count[core_addr_q[2:0]*32 +: 32];
    end
  end

  wire core_rdata_clk;

  sq_clock_gate #(.DRIVE(8)) u_core_rdata_gate (
    .clk       (core_clk),
    .enable    (core_access),
    .scan_en   (scan_en),
    .gated_clk (core_rdata_clk)
  );

  always @(posedge core_rdata_clk) begin
    core_rdata_q <= read_value;
  end

endmodule
