// Senior store queue and memory-ordering release gate
module jibe_sq #(
  parameter FILTER_DEPTH = 104
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        cfg_clk,
  input  wire        cfg_rst_n,

  input  wire        scan_en,
  input  wire [8:0]  scan_in,
  output wire [8:0]  scan_out,

  input  wire        sta0_valid,
  input  wire [6:0]  sta0_idx,
  input  wire [8:0]  sta0_age,
  input  wire [45:0] sta0_addr,
  input  wire [7:0]  sta0_mask,
  input  wire [1:0]  sta0_attr,
  output wire        sta0_ready,
  input  wire        sta1_valid,
  input  wire [6:0]  sta1_idx,
  input  wire [8:0]  sta1_age,
  input  wire [45:0] sta1_addr,
  input  wire [7:0]  sta1_mask,
  input  wire [1:0]  sta1_attr,
  output wire        sta1_ready,

  input  wire        std0_valid,
  input  wire [6:0]  std0_idx,
  input  wire [63:0] std0_data,
  output wire        std0_ready,
  input  wire        std1_valid,
  input  wire [6:0]  std1_idx,
  input  wire [63:0] std1_data,
  output wire        std1_ready,

  input  wire        ldu_ex0_valid,
  input  wire [6:0]  ldu_ex0_idx,
  input  wire [8:0]  ldu_ex0_age,
  input  wire [45:0] ldu_ex0_addr,
  input  wire [7:0]  ldu_ex0_mask,
  input  wire        ldu_ex1_valid,
  input  wire [6:0]  ldu_ex1_idx,
  input  wire [8:0]  ldu_ex1_age,
  input  wire [45:0] ldu_ex1_addr,
  input  wire [7:0]  ldu_ex1_mask,
  input  wire        ldu_cp0_valid,
  input  wire [6:0]  ldu_cp0_idx,
  input  wire        ldu_cp1_valid,
  input  wire [6:0]  ldu_cp1_idx,

  input  wire        rob_ret_valid,
  input  wire [3:0]  rob_ret_store,
  input  wire [3:0]  rob_ret_load,
  input  wire        rob_flush_valid,
  input  wire [7:0]  rob_flush_sq_pos,
  input  wire [7:0]  rob_flush_lq_pos,
  output wire        rob_viol_valid,
  output wire [6:0]  rob_viol_idx,
  output wire [8:0]  rob_viol_age,
  output wire [1:0]  rob_sq_freed,
  output wire [2:0]  rob_lq_freed,

  input  wire        snp_valid,
  input  wire [45:6] snp_addr,

  output wire        l1s0_valid,
  output wire [45:0] l1s0_addr,
  output wire [63:0] l1s0_data,
  output wire [7:0]  l1s0_mask,
  input  wire        l1s0_ready,
  output wire        l1s1_valid,
  output wire [45:0] l1s1_addr,
  output wire [63:0] l1s1_data,
  output wire [7:0]  l1s1_mask,
  input  wire        l1s1_ready,
  input  wire [1:0]  l1_ack_count,

  input  wire        csr_req,
  input  wire        csr_write,
  input  wire [5:0]  csr_addr,
  input  wire [31:0] csr_wdata,
  output wire        csr_ack,
  output wire [31:0] csr_rdata
);

  // Resets
  wire core_rst_sync_n;
  wire cfg_rst_sync_n;

  sq_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  sq_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_rst_sync_n)
  );

  // Retire bundle counts
  // Each store of the bundle needs the number of loads in the slots before its
  // own. A load in slot j comes before the store of rank k (0 for the bundle's
  // first store) when at most k stores lie below slot j.
  function [1:0] loads_before;
    input [3:0] store;
    input [3:0] load;
    input [1:0] rank;
    integer     slot;
    reg   [2:0] stores_below;
    reg   [1:0] count;
    begin
      stores_below = 3'd0;
      count = 2'd0;
      for (slot = 0; slot < 4; slot = slot + 1) begin
        if (load[slot] && stores_below <= {1'b0, rank}) begin
          count = count + 2'd1;
        end
        stores_below = stores_below + {2'd0, store[slot]};
      end
      loads_before = count;
    end
  endfunction

  wire [3:0] ret_store;
  wire [3:0] ret_load;
  wire [2:0] ret_store_count;
  wire [2:0] ret_load_count;
  wire [7:0] ret_rank_loads;

  assign ret_store = rob_ret_store & {4{rob_ret_valid}};
  assign ret_load = rob_ret_load & {4{rob_ret_valid}};
  assign ret_store_count = {2'd0, ret_store[0]} + {2'd0, ret_store[1]} + {2'd0, ret_store[2]} + {2'd0, ret_store[3]};
  assign ret_load_count = {2'd0, ret_load[0]} + {2'd0, ret_load[1]} + {2'd0, ret_load[2]} + {2'd0, ret_load[3]};
  assign ret_rank_loads[1:0] = loads_before(ret_store, ret_load, 2'd0);
  assign ret_rank_loads[3:2] = loads_before(ret_store, ret_load, 2'd1);
  assign ret_rank_loads[5:4] = loads_before(ret_store, ret_load, 2'd2);
  assign ret_rank_loads[7:6] = loads_before(ret_store, ret_load, 2'd3);

  // Retire bundle and flush, registered at the port
  reg [2:0] ret_stores_q;
  reg [2:0] ret_loads_q;
  reg [7:0] ret_rank_loads_q;
  reg       flush_valid_q;
  reg [7:0] flush_sq_pos_q;
  reg [7:0] flush_lq_pos_q;

  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      ret_stores_q <= 3'd0;
      ret_loads_q <= 3'd0;
      flush_valid_q <= 1'b0;
    end else begin
      ret_stores_q <= ret_store_count;
      ret_loads_q <= ret_load_count;
      flush_valid_q <= rob_flush_valid;
    end
  end

  always @(posedge core_clk) begin
    ret_rank_loads_q <= ret_rank_loads;
  end

  // Flush positions on gated clocks, one for each queue's position
  wire flush_sq_clk;
  wire flush_lq_clk;

  sq_clock_gate #(.DRIVE(4)) u_flush_sq_gate (
    .clk       (core_clk),
    .enable    (rob_flush_valid),
    .scan_en   (scan_en),
    .gated_clk (flush_sq_clk)
  );

  sq_clock_gate #(.DRIVE(4)) u_flush_lq_gate (
    .clk       (core_clk),
    .enable    (rob_flush_valid),
    .scan_en   (scan_en),
    .gated_clk (flush_lq_clk)
  );

  always @(posedge flush_sq_clk) begin
    flush_sq_pos_q <= rob_flush_sq_pos;
  end

  always @(posedge flush_lq_clk) begin
    flush_lq_pos_q <= rob_flush_lq_pos;
  end

  // Unit outputs before the reset gating
  wire        sta0_ready_flop;
  wire        sta1_ready_flop;
  wire        std0_ready_flop;
  wire        std1_ready_flop;
  wire        l1s0_valid_flop;
  wire        l1s1_valid_flop;
  wire        viol_valid_flop;
  wire [1:0]  sq_freed_flop;
  wire [2:0]  lq_freed_flop;
  wire        csr_ack_flop;

  // Intake to status, banks and filter
  wire [3:0]   abank_we;
  wire [19:0]  abank_waddr;
  wire [183:0] abank_wdata;
  wire [1:0]   dbank_we;
  wire [11:0]  dbank_waddr;
  wire [127:0] dbank_wdata;
  wire [1:0]   set_addr_valid;
  wire [13:0]  set_addr_idx;
  wire [15:0]  set_addr_mask;
  wire [3:0]   set_addr_attr;
  wire [1:0]   set_data_valid;
  wire [13:0]  set_data_idx;
  wire [1:0]   srch_valid;
  wire [23:0]  srch_hash;
  wire [15:0]  srch_mask;
  wire [17:0]  srch_age;

  // Release gate and banks
  wire [7:0]   sq_head_pos;
  wire [3:0]   abank_re;
  wire [19:0]  abank_raddr;
  wire [183:0] abank_rdata;
  wire [1:0]   dbank_re;
  wire [11:0]  dbank_raddr;
  wire [127:0] dbank_rdata;

  // Filter to release gate
  wire [7:0] lq_head_pos;
  wire [31:0] lq_store_pos;

  // Registers and events
  wire [1:0] rel_en;
  wire       fence_strict;
  wire [1:0] ev_store_count;
  wire       ev_fence;
  wire       ev_stall_load;
  wire       ev_stall_fence;
  wire       ev_stall_l1;
  wire       ev_snoop_hit;

  sq_intake u_intake (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .sta0_valid     (sta0_valid),
    .sta0_idx       (sta0_idx),
    .sta0_age       (sta0_age),
    .sta0_addr      (sta0_addr),
    .sta0_mask      (sta0_mask),
    .sta0_attr      (sta0_attr),
    .sta0_ready     (sta0_ready_flop),
    .sta1_valid     (sta1_valid),
    .sta1_idx       (sta1_idx),
    .sta1_age       (sta1_age),
    .sta1_addr      (sta1_addr),
    .sta1_mask      (sta1_mask),
    .sta1_attr      (sta1_attr),
    .sta1_ready     (sta1_ready_flop),
    .std0_valid     (std0_valid),
    .std0_idx       (std0_idx),
    .std0_data      (std0_data),
    .std0_ready     (std0_ready_flop),
    .std1_valid     (std1_valid),
    .std1_idx       (std1_idx),
    .std1_data      (std1_data),
    .std1_ready     (std1_ready_flop),
    .flush_valid_q  (flush_valid_q),
    .flush_sq_pos_q (flush_sq_pos_q),
    .sq_head_pos    (sq_head_pos),
    .abank_we       (abank_we),
    .abank_waddr    (abank_waddr),
    .abank_wdata    (abank_wdata),
    .dbank_we       (dbank_we),
    .dbank_waddr    (dbank_waddr),
    .dbank_wdata    (dbank_wdata),
    .set_addr_valid (set_addr_valid),
    .set_addr_idx   (set_addr_idx),
    .set_addr_mask  (set_addr_mask),
    .set_addr_attr  (set_addr_attr),
    .set_data_valid (set_data_valid),
    .set_data_idx   (set_data_idx),
    .srch_valid     (srch_valid),
    .srch_hash      (srch_hash),
    .srch_mask      (srch_mask),
    .srch_age       (srch_age)
  );

  // Address banks, entry e in bank e[1:0] row e[6:2]
  sq_addr_bank u_addr_bank0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .we      (abank_we[0]),
    .waddr   (abank_waddr[4:0]),
    .wdata   (abank_wdata[45:0]),
    .re      (abank_re[0]),
    .raddr   (abank_raddr[4:0]),
    .rdata   (abank_rdata[45:0])
  );

  sq_addr_bank u_addr_bank1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .we      (abank_we[1]),
    .waddr   (abank_waddr[9:5]),
    .wdata   (abank_wdata[91:46]),
    .re      (abank_re[1]),
    .raddr   (abank_raddr[9:5]),
    .rdata   (abank_rdata[91:46])
  );

  sq_addr_bank u_addr_bank2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .we      (abank_we[2]),
    .waddr   (abank_waddr[14:10]),
    .wdata   (abank_wdata[137:92]),
    .re      (abank_re[2]),
    .raddr   (abank_raddr[14:10]),
    .rdata   (abank_rdata[137:92])
  );

  sq_addr_bank u_addr_bank3 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .we      (abank_we[3]),
    .waddr   (abank_waddr[19:15]),
    .wdata   (abank_wdata[183:138]),
    .re      (abank_re[3]),
    .raddr   (abank_raddr[19:15]),
    .rdata   (abank_rdata[183:138])
  );

  // Data banks, entry e in bank e[0] row e[6:1]
  sq_data_bank u_data_bank0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .we      (dbank_we[0]),
    .waddr   (dbank_waddr[5:0]),
    .wdata   (dbank_wdata[63:0]),
    .re      (dbank_re[0]),
    .raddr   (dbank_raddr[5:0]),
    .rdata   (dbank_rdata[63:0])
  );

  sq_data_bank u_data_bank1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .we      (dbank_we[1]),
    .waddr   (dbank_waddr[11:6]),
    .wdata   (dbank_wdata[127:64]),
    .re      (dbank_re[1]),
    .raddr   (dbank_raddr[11:6]),
    .rdata   (dbank_rdata[127:64])
  );

  sq_release u_release (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .set_addr_valid   (set_addr_valid),
    .set_addr_idx     (set_addr_idx),
    .set_addr_mask    (set_addr_mask),
    .set_addr_attr    (set_addr_attr),
    .set_data_valid   (set_data_valid),
    .set_data_idx     (set_data_idx),
    .ret_stores_q     (ret_stores_q),
    .lq_store_pos     (lq_store_pos),
    .lq_head_pos      (lq_head_pos),
    .flush_valid_q    (flush_valid_q),
    .flush_sq_pos_q   (flush_sq_pos_q),
    .rel_en           (rel_en),
    .fence_strict     (fence_strict),
    .abank_re         (abank_re),
    .abank_raddr      (abank_raddr),
    .abank_rdata      (abank_rdata),
    .dbank_re         (dbank_re),
    .dbank_raddr      (dbank_raddr),
    .dbank_rdata      (dbank_rdata),
    .l1s0_valid       (l1s0_valid_flop),
    .l1s0_addr        (l1s0_addr),
    .l1s0_data        (l1s0_data),
    .l1s0_mask        (l1s0_mask),
    .l1s0_ready       (l1s0_ready),
    .l1s1_valid       (l1s1_valid_flop),
    .l1s1_addr        (l1s1_addr),
    .l1s1_data        (l1s1_data),
    .l1s1_mask        (l1s1_mask),
    .l1s1_ready       (l1s1_ready),
    .l1_ack_count     (l1_ack_count),
    .rob_sq_freed     (sq_freed_flop),
    .sq_head_pos      (sq_head_pos),
    .ev_store_count   (ev_store_count),
    .ev_fence         (ev_fence),
    .ev_stall_load    (ev_stall_load),
    .ev_stall_fence   (ev_stall_fence),
    .ev_stall_l1      (ev_stall_l1)
  );

  // The filter keeps only line hashes, so address bits 5:0 of the load updates are not read.
  sq_filter #(
    .FILTER_DEPTH (FILTER_DEPTH)
  ) u_filter (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .ldu_ex0_valid    (ldu_ex0_valid),
    .ldu_ex0_idx      (ldu_ex0_idx),
    .ldu_ex0_age      (ldu_ex0_age),
    .ldu_ex0_addr     (ldu_ex0_addr[45:6]),
    .ldu_ex0_mask     (ldu_ex0_mask),
    .ldu_ex1_valid    (ldu_ex1_valid),
    .ldu_ex1_idx      (ldu_ex1_idx),
    .ldu_ex1_age      (ldu_ex1_age),
    .ldu_ex1_addr     (ldu_ex1_addr[45:6]),
    .ldu_ex1_mask     (ldu_ex1_mask),
    .ldu_cp0_valid    (ldu_cp0_valid),
    .ldu_cp0_idx      (ldu_cp0_idx),
    .ldu_cp1_valid    (ldu_cp1_valid),
    .ldu_cp1_idx      (ldu_cp1_idx),
    .snp_valid        (snp_valid),
    .snp_addr         (snp_addr),
    .srch_valid       (srch_valid),
    .srch_hash        (srch_hash),
    .srch_mask        (srch_mask),
    .srch_age         (srch_age),
    .ret_loads_q      (ret_loads_q),
    .ret_rank_loads_q (ret_rank_loads_q),
    .flush_valid_q    (flush_valid_q),
    .flush_lq_pos_q   (flush_lq_pos_q),
    .rob_viol_valid   (viol_valid_flop),
    .rob_viol_idx     (rob_viol_idx),
    .rob_viol_age     (rob_viol_age),
    .rob_lq_freed     (lq_freed_flop),
    .lq_head_pos      (lq_head_pos),
    .lq_store_pos     (lq_store_pos),
    .ev_snoop_hit     (ev_snoop_hit)
  );

  // EVENT4 counts the registered flush, one cycle after rob_flush_valid.
  sq_regs u_regs (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_sync_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .scan_en        (scan_en),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack_flop),
    .csr_rdata      (csr_rdata),
    .ev_store_count (ev_store_count),
    .ev_fence       (ev_fence),
    .ev_viol        (viol_valid_flop),
    .ev_snoop_hit   (ev_snoop_hit),
    .ev_flush       (flush_valid_q),
    .ev_stall_load  (ev_stall_load),
    .ev_stall_fence (ev_stall_fence),
    .ev_stall_l1    (ev_stall_l1),
    .rel_en         (rel_en),
    .fence_strict   (fence_strict)
  );

  // Handshake outputs held low in reset
  // The synchronized reset falls with the raw reset, so these drop without waiting
  // for a clock edge while the flops behind them are still being cleared.
  assign sta0_ready = sta0_ready_flop & core_rst_sync_n;
  assign sta1_ready = sta1_ready_flop & core_rst_sync_n;
  assign std0_ready = std0_ready_flop & core_rst_sync_n;
  assign std1_ready = std1_ready_flop & core_rst_sync_n;
  assign l1s0_valid = l1s0_valid_flop & core_rst_sync_n;
  assign l1s1_valid = l1s1_valid_flop & core_rst_sync_n;
  assign rob_viol_valid = viol_valid_flop & core_rst_sync_n;
  assign rob_sq_freed = sq_freed_flop & {2{core_rst_sync_n}};
  assign rob_lq_freed = lq_freed_flop & {3{core_rst_sync_n}};
  assign csr_ack = csr_ack_flop & cfg_rst_sync_n;

  // Scan chains are stitched after placement.
  assign scan_out = 9'd0;

endmodule
