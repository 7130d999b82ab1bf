// Store intake. Each address and data port registers its transfer in I0, and in
// the next cycle (I1) the transfer is written to its bank while the entry's status
// bit is set at the same edge. When two transfers of one kind meet on a bank, both
// are taken: port 0 is written first, port 1 stays in its I0 register for one more
// cycle, and both ready outputs of that kind are low for exactly that cycle. A
// registered flush drops I0 transfers for flushed entries before they set status.
module sq_intake (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire          sta0_valid,
  input  wire [6:0]    sta0_idx,
  input  wire [8:0]    sta0_age,
  input  wire [45:0]   sta0_addr,
  input  wire [7:0]    sta0_mask,
  input  wire [1:0]    sta0_attr,
  output wire          sta0_ready,
  input  wire          sta1_valid,
  input  wire [6:0]    sta1_idx,
  input  wire [8:0]    sta1_age,
  input  wire [45:0]   sta1_addr,
  input  wire [7:0]    sta1_mask,
  input  wire [1:0]    sta1_attr,
  output wire          sta1_ready,

  input  wire          std0_valid,
  input  wire [6:0]    std0_idx,
  input  wire [63:0]   std0_data,
  output wire          std0_ready,
  input  wire          std1_valid,
  input  wire [6:0]    std1_idx,
  input  wire [63:0]   std1_data,
  output wire          std1_ready,

  input  wire          flush_valid_q,
  input  wire [7:0]    flush_sq_pos_q,
  input  wire [7:0]    sq_head_pos,

  output wire [3:0]    abank_we,
  output wire [19:0]   abank_waddr,
  output wire [183:0]  abank_wdata,
  output wire [1:0]    dbank_we,
  output wire [11:0]   dbank_waddr,
  output wire [127:0]  dbank_wdata,

  output wire [1:0]    set_addr_valid,
  output wire [13:0]   set_addr_idx,
  output wire [15:0]   set_addr_mask,
  output wire [3:0]    set_addr_attr,
  output wire [1:0]    set_data_valid,
  output wire [13:0]   set_data_idx,

  output wire [1:0]    srch_valid,
  output wire [23:0]   srch_hash,
  output wire [15:0]   srch_mask,
  output wire [17:0]   srch_age
);

  // Ready and bank conflicts
  reg addr_ready_q;
  reg data_ready_q;

  wire addr_take0 = sta0_valid & addr_ready_q;
  wire addr_take1 = sta1_valid & addr_ready_q;
  wire data_take0 = std0_valid & data_ready_q;
  wire data_take1 = std1_valid & data_ready_q;

  wire addr_meet = addr_take0 & addr_take1 & (sta0_idx[1:0] == sta1_idx[1:0]);
  wire data_meet = data_take0 & data_take1 & (std0_idx[0] == std1_idx[0]);

  // Ready is held high through reset, so that it rises with the released reset at the top.
  always @(posedge clk) begin
    if (!rst_n) begin
      addr_ready_q <= 1'b1;
      data_ready_q <= 1'b1;
    end else begin
      addr_ready_q <= ~addr_meet;
      data_ready_q <= ~data_meet;
    end
  end

  assign sta0_ready = addr_ready_q;
  assign sta1_ready = addr_ready_q;
  assign std0_ready = data_ready_q;
  assign std1_ready = data_ready_q;

  // A low ready marks the cycle in which port 1's transfer waits in I0.
  wire addr1_wait = ~addr_ready_q;
  wire data1_wait = ~data_ready_q;

  // Line hashes of the offered addresses
  wire [11:0] sta0_hash;
  wire [11:0] sta1_hash;

  sq_line_hash u_sta0_hash (
    .addr (sta0_addr[45:6]),
    .hash (sta0_hash)
  );

  sq_line_hash u_sta1_hash (
    .addr (sta1_addr[45:6]),
    .hash (sta1_hash)
  );

  // I0 address registers
  reg        addr0_valid;
  reg        addr0_search;
  reg [6:0]  addr0_idx;
  reg [8:0]  addr0_age;
  wire [45:0] addr0_addr;
  reg [7:0]  addr0_mask;
  reg [1:0]  addr0_attr;
  reg [11:0] addr0_hash;

  reg        addr1_valid;
  reg        addr1_search;
  reg [6:0]  addr1_idx;
  reg [8:0]  addr1_age;
  wire [45:0] addr1_addr;
  reg [7:0]  addr1_mask;
  reg [1:0]  addr1_attr;
  reg [11:0] addr1_hash;

  // I0 data registers
  reg        data0_valid;
  reg [6:0]  data0_idx;
  wire [63:0] data0_data;

  reg        data1_valid;
  reg [6:0]  data1_idx;
  wire [63:0] data1_data;

  // Flush test on the I0 entries
  wire [7:0] flush_limit = flush_sq_pos_q - sq_head_pos;

  wire [6:0] addr0_offset = addr0_idx - sq_head_pos[6:0];
  wire [6:0] addr1_offset = addr1_idx - sq_head_pos[6:0];
  wire [6:0] data0_offset = data0_idx - sq_head_pos[6:0];
  wire [6:0] data1_offset = data1_idx - sq_head_pos[6:0];

  wire addr0_flushed = flush_valid_q & ({1'b0, addr0_offset} >= flush_limit);
  wire addr1_flushed = flush_valid_q & ({1'b0, addr1_offset} >= flush_limit);
  wire data0_flushed = flush_valid_q & ({1'b0, data0_offset} >= flush_limit);
  wire data1_flushed = flush_valid_q & ({1'b0, data1_offset} >= flush_limit);

  // I0 valid bits
  always @(posedge clk) begin
    if (!rst_n) begin
      addr0_valid <= 1'b0;
      addr1_valid <= 1'b0;
      addr0_search <= 1'b0;
      addr1_search <= 1'b0;
      data0_valid <= 1'b0;
      data1_valid <= 1'b0;
    end else begin
      addr0_valid <= addr_take0;
      addr1_valid <= addr_take1 | (addr1_valid & addr1_wait & ~addr1_flushed);
      addr0_search <= addr_take0 & ~sta0_attr[0];
      addr1_search <= addr_take1 & ~sta1_attr[0];
      data0_valid <= data_take0;
      data1_valid <= data_take1 | (data1_valid & data1_wait & ~data1_flushed);
    end
  end

  // I0 payload
  // The address and data words are clocked only when their port's transfer is
  // taken, through gates of at most 16 flops.
  genvar slice;

  // Address payload of port 0: tag and key fields behind their enable, the address in three slices
  // The tag and key flops sit at their pins along the west edge and at their
  // users in the status array and the filter, too far apart for one gate.
  wire [2:0] addr0_slice_clk;

  always @(posedge clk) begin
    if (addr_take0) begin
      addr0_idx <= sta0_idx;
      addr0_age <= sta0_age;
      addr0_mask <= sta0_mask;
      addr0_attr <= sta0_attr;
      addr0_hash <= sta0_hash;
    end
  end

  generate
    for (slice = 0; slice < 3; slice = slice + 1) begin : addr0_slice
      localparam LOW = slice * 16;
      localparam WIDTH = (slice == 2) ? 14 : 16;

      sq_clock_gate #(.DRIVE(8)) u_gate (
        .clk       (clk),
        .enable    (addr_take0),
        .scan_en   (scan_en),
        .gated_clk (addr0_slice_clk[slice])
      );

      reg [WIDTH-1:0] part;

      always @(posedge addr0_slice_clk[slice]) begin
        part <= sta0_addr[LOW +: WIDTH];
      end

      assign addr0_addr[LOW +: WIDTH] = part;
    end
  endgenerate

  // Address payload of port 1: tag and key fields behind their enable, the address in three slices
  // The tag and key flops sit at their pins along the west edge and at their
  // users in the status array and the filter, too far apart for one gate.
  wire [2:0] addr1_slice_clk;

  always @(posedge clk) begin
    if (addr_take1) begin
      addr1_idx <= sta1_idx;
      addr1_age <= sta1_age;
      addr1_mask <= sta1_mask;
      addr1_attr <= sta1_attr;
      addr1_hash <= sta1_hash;
    end
  end

  generate
    for (slice = 0; slice < 3; slice = slice + 1) begin : addr1_slice
      localparam LOW = slice * 16;
      localparam WIDTH = (slice == 2) ? 14 : 16;

      sq_clock_gate #(.DRIVE(8)) u_gate (
        .clk       (clk),
        .enable    (addr_take1),
        .scan_en   (scan_en),
        .gated_clk (addr1_slice_clk[slice])
      );

      reg [WIDTH-1:0] part;

      always @(posedge addr1_slice_clk[slice]) begin
        part <= sta1_addr[LOW +: WIDTH];
      end

      assign addr1_addr[LOW +: WIDTH] = part;
    end
  endgenerate

  // Data payload of port 0: the index behind its enable, the data in four slices
  wire [3:0] data0_slice_clk;

  always @(posedge clk) begin
    if (data_take0) begin
      data0_idx <= std0_idx;
    end
  end

  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : data0_slice
      sq_clock_gate #(.DRIVE(8)) u_gate (
        .clk       (clk),
        .enable    (data_take0),
        .scan_en   (scan_en),
        .gated_clk (data0_slice_clk[slice])
      );

      reg [15:0] part;

      always @(posedge data0_slice_clk[slice]) begin
        part <= std0_data[slice*16 +: 16];
      end

      assign data0_data[slice*16 +: 16] = part;
    end
  endgenerate

  // Data payload of port 1: the index behind its enable, the data in four slices
  wire [3:0] data1_slice_clk;

  always @(posedge clk) begin
    if (data_take1) begin
      data1_idx <= std1_idx;
    end
  end

  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : data1_slice
      sq_clock_gate #(.DRIVE(8)) u_gate (
        .clk       (clk),
        .enable    (data_take1),
        .scan_en   (scan_en),
        .gated_clk (data1_slice_clk[slice])
      );

      reg [15:0] part;

      always @(posedge data1_slice_clk[slice]) begin
        part <= std1_data[slice*16 +: 16];
      end

      assign data1_data[slice*16 +: 16] = part;
    end
  endgenerate

  // I1 writes
  wire addr1_write = addr1_valid & ~addr1_wait;
  wire data1_write = data1_valid & ~data1_wait;

  // A dropped transfer still writes its bank row. The row belongs to a flushed
  // entry whose status stays clear, and that keeps the flush test out of the
  // clock gate enables.
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_addr_lane
      wire pick0 = addr0_valid & (addr0_idx[1:0] == b);
      wire pick1 = addr1_write & (addr1_idx[1:0] == b);

      assign abank_we[b] = pick0 | pick1;
      assign abank_waddr[b*5 +: 5] = pick1 ? addr1_idx[6:2] : addr0_idx[6:2];
      assign abank_wdata[b*46 +: 46] = pick1 ? addr1_addr : addr0_addr;
    end

    for (b = 0; b < 2; b = b + 1) begin : g_data_lane
      wire pick0 = data0_valid & (data0_idx[0] == b);
      wire pick1 = data1_write & (data1_idx[0] == b);

      assign dbank_we[b] = pick0 | pick1;
      assign dbank_waddr[b*6 +: 6] = pick1 ? data1_idx[6:1] : data0_idx[6:1];
      assign dbank_wdata[b*64 +: 64] = pick1 ? data1_data : data0_data;
    end
  endgenerate

  // Status set, at the edge of the bank write
  assign set_addr_valid[0] = addr0_valid & ~addr0_flushed;
  assign set_addr_valid[1] = addr1_write & ~addr1_flushed;
  assign set_addr_idx = {addr1_idx, addr0_idx};
  assign set_addr_mask = {addr1_mask, addr0_mask};
  assign set_addr_attr = {addr1_attr, addr0_attr};

  assign set_data_valid[0] = data0_valid & ~data0_flushed;
  assign set_data_valid[1] = data1_write & ~data1_flushed;
  assign set_data_idx = {data1_idx, data0_idx};

  // Search keys, one cycle after the transfer
  assign srch_valid[0] = addr0_search & ~addr0_flushed;
  assign srch_valid[1] = addr1_search & ~addr1_flushed;
  assign srch_hash = {addr1_hash, addr0_hash};
  assign srch_mask = {addr1_mask, addr0_mask};
  assign srch_age = {addr1_age, addr0_age};

endmodule
