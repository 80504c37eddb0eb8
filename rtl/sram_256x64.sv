// ============================================================================
// sram_256x64.sv -- 256 by 64-bit SRAM with registered ports
// ============================================================================

module sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro's clock-to-output takes a third of the cycle, so both its
  // inputs and its read data are registered here and nothing else is put
  // on those paths.
  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_data;

  always_ff @(posedge clk) begin
    enable_q     <= enable;
    write_q      <= write;
    address_q    <= address;
    write_data_q <= write_data;
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
  );

  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
