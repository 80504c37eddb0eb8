// ============================================================================
// envelope_fetch.sv -- envelope RAM and word fetch for one partition
// ============================================================================

module envelope_fetch
  import bseq_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic [1:0]                   part_index,
  input  logic [7:0]                   time_low,

  input  logic                         first_valid,
  input  logic [2:0]                   first_channel,
  input  logic [3:0]                   first_tag,
  input  logic [7:0]                   first_shape,
  input  logic [5:0]                   first_length,
  input  logic [7:0]                   first_start,
  input  logic                         first_now,
  output logic                         first_served,

  input  logic                         host_write,
  input  logic                         host_read,
  input  logic [7:0]                   host_address,
  input  logic [127:0]                 host_data,
  input  logic [4:0]                   read_slot,
  output logic                         queue_error,

  input  logic [CHANNELS_PER_PART-1:0] env_credit,
  output logic                         env_valid,
  output logic [2:0]                   env_channel,
  output logic [3:0]                   env_tag,
  output logic                         env_first,
  output logic [127:0]                 env_data,

  output logic                         read_valid,
  output logic [4:0]                   read_return_slot,
  output logic [127:0]                 read_data
);

  localparam int CPP         = CHANNELS_PER_PART;
  localparam int FIRST_DEPTH = 6;
  localparam int ORDER_DEPTH = 10;

  typedef struct packed {
    logic [2:0] channel;
    logic [3:0] tag;
    logic [7:0] shape;
  } first_t;

  typedef struct packed {
    logic       read;
    logic [7:0] address;
    logic [4:0] slot;
  } host_t;

  typedef struct packed {
    logic [7:0] address;
    logic [5:0] left;
    logic [3:0] tag;
    logic [7:0] start;
    logic       now;
  } gate_t;

  // ==========================================================================
  // Boundary and time registers
  // ==========================================================================

  logic [7:0]     time_q;
  logic [CPP-1:0] credit_q;
  logic [1:0]     slot_phase;
  logic           host_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q   <= '0;
      slot_phase <= '0;
    end else begin
      credit_q   <= env_credit;
      slot_phase <= slot_phase + 2'd1;
    end
  end

  // A first-word request arrives here three cycles before its command
  // reaches the channel, whose time lags the timebase by four. The copy of
  // each pending queue below therefore compares with the registered time.
  always_ff @(posedge clk) begin
    time_q <= time_low;
  end

  // Each partition's RAM has its host slot in its own phase of four, so
  // envelope readbacks of different partitions never finish in one cycle.
  assign host_slot = (slot_phase == part_index);

  // ==========================================================================
  // First-word queue
  // ==========================================================================

  first_t                   first_entry [FIRST_DEPTH];
  logic [2:0]               first_write;
  logic [2:0]               first_read;
  logic [2:0]               first_count;
  logic                     first_pending;
  logic                     first_go;
  first_t                   first_head;

  assign first_pending = (first_count != 3'd0);
  assign first_head    = (first_read < 3'(FIRST_DEPTH)) ? first_entry[first_read] : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_write  <= '0;
      first_read   <= '0;
      first_count  <= '0;
      first_served <= 1'b0;
    end else begin
      if (first_valid) begin
        first_write <= (first_write == 3'(FIRST_DEPTH - 1)) ? 3'd0 : first_write + 3'd1;
      end
      if (first_go) begin
        first_read <= (first_read == 3'(FIRST_DEPTH - 1)) ? 3'd0 : first_read + 3'd1;
      end
      first_count  <= first_count + 3'(first_valid) - 3'(first_go);
      first_served <= first_go;
    end
  end

  for (genvar i = 0; i < FIRST_DEPTH; i++) begin : g_first
    logic   first_clk;
    first_t value;

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      ((first_valid && (first_write == 3'(i))) || reset),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      value <= '{channel: first_channel,
                 tag:     first_tag,
                 shape:   first_shape};
    end

    assign first_entry[i] = value;
  end

  // ==========================================================================
  // Host queue
  // ==========================================================================

  // Reads and writes keep their order. Only writes carry data, so the data
  // sits in its own two-entry queue. Reads are bounded by the reply FIFO at
  // eight, so the order queue never fills.
  host_t                   order_entry [ORDER_DEPTH];
  logic [3:0]              order_write;
  logic [3:0]              order_read;
  logic [3:0]              order_count;
  logic                    order_push;
  host_t                   host_head;
  logic                    host_pending;
  logic                    host_go;

  logic [127:0]            data_entry [2];
  logic                    data_write;
  logic                    data_read;
  logic [1:0]              data_count;
  logic                    data_accept;

  always_comb begin
    data_accept  = host_write && (data_count != 2'd2);
    order_push   = data_accept || host_read;
    host_head    = (order_read < 4'(ORDER_DEPTH)) ? order_entry[order_read] : '0;
    host_pending = (order_count != 4'd0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
      data_write  <= 1'b0;
      data_read   <= 1'b0;
      data_count  <= '0;
      queue_error <= 1'b0;
    end else begin
      if (order_push) begin
        order_write <= (order_write == 4'(ORDER_DEPTH - 1)) ? 4'd0 : order_write + 4'd1;
      end
      if (host_go) begin
        order_read <= (order_read == 4'(ORDER_DEPTH - 1)) ? 4'd0 : order_read + 4'd1;
      end
      order_count <= order_count + 4'(order_push) - 4'(host_go);
      data_write  <= data_write ^ data_accept;
      data_read   <= data_read ^ (host_go && !host_head.read);
      data_count  <= data_count + 2'(data_accept) - 2'(host_go && !host_head.read);
      queue_error <= host_write && !data_accept;
    end
  end

  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_order
    always_ff @(posedge clk) begin
      if (order_push && (order_write == 4'(i))) begin
        order_entry[i] <= '{read: host_read, address: host_address, slot: read_slot};
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_data
    logic         data_clk;
    logic [127:0] value;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      ((data_accept && (data_write == 1'(i))) || reset),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      value <= host_data;
    end

    assign data_entry[i] = value;
  end

  // ==========================================================================
  // Channel state
  // ==========================================================================

  // Each channel holds the gate whose continuation words are sent and a copy
  // of the channel's two pending commands. The copy takes a command, drops a
  // third one and starts its head three cycles before the channel does the
  // same, so both agree on every dropped command and no continuation word
  // reaches the channel before its gate has started there.
  logic [CPP-1:0][7:0]  word_address;
  logic [CPP-1:0][5:0]  words_left;
  logic [CPP-1:0][3:0]  word_tag;
  logic [CPP-1:0][1:0]  credits;
  gate_t [CPP-1:0][1:0] waiting_gate;
  logic [CPP-1:0][1:0]  waiting_count;
  logic [CPP-1:0]       waiting_head;
  logic [CPP-1:0][1:0]  waiting_ready;
  logic [CPP-1:0][1:0]  waiting_valid;
  logic [CPP-1:0]       push_slot;
  logic [CPP-1:0][1:0]  first_seen;
  logic [CPP-1:0]       started;
  logic [CPP-1:0]       push;
  logic [CPP-1:0]       ready;
  logic [CPP-1:0]       pick;
  logic                 continue_any;
  logic                 continue_go;
  logic [2:0]           pick_channel;
  gate_t                new_gate;

  logic [3:1]           stage_word;
  logic [3:1]           stage_first;
  logic [3:1][2:0]      stage_channel;
  logic [3:1][3:0]      stage_tag;

  logic [CPP-1:0][CPP-1:0] older;

  always_comb begin
    new_gate = '{address: first_shape + 8'd1,
                 left:    first_length,
                 tag:     first_tag,
                 start:   first_start,
                 now:     first_now};

    for (int c = 0; c < CPP; c++) begin
      gate_t      head;
      logic [7:0] lag;
      logic [1:0] remaining;
      head         = waiting_gate[c][waiting_head[c]];
      lag          = time_q - head.start;
      started[c]   = (waiting_count[c] != 2'd0)
                  && (head.now ? waiting_ready[c][waiting_head[c]] : !lag[7]);
      remaining    = waiting_count[c] - 2'(started[c]);
      push[c]      = first_valid && (first_channel == 3'(c)) && (remaining != 2'd2);
      push_slot[c] = (remaining == 2'd0) ? (waiting_head[c] ^ started[c])
                                         : !(waiting_head[c] ^ started[c]);
      ready[c]     = (words_left[c] != 6'd0) && (credits[c] != 2'd0);

      // A first word in the second read stage is taken by the channel three
      // cycles later, which marks its command ready there.
      for (int i = 0; i < 2; i++) begin
        waiting_valid[c][i] = (waiting_count[c] == 2'd2)
                           || ((waiting_count[c] == 2'd1) && (waiting_head[c] == 1'(i)));
        first_seen[c][i]    = stage_word[2] && stage_first[2] && (stage_channel[2] == 3'(c))
                           && ((push[c] && (push_slot[c] == 1'(i)) && (first_tag == stage_tag[2]))
                            || (waiting_valid[c][i] && !waiting_ready[c][i]
                                && (waiting_gate[c][i].tag == stage_tag[2])
                                && !(started[c] && (waiting_head[c] == 1'(i)))));
      end
    end

    // oldest ready channel
    for (int c = 0; c < CPP; c++) begin
      pick[c] = ready[c];
      for (int d = 0; d < CPP; d++) begin
        if ((d != c) && ready[d] && older[d][c]) begin
          pick[c] = 1'b0;
        end
      end
    end

    continue_any = |ready;
    pick_channel = '0;
    for (int c = 0; c < CPP; c++) begin
      if (pick[c]) begin
        pick_channel = 3'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      words_left    <= '0;
      credits       <= {CPP{2'(ENV_FIFO_DEPTH)}};
      waiting_count <= '0;
      waiting_head  <= '0;
      waiting_ready <= '0;
    end else begin
      for (int c = 0; c < CPP; c++) begin
        credits[c] <= credits[c] - 2'(continue_go && pick[c]) + 2'(credit_q[c]);
        waiting_count[c] <= waiting_count[c] + 2'(push[c]) - 2'(started[c]);
        waiting_head[c]  <= waiting_head[c] ^ started[c];
        for (int i = 0; i < 2; i++) begin
          if (push[c] && (push_slot[c] == 1'(i))) begin
            waiting_ready[c][i] <= first_seen[c][i];
          end else if (first_seen[c][i]) begin
            waiting_ready[c][i] <= 1'b1;
          end
        end
        if (started[c]) begin
          words_left[c] <= waiting_gate[c][waiting_head[c]].left;
        end else if (continue_go && pick[c]) begin
          words_left[c] <= words_left[c] - 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CPP; c++) begin
      if (started[c]) begin
        word_address[c] <= waiting_gate[c][waiting_head[c]].address;
        word_tag[c]     <= waiting_gate[c][waiting_head[c]].tag;
      end else if (continue_go && pick[c]) begin
        word_address[c] <= word_address[c] + 8'd1;
      end
      if (push[c]) begin
        waiting_gate[c][push_slot[c]] <= new_gate;
      end
    end
  end

  // A channel whose gate starts becomes the youngest. Channels that start in
  // one cycle are ordered by index.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < CPP; c++) begin
        for (int d = 0; d < CPP; d++) begin
          older[c][d] <= (c < d);
        end
      end
    end else begin
      for (int c = 0; c < CPP; c++) begin
        for (int d = 0; d < CPP; d++) begin
          if (started[c] && started[d]) begin
            older[c][d] <= (c < d);
          end else if (started[c]) begin
            older[c][d] <= 1'b0;
          end else if (started[d]) begin
            older[c][d] <= (c != d);
          end
        end
      end
    end
  end

  // ==========================================================================
  // RAM access
  // ==========================================================================

  // Host operations own one cycle in four. Writes also take any cycle that
  // no envelope word needs, but reads wait for the slot.
  always_comb begin
    host_go     = host_pending
               && (host_slot || (!host_head.read && !first_pending && !continue_any));
    first_go    = first_pending && !host_go;
    continue_go = continue_any && !host_go && !first_pending;
  end

  logic         ram_enable;
  logic [7:0]   ram_address;
  logic [127:0] ram_data;

  always_comb begin
    ram_enable = host_go || first_go || continue_go;
    if (host_go) begin
      ram_address = host_head.address;
    end else if (first_go) begin
      ram_address = first_head.shape;
    end else begin
      ram_address = word_address[pick_channel];
    end
  end

  sram_256x128 u_envelope_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (host_go && !host_head.read),
    .address    (ram_address),
    .write_data (data_entry[data_read]),
    .read_data  (ram_data)
  );

  // ==========================================================================
  // Word and readback outputs
  // ==========================================================================

  logic [3:1]      stage_read;
  logic [3:1][4:0] stage_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_word <= '0;
      stage_read <= '0;
    end else begin
      stage_word <= {stage_word[2:1], first_go || continue_go};
      stage_read <= {stage_read[2:1], host_go && host_head.read};
    end
  end

  always_ff @(posedge clk) begin
    stage_first   <= {stage_first[2:1], first_go};
    stage_channel <= {stage_channel[2:1], first_go ? first_head.channel : pick_channel};
    stage_tag     <= {stage_tag[2:1], first_go ? first_head.tag : word_tag[pick_channel]};
    stage_slot    <= {stage_slot[2:1], host_head.slot};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      env_valid <= 1'b0;
    end else begin
      env_valid <= stage_word[3];
    end
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (stage_word[3] || reset),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    env_channel <= stage_channel[3];
    env_tag     <= stage_tag[3];
    env_first   <= stage_first[3];
    env_data    <= ram_data;
  end

  assign read_valid       = stage_read[3];
  assign read_return_slot = stage_slot[3];
  assign read_data        = ram_data;

endmodule
