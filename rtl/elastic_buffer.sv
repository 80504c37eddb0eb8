// ============================================================================
// elastic_buffer.sv -- lane entries into the core clock domain
// ============================================================================

module elastic_buffer
  import bseq_pkg::*;
(
  input  logic                   lane_clk,
  input  logic                   lane_rst,
  input  logic                   write,
  input  logic [EB_WIDTH-1:0]    entry,

  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   scan_en,
  input  logic                   eb_pop,
  output logic [EB_PTR_BITS-1:0] eb_count,
  output logic [EB_WIDTH-1:0]    eb_data,
  output logic                   overflow,
  output logic                   core_hold
);

  localparam int SLOT_BITS = EB_PTR_BITS - 1;

  function automatic logic [EB_PTR_BITS-1:0] to_gray(input logic [EB_PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [EB_PTR_BITS-1:0] from_gray(input logic [EB_PTR_BITS-1:0] value);
    logic [EB_PTR_BITS-1:0] result;
    result[EB_PTR_BITS-1] = value[EB_PTR_BITS-1];
    for (int i = EB_PTR_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // ==========================================================================
  // Reset of both sides
  // ==========================================================================

  // The core side is reset by its own reset or the lane reset, and the lane
  // side by its own reset or the core side's reset state. The core side then
  // waits for the lane side's release before it shows any entry.
  logic lane_rst_core;
  logic side_rst_lane;
  logic lane_side_rst_core;
  logic core_side_rst;
  logic lane_side_rst;

  sync_cell u_lane_rst_sync (
    .clk (core_clk),
    .d   (lane_rst),
    .q   (lane_rst_core)
  );

  sync_cell u_core_rst_sync (
    .clk (lane_clk),
    .d   (core_side_rst),
    .q   (side_rst_lane)
  );

  sync_cell u_lane_side_sync (
    .clk (core_clk),
    .d   (lane_side_rst),
    .q   (lane_side_rst_core)
  );

  always_ff @(posedge core_clk) begin
    core_side_rst <= core_rst || lane_rst_core;
    core_hold     <= core_rst || lane_rst_core || lane_side_rst_core;
  end

  always_ff @(posedge lane_clk) begin
    lane_side_rst <= lane_rst || side_rst_lane;
  end

  // ==========================================================================
  // Lane side
  // ==========================================================================

  logic [EB_PTR_BITS-1:0] wr_bin;
  logic [EB_PTR_BITS-1:0] wr_gray;
  logic [EB_WIDTH-1:0]    storage [EB_DEPTH];
  logic                   store;
  logic [EB_WIDTH-1:0]    store_data;

  assign store      = write && !lane_side_rst;
  assign store_data = lane_side_rst ? '0 : entry;

  always_ff @(posedge lane_clk) begin
    if (lane_side_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (store) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  // storage, one clock gate a slot
  for (genvar i = 0; i < EB_DEPTH; i++) begin : g_slot
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk         (lane_clk),
      .enable      ((store && (wr_bin[SLOT_BITS-1:0] == SLOT_BITS'(i))) || lane_side_rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [EB_WIDTH-1:0] slot;

    always_ff @(posedge slot_clk) begin
      slot <= store_data;
    end

    assign storage[i] = slot;
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic [EB_PTR_BITS-1:0] wr_gray_sync;
  logic [EB_PTR_BITS-1:0] wr_sync_bin;

  sync_cell #(
    .WIDTH (EB_PTR_BITS)
  ) u_wr_gray_sync (
    .clk (core_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  assign wr_sync_bin = from_gray(wr_gray_sync);

  // pop register at the port
  logic pop;

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      pop <= 1'b0;
    end else begin
      pop <= eb_pop;
    end
  end

  // count, read and overwrite check
  logic [EB_PTR_BITS-1:0] rd_bin;
  logic [EB_PTR_BITS-1:0] rd_next;
  logic [EB_PTR_BITS-1:0] fill;
  logic                   overrun;
  logic                   take;

  // More than EB_DEPTH entries behind the read pointer proves that an unread
  // entry was overwritten. The buffer is then emptied up to the write pointer.
  always_comb begin
    fill    = wr_sync_bin - rd_bin;
    overrun = !core_hold && (fill > EB_PTR_BITS'(EB_DEPTH));
    take    = pop && (fill != '0) && !overrun;
    rd_next = overrun ? wr_sync_bin : rd_bin + EB_PTR_BITS'(take);
  end

  always_ff @(posedge core_clk) begin
    if (core_side_rst) begin
      rd_bin   <= '0;
      eb_count <= '0;
      overflow <= 1'b0;
    end else begin
      rd_bin   <= rd_next;
      eb_count <= core_hold ? '0 : wr_sync_bin - rd_next;
      overflow <= overrun;
    end
  end

  // head register
  always_ff @(posedge core_clk) begin
    if (take) begin
      eb_data <= storage[rd_bin[SLOT_BITS-1:0]];
    end
  end

endmodule
