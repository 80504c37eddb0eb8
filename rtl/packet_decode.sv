// ============================================================================
// packet_decode.sv -- bonded beats into host requests
// ============================================================================

module packet_decode
  import bseq_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                beat_valid,
  input  logic [127:0]        beat_data,
  input  logic                beat_idle,
  input  logic                locked,

  input  logic [1:0]          page_protect,
  input  logic                preset_busy,
  input  logic [5:0]          reply_free,
  input  logic [4:0]          reply_base,

  output logic                reserve_valid,
  output logic [3:0]          reserve_count,
  output logic [4:0]          read_slot,

  output logic                reg_write,
  output logic                reg_read,
  output logic [15:0]         reg_address,
  output logic [31:0]         reg_data,
  output logic [2:0]          reg_count,

  output logic                table_write,
  output logic                table_write_pair,
  output logic                table_read,
  output logic [10:0]         table_index,
  output logic [127:0]        data,
  output logic                data_changed,

  output logic [PARTS-1:0]    env_write,
  output logic [PARTS-1:0]    env_read,
  output logic [7:0]          env_address,

  output logic                preset_write,
  output logic                preset_read,
  output logic                preset_select,
  output logic [5:0]          preset_index,
  output logic [27:0]         preset_value,

  output logic                frame_valid,
  output logic [23:0]         frame_start,
  output logic [CHANNELS-1:0] frame_mask,
  output logic                frame_kind,
  output logic [31:0]         frame_value,

  output logic                opcode_error,
  output logic                reply_drop_error,
  output logic                table_busy_error,
  output logic                preset_busy_error
);

  typedef enum logic [1:0] {
    HEADER     = 2'd0,
    TABLE_DATA = 2'd1,
    ENV_DATA   = 2'd2
  } state_t;

  state_t      state;
  logic [9:0]  records_left;
  logic [10:0] next_index;
  logic [7:0]  held_address;
  logic [3:0]  held_mask;

  logic [31:0] w0;
  logic [31:0] w1;
  logic [31:0] w2;
  logic [3:0]  opcode;

  assign w0     = beat_data[31:0];
  assign w1     = beat_data[63:32];
  assign w2     = beat_data[95:64];
  assign opcode = w0[31:28];

  // ==========================================================================
  // Header decode
  // ==========================================================================

  logic       header;
  logic       readback;
  logic [3:0] reply_words;
  logic       busy;
  logic       fits;
  logic       accept_read;

  always_comb begin
    header   = beat_valid && (state == HEADER) && !beat_idle;
    readback = 1'b0;
    busy     = 1'b0;
    case (opcode)
      OP_REG_READ: begin
        readback    = 1'b1;
        reply_words = 4'(w0[18:16]) + 4'd1;
      end
      OP_TABLE_READ: begin
        readback    = 1'b1;
        reply_words = 4'd2;
        busy        = page_protect[w0[10]];
      end
      OP_ENV_READ: begin
        readback    = 1'b1;
        reply_words = 4'd4;
      end
      OP_PRESET_READ: begin
        readback    = 1'b1;
        reply_words = 4'd1;
        busy        = preset_busy;
      end
      default: begin
        reply_words = 4'd0;
      end
    endcase
    fits        = reply_free >= 6'(reply_words);
    accept_read = header && readback && !busy && fits;
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================

  logic table_beat;
  logic env_beat;

  assign table_beat = beat_valid && (state == TABLE_DATA);
  assign env_beat   = beat_valid && (state == ENV_DATA);

  // Lock loss abandons a packet in progress.
  always_ff @(posedge clk) begin
    if (reset || !locked) begin
      state <= HEADER;
    end else if (header && (opcode == OP_TABLE_WRITE)) begin
      state <= TABLE_DATA;
    end else if (header && (opcode == OP_ENV_WRITE)) begin
      state <= ENV_DATA;
    end else if (table_beat && (records_left <= 10'd2)) begin
      state <= HEADER;
    end else if (env_beat) begin
      state <= HEADER;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      records_left <= 10'(w0[24:16]) + 10'd1;
      next_index   <= w0[10:0];
      held_address <= w0[7:0];
      held_mask    <= w0[11:8];
    end else if (table_beat) begin
      records_left <= records_left - 10'd2;
      next_index   <= next_index + 11'd2;
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_valid     <= 1'b0;
      reg_write         <= 1'b0;
      reg_read          <= 1'b0;
      table_write       <= 1'b0;
      table_read        <= 1'b0;
      env_write         <= '0;
      env_read          <= '0;
      data_changed      <= 1'b0;
      preset_write      <= 1'b0;
      preset_read       <= 1'b0;
      frame_valid       <= 1'b0;
      opcode_error      <= 1'b0;
      reply_drop_error  <= 1'b0;
      table_busy_error  <= 1'b0;
      preset_busy_error <= 1'b0;
    end else begin
      reserve_valid     <= accept_read;
      reg_write         <= header && (opcode == OP_REG_WRITE);
      reg_read          <= accept_read && (opcode == OP_REG_READ);
      table_write       <= table_beat;
      table_read        <= accept_read && (opcode == OP_TABLE_READ);
      env_write         <= env_beat ? held_mask : 4'd0;
      env_read          <= (accept_read && (opcode == OP_ENV_READ)) ? (4'd1 << w0[9:8]) : 4'd0;
      data_changed      <= table_beat || env_beat;
      preset_write      <= header && (opcode == OP_PRESET_WRITE) && !preset_busy;
      preset_read       <= accept_read && (opcode == OP_PRESET_READ);
      frame_valid       <= header && (opcode == OP_FRAME);
      opcode_error      <= header && ((opcode == 4'h0) || (opcode > OP_FRAME));
      reply_drop_error  <= header && readback && !busy && !fits;
      table_busy_error  <= header && (opcode == OP_TABLE_READ) && busy;
      preset_busy_error <= header && ((opcode == OP_PRESET_WRITE) || (opcode == OP_PRESET_READ))
                        && preset_busy;
    end
  end

  // request fields
  always_ff @(posedge clk) begin
    if (header) begin
      reserve_count <= reply_words;
      read_slot     <= reply_base;
      reg_address   <= w0[15:0];
      reg_data      <= w1;
      reg_count     <= w0[18:16];
      env_address   <= w0[7:0];
      preset_select <= w0[8];
      preset_index  <= w0[5:0];
      preset_value  <= w1[27:0];
      frame_start   <= w0[23:0];
      frame_mask    <= w1[CHANNELS-1:0];
      frame_kind    <= w1[31];
      frame_value   <= w2;
    end else if (env_beat) begin
      env_address   <= held_address;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      table_index      <= w0[10:0];
    end else if (table_beat) begin
      table_index      <= next_index;
      table_write_pair <= records_left >= 10'd2;
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (table_beat || env_beat || reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= beat_data;
  end

endmodule
