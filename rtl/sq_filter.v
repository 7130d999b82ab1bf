// Load-ordering filter.
// Every executed load keeps its line hash, byte mask and age in a flop entry indexed by its load index.
// Each cycle two store keys and one snoop key are compared against all entries and against the two execute
// updates still in their input register (F1). In F2 the oldest hit counted from the filter head is picked and
// registered as the violation report. Retired and completed loads leave from the head, up to four a cycle.
module sq_filter #(
  parameter FILTER_DEPTH = 88
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        ldu_ex0_valid,
  input  wire [6:0]  ldu_ex0_idx,
  input  wire [8:0]  ldu_ex0_age,
  input  wire [45:6] ldu_ex0_addr,
  input  wire [7:0]  ldu_ex0_mask,
  input  wire        ldu_ex1_valid,
  input  wire [6:0]  ldu_ex1_idx,
  input  wire [8:0]  ldu_ex1_age,
  input  wire [45:6] ldu_ex1_addr,
  input  wire [7:0]  ldu_ex1_mask,
  input  wire        ldu_cp0_valid,
  input  wire [6:0]  ldu_cp0_idx,
  input  wire        ldu_cp1_valid,
  input  wire [6:0]  ldu_cp1_idx,

  input  wire        snp_valid,
  input  wire [45:6] snp_addr,

  input  wire [1:0]  srch_valid,
  input  wire [23:0] srch_hash,
  input  wire [15:0] srch_mask,
  input  wire [17:0] srch_age,

  input  wire [2:0]  ret_loads_q,
  input  wire [7:0]  ret_rank_loads_q,
  input  wire        flush_valid_q,
  input  wire [7:0]  flush_lq_pos_q,

  output reg         rob_viol_valid,
  output reg  [6:0]  rob_viol_idx,
  output reg  [8:0]  rob_viol_age,
  output reg  [2:0]  rob_lq_freed,
  output wire [7:0]  lq_head_pos,
  output wire [31:0] lq_store_pos,
  output reg         ev_snoop_hit
);

  localparam DEPTH = FILTER_DEPTH;

  // Position plus up to seven loads, wrapping at DEPTH
  function [7:0] advance;
    input [7:0] position;
    input [2:0] count;
    reg   [7:0] sum;
    reg   [6:0] wrapped;
    begin
      sum = {1'b0, position[6:0]} + {5'b0, count};
      wrapped = sum[6:0] - DEPTH[6:0];
      if (sum >= DEPTH[7:0]) begin
        advance = {~position[7], wrapped};
      end else begin
        advance = {position[7], sum[6:0]};
      end
    end
  endfunction

  // Store key against one load
  function store_match;
    input [11:0] load_hash;
    input [7:0]  load_mask;
    input [8:0]  load_age;
    input [11:0] store_hash;
    input [7:0]  store_mask;
    input [8:0]  store_age;
    reg   [8:0]  distance;
    begin
      distance = load_age - store_age;
      store_match = (load_hash == store_hash) & (|(load_mask & store_mask)) & ~distance[8] & (|distance);
    end
  endfunction

  // Input register L0
  wire [11:0] ex0_hash;
  wire [11:0] ex1_hash;
  wire [11:0] snp_hash;

  sq_line_hash u_ex0_hash (
    .addr (ldu_ex0_addr),
    .hash (ex0_hash)
  );

  sq_line_hash u_ex1_hash (
    .addr (ldu_ex1_addr),
    .hash (ex1_hash)
  );

  sq_line_hash u_snp_hash (
    .addr (snp_addr),
    .hash (snp_hash)
  );

  reg        l0_ex0_valid;
  reg        l0_ex1_valid;
  reg        l0_cp0_valid;
  reg        l0_cp1_valid;
  reg        l0_snp_valid;
  reg [6:0]  l0_ex0_idx;
  reg [11:0] l0_ex0_hash;
  reg [7:0]  l0_ex0_mask;
  reg [8:0]  l0_ex0_age;
  reg [6:0]  l0_ex1_idx;
  reg [11:0] l0_ex1_hash;
  reg [7:0]  l0_ex1_mask;
  reg [8:0]  l0_ex1_age;
  reg [6:0]  l0_cp0_idx;
  reg [6:0]  l0_cp1_idx;
  reg [11:0] l0_snp_hash;

  always @(posedge clk) begin
    if (!rst_n) begin
      l0_ex0_valid <= 1'b0;
      l0_ex1_valid <= 1'b0;
      l0_cp0_valid <= 1'b0;
      l0_cp1_valid <= 1'b0;
      l0_snp_valid <= 1'b0;
    end else begin
      l0_ex0_valid <= ldu_ex0_valid;
      l0_ex1_valid <= ldu_ex1_valid;
      l0_cp0_valid <= ldu_cp0_valid;
      l0_cp1_valid <= ldu_cp1_valid;
      l0_snp_valid <= snp_valid;
    end
  end

  always @(posedge clk) begin
    l0_ex0_idx <= ldu_ex0_idx;
    l0_ex0_hash <= ex0_hash;
    l0_ex0_mask <= ldu_ex0_mask;
    l0_ex0_age <= ldu_ex0_age;
    l0_ex1_idx <= ldu_ex1_idx;
    l0_ex1_hash <= ex1_hash;
    l0_ex1_mask <= ldu_ex1_mask;
    l0_ex1_age <= ldu_ex1_age;
    l0_cp0_idx <= ldu_cp0_idx;
    l0_cp1_idx <= ldu_cp1_idx;
    l0_snp_hash <= snp_hash;
  end

  // Search keys
  wire [11:0] store0_hash = srch_hash[11:0];
  wire [11:0] store1_hash = srch_hash[23:12];
  wire [7:0]  store0_mask = srch_mask[7:0];
  wire [7:0]  store1_mask = srch_mask[15:8];
  wire [8:0]  store0_age = srch_age[8:0];
  wire [8:0]  store1_age = srch_age[17:9];

  // Bypass of the execute updates in L0
  wire [1:0] bypass_store_hit;
  wire [1:0] bypass_snoop_hit;

  wire ex0_store0 = store_match(l0_ex0_hash, l0_ex0_mask, l0_ex0_age, store0_hash, store0_mask, store0_age);
  wire ex0_store1 = store_match(l0_ex0_hash, l0_ex0_mask, l0_ex0_age, store1_hash, store1_mask, store1_age);
  wire ex1_store0 = store_match(l0_ex1_hash, l0_ex1_mask, l0_ex1_age, store0_hash, store0_mask, store0_age);
  wire ex1_store1 = store_match(l0_ex1_hash, l0_ex1_mask, l0_ex1_age, store1_hash, store1_mask, store1_age);

  assign bypass_store_hit[0] = srch_valid[0] & ex0_store0 | srch_valid[1] & ex0_store1;
  assign bypass_store_hit[1] = srch_valid[0] & ex1_store0 | srch_valid[1] & ex1_store1;
  assign bypass_snoop_hit[0] = l0_snp_valid & (l0_ex0_hash == l0_snp_hash);
  assign bypass_snoop_hit[1] = l0_snp_valid & (l0_ex1_hash == l0_snp_hash);

  // Pointers
  reg  [7:0] head_pos;
  reg  [7:0] retire_pos;
  wire [7:0] head_next;
  wire [7:0] retire_next;

  wire retire_same_wrap = head_pos[7] == retire_pos[7];
  wire flush_same_wrap = head_pos[7] == flush_lq_pos_q[7];

  assign lq_head_pos = head_pos;
  assign retire_next = advance(retire_pos, ret_loads_q);

  // Position recorded by each store of the bundle, by its rank in the bundle
  assign lq_store_pos[7:0] = advance(retire_pos, {1'b0, ret_rank_loads_q[1:0]});
  assign lq_store_pos[15:8] = advance(retire_pos, {1'b0, ret_rank_loads_q[3:2]});
  assign lq_store_pos[23:16] = advance(retire_pos, {1'b0, ret_rank_loads_q[5:4]});
  assign lq_store_pos[31:24] = advance(retire_pos, {1'b0, ret_rank_loads_q[7:6]});

  always @(posedge clk) begin
    if (!rst_n) begin
      head_pos <= 8'd0;
      retire_pos <= 8'd0;
    end else begin
      head_pos <= head_next;
      retire_pos <= retire_next;
    end
  end

  // Entries
  wire [DEPTH-1:0]   at_or_after_head;
  wire [DEPTH-1:0]   head_decode;
  wire [DEPTH-1:0]   flush_kill;
  wire [DEPTH-1:0]   freeable;
  wire [DEPTH-1:0]   freed;
  wire [DEPTH-1:0]   search_hit;
  wire [DEPTH-1:0]   snoop_hit;
  wire [DEPTH*9-1:0] entry_age;
  wire [3:0]         free_run;

  genvar e;
  genvar b;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : entry
      localparam [6:0] INDEX = e;
      localparam BEHIND1 = (e + DEPTH - 1) % DEPTH;
      localparam BEHIND2 = (e + DEPTH - 2) % DEPTH;
      localparam BEHIND3 = (e + DEPTH - 3) % DEPTH;

      reg [11:0] hash;
      reg [7:0]  mask;
      reg [8:0]  age;
      reg        executed;
      reg        completed;

      wire ex0_here = l0_ex0_valid & (l0_ex0_idx == INDEX);
      wire ex1_here = l0_ex1_valid & (l0_ex1_idx == INDEX);
      wire cp_here = l0_cp0_valid & (l0_cp0_idx == INDEX) | l0_cp1_valid & (l0_cp1_idx == INDEX);

      // Position of the entry
      wire after_head = {1'b0, INDEX} >= {1'b0, head_pos[6:0]};
      wire after_retire = {1'b0, INDEX} >= {1'b0, retire_pos[6:0]};
      wire after_flush = {1'b0, INDEX} >= {1'b0, flush_lq_pos_q[6:0]};
      wire retired = retire_same_wrap ? (after_head & ~after_retire) : (after_head | ~after_retire);
      wire flushed = flush_same_wrap ? (~after_head | after_flush) : (~after_head & after_flush);

      assign at_or_after_head[e] = after_head;
      assign head_decode[e] = head_pos[6:0] == INDEX;
      assign flush_kill[e] = flush_valid_q & flushed;
      assign freeable[e] = completed & retired;
      assign freed[e] = head_decode[e] & free_run[0]
                      | head_decode[BEHIND1] & free_run[1]
                      | head_decode[BEHIND2] & free_run[2]
                      | head_decode[BEHIND3] & free_run[3];
      assign entry_age[e*9 +: 9] = age;

      // Compare, F1
      wire live = executed & ~retired;
      wire store_hit = srch_valid[0] & store_match(hash, mask, age, store0_hash, store0_mask, store0_age)
                     | srch_valid[1] & store_match(hash, mask, age, store1_hash, store1_mask, store1_age);
      wire snoop_match = l0_snp_valid & (hash == l0_snp_hash);
      wire bypass_store = bypass_store_hit[0] & ex0_here | bypass_store_hit[1] & ex1_here;
      wire bypass_snoop = bypass_snoop_hit[0] & ex0_here | bypass_snoop_hit[1] & ex1_here;

      assign snoop_hit[e] = (live & snoop_match | bypass_snoop) & ~flush_kill[e];
      assign search_hit[e] = (live & store_hit | bypass_store) & ~flush_kill[e] | snoop_hit[e];

      // Load update on a gated clock
      wire entry_clk;

      sq_clock_gate #(.DRIVE(8)) u_entry_gate (
        .clk       (clk),
        .enable    (ex0_here | ex1_here),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (ex0_here) begin
          hash <= l0_ex0_hash;
          mask <= l0_ex0_mask;
          age <= l0_ex0_age;
        end else begin
          hash <= l0_ex1_hash;
          mask <= l0_ex1_mask;
          age <= l0_ex1_age;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          executed <= 1'b0;
          completed <= 1'b0;
        end else begin
          executed <= ~flush_kill[e] & (executed & ~freed[e] | ex0_here | ex1_here);
          completed <= ~flush_kill[e] & (completed & ~freed[e] | cp_here);
        end
      end
    end
  endgenerate

  // Free from the head
  wire [4*DEPTH-1:0] free_column;
  wire [3:0]         free_ready;

  generate
    for (b = 0; b < 4; b = b + 1) begin : head_offset
      for (e = 0; e < DEPTH; e = e + 1) begin : column
        assign free_column[b*DEPTH + e] = freeable[e] & head_decode[(e + DEPTH - b) % DEPTH];
      end

      assign free_ready[b] = |free_column[b*DEPTH +: DEPTH];
    end
  endgenerate

  assign free_run[0] = free_ready[0];
  assign free_run[1] = free_run[0] & free_ready[1];
  assign free_run[2] = free_run[1] & free_ready[2];
  assign free_run[3] = free_run[2] & free_ready[3];

  wire [2:0] free_count = {2'b0, free_run[0]} + {2'b0, free_run[1]} + {2'b0, free_run[2]} + {2'b0, free_run[3]};

  assign head_next = advance(head_pos, free_count);

  always @(posedge clk) begin
    if (!rst_n) begin
      rob_lq_freed <= 3'd0;
    end else begin
      rob_lq_freed <= free_count;
    end
  end

  // Hit register, end of F1
  // No reset here. The synchronized reset lasts at least two edges, and the second one loads zeros from
  // the cleared flags and input valids, so nothing stale reaches the report after reset.
  reg [DEPTH-1:0] hit_q;

  always @(posedge clk) begin
    hit_q <= search_hit;
    ev_snoop_hit <= |snoop_hit;
  end

  // Oldest hit from the head, F2
  // A flush in this cycle also removes its loads from the hits of the search before, so no report after
  // the flush names a flushed load. Hits at or after the head index come first, then those that wrapped.
  wire [DEPTH-1:0] report_hit = hit_q & ~flush_kill;
  wire [DEPTH-1:0] report_hit_upper = report_hit & at_or_after_head;
  wire [DEPTH-1:0] first_all;
  wire [DEPTH-1:0] first_upper;
  wire             found_all;
  wire             found_upper;

  sq_find_first #(
    .WIDTH (DEPTH)
  ) u_first_all (
    .request (report_hit),
    .first   (first_all),
    .found   (found_all)
  );

  sq_find_first #(
    .WIDTH (DEPTH)
  ) u_first_upper (
    .request (report_hit_upper),
    .first   (first_upper),
    .found   (found_upper)
  );

  wire [DEPTH-1:0] oldest = found_upper ? first_upper : first_all;

  // Index and age of the oldest hit
  wire [7*DEPTH-1:0] index_column;
  wire [9*DEPTH-1:0] age_column;
  wire [6:0]         oldest_idx;
  wire [8:0]         oldest_age;

  generate
    for (b = 0; b < 7; b = b + 1) begin : index_bit
      for (e = 0; e < DEPTH; e = e + 1) begin : column
        localparam [6:0] INDEX = e;

        assign index_column[b*DEPTH + e] = oldest[e] & INDEX[b];
      end

      assign oldest_idx[b] = |index_column[b*DEPTH +: DEPTH];
    end

    for (b = 0; b < 9; b = b + 1) begin : age_bit
      for (e = 0; e < DEPTH; e = e + 1) begin : column
        assign age_column[b*DEPTH + e] = oldest[e] & entry_age[e*9 + b];
      end

      assign oldest_age[b] = |age_column[b*DEPTH +: DEPTH];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      rob_viol_valid <= 1'b0;
    end else begin
      rob_viol_valid <= found_all;
    end
  end

  always @(posedge clk) begin
    rob_viol_idx <= oldest_idx;
    rob_viol_age <= oldest_age;
  end

endmodule
