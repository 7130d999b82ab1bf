// Clock gate: DRIVE 8 for an SRAM clock pin, 4 for a group of flops
module sq_clock_gate #(
  parameter DRIVE = 4
) (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gated_clk
);

  generate
    if (DRIVE == 8) begin : g_sram
      ICGx8DC_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
      );
    end else begin : g_flops
      ICGx4_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
      );
    end
  endgenerate

endmodule
