// ============================================================================
// bseq_pkg.sv -- fetch sizes for the cycle model
// ============================================================================

package bseq_pkg;
  localparam int CHANNELS_PER_PART = 7;
  localparam int ENV_FIFO_DEPTH    = 2;
endpackage
