// ============================================================================
// bseq_top.sv -- die stand-in whose reply_valid flop has no reset
// ============================================================================

module bseq_top
  import bseq_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                lane_clk0,
  input  logic                lane_clk1,
  input  logic                lane_clk2,
  input  logic                lane_clk3,
  input  logic                lane_rst_n0,
  input  logic                lane_rst_n1,
  input  logic                lane_rst_n2,
  input  logic                lane_rst_n3,
  input  logic [31:0]         lane_data0,
  input  logic [31:0]         lane_data1,
  input  logic [31:0]         lane_data2,
  input  logic [31:0]         lane_data3,
  output logic [DAC_BITS-1:0] dac_sample0,
  output logic [DAC_BITS-1:0] dac_sample1,
  output logic [DAC_BITS-1:0] dac_sample2,
  output logic [DAC_BITS-1:0] dac_sample3,
  input  logic                sysref,
  output logic [31:0]         reply_data,
  output logic                reply_valid,
  input  logic                reply_ready,
  input  logic                scan_en,
  input  logic [35:0]         scan_in,
  output logic [35:0]         scan_out
);

  // The flop holds its value while reply_ready is high, so it keeps the
  // unknown it starts with.
  always_ff @(posedge core_clk) begin
    if (!reply_ready) begin
      reply_valid <= 1'b0;
    end
  end

  assign reply_data  = '0;
  assign dac_sample0 = '0;
  assign dac_sample1 = '0;
  assign dac_sample2 = '0;
  assign dac_sample3 = '0;
  assign scan_out    = '0;

endmodule
