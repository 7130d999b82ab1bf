// Address-port ready drops of the testbench's block, read through its hierarchy as a second top
`timescale 1ns/1ps

module ready_drop_monitor;

  localparam int SYNC_STAGES = 2;

  // Cycle n is outside reset when core_rst_n was high at the edges ending cycles n - 2 to n,
  // because the block leaves reset through a two-flop synchronizer.
  int high_edges = 0;

  int cycles = 0;
  int ready_low = 0;
  int ready_unknown = 0;
  int ready_unequal = 0;
  int both_valid = 0;
  int transfers = 0;
  int pairs = 0;
  int pairs_low_bit = 0;
  int pairs_low_bits = 0;
  int low_after_bit = 0;
  int low_after_bits = 0;
  int low_otherwise = 0;

  bit pair_bit_before = 1'b0;
  bit pair_bits_before = 1'b0;

  always @(negedge jibe_sq_tb.dut.core_rst_n) high_edges = 0;

  always @(posedge jibe_sq_tb.dut.core_clk) begin
    logic ready0;
    logic ready1;
    bit take0;
    bit take1;
    ready0 = jibe_sq_tb.dut.sta0_ready;
    ready1 = jibe_sq_tb.dut.sta1_ready;
    if (high_edges >= SYNC_STAGES) begin
      cycles++;
      if ($isunknown({ready0, ready1})) ready_unknown++;
      if (ready0 !== ready1) ready_unequal++;
      if (ready0 !== 1'b1) begin
        ready_low++;
        if (pair_bit_before) low_after_bit++;
        if (pair_bits_before) low_after_bits++;
        if (!pair_bit_before && !pair_bits_before) low_otherwise++;
      end

      take0 = jibe_sq_tb.dut.sta0_valid === 1'b1 && ready0 === 1'b1;
      take1 = jibe_sq_tb.dut.sta1_valid === 1'b1 && ready1 === 1'b1;
      if (jibe_sq_tb.dut.sta0_valid === 1'b1 && jibe_sq_tb.dut.sta1_valid === 1'b1) both_valid++;
      transfers += int'(take0) + int'(take1);
      pair_bit_before = take0 && take1 && jibe_sq_tb.dut.sta0_idx[0] == jibe_sq_tb.dut.sta1_idx[0];
      pair_bits_before = take0 && take1 && jibe_sq_tb.dut.sta0_idx[1:0] == jibe_sq_tb.dut.sta1_idx[1:0];
      if (take0 && take1) pairs++;
      if (pair_bit_before) pairs_low_bit++;
      if (pair_bits_before) pairs_low_bits++;
    end else begin
      pair_bit_before = 1'b0;
      pair_bits_before = 1'b0;
    end
    if (jibe_sq_tb.dut.core_rst_n === 1'b1) high_edges++;
    else high_edges = 0;
  end

  // A run that never left reset has nothing to count, and its zeros must not pass as figures.
  final begin
    if (cycles == 0) $error("ready_drop_monitor: no core_clk cycle outside reset");
    $display("READY_DROPS cycles %0d sta_ready_low %0d both_sta_valid %0d address_transfers %0d", cycles,
             ready_low, both_valid, transfers);
    $display("READY_DROPS pairs %0d equal_idx0 %0d equal_idx1_0 %0d", pairs, pairs_low_bit, pairs_low_bits);
    $display("READY_DROPS low_after_equal_idx0 %0d low_after_equal_idx1_0 %0d low_otherwise %0d unequal %0d unknown %0d",
             low_after_bit, low_after_bits, low_otherwise, ready_unequal, ready_unknown);
  end

endmodule
