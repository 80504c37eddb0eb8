// ============================================================================
// reset_xcheck_tb.sv -- control outputs known after minimum resets
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;
  import bseq_pkg::*;

  localparam int  CORE_RESET_CYCLES = 64;
  localparam int  LANE_RESET_CYCLES = 16;
  localparam int  DAC_ZERO_CYCLES   = 16;
  localparam int  CHECK_CYCLES      = 2000;
  localparam real ASSERT_NS         = 1.0;
  localparam real CORE_HALF_NS      = 0.33895;
  localparam real LANE_HALF_NS      = 0.8;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic       core_clk = 1'b0;
  logic [3:0] lane_clk = 4'b0000;

  always #(CORE_HALF_NS) core_clk = !core_clk;

  // Lane clocks start at unrelated phases, as recovered clocks do.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(0.13 + 0.37 * lane);
      forever #(LANE_HALF_NS) lane_clk[lane] = !lane_clk[lane];
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                core_rst_n  = 1'bx;
  logic [3:0]          lane_rst_n  = 4'bxxxx;
  logic [31:0]         lane_data   = IDLE_WORD;
  logic                sysref      = 1'b0;
  logic                reply_ready = 1'b1;
  logic                scan_en     = 1'b0;
  logic [35:0]         scan_in     = '0;
  logic [DAC_BITS-1:0] dac_sample0, dac_sample1, dac_sample2, dac_sample3;
  logic [31:0]         reply_data;
  logic                reply_valid;
  logic [35:0]         scan_out;

  bseq_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .lane_data0  (lane_data),
    .lane_data1  (lane_data),
    .lane_data2  (lane_data),
    .lane_data3  (lane_data),
    .dac_sample0 (dac_sample0),
    .dac_sample1 (dac_sample1),
    .dac_sample2 (dac_sample2),
    .dac_sample3 (dac_sample3),
    .sysref      (sysref),
    .reply_data  (reply_data),
    .reply_valid (reply_valid),
    .reply_ready (reply_ready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Resets at their minimum lengths
  // ==========================================================================

  // The resets start unknown and fall at ASSERT_NS, so that their
  // asynchronous assertion is an edge like on the board.
  logic       core_released = 1'b0;
  logic [3:0] lane_released = 4'b0000;

  initial begin
    #(ASSERT_NS);
    core_rst_n = 1'b0;
    lane_rst_n = 4'b0000;
  end

  initial begin
    #(ASSERT_NS);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n    = 1'b1;
    core_released = 1'b1;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    initial begin
      #(ASSERT_NS);
      repeat (LANE_RESET_CYCLES) @(posedge lane_clk[lane]);
      @(negedge lane_clk[lane]);
      lane_rst_n[lane]    = 1'b1;
      lane_released[lane] = 1'b1;
    end
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  string ports [$] = '{"reply_valid", "reply_data", "dac_sample0", "dac_sample1",
                       "dac_sample2", "dac_sample3", "scan_out"};
  int    unknown_cycles [string];
  int    reported     = 0;
  int    failing      = 0;
  int    reset_faults = 0;

  task automatic note_unknown(string port, logic unknown);
    if (unknown) begin
      unknown_cycles[port]++;
      if (reported < 10) begin
        $display("reset_xcheck: %s unknown at %0t", port, $time);
        reported++;
      end
    end
  endtask

  task automatic note_reset_fault(string rule);
    reset_faults++;
    if (reported < 10) begin
      $display("reset_xcheck: %s at %0t", rule, $time);
      reported++;
    end
  endtask

  // In reset, reply_valid is low from the assertion on, and the samples are
  // zero from the 16th core cycle.
  initial begin
    #(ASSERT_NS + 0.01);
    if (reply_valid !== 1'b0) note_reset_fault("reply_valid not low at the assertion");
    for (int cycle = 1; ; cycle++) begin
      @(negedge core_clk);
      if (core_released) break;
      if (reply_valid !== 1'b0) note_reset_fault("reply_valid not low in reset");
      if (cycle >= DAC_ZERO_CYCLES &&
          (dac_sample0 !== '0 || dac_sample1 !== '0 || dac_sample2 !== '0 || dac_sample3 !== '0)) begin
        note_reset_fault("dac_sample not zero in reset");
      end
    end
  end

  initial begin
    foreach (ports[i]) unknown_cycles[ports[i]] = 0;
    wait (core_released && lane_released == 4'b1111);

    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      note_unknown("reply_valid", $isunknown(reply_valid));
      note_unknown("reply_data",  $isunknown(reply_data));
      note_unknown("dac_sample0", $isunknown(dac_sample0));
      note_unknown("dac_sample1", $isunknown(dac_sample1));
      note_unknown("dac_sample2", $isunknown(dac_sample2));
      note_unknown("dac_sample3", $isunknown(dac_sample3));
      note_unknown("scan_out",    $isunknown(scan_out));
    end

    foreach (ports[i]) begin
      $display("reset_xcheck: %s unknown in %0d of %0d cycles",
               ports[i], unknown_cycles[ports[i]], CHECK_CYCLES);
      if (unknown_cycles[ports[i]] > 0) failing++;
    end
    $display("reset_xcheck: %0d faults while the core reset was held", reset_faults);
    if (failing > 0 || reset_faults > 0) begin
      $display("reset_xcheck: FAIL, %0d ports unknown after reset, %0d faults in reset",
               failing, reset_faults);
    end else begin
      $display("reset_xcheck: PASS");
    end
    $finish;
  end

endmodule
