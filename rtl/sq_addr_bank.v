// Store address bank: a 32x46 register file with gated read and write clocks
module sq_addr_bank (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        we,
  input  wire [4:0]  waddr,
  input  wire [45:0] wdata,
  input  wire        re,
  input  wire [4:0]  raddr,
  output wire [45:0] rdata
);

  wire write_clk;
  wire read_clk;

  sq_clock_gate #(.DRIVE(8)) u_write_gate (
    .clk       (clk),
    .enable    (we),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  sq_clock_gate #(.DRIVE(8)) u_read_gate (
    .clk       (clk),
    .enable    (re),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  fakeregfile_32x46 u_ram (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (re),
    .wen_in    (we),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
