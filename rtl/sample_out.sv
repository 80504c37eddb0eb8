// ============================================================================
// sample_out.sv -- sample pipeline to the DAC register
// ============================================================================

module sample_out
  import bseq_pkg::*;
(
  input  logic                 clk,
  input  logic [DAC_BITS-1:0]  sample,
  output logic [DAC_BITS-1:0]  dac_sample
);

  // The first two stages carry the samples to the east edge, where the last
  // one is the DAC output register.
  logic [DAC_BITS-1:0] stage_near;
  logic [DAC_BITS-1:0] stage_far;

  always_ff @(posedge clk) begin
    stage_near <= sample;
    stage_far  <= stage_near;
    dac_sample <= stage_far;
  end

endmodule
