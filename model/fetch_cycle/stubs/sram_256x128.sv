// ============================================================================
// sram_256x128.sv -- envelope RAM with the fetch's read latency
// ============================================================================

module sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Every word holds a marker and its own address, so the testbench can
  // name the word that reaches a channel. Read data is valid in the third
  // cycle after the read, as the fetch's stage 3 takes it.
  logic [127:0] memory [256];
  logic [127:0] stage [3];

  initial begin
    for (int i = 0; i < 256; i++) memory[i] = {96'h0, 24'hA5A5A5, 8'(i)};
  end

  always_ff @(posedge clk) begin
    if (enable && write) memory[address] <= write_data;
    stage[0] <= (enable && !write) ? memory[address] : 128'hDEAD;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
  end

  assign read_data = stage[2];

endmodule
