// ============================================================================
// sram_64x28.sv -- 64 by 28-bit SRAM with registered ports
// ============================================================================

module sram_64x28 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  // The macro's clock-to-output takes a third of the cycle, so both its
  // inputs and its read data are registered here and nothing else is put
  // on those paths.
  logic        enable_q;
  logic        write_q;
  logic [5:0]  address_q;
  logic [27:0] write_data_q;
  logic [27:0] macro_data;

  always_ff @(posedge clk) begin
    enable_q     <= enable;
    write_q      <= write;
    address_q    <= address;
    write_data_q <= write_data;
  end

  fakeram7_64x28 u_macro (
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
