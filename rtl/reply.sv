// ============================================================================
// reply.sv -- reply FIFO with reservation and host port
// ============================================================================

module reply
  import bseq_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              core_rst_n_sync,

  input  logic              reserve_valid,
  input  logic [3:0]        reserve_count,
  output logic [5:0]        free_words,
  output logic [4:0]        reserve_slot,
  output logic [5:0]        used_words,

  input  logic              csr_valid,
  input  logic [4:0]        csr_slot,
  input  logic [2:0]        csr_count,
  input  logic [7:0][31:0]  csr_words,

  input  logic              table_valid,
  input  logic [4:0]        table_slot,
  input  logic              table_pair,
  input  logic [63:0]       table_data,

  input  logic              env_valid,
  input  logic [4:0]        env_slot,
  input  logic              env_hold,
  input  logic [1:0]        env_part,
  input  logic [127:0]      env_data,
  input  logic [PARTS-1:0]  env_idle,

  output logic [31:0]       reply_data,
  output logic              reply_valid,
  input  logic              reply_ready
);

  localparam int SLOT_BITS = 5;

  // Rotate a run of set bits starting at bit 0 up to the first slot.
  function automatic logic [REPLY_DEPTH-1:0] slot_mask(input logic [SLOT_BITS-1:0] first,
                                                       input logic [3:0]           count);
    logic [2*REPLY_DEPTH-1:0] wide;
    wide = {{REPLY_DEPTH{1'b0}}, ~({REPLY_DEPTH{1'b1}} << count)} << first;
    return wide[REPLY_DEPTH-1:0] | wide[2*REPLY_DEPTH-1:REPLY_DEPTH];
  endfunction

  // ==========================================================================
  // Reservation
  // ==========================================================================

  logic transfer;
  logic transfer_q;
  logic out_valid;

  assign transfer   = out_valid && reply_ready;
  assign free_words = 6'(REPLY_DEPTH) - used_words;

  // The count takes a transfer a cycle late, so reply_ready reaches only the
  // output register and the read pointer within its input budget.
  always_ff @(posedge clk) begin
    if (reset) begin
      transfer_q   <= 1'b0;
      used_words   <= '0;
      reserve_slot <= '0;
    end else begin
      transfer_q   <= transfer;
      used_words   <= used_words + (reserve_valid ? 6'(reserve_count) : 6'd0) - 6'(transfer_q);
      reserve_slot <= reserve_slot + (reserve_valid ? 5'(reserve_count) : 5'd0);
    end
  end

  // ==========================================================================
  // Word writes
  // ==========================================================================

  // Readbacks finish out of order, so each one writes its reserved entries
  // directly and the read side waits for the entry at its pointer.
  logic             env_q_valid;
  logic [4:0]       env_q_slot;
  logic             env_q_hold;
  logic [1:0]       env_q_part;
  logic [127:0]     env_q_data;
  logic [PARTS-1:0] env_q_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      env_q_valid <= 1'b0;
      env_q_idle  <= '1;
    end else begin
      env_q_valid <= env_valid;
      env_q_idle  <= env_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (env_valid) begin
      env_q_slot <= env_slot;
      env_q_hold <= env_hold;
      env_q_part <= env_part;
    end
  end

  logic env_clk;

  clock_gate u_env_gate (
    .clk         (clk),
    .enable      (env_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (env_clk)
  );

  always_ff @(posedge env_clk) begin
    env_q_data <= env_data;
  end

  logic [REPLY_DEPTH-1:0] csr_hit;
  logic [REPLY_DEPTH-1:0] table_hit;
  logic [REPLY_DEPTH-1:0] env_hit;
  logic [REPLY_DEPTH-1:0] env_head;
  logic [1:0][31:0]       table_word;
  logic [3:0][31:0]       env_word;

  always_comb begin
    csr_hit   = csr_valid ? slot_mask(csr_slot, 4'(csr_count) + 4'd1) : '0;
    table_hit = table_valid ? slot_mask(table_slot, table_pair ? 4'd2 : 4'd1) : '0;
    env_hit   = env_q_valid ? slot_mask(env_q_slot, 4'd4) : '0;
    env_head  = env_q_valid ? slot_mask(env_q_slot, 4'd1) : '0;
    for (int r = 0; r < 2; r++) begin
      table_word[r] = (1'(r) == table_slot[0]) ? table_data[31:0] : table_data[63:32];
    end
    for (int r = 0; r < 4; r++) begin
      logic [1:0] word_index;
      word_index  = 2'(r) - env_q_slot[1:0];
      env_word[r] = env_q_data[32*word_index +: 32];
    end
  end

  logic [31:0]                  entry [REPLY_DEPTH];
  logic [REPLY_DEPTH-1:0]       filled;
  logic [REPLY_DEPTH-1:0]       held;
  logic [1:0]                   held_part [REPLY_DEPTH];
  logic [4:0]                   read_slot;
  logic                         load_out;
  logic                         load_q;
  logic [4:0]                   loaded_slot;

  // An envelope readback that left requests waiting in its fetch holds its
  // first word, and so the words behind it, until that fetch's host queue
  // is empty. The hold sits on the entry of the first word.
  logic load_ready;
  logic load_idle;

  assign load_ready = filled[read_slot] && !held[read_slot];
  assign load_idle  = load_ready && !out_valid;
  assign load_out   = load_idle || (load_ready && reply_ready);

  // An entry is freed a cycle after its word moves to the output register.
  // It cannot be reserved again before then, because the count still holds
  // that word.
  always_ff @(posedge clk) begin
    if (reset) begin
      load_q <= 1'b0;
    end else begin
      load_q <= load_out;
    end
  end

  always_ff @(posedge clk) begin
    loaded_slot <= read_slot;
  end

  for (genvar e = 0; e < REPLY_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic        write;
    logic [31:0] word;
    logic [31:0] value;

    assign write = csr_hit[e] || table_hit[e] || env_hit[e];

    always_comb begin
      if (csr_hit[e]) begin
        word = csr_words[e % 8];
      end else if (table_hit[e]) begin
        word = table_word[e % 2];
      end else begin
        word = env_word[e % 4];
      end
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= word;
    end

    assign entry[e] = value;

    always_ff @(posedge clk) begin
      if (reset) begin
        filled[e] <= 1'b0;
        held[e]   <= 1'b0;
      end else begin
        if (write) begin
          filled[e] <= 1'b1;
        end else if (load_q && (loaded_slot == 5'(e))) begin
          filled[e] <= 1'b0;
        end
        if (env_head[e]) begin
          held[e] <= env_q_hold;
        end else if (env_q_idle[held_part[e]]) begin
          held[e] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (env_head[e]) begin
        held_part[e] <= env_q_part;
      end
    end
  end

  // ==========================================================================
  // Host port
  // ==========================================================================

  // reply_ready only picks between two next values made from registers, so
  // that it meets its input budget.
  logic [4:0]  next_slot;
  logic [31:0] word_ready;
  logic [31:0] word_idle;

  assign next_slot  = read_slot + 5'd1;
  assign word_ready = load_ready ? entry[read_slot] : reply_data;
  assign word_idle  = load_idle ? entry[read_slot] : reply_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot  <= '0;
      out_valid  <= 1'b0;
      reply_data <= '0;
    end else if (reply_ready) begin
      read_slot  <= load_ready ? next_slot : read_slot;
      out_valid  <= load_ready;
      reply_data <= word_ready;
    end else begin
      read_slot  <= load_idle ? next_slot : read_slot;
      out_valid  <= out_valid || load_idle;
      reply_data <= word_idle;
    end
  end

  // reply_valid falls with core_rst_n itself, before any clock edge.
  assign reply_valid = out_valid && core_rst_n_sync;

endmodule
