// Kit clock gates for simulation, checked against their enables while scan_en is low
`timescale 1ns/1ps

// The cells follow the kit's Liberty (latch open while CLK is low, GCLK = CLK & latched ENA | SE).
// Each one carries a gate_pulse_check on its pins.
module ICGx4_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enabled;

  always_latch if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;

  gate_pulse_check u_check (.clk(CLK), .enable(ENA), .test_enable(SE), .gated_clk(GCLK));

endmodule

module ICGx8DC_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enabled;

  always_latch if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;

  gate_pulse_check u_check (.clk(CLK), .enable(ENA), .test_enable(SE), .gated_clk(GCLK));

endmodule

// With scan_en low, gated_clk must pulse in exactly the cycles whose enable was high before the
// clk edge. scan_en is read by name from the top port of jibe_sq rather than from the test pin,
// because a test pin that rises on its own keeps the banks working while the gating is gone. The
// name resolves upwards from inside any jibe_sq, RTL or netlist, and nowhere else.
module gate_pulse_check (
  input wire clk,
  input wire enable,
  input wire test_enable,
  input wire gated_clk
);

  logic requested;
  bit   requested_at_edge = 1'b0;
  bit   pulsed = 1'b0;
  bit   armed = 1'b0;
  bit   checking = 1'b0;
  bit   reported = 1'b0;
  bit   closed_seen = 1'b0;
  realtime edge_time = 0.0;

  // Enable latched as the cell latches it
  always_latch if (!clk) requested = enable;

  always @(posedge clk) begin
    requested_at_edge = requested;
    edge_time = $realtime;
    checking = (jibe_sq.scan_en === 1'b0);
    if (checking && !requested) closed_seen = 1'b1;
    armed = 1'b1;
  end

  always @(posedge gated_clk) pulsed = 1'b1;

  // Pulse against enable
  always @(negedge clk) begin
    if (armed && checking && !reported && pulsed != requested_at_edge) begin
      reported = 1'b1;
      if (requested_at_edge)
        $error("%m: enable was high at the clock edge at %.3f ns but the gated clock did not pulse", edge_time);
      else
        $error("%m: gated clock pulsed at %.3f ns with enable and scan_en low (test pin %b)", edge_time,
               test_enable);
    end
    pulsed = 1'b0;
  end

  // An enable that stays high leaves its loads on a free clock, which no output of the block shows.
  // A simulation that never lowers scan_en fails here too, so these models stay out of the scan shift
  // simulation.
  final begin
    if (!closed_seen)
      $error("%m: enable was high at every clock edge with scan_en low, so the gate never held its clock");
  end

endmodule
