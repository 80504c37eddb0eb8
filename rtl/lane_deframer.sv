// ============================================================================
// lane_deframer.sv -- lane marker search, lock and entry tagging
// ============================================================================

module lane_deframer
  import bseq_pkg::*;
(
  input  logic                lane_clk,
  input  logic                rst,
  input  logic [31:0]         lane_data,
  output logic                write,
  output logic [EB_WIDTH-1:0] entry,
  output logic                locked
);

  typedef enum logic [1:0] {
    SEARCH  = 2'd0,
    CONFIRM = 2'd1,
    LOCKED  = 2'd2
  } state_t;

  // input register
  logic [31:0] word;

  always_ff @(posedge lane_clk) begin
    word <= lane_data;
  end

  // classification
  logic is_marker;
  logic is_idle;

  assign is_marker = (word == MARKER_WORD);
  assign is_idle   = (word == IDLE_WORD);

  // ==========================================================================
  // Marker search and lock
  // ==========================================================================

  // position holds the metaframe position of the word in the input register
  state_t     state;
  logic [5:0] position;
  logic       slot;

  assign slot = (position == 6'd0);

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      state    <= SEARCH;
      position <= '0;
      locked   <= 1'b0;
    end else begin
      position <= position + 6'd1;
      case (state)
        SEARCH: begin
          if (is_marker) begin
            state    <= CONFIRM;
            position <= 6'd1;
          end
        end
        CONFIRM: begin
          if (slot) begin
            state  <= is_marker ? LOCKED : SEARCH;
            locked <= is_marker;
          end
        end
        default: begin
          if (slot && !is_marker) begin
            state  <= SEARCH;
            locked <= 1'b0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic confirmed;
  logic kept;

  assign confirmed = (state == CONFIRM) && slot && is_marker;
  assign kept      = confirmed || ((state == LOCKED) && !(slot && !is_marker));

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      write <= 1'b0;
    end else begin
      write <= kept;
    end
    entry <= {is_idle && !slot, slot, word};
  end

endmodule
