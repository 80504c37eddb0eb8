// ============================================================================
// fakeram7_64x28.v -- behavioural model of the 64x28 SRAM macro
// ============================================================================

module fakeram7_64x28 (
  output reg  [27:0] rd_out,
  input       [5:0]  addr_in,
  input              we_in,
  input       [27:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [27:0] memory [0:63];

  // A write replaces the whole word and leaves rd_out as it was.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
