// Release gate of the store queue, holding the status array and the output queue
// In R0 we grant the head entry and the one after it in order (0, 1 or 2) and
// drive the bank read enables, with every other grant condition and the bank
// rows taken from flops. In R1 the banks return the granted stores, which enter
// the output queue.
module sq_release (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           scan_en,

  input  wire [1:0]     set_addr_valid,
  input  wire [13:0]    set_addr_idx,
  input  wire [15:0]    set_addr_mask,
  input  wire [3:0]     set_addr_attr,
  input  wire [1:0]     set_data_valid,
  input  wire [13:0]    set_data_idx,

  input  wire [2:0]     ret_stores_q,
  input  wire [31:0]    lq_store_pos,
  input  wire [7:0]     lq_head_pos,
  input  wire           flush_valid_q,
  input  wire [7:0]     flush_sq_pos_q,

  input  wire [1:0]     rel_en,
  input  wire           fence_strict,

  output wire [3:0]     abank_re,
  output wire [19:0]    abank_raddr,
  input  wire [183:0]   abank_rdata,
  output wire [1:0]     dbank_re,
  output wire [11:0]    dbank_raddr,
  input  wire [127:0]   dbank_rdata,

  output wire           l1s0_valid,
  output wire [45:0]    l1s0_addr,
  output wire [63:0]    l1s0_data,
  output wire [7:0]     l1s0_mask,
  input  wire           l1s0_ready,
  output wire           l1s1_valid,
  output wire [45:0]    l1s1_addr,
  output wire [63:0]    l1s1_data,
  output wire [7:0]     l1s1_mask,
  input  wire           l1s1_ready,
  input  wire [1:0]     l1_ack_count,

  output wire [1:0]     rob_sq_freed,
  output wire [7:0]     sq_head_pos,

  output reg  [1:0]     ev_store_count,
  output reg            ev_fence,
  output reg            ev_stall_load,
  output reg            ev_stall_fence,
  output reg            ev_stall_l1
);

  wire [127:0] head_onehot;
  reg  [7:0]   head_pos;
  reg  [19:0]  abank_row;
  reg  [11:0]  dbank_row;
  reg  [7:0]   senior_count;
  reg          head_senior;
  reg          next_senior;
  reg  [8:0]   outstanding;
  reg          none_outstanding;
  reg          room_one;
  reg          room_two;
  reg  [1:0]   granted_count;
  reg  [1:0]   returned_count;

  reg  [1:0]   r1_valid;
  reg  [1:0]   r1_abank;
  reg          r1_dbank;
  reg  [15:0]  r1_mask;

  wire         head_present;
  wire         head_ready;
  wire         head_fence;
  wire         head_ordered;
  wire [7:0]   head_mask;
  wire         next_ready;
  wire         next_ordered;
  wire [7:0]   next_mask;

  wire [2:0]   queue_used;
  wire [1:0]   queue_popped;
  wire [1:0]   queue_accepted;

  // Status array
  sq_status u_status (
    .clk              (clk),
    .rst_n            (rst_n),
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
    .head_onehot      (head_onehot),
    .head_pos         (head_pos),
    .granted_count    (granted_count),
    .head_present     (head_present),
    .head_ready       (head_ready),
    .head_fence       (head_fence),
    .head_ordered     (head_ordered),
    .head_mask        (head_mask),
    .next_ready       (next_ready),
    .next_ordered     (next_ordered),
    .next_mask        (next_mask)
  );

  // R0 grant
  // Fences, ordered stores and, in strict mode, every store go only as the
  // head, alone, and only with nothing outstanding. A fence takes no queue slot.
  wire         in_order_only;
  wire         fence_hold;
  wire         grant_head;
  wire         grant_next;
  wire         grant_store;
  wire [1:0]   grant_count;
  wire [1:0]   store_count;

  assign in_order_only = head_ordered | fence_strict;
  assign fence_hold = in_order_only & ~none_outstanding;
  assign grant_head = head_senior & head_ready & rel_en[0] & (head_fence | room_one) & ~fence_hold;
  assign grant_next = grant_head & next_senior & next_ready & rel_en[1] & room_two & ~in_order_only & ~next_ordered;
  assign grant_store = grant_head & ~head_fence;
  assign grant_count = {grant_next, grant_head & ~grant_next};
  assign store_count = {grant_next, grant_store & ~grant_next};

  // Bank reads
  // Entry e lives in address bank e[1:0] and data bank e[0], so the head and
  // the entry after it never share a bank.
  wire [3:0]   head_abank;
  wire [3:0]   next_abank;

  assign head_abank = 4'b0001 << head_pos[1:0];
  assign next_abank = {head_abank[2:0], head_abank[3]};
  assign abank_re = ({4{grant_store}} & head_abank) | ({4{grant_next}} & next_abank);
  assign abank_raddr = abank_row;
  assign dbank_re[0] = (grant_store & ~head_pos[0]) | (grant_next & head_pos[0]);
  assign dbank_re[1] = (grant_store & head_pos[0]) | (grant_next & ~head_pos[0]);
  assign dbank_raddr = dbank_row;

  // Next head
  // Each bank row is the row of the first entry at or after the head that
  // lives in that bank. We build the rows for all three possible heads and let
  // the grant pick one.
  wire [7:0]   head_plus1;
  wire [7:0]   head_plus2;
  wire [19:0]  abank_row_plus1;
  wire [19:0]  abank_row_plus2;
  wire [11:0]  dbank_row_plus1;
  wire [11:0]  dbank_row_plus2;

  assign head_plus1 = head_pos + 8'd1;
  assign head_plus2 = head_pos + 8'd2;

  function [19:0] abank_rows;
    input [6:0] first;
    begin
      abank_rows[4:0] = first[6:2] + {4'd0, first[1:0] > 2'd0};
      abank_rows[9:5] = first[6:2] + {4'd0, first[1:0] > 2'd1};
      abank_rows[14:10] = first[6:2] + {4'd0, first[1:0] > 2'd2};
      abank_rows[19:15] = first[6:2];
    end
  endfunction

  function [11:0] dbank_rows;
    input [6:0] first;
    begin
      dbank_rows[5:0] = first[6:1] + {5'd0, first[0]};
      dbank_rows[11:6] = first[6:1];
    end
  endfunction

  assign abank_row_plus1 = abank_rows(head_plus1[6:0]);
  assign abank_row_plus2 = abank_rows(head_plus2[6:0]);
  assign dbank_row_plus1 = dbank_rows(head_plus1[6:0]);
  assign dbank_row_plus2 = dbank_rows(head_plus2[6:0]);

  // One-hot head on gated clocks, in four quarters of 32
  // The head position and the bank rows keep their enable as multiplexers,
  // because their flops sit at the six banks' pins, too far apart for one gate.
  wire [127:0] head_onehot_next;
  wire [3:0]   head_quarter_clk;

  assign head_onehot_next = !rst_n ? 128'd1
                          : grant_next ? {head_onehot[125:0], head_onehot[127:126]}
                          : {head_onehot[126:0], head_onehot[127]};

  genvar quarter;
  generate
    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : head_quarter
      sq_clock_gate #(.DRIVE(8)) u_gate (
        .clk       (clk),
        .enable    (grant_head | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (head_quarter_clk[quarter])
      );

      reg [31:0] part;

      always @(posedge head_quarter_clk[quarter]) begin
        part <= head_onehot_next[quarter*32 +: 32];
      end

      assign head_onehot[quarter*32 +: 32] = part;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      head_pos <= 8'd0;
      abank_row <= 20'd0;
      dbank_row <= 12'd0;
    end else if (grant_next) begin
      head_pos <= head_plus2;
      abank_row <= abank_row_plus2;
      dbank_row <= dbank_row_plus2;
    end else if (grant_head) begin
      head_pos <= head_plus1;
      abank_row <= abank_row_plus1;
      dbank_row <= dbank_row_plus1;
    end
  end

  assign sq_head_pos = head_pos;

  // Senior entries ahead of the head
  wire [7:0]   senior_sum;

  assign senior_sum = senior_count + {5'd0, ret_stores_q};

  always @(posedge clk) begin
    if (!rst_n) begin
      senior_count <= 8'd0;
      head_senior <= 1'b0;
      next_senior <= 1'b0;
    end else if (grant_next) begin
      senior_count <= senior_sum - 8'd2;
      head_senior <= (senior_sum >= 8'd3);
      next_senior <= (senior_sum >= 8'd4);
    end else if (grant_head) begin
      senior_count <= senior_sum - 8'd1;
      head_senior <= (senior_sum >= 8'd2);
      next_senior <= (senior_sum >= 8'd3);
    end else begin
      senior_count <= senior_sum;
      head_senior <= (senior_sum >= 8'd1);
      next_senior <= (senior_sum >= 8'd2);
    end
  end

  // Outstanding stores
  // A store counts from its grant until the L1 acknowledges it, and an
  // acknowledgement counts from the next cycle. Nine bits hold up to 255
  // stores in the L1 plus those still in R1 and the output queue.
  wire [8:0]   outstanding_acked;

  assign outstanding_acked = outstanding - {7'd0, l1_ack_count};

  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 9'd0;
      none_outstanding <= 1'b1;
    end else if (grant_next) begin
      outstanding <= outstanding_acked + 9'd2;
      none_outstanding <= 1'b0;
    end else if (grant_store) begin
      outstanding <= outstanding_acked + 9'd1;
      none_outstanding <= 1'b0;
    end else begin
      outstanding <= outstanding_acked;
      none_outstanding <= (outstanding_acked == 9'd0);
    end
  end

  // Queue room
  // Room counts the stores in the queue and those granted in R0 and R1, so a
  // slot freed by the L1 is seen by the grant two cycles later. The L1 ready
  // inputs arrive late, so we compare the held count for each number of
  // slots popped and let the pop count and then the grant pick the flag.
  wire [1:0]   r1_count;
  wire [2:0]   queue_held;
  wire [6:2]   held_at_most;
  reg  [2:0]   room_one_after;
  reg  [2:0]   room_two_after;

  assign r1_count = {r1_valid[1], r1_valid[0] & ~r1_valid[1]};
  assign queue_held = queue_used + {1'b0, r1_count};

  genvar limit;
  generate
    for (limit = 2; limit < 7; limit = limit + 1) begin : held_limit
      localparam [2:0] LIMIT = limit;
      assign held_at_most[limit] = (queue_held <= LIMIT);
    end
  endgenerate

  // Bit 2 is for no store granted this cycle, bit 0 for two
  always @* begin
    case (queue_popped)
      2'd2: begin
        room_one_after = {1'b1, held_at_most[6:5]};
        room_two_after = held_at_most[6:4];
      end
      2'd1: begin
        room_one_after = held_at_most[6:4];
        room_two_after = held_at_most[5:3];
      end
      default: begin
        room_one_after = held_at_most[5:3];
        room_two_after = held_at_most[4:2];
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      room_one <= 1'b1;
      room_two <= 1'b1;
    end else if (grant_next) begin
      room_one <= room_one_after[0];
      room_two <= room_two_after[0];
    end else if (grant_store) begin
      room_one <= room_one_after[1];
      room_two <= room_two_after[1];
    end else begin
      room_one <= room_one_after[2];
      room_two <= room_two_after[2];
    end
  end

  // Entries granted and returned
  // A store's entry goes back to the core only once the L1 has taken the
  // store, because the core forwards from the entry until then. A fence is
  // granted with nothing outstanding, so its return never meets a store's.
  always @(posedge clk) begin
    if (!rst_n) begin
      granted_count <= 2'd0;
      returned_count <= 2'd0;
    end else begin
      granted_count <= grant_count;
      returned_count <= queue_accepted + {1'b0, grant_head & head_fence};
    end
  end

  assign rob_sq_freed = returned_count;

  // R1
  always @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 2'd0;
    end else begin
      r1_valid <= {grant_next, grant_store};
    end
  end

  always @(posedge clk) begin
    r1_abank <= head_pos[1:0];
    r1_dbank <= head_pos[0];
    r1_mask <= {next_mask, head_mask};
  end

  reg  [45:0]  r1_addr0;
  reg  [45:0]  r1_addr1;
  wire [63:0]  r1_data0;
  wire [63:0]  r1_data1;

  always @* begin
    case (r1_abank)
      2'd0: begin
        r1_addr0 = abank_rdata[0*46 +: 46];
        r1_addr1 = abank_rdata[1*46 +: 46];
      end
      2'd1: begin
        r1_addr0 = abank_rdata[1*46 +: 46];
        r1_addr1 = abank_rdata[2*46 +: 46];
      end
      2'd2: begin
        r1_addr0 = abank_rdata[2*46 +: 46];
        r1_addr1 = abank_rdata[3*46 +: 46];
      end
      default: begin
        r1_addr0 = abank_rdata[3*46 +: 46];
        r1_addr1 = abank_rdata[0*46 +: 46];
      end
    endcase
  end

  assign r1_data0 = r1_dbank ? dbank_rdata[127:64] : dbank_rdata[63:0];
  assign r1_data1 = r1_dbank ? dbank_rdata[63:0] : dbank_rdata[127:64];

  // Output queue
  sq_outq u_outq (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (r1_valid),
    .push_addr  ({r1_addr1, r1_addr0}),
    .push_data  ({r1_data1, r1_data0}),
    .push_mask  (r1_mask),
    .l1s0_ready (l1s0_ready),
    .l1s1_ready (l1s1_ready),
    .used       (queue_used),
    .popped     (queue_popped),
    .accepted   (queue_accepted),
    .l1s0_valid (l1s0_valid),
    .l1s0_addr  (l1s0_addr),
    .l1s0_data  (l1s0_data),
    .l1s0_mask  (l1s0_mask),
    .l1s1_valid (l1s1_valid),
    .l1s1_addr  (l1s1_addr),
    .l1s1_data  (l1s1_data),
    .l1s1_mask  (l1s1_mask)
  );

  // Events
  // Stalls are counted for the head entry, loads first, then the fence rule,
  // then a full queue.
  always @(posedge clk) begin
    if (!rst_n) begin
      ev_store_count <= 2'd0;
      ev_fence <= 1'b0;
      ev_stall_load <= 1'b0;
      ev_stall_fence <= 1'b0;
      ev_stall_l1 <= 1'b0;
    end else begin
      ev_store_count <= store_count;
      ev_fence <= grant_head & head_fence;
      ev_stall_load <= head_senior & head_present & ~head_ready;
      ev_stall_fence <= head_senior & head_ready & fence_hold;
      ev_stall_l1 <= head_senior & head_ready & ~fence_hold & rel_en[0] & ~head_fence & ~room_one;
    end
  end

endmodule
