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
  input  logic [2:0]                   first_step,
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
  localparam int READ_DEPTH  = 8;

  typedef struct packed {
    logic [2:0] channel;
    logic [3:0] tag;
    logic [7:0] shape;
  } first_t;

  typedef struct packed {
    logic [7:0] address;
    logic [4:0] slot;
  } read_t;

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
  logic [7:0]               first_time_entry [FIRST_DEPTH];
  logic [FIRST_DEPTH-1:0]   first_now_entry;
  logic [FIRST_DEPTH-1:0]   first_urgent_entry;
  logic                     first_urgent;

  assign first_pending   = (first_count != 3'd0);
  assign first_head      = (first_read < 3'(FIRST_DEPTH)) ? first_entry[first_read] : '0;

  // A first word is needed three cycles before its gate's start at the
  // fetch, and each entry works out a cycle ahead whether it is within four
  // cycles of that. A start-now gate starts when its first word comes, so
  // that word is never urgent and waits for gates near their need, which
  // would lose a word.
  assign first_urgent = (first_read < 3'(FIRST_DEPTH)) && first_urgent_entry[first_read];

  always_ff @(posedge clk) begin
    for (int i = 0; i < FIRST_DEPTH; i++) begin
      logic [7:0] left;
      logic       now;
      if (first_valid && (first_write == 3'(i))) begin
        first_time_entry[i] <= first_start;
        first_now_entry[i]  <= first_now;
        left = first_start - time_low;
        now  = first_now;
      end else begin
        left = first_time_entry[i] - time_low;
        now  = first_now_entry[i];
      end
      first_urgent_entry[i] <= !now && (left[7] || (left < 8'd7));
    end
  end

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

  // Writes and readbacks wait in queues of their own. A write goes to the
  // RAM ahead of the readbacks that came before it, unless one of them reads
  // its word. Such a write is held until all of them have read the RAM, so
  // each word's effects keep their order. Readbacks are bounded by the reply
  // FIFO at eight, so their queue never fills. Its pointers count to 16 to
  // tell a full queue from an empty one.
  read_t                   read_entry [READ_DEPTH];
  logic [3:0]              read_write;
  logic [3:0]              read_read;
  logic [3:0]              read_count;
  logic [READ_DEPTH-1:0]   read_waiting;
  logic                    read_hit;
  read_t                   read_head;
  logic                    read_go;
  logic                    write_ready;
  logic                    write_go;
  logic                    host_go;

  logic [127:0]            data_entry [2];
  logic [7:0]              data_address [2];
  logic [1:0]              data_held;
  logic [3:0]              data_until [2];
  logic                    data_write;
  logic                    data_read;
  logic [1:0]              data_count;
  logic                    data_accept;

  always_comb begin
    data_accept = host_write && (data_count != 2'd2);
    read_count  = read_write - read_read;
    read_head   = read_entry[read_read[2:0]];
    read_hit    = 1'b0;
    for (int i = 0; i < READ_DEPTH; i++) begin
      logic [2:0] place;
      place        = 3'(i) - read_read[2:0];
      read_waiting[i] = ({1'b0, place} < read_count);
      if (read_waiting[i] && (read_entry[i].address == host_address)) begin
        read_hit = 1'b1;
      end
    end
    // A held write waits until the readbacks ahead of it have gone.
    write_ready = (data_count != 2'd0)
               && (!data_held[data_read] || (read_read == data_until[data_read]));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_write  <= '0;
      read_read   <= '0;
      data_write  <= 1'b0;
      data_read   <= 1'b0;
      data_count  <= '0;
      data_held   <= '0;
      queue_error <= 1'b0;
    end else begin
      read_write  <= read_write + 4'(host_read);
      read_read   <= read_read + 4'(read_go);
      data_write  <= data_write ^ data_accept;
      data_read   <= data_read ^ write_go;
      data_count  <= data_count + 2'(data_accept) - 2'(write_go);
      if (data_accept) begin
        data_held[data_write] <= read_hit;
      end
      queue_error <= host_write && !data_accept;
    end
  end

  for (genvar i = 0; i < READ_DEPTH; i++) begin : g_read
    always_ff @(posedge clk) begin
      if (host_read && (read_write[2:0] == 3'(i))) begin
        read_entry[i] <= '{address: host_address, slot: read_slot};
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_address
    always_ff @(posedge clk) begin
      if (data_accept && (data_write == 1'(i))) begin
        data_address[i] <= host_address;
        data_until[i]   <= read_write;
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
  logic [CPP-1:0][3:0]  due;
  logic [CPP-1:0][3:0]  stale;
  logic [CPP-1:0][1:0]  kept;
  logic [CPP-1:0]       returned;
  logic [CPP-1:0][2:0]  word_step;
  logic [CPP-1:0][1:0][2:0] waiting_step;
  logic [CPP-1:0][4:0]  slack;
  logic [CPP-1:0]       tick;
  logic [CPP-1:0][4:0]  near;
  logic [CPP-1:0]       late;
  logic [CPP-1:0]       moved;
  logic [CPP-1:0]       moved_q;
  logic [CPP-1:0]       full_need;
  logic [CPP-1:0]       part_need;
  logic                 overloaded;
  logic                 pressed;

  // Both outcomes of a send, which the arbiter settles late
  logic [CPP-1:0][1:0] credits_idle;
  logic [CPP-1:0][1:0] credits_sent;
  logic [CPP-1:0][3:0] due_idle;
  logic [CPP-1:0][3:0] due_sent;
  logic [CPP-1:0][4:0] slack_idle;
  logic [CPP-1:0][4:0] slack_sent;
  gate_t [CPP-1:0][1:0] waiting_gate;
  logic [CPP-1:0][1:0]  waiting_count;
  logic [CPP-1:0]       waiting_head;
  logic [CPP-1:0][1:0]  waiting_ready;
  logic [CPP-1:0][1:0]  waiting_valid;
  logic [CPP-1:0]       push_slot;
  logic [CPP-1:0][1:0]  first_seen;
  logic [CPP-1:0]       started;
  logic [CPP-1:0]       ahead;
  logic [CPP-1:0]       load_ahead;
  logic [CPP-1:0]       reload;
  logic [CPP-1:0]       push;
  logic [CPP-1:0]       ready;
  logic [CPP-1:0]       pick;
  logic [CPP-1:0]       sent;
  logic                 continue_any;
  logic                 continue_go;
  logic [2:0]           pick_channel;
  gate_t                new_gate;

  logic [3:1]           stage_word;
  logic [3:1]           stage_first;
  logic [3:1][2:0]      stage_channel;
  logic [3:1][3:0]      stage_tag;

  // Both orders are strict, so one bit for each pair of channels holds
  // either. The register matrix of the release's age order, older, keeps
  // the arbiter's order above its diagonal and the age order below it:
  // order[c][d] = older[c][d] and age[d][c] = older[d][c] for c < d, each
  // with its complement across the diagonal.
  logic [CPP-1:0][CPP-1:0] older;
  logic [CPP-1:0][CPP-1:0] order;
  logic [CPP-1:0][CPP-1:0] age;

  always_comb begin
    for (int c = 0; c < CPP; c++) begin
      for (int d = 0; d < CPP; d++) begin
        if (c < d) begin
          order[c][d] = older[c][d];
          age[c][d]   = !older[d][c];
        end else if (c > d) begin
          order[c][d] = !older[d][c];
          age[c][d]   = older[c][d];
        end else begin
          order[c][d] = 1'b0;
          age[c][d]   = 1'b0;
        end
      end
    end
  end

  // Slack of a gate of step s at its start with 1 to 3 words read for it,
  // (8*words - 1)*2**s - 3 cycles, in ticks of 2**s cycles. Above step 0 it
  // is rounded down and a tick less, since the first tick can come up to
  // 2**s - 1 cycles late.
  function automatic logic [4:0] start_slack(logic [1:0] words, logic [2:0] step);
    return {words, 3'd0} - ((step == 3'd0) ? 5'd4 : 5'd3);
  endfunction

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
      // A channel that started or was read in the last cycle waits one,
      // because the order still ranks it by its slack of before.
      ready[c]     = (words_left[c] != 6'd0) && (credits[c] != 2'd0) && !moved_q[c];

      // The channel takes words for its head command as soon as the gate
      // before it has all its words, so a start finds its FIFO full.
      load_ahead[c] = (words_left[c] == 6'd0) && !ahead[c] && !started[c]
                   && (waiting_count[c] != 2'd0);
      reload[c]     = started[c] && !ahead[c];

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

    // first ready channel in the order, started gates ahead of the next ones
    for (int c = 0; c < CPP; c++) begin
      pick[c] = ready[c];
      for (int d = 0; d < CPP; d++) begin
        if ((d != c) && ready[d] && (ahead[c] ? (!ahead[d] || order[d][c])
                                              : (!ahead[d] && order[d][c]))) begin
          pick[c] = 1'b0;
        end
      end
    end

    // slack as the order sees it, in cycles, 31 or more saturated
    for (int c = 0; c < CPP; c++) begin
      logic [12:0] wide;
      wide    = 13'(slack[c]) << word_step[c];
      near[c] = (wide > 13'd31) ? 5'd31 : wide[4:0];
    end

    // a started gate within four cycles of its need
    pressed = 1'b0;
    for (int c = 0; c < CPP; c++) begin
      if (ready[c] && !ahead[c] && !late[c] && !overloaded && (near[c] < 5'd4)) begin
        pressed = 1'b1;
      end
    end

    continue_any = |ready;
    pick_channel = '0;
    for (int c = 0; c < CPP; c++) begin
      if (pick[c]) begin
        pick_channel = 3'(c);
      end
    end

    // Words already read for a head fetched ahead, which the channel keeps
    // at its start, and the words of other gates whose credits are out.
    // Credits bound both to two.
    for (int c = 0; c < CPP; c++) begin
      kept[c] = ahead[c] ? waiting_gate[c][waiting_head[c]].left[1:0] - words_left[c][1:0] : 2'd0;
    end

    // The channel starts its head three cycles after the fetch and then
    // discards or drops every word of another gate, before a word read from
    // the next cycle on arrives. At a start the credits of those words are
    // taken back, and they stay due (stale) until their returns, which are
    // skipped. A return of the new gate's words that comes first is skipped
    // instead, which only delays a credit. Both outcomes of the send are
    // formed first, because the arbiter settles it late.
    for (int c = 0; c < CPP; c++) begin
      stale[c]     = due[c] - 4'(2'(ENV_FIFO_DEPTH) - credits[c]);
      returned[c]  = credit_q[c] && (stale[c] == 4'd0);
      due_idle[c]  = due[c] - 4'(credit_q[c]);
      due_sent[c]  = due[c] + 4'd1 - 4'(credit_q[c]);
      if (started[c]) begin
        credits_idle[c] = 2'(ENV_FIFO_DEPTH) - kept[c];
        credits_sent[c] = 2'(ENV_FIFO_DEPTH) - kept[c] - 2'(ahead[c]);
      end else begin
        credits_idle[c] = credits[c] + 2'(returned[c]);
        credits_sent[c] = credits[c] + 2'(returned[c]) - 2'd1;
      end
    end

    // Slack counts the time left before the channel's next word must be
    // read, in ticks of the gate's own word period over eight, 2**s cycles.
    // The channel needs word k in the first cycle of the last point of word
    // k-1, and a word read reaches it five cycles later. A start sets the
    // count from the words already read for its gate, rounded down, a tick
    // comes when the low s bits of the time are zero, every word read adds
    // eight ticks, and the count saturates at both ends. It never reads more
    // than the cycles left, and at step 0 it is exact. A head fetched ahead
    // keeps the count of the gate before it, read at its own step.
    for (int c = 0; c < CPP; c++) begin
      logic [2:0]  step_head;
      logic [6:0]  low;
      step_head  = waiting_step[c][waiting_head[c]];
      low        = 7'(time_q) & ((7'd1 << word_step[c]) - 7'd1);
      tick[c]    = (low == 7'd0);
      if (started[c]) begin
        slack_idle[c] = start_slack(kept[c] + 2'd1, step_head);
        slack_sent[c] = start_slack(kept[c] + 2'(ahead[c]) + 2'd1, step_head);
      end else begin
        slack_idle[c] = (slack[c] == 5'd0) ? 5'd0 : slack[c] - 5'(tick[c]);
        slack_sent[c] = (slack[c] > 5'd23) ? 5'd31 : slack[c] + 5'd8 - 5'(tick[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      words_left    <= '0;
      credits       <= {CPP{2'(ENV_FIFO_DEPTH)}};
      due           <= '0;
      slack         <= '0;
      late          <= '0;
      moved_q       <= '0;
      waiting_count <= '0;
      waiting_head  <= '0;
      waiting_ready <= '0;
      ahead         <= '0;
      word_step     <= '0;
    end else begin
      for (int c = 0; c < CPP; c++) begin
        credits[c] <= sent[c] ? credits_sent[c] : credits_idle[c];
        due[c]     <= sent[c] ? due_sent[c] : due_idle[c];
        slack[c]   <= sent[c] ? slack_sent[c] : slack_idle[c];
        moved_q[c] <= moved[c];
        late[c]    <= !started[c] && (late[c] || (ready[c] && !ahead[c] && (slack[c] == 5'd0) && tick[c] && !sent[c]));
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
          ahead[c] <= 1'b0;
        end else if (load_ahead[c]) begin
          ahead[c] <= 1'b1;
        end
        if (reload[c] || load_ahead[c]) begin
          words_left[c] <= waiting_gate[c][waiting_head[c]].left;
          word_step[c]  <= waiting_step[c][waiting_head[c]];
        end else if (sent[c]) begin
          words_left[c] <= words_left[c] - 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CPP; c++) begin
      if (reload[c] || load_ahead[c]) begin
        word_address[c] <= waiting_gate[c][waiting_head[c]].address;
        word_tag[c]     <= waiting_gate[c][waiting_head[c]].tag;
      end else if (continue_go && pick[c]) begin
        word_address[c] <= word_address[c] + 8'd1;
      end
      if (push[c]) begin
        waiting_gate[c][push_slot[c]] <= new_gate;
        waiting_step[c][push_slot[c]] <= first_step;
      end
    end
  end

  // A channel whose gate starts becomes the youngest. Channels that start in
  // one cycle are ordered by index. The arbiter's order is the need order
  // from the slack of the cycle before, in steps of two cycles, with the
  // age on a tie. A gate whose word came late has lost it, and the channel
  // ends it with UNDERRUN, so it goes last and its reads take no slot from
  // gates that can still be served. Its enable is that of the release's
  // age order, whose registers these are.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < CPP; c++) begin
        for (int d = 0; d < CPP; d++) begin
          older[c][d] <= (c < d);
        end
      end
    end else begin
      for (int c = 0; c < CPP; c++) begin
        for (int d = 0; d < c; d++) begin
          if (started[c] && started[d]) begin
            older[c][d] <= 1'b0;
          end else if (started[c]) begin
            older[c][d] <= 1'b0;
          end else if (started[d]) begin
            older[c][d] <= 1'b1;
          end
        end
      end
      if (!scan_en) begin
        for (int c = 0; c < CPP; c++) begin
          for (int d = c + 1; d < CPP; d++) begin
            older[c][d] <= overloaded ? age[c][d]
                         : (late[c] != late[d]) ? late[d]
                         : (near[c][4:1] < near[d][4:1])
                           || ((near[c][4:1] == near[d][4:1]) && age[c][d]);
          end
        end
      end
    end
  end

  // Need of the gates with words still to read, registered a cycle before.
  // A gate of step s needs 2**-s words every 8 cycles. With seven channels
  // the need is above the rule's 6 words exactly when six or seven gates of
  // step 0 count and the seventh counts at a step of 4 or less. Over the
  // rule the age order stands, so that the youngest gate loses its words
  // first.
  if (CPP != 7) begin : g_need_check
    $error("the overload test is written for seven channels");
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      full_need  <= '0;
      part_need  <= '0;
      overloaded <= 1'b0;
    end else begin
      logic [2:0] short;
      short = '0;
      for (int c = 0; c < CPP; c++) begin
        full_need[c] <= !ahead[c] && (words_left[c] != 6'd0) && (word_step[c] == 3'd0);
        part_need[c] <= !ahead[c] && (words_left[c] != 6'd0) && (word_step[c] != 3'd0)
                     && (word_step[c] <= 3'd4);
        short        = short + 3'(!full_need[c]);
      end
      overloaded <= ((full_need | part_need) == '1) && (short <= 3'd1);
    end
  end

  // ==========================================================================
  // RAM access
  // ==========================================================================

  // Host operations own one cycle in four, where a write that may go takes
  // it ahead of a readback. Writes also take any cycle that no envelope word
  // needs, but readbacks wait for the slot.
  always_comb begin
    write_go    = write_ready && (host_slot || (!first_pending && !continue_any));
    read_go     = (read_count != 4'd0) && host_slot && !write_ready;
    host_go     = write_go || read_go;
    // A started gate within four cycles of its need goes ahead of a first
    // word that is not within four cycles of its own.
    first_go    = first_pending && !host_go && !(pressed && !first_urgent);
    continue_go = continue_any && !host_go && (!first_pending || (pressed && !first_urgent));
    sent        = {CPP{continue_go}} & pick;
    moved       = started | sent;
  end

  logic         ram_enable;
  logic [7:0]   ram_address;
  logic [127:0] ram_data;

  always_comb begin
    ram_enable = host_go || first_go || continue_go;
    if (write_go) begin
      ram_address = data_address[data_read];
    end else if (read_go) begin
      ram_address = read_head.address;
    end else if (first_go) begin
      ram_address = first_head.shape;
    end else begin
      ram_address = word_address[pick_channel];
    end
  end

  sram_256x128 u_envelope_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_go),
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
      stage_read <= {stage_read[2:1], read_go};
    end
  end

  always_ff @(posedge clk) begin
    stage_first   <= {stage_first[2:1], first_go};
    stage_channel <= {stage_channel[2:1], first_go ? first_head.channel : pick_channel};
    stage_tag     <= {stage_tag[2:1], first_go ? first_head.tag : word_tag[pick_channel]};
    stage_slot    <= {stage_slot[2:1], read_head.slot};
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
