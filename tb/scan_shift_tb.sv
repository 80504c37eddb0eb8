// ============================================================================
// scan_shift_tb.sv -- pattern shifted through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;
  import bseq_pkg::*;

  localparam int  CHAINS  = 36;
  localparam int  MARGIN  = 200;
  localparam real HALF_NS = 5.0;

  // ==========================================================================
  // Chains expected from the netlist
  // ==========================================================================

  int expected_length [CHAINS];
  bit expected_invert [CHAINS];
  int cycles = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), expected_length[chain]) ||
          !$value$plusargs($sformatf("chain_invert%0d=%%d", chain), expected_invert[chain])) begin
        $display("scan_shift: FAIL, no expected length for chain %0d", chain);
        $finish;
      end
      if (expected_length[chain] > cycles) cycles = expected_length[chain];
    end
    cycles += MARGIN;
  end

  // ==========================================================================
  // Clocks, all five at 100 MHz and in phase
  // ==========================================================================

  logic clock = 1'b0;

  always #(HALF_NS) clock = !clock;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [35:0]         scan_in = '0;
  logic [35:0]         scan_out;
  logic [DAC_BITS-1:0] dac_sample0, dac_sample1, dac_sample2, dac_sample3;
  logic [31:0]         reply_data;
  logic                reply_valid;

  bseq_top dut (
    .core_clk    (clock),
    .core_rst_n  (1'b1),
    .lane_clk0   (clock),
    .lane_clk1   (clock),
    .lane_clk2   (clock),
    .lane_clk3   (clock),
    .lane_rst_n0 (1'b1),
    .lane_rst_n1 (1'b1),
    .lane_rst_n2 (1'b1),
    .lane_rst_n3 (1'b1),
    .lane_data0  (32'd0),
    .lane_data1  (32'd0),
    .lane_data2  (32'd0),
    .lane_data3  (32'd0),
    .dac_sample0 (dac_sample0),
    .dac_sample1 (dac_sample1),
    .dac_sample2 (dac_sample2),
    .dac_sample3 (dac_sample3),
    .sysref      (1'b0),
    .reply_data  (reply_data),
    .reply_valid (reply_valid),
    .reply_ready (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  // One pseudo-random stream a chain, each from its own seed
  bit   pattern [CHAINS][];
  logic seen    [CHAINS][];

  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state = 32'h9E37_79B9 ^ (chain + 1);
      pattern[chain] = new[cycles + 1];
      seen[chain]    = new[cycles + 1];
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  endfunction

  // A chain of length L shows bit t of its stream after the (t + L)-th edge,
  // inverted if the chain inverts.
  function automatic bit stream_matches(int chain, int length, bit invert);
    for (int cycle = length; cycle <= cycles; cycle++) begin
      if (seen[chain][cycle] !== (pattern[chain][cycle - length] ^ invert)) return 0;
    end
    return 1;
  endfunction

  function automatic int measured_length(int chain);
    for (int length = 0; length <= cycles - MARGIN / 2; length++) begin
      if (stream_matches(chain, length, 0) || stream_matches(chain, length, 1)) return length;
    end
    return -1;
  endfunction

  int failing = 0;

  initial begin
    #0;
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain]     = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int measured = measured_length(chain);
      automatic bit good = expected_length[chain] > 0 && measured == expected_length[chain] &&
                           stream_matches(chain, expected_length[chain], expected_invert[chain]);
      $display("scan_shift: chain %0d length %0d expected %0d %s", chain, measured,
               expected_length[chain], good ? "pass" : "FAIL");
      if (!good) failing++;
    end
    if (failing > 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains", failing, CHAINS);
    end else begin
      $display("scan_shift: PASS, %0d chains over %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
