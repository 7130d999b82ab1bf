// Output queue in front of the L1 store ports
// Six stores are held in program order and shift towards slot 0, so port 0
// shows the oldest and port 1 the next, both from flops. We build the next
// state for zero, one and two slots popped, and the late L1 ready inputs only
// pick one of them. A store refused on port 1 while port 0 is taken must stay
// on port 1, so slot 0 is then kept as a hole and port 0 is idle until the L1
// takes port 1, when the hole and the store pop together.
module sq_outq (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [1:0]   push_valid,
  input  wire [91:0]  push_addr,
  input  wire [127:0] push_data,
  input  wire [15:0]  push_mask,

  input  wire         l1s0_ready,
  input  wire         l1s1_ready,

  output wire [2:0]   used,
  output wire [1:0]   popped,
  output wire [1:0]   accepted,

  output wire         l1s0_valid,
  output wire [45:0]  l1s0_addr,
  output wire [63:0]  l1s0_data,
  output wire [7:0]   l1s0_mask,
  output wire         l1s1_valid,
  output wire [45:0]  l1s1_addr,
  output wire [63:0]  l1s1_data,
  output wire [7:0]   l1s1_mask
);

  localparam DEPTH = 6;
  localparam WIDTH = 118;

  // Slot valid bits are a thermometer from slot 0, and a hole counts as valid
  reg  [DEPTH-1:0]         valid;
  wire [DEPTH*WIDTH-1:0]   slot;
  reg                      hole;
  reg                      offer0;

  wire [WIDTH-1:0]         push0;
  wire [WIDTH-1:0]         push1;
  wire                     take0;
  wire                     take1;
  wire                     pop1;
  wire                     pop2;
  wire                     hole_next;

  wire [3*DEPTH-1:0]       next_valid;
  wire [3*DEPTH*WIDTH-1:0] next_slot;

  assign push0 = {push_mask[7:0], push_data[63:0], push_addr[45:0]};
  assign push1 = {push_mask[15:8], push_data[127:64], push_addr[91:46]};

  // Candidates for zero, one and two stores taken
  // Slot i keeps the store from slot i+shift if there is one, else takes the
  // first push when it is the first free slot, else the second push.
  genvar shift;
  genvar i;
  generate
    for (shift = 0; shift < 3; shift = shift + 1) begin : candidate
      for (i = 0; i < DEPTH; i = i + 1) begin : slot_next
        wire remain;
        wire first_free;
        wire second_free;
        wire [WIDTH-1:0] kept;

        if (i + shift < DEPTH) begin : from_queue
          assign remain = valid[i + shift];
          assign kept = slot[(i + shift)*WIDTH +: WIDTH];
        end else begin : from_push
          assign remain = 1'b0;
          assign kept = push1;
        end

        if (i == 0) begin : first_at_front
          assign first_free = 1'b1;
        end else if (i - 1 + shift < DEPTH) begin : first_in_queue
          assign first_free = valid[i - 1 + shift];
        end else begin : first_past_queue
          assign first_free = 1'b0;
        end

        if (i <= 1) begin : second_at_front
          assign second_free = 1'b1;
        end else if (i - 2 + shift < DEPTH) begin : second_in_queue
          assign second_free = valid[i - 2 + shift];
        end else begin : second_past_queue
          assign second_free = 1'b0;
        end

        assign next_valid[shift*DEPTH + i] = remain | (push_valid[0] & first_free) | (push_valid[1] & second_free);
        assign next_slot[(shift*DEPTH + i)*WIDTH +: WIDTH] = remain ? kept : (first_free ? push0 : push1);
      end
    end
  endgenerate

  // Stores taken and slots popped
  // The L1 never takes port 1 while it refuses a store on port 0, so a port 1
  // acceptance counts only beside a port 0 acceptance or behind a hole.
  assign take0 = offer0 & l1s0_ready;
  assign take1 = valid[1] & l1s1_ready & (hole | take0);
  assign pop2 = take1;
  assign pop1 = take0 & ~valid[1];
  assign hole_next = hole ? ~take1 : (take0 & valid[1] & ~take1);
  assign popped = {pop2, pop1};
  assign accepted = {take0 & take1, take0 ^ take1};

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= {DEPTH{1'b0}};
      hole <= 1'b0;
      offer0 <= 1'b0;
    end else if (pop2) begin
      valid <= next_valid[2*DEPTH +: DEPTH];
      hole <= 1'b0;
      offer0 <= next_valid[2*DEPTH];
    end else if (pop1) begin
      valid <= next_valid[DEPTH +: DEPTH];
      hole <= 1'b0;
      offer0 <= next_valid[DEPTH];
    end else begin
      valid <= next_valid[0 +: DEPTH];
      hole <= hole_next;
      offer0 <= next_valid[0] & ~hole_next;
    end
  end

  // Slots on gated clocks
  // A slot changes only when the queue pops, or when a push may land in it
  // while it is empty. An empty slot can keep a stale store, which no port
  // shows as valid. Each slot has eight gates of at most 16 flops: the
  // address in three slices, the data in four and the mask, because the
  // queue's bits are spread along the east edge by their pins.
  wire [DEPTH*WIDTH-1:0] slot_next;
  wire [DEPTH-1:0]       slot_enable;

  assign slot_next = pop2 ? next_slot[2*DEPTH*WIDTH +: DEPTH*WIDTH]
                   : pop1 ? next_slot[DEPTH*WIDTH +: DEPTH*WIDTH]
                   : next_slot[0 +: DEPTH*WIDTH];

  genvar lane;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : slot_gates
      assign slot_enable[i] = pop1 | pop2 | ~valid[i] & (push_valid[0] | push_valid[1]);

      for (lane = 0; lane < 8; lane = lane + 1) begin : lane_gate
        localparam LOW = (lane < 3) ? lane * 16 : (lane < 7) ? 46 + (lane - 3) * 16 : 110;
        localparam SIZE = (lane == 2) ? 14 : (lane == 7) ? 8 : 16;
        wire lane_clk;

        sq_clock_gate #(.DRIVE(8)) u_gate (
          .clk       (clk),
          .enable    (slot_enable[i]),
          .scan_en   (scan_en),
          .gated_clk (lane_clk)
        );

        reg  [SIZE-1:0] lane_value;

        always @(posedge lane_clk) begin
          lane_value <= slot_next[i*WIDTH + LOW +: SIZE];
        end

        assign slot[i*WIDTH + LOW +: SIZE] = lane_value;
      end
    end
  endgenerate

  assign used = valid[5] ? 3'd6
              : valid[4] ? 3'd5
              : valid[3] ? 3'd4
              : valid[2] ? 3'd3
              : valid[1] ? 3'd2
              : valid[0] ? 3'd1
              : 3'd0;

  // Ports
  assign l1s0_valid = offer0;
  assign l1s0_addr = slot[45:0];
  assign l1s0_data = slot[109:46];
  assign l1s0_mask = slot[117:110];
  assign l1s1_valid = valid[1];
  assign l1s1_addr = slot[WIDTH +: 46];
  assign l1s1_data = slot[WIDTH + 46 +: 64];
  assign l1s1_mask = slot[WIDTH + 110 +: 8];

endmodule
