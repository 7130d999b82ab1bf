// Store entry status array and senior pointer
// Each entry keeps its valid bits, attributes, byte mask and the load position
// it recorded when it became senior. We compare every recorded position with
// the filter head each cycle, so the release gate only selects the ready bits
// of the head and the entry after it. A sticky bit keeps an entry's loads done
// once the head has passed, because a head far ahead would alias in the compare.
module sq_status (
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

  input  wire [127:0]   head_onehot,
  input  wire [7:0]     head_pos,
  input  wire [1:0]     granted_count,

  output wire           head_present,
  output wire           head_ready,
  output wire           head_fence,
  output wire           head_ordered,
  output wire [7:0]     head_mask,
  output wire           next_ready,
  output wire           next_ordered,
  output wire [7:0]     next_mask
);

  reg  [127:0]  addr_valid;
  reg  [127:0]  data_valid;
  wire [127:0]  fence;
  wire [127:0]  ordered;
  wire [1023:0] mask;
  wire [1023:0] load_pos;
  reg  [127:0]  loads_done;
  reg  [127:0]  senior_onehot;

  wire [127:0]  next_onehot;
  wire [127:0]  present;
  wire [127:0]  ready;
  wire [127:0]  held_in_order;
  wire [127:0]  reached;
  wire [127:0]  addr_set;
  wire [127:0]  data_set;
  wire [127:0]  made_senior;
  wire [127:0]  released;
  wire [127:0]  flushed;

  // Recorded positions by entry lane
  // The stores of one bundle take consecutive entries from the senior pointer,
  // so the store of rank k lands in entry lane (senior + k) mod 4. We rotate
  // the four positions once here, and each entry then reads its own lane.
  wire [1:0]    senior_lane;
  wire [31:0]   lane_pos;

  genvar t;
  genvar j;
  generate
    for (j = 0; j < 2; j = j + 1) begin : senior_lane_bit
      wire [127:0] lane_mask;
      for (t = 0; t < 128; t = t + 1) begin : lane_mask_bit
        assign lane_mask[t] = ((t >> j) & 1) == 1;
      end
      assign senior_lane[j] = |(senior_onehot & lane_mask);
    end

    for (j = 0; j < 4; j = j + 1) begin : lane
      localparam [1:0] LANE = j;
      wire [1:0] rank;
      assign rank = LANE - senior_lane;
      assign lane_pos[j*8 +: 8] = lq_store_pos[rank*8 +: 8];
    end
  endgenerate

  // Flush range
  // Entries from the flush position up to the head are cleared. The wrap bits
  // matter only when the indices are equal. Equal positions clear every entry,
  // and positions 128 apart clear none.
  wire          flush_all;
  wire          flush_wraps;
  wire [127:0]  at_or_after_flush;
  wire [127:0]  before_head;

  assign flush_all = (flush_sq_pos_q == head_pos);
  assign flush_wraps = (flush_sq_pos_q[6:0] > head_pos[6:0]);

  generate
    for (t = 0; t < 128; t = t + 1) begin : threshold
      localparam [7:0] INDEX = t;
      assign at_or_after_flush[t] = (INDEX >= {1'b0, flush_sq_pos_q[6:0]});
      assign before_head[t] = (INDEX < {1'b0, head_pos[6:0]});
    end
  endgenerate

  // Per-entry next state
  genvar e;
  generate
    for (e = 0; e < 128; e = e + 1) begin : entry
      localparam [6:0] INDEX = e;
      localparam integer BEHIND1 = (e + 127) % 128;
      localparam integer BEHIND2 = (e + 126) % 128;
      localparam integer BEHIND3 = (e + 125) % 128;
      localparam integer AHEAD1 = (e + 1) % 128;
      localparam integer AHEAD2 = (e + 2) % 128;

      wire       addr_hit0;
      wire       addr_hit1;
      wire       data_hit0;
      wire       data_hit1;
      wire       in_flush_range;
      wire [6:0] pos_index;
      wire       pos_wrap;

      assign addr_hit0 = set_addr_valid[0] & (set_addr_idx[6:0] == INDEX);
      assign addr_hit1 = set_addr_valid[1] & (set_addr_idx[13:7] == INDEX);
      assign data_hit0 = set_data_valid[0] & (set_data_idx[6:0] == INDEX);
      assign data_hit1 = set_data_valid[1] & (set_data_idx[13:7] == INDEX);
      assign addr_set[e] = addr_hit0 | addr_hit1;
      assign data_set[e] = data_hit0 | data_hit1;

      assign made_senior[e] = (ret_stores_q >= 3'd1) & senior_onehot[e]
                            | (ret_stores_q >= 3'd2) & senior_onehot[BEHIND1]
                            | (ret_stores_q >= 3'd3) & senior_onehot[BEHIND2]
                            | (ret_stores_q >= 3'd4) & senior_onehot[BEHIND3];

      // Entries granted last cycle lie just behind the head
      assign released[e] = (granted_count != 2'd0) & head_onehot[AHEAD1]
                         | granted_count[1] & head_onehot[AHEAD2];

      assign in_flush_range = flush_wraps ? (at_or_after_flush[e] | before_head[e]) : (at_or_after_flush[e] & before_head[e]);
      assign flushed[e] = flush_valid_q & (flush_all | in_flush_range);

      // Filter head at or past the recorded position
      assign pos_index = load_pos[e*8 +: 7];
      assign pos_wrap = load_pos[e*8 + 7];
      assign reached[e] = (pos_wrap == lq_head_pos[7]) ? (lq_head_pos[6:0] >= pos_index) : (lq_head_pos[6:0] < pos_index);

      assign present[e] = addr_valid[e] & (data_valid[e] | fence[e]);
      assign ready[e] = present[e] & (loads_done[e] | reached[e]);
      assign held_in_order[e] = fence[e] | ordered[e];

      // Address fields and load position on gated clocks
      wire address_clk;
      wire position_clk;

      sq_clock_gate #(.DRIVE(4)) u_address_gate (
        .clk       (clk),
        .enable    (addr_set[e]),
        .scan_en   (scan_en),
        .gated_clk (address_clk)
      );

      sq_clock_gate #(.DRIVE(4)) u_position_gate (
        .clk       (clk),
        .enable    (made_senior[e]),
        .scan_en   (scan_en),
        .gated_clk (position_clk)
      );

      reg [7:0] entry_mask;
      reg       entry_fence;
      reg       entry_ordered;
      reg [7:0] entry_load_pos;

      always @(posedge address_clk) begin
        if (addr_hit0) begin
          entry_mask <= set_addr_mask[7:0];
          entry_fence <= set_addr_attr[0];
          entry_ordered <= set_addr_attr[1];
        end else begin
          entry_mask <= set_addr_mask[15:8];
          entry_fence <= set_addr_attr[2];
          entry_ordered <= set_addr_attr[3];
        end
      end

      always @(posedge position_clk) begin
        entry_load_pos <= lane_pos[(e % 4)*8 +: 8];
      end

      assign mask[e*8 +: 8] = entry_mask;
      assign fence[e] = entry_fence;
      assign ordered[e] = entry_ordered;
      assign load_pos[e*8 +: 8] = entry_load_pos;

      always @(posedge clk) begin
        loads_done[e] <= ~made_senior[e] & (loads_done[e] | reached[e]);
      end
    end
  endgenerate

  // Valid bits
  // A flush wins over a set in the same cycle, because any set lane in the
  // flush's second cycle belongs to a transfer of the flushed store.
  always @(posedge clk) begin
    if (!rst_n) begin
      addr_valid <= 128'd0;
      data_valid <= 128'd0;
    end else begin
      addr_valid <= ~flushed & (addr_set | (addr_valid & ~released));
      data_valid <= ~flushed & (data_set | (data_valid & ~released));
    end
  end

  // Senior pointer
  always @(posedge clk) begin
    if (!rst_n) begin
      senior_onehot <= 128'd1;
    end else begin
      case (ret_stores_q)
        3'd1: senior_onehot <= {senior_onehot[126:0], senior_onehot[127]};
        3'd2: senior_onehot <= {senior_onehot[125:0], senior_onehot[127:126]};
        3'd3: senior_onehot <= {senior_onehot[124:0], senior_onehot[127:125]};
        3'd4: senior_onehot <= {senior_onehot[123:0], senior_onehot[127:124]};
        default: senior_onehot <= senior_onehot;
      endcase
    end
  end

  // Head and next selects
  assign next_onehot = {head_onehot[126:0], head_onehot[127]};

  assign head_present = |(head_onehot & present);
  assign head_ready = |(head_onehot & ready);
  assign head_fence = |(head_onehot & fence);
  assign head_ordered = |(head_onehot & held_in_order);
  assign next_ready = |(next_onehot & ready);
  assign next_ordered = |(next_onehot & held_in_order);

  genvar b;
  genvar k;
  generate
    for (b = 0; b < 8; b = b + 1) begin : mask_bit
      wire [127:0] column;
      for (k = 0; k < 128; k = k + 1) begin : column_bit
        assign column[k] = mask[k*8 + b];
      end
      assign head_mask[b] = |(head_onehot & column);
      assign next_mask[b] = |(next_onehot & column);
    end
  endgenerate

endmodule
