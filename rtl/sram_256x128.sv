// ============================================================================
// sram_256x128.sv -- 256 by 128-bit SRAM with registered ports
// ============================================================================

module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic         load_data,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The macro's clock-to-output takes a third of the cycle, so both its
  // inputs and its read data are registered here and nothing else is put
  // on those paths. The write data register takes a new word only on
  // load_data, so that it can hold a write until the RAM takes it.
  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [127:0] write_data_q;
  logic [127:0] macro_data;
  logic         data_clk;

  always_ff @(posedge clk) begin
    enable_q  <= enable;
    write_q   <= write;
    address_q <= address;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load_data),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data_q <= write_data;
  end

  fakeram_256x128 u_macro (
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
