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
  logic [EB_PTR_BITS-1:0] rd_gray;
  logic [EB_PTR_BITS-1:0] rd_sync_gray;
  logic [EB_PTR_BITS-1:0] rd_sync_bin;
  logic [EB_WIDTH-1:0]    storage [EB_DEPTH];
  logic                   full;
  logic                   store;
  logic                   refuse;
  logic                   overflow_flag;
  logic [EB_WIDTH-1:0]    store_data;

  sync_cell #(
    .WIDTH (EB_PTR_BITS)
  ) u_rd_gray_sync (
    .clk (lane_clk),
    .d   (rd_gray),
    .q   (rd_sync_gray)
  );

  // The read pointer seen here is two lane cycles old, so the buffer can
  // look full after the core has freed an entry. A word is then refused,
  // because storing it could overwrite an unread entry.
  assign rd_sync_bin = from_gray(rd_sync_gray);
  assign full        = (wr_bin - rd_sync_bin) == EB_PTR_BITS'(EB_DEPTH);
  assign store       = write && !lane_side_rst && !full;
  assign refuse      = write && !lane_side_rst && full;
  assign store_data  = lane_side_rst ? '0 : entry;

  always_ff @(posedge lane_clk) begin
    if (lane_side_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (store) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  // sticky overflow flag, cleared only by a reset of either side
  always_ff @(posedge lane_clk) begin
    if (lane_side_rst) begin
      overflow_flag <= 1'b0;
    end else if (refuse) begin
      overflow_flag <= 1'b1;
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

  // count and read
  logic [EB_PTR_BITS-1:0] rd_bin;
  logic [EB_PTR_BITS-1:0] rd_next;
  logic [EB_PTR_BITS-1:0] fill;
  logic                   take;

  always_comb begin
    fill    = wr_sync_bin - rd_bin;
    take    = pop && (fill != '0);
    rd_next = rd_bin + EB_PTR_BITS'(take);
  end

  always_ff @(posedge core_clk) begin
    if (core_side_rst) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      eb_count <= '0;
    end else begin
      rd_bin   <= rd_next;
      rd_gray  <= to_gray(rd_next);
      eb_count <= core_hold ? '0 : wr_sync_bin - rd_next;
    end
  end

  // overflow flag into core_clk
  logic overflow_sync;

  sync_cell u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_flag),
    .q   (overflow_sync)
  );

  always_ff @(posedge core_clk) begin
    if (core_side_rst) begin
      overflow <= 1'b0;
    end else begin
      overflow <= overflow_sync;
    end
  end

  // head register
  always_ff @(posedge core_clk) begin
    if (take) begin
      eb_data <= storage[rd_bin[SLOT_BITS-1:0]];
    end
  end

endmodule
