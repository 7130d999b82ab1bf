// 12-bit line hash shared by loads, stores and snoops
module sq_line_hash (
  input  wire [45:6] addr,
  output wire [11:0] hash
);

  assign hash = addr[17:6] ^ addr[29:18] ^ addr[41:30] ^ {8'b0, addr[45:42]};

endmodule
