// Lowest set request bit as a one-hot vector, two levels of eight-bit groups
module sq_find_first #(
  parameter WIDTH = 96
) (
  input  wire [WIDTH-1:0] request,
  output wire [WIDTH-1:0] first,
  output wire             found
);

  localparam GROUPS = (WIDTH + 7) / 8;
  localparam PADDED = GROUPS * 8;

  wire [PADDED-1:0] padded;
  wire [WIDTH-1:0]  local_first;
  wire [GROUPS-1:0] group_any;
  wire [GROUPS-1:0] group_first;

  assign padded[WIDTH-1:0] = request;

  genvar g;
  genvar i;
  generate
    if (PADDED > WIDTH) begin : pad
      assign padded[PADDED-1:WIDTH] = {(PADDED - WIDTH){1'b0}};
    end

    for (g = 0; g < GROUPS; g = g + 1) begin : group
      localparam [GROUPS-1:0] GROUPS_BELOW = {GROUPS{1'b1}} >> (GROUPS - g);

      assign group_any[g] = |padded[g*8 +: 8];
      assign group_first[g] = group_any[g] & ~|(group_any & GROUPS_BELOW);

      for (i = 0; i < 8 && g*8 + i < WIDTH; i = i + 1) begin : bit_in_group
        localparam [7:0] BITS_BELOW = 8'hff >> (8 - i);

        assign local_first[g*8 + i] = padded[g*8 + i] & ~|(padded[g*8 +: 8] & BITS_BELOW);
      end
    end

    for (g = 0; g < WIDTH; g = g + 1) begin : select
      assign first[g] = local_first[g] & group_first[g / 8];
    end
  endgenerate

  assign found = |group_any;

endmodule
