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
  input  logic                         data_changed,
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
  output logic                         read_hold,
  output logic                         read_idle,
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

  // Readbacks wait in eight entries, taken in turn from read_write and freed
  // when they read the RAM. The reply FIFO reserves at most eight readbacks,
  // so the entry at read_write has always been freed.
  //
  // Writes keep their order in four places: the RAM's write data register
  // (the head), two entries and the decoder's data register, which holds the
  // newest write until the next data beat. Each write keeps the set of
  // waiting readbacks of its word that came before it, and the head goes to
  // the RAM once that set is empty. Those readbacks take the host cycle
  // ahead of the writes. A write of a word whose latest waiting write has
  // seen no readback of that word since replaces that write's data.
  //
  // A readback that finds the queue empty takes the next host cycle ahead of
  // any later request, so that its reply bound holds. Every other readback
  // that leaves requests waiting when it reads the RAM has its reply held in
  // the reply FIFO until the queue is empty (read_hold, read_idle). One
  // stretch of waiting requests then meets at most nine readbacks, its first
  // and eight whose words stay reserved in the reply FIFO until it ends, and
  // the host gets no reply room back from them while writes still wait.
  read_t                   read_entry [READ_DEPTH];
  logic [READ_DEPTH-1:0]   read_waiting;
  logic [READ_DEPTH-1:0]   read_met;
  logic [READ_DEPTH-1:0]   read_first;
  logic                    first_waiting;
  logic [READ_DEPTH-1:0]   read_match;
  logic [READ_DEPTH-1:0]   read_served;
  logic [READ_DEPTH-1:0]   read_eligible;
  logic [2:0]              read_write;
  logic [2:0]              read_pick;
  logic                    read_go;
  logic                    write_ready;
  logic                    write_go;
  logic                    host_go;

  logic                    head_loaded;
  logic [7:0]              head_address;
  logic [READ_DEPTH-1:0]   head_blocking;

  logic [127:0]            data_entry [2];
  logic [7:0]              data_address [2];
  logic [READ_DEPTH-1:0]   data_blocking [2];
  logic [1:0]              data_after;
  logic [1:0]              data_valid;
  logic                    data_write;
  logic                    data_read;
  logic [1:0]              data_count;

  logic                    spare_valid;
  logic [7:0]              spare_address;
  logic [READ_DEPTH-1:0]   spare_blocking;
  logic                    spare_after;

  logic [READ_DEPTH-1:0]   oldest_blocking;
  logic                    move_head;
  logic                    move_spare;
  logic                    entry_free;
  logic                    merge_spare;
  logic [1:0]              merge_entry;
  logic                    take_entry;
  logic                    take_spare;
  logic                    spare_lost;
  logic                    write_lost;

  logic [2:0]              write_count;
  logic                    queue_waiting;
  logic                    queue_idle;
  logic                    hold_reply;

  always_comb begin
    data_valid[0] = (data_count == 2'd2) || ((data_count == 2'd1) && !data_read);
    data_valid[1] = (data_count == 2'd2) || ((data_count == 2'd1) && data_read);

    for (int i = 0; i < READ_DEPTH; i++) begin
      read_match[i] = read_waiting[i] && (read_entry[i].address == host_address);
    end

    // readbacks that the oldest write waits for
    if (head_loaded) begin
      oldest_blocking = head_blocking;
    end else if (data_count != 2'd0) begin
      oldest_blocking = data_blocking[data_read];
    end else begin
      oldest_blocking = spare_blocking;
    end

    // The head moves up from the entries as soon as the register is free,
    // and can go to the RAM in the same cycle.
    move_head   = !head_loaded && (data_count != 2'd0);
    write_ready = (head_loaded || move_head) && (oldest_blocking == '0);

    read_first    = read_waiting & ~read_met;
    first_waiting = (read_first != '0);
    if (first_waiting) begin
      read_eligible = read_first;
    end else if (!head_loaded && (data_count == 2'd0) && !spare_valid) begin
      read_eligible = read_waiting;
    end else begin
      read_eligible = oldest_blocking;
    end
    read_pick = '0;
    for (int i = READ_DEPTH - 1; i >= 0; i--) begin
      if (read_eligible[i]) begin
        read_pick = 3'(i);
      end
    end

    // latest waiting write of the same word, if no readback of it came since
    merge_spare = 1'b0;
    merge_entry = '0;
    if (spare_valid && (spare_address == host_address)) begin
      merge_spare = !spare_after;
    end else if (data_valid[!data_write] && (data_address[!data_write] == host_address)) begin
      merge_entry[!data_write] = !data_after[!data_write] && !(move_head && (data_read != data_write));
    end else if (data_valid[data_write] && (data_address[data_write] == host_address)) begin
      merge_entry[data_write] = !data_after[data_write] && !(move_head && (data_read == data_write));
    end

    // The decoder's data register changes with every data beat, so the
    // newest write must move into an entry before then.
    entry_free = (data_count != 2'd2) || move_head;
    spare_lost = data_changed && spare_valid && !(host_write && merge_spare);
    move_spare = spare_valid && !spare_lost && entry_free;

    take_entry = host_write && !merge_spare && (merge_entry == '0) && entry_free
              && !(spare_valid && !spare_lost);
    take_spare = host_write && !merge_spare && (merge_entry == '0) && !take_entry;
    write_lost = spare_lost;
  end

  always_comb begin
    read_served = '0;
    if (read_go) begin
      read_served[read_pick] = 1'b1;
    end

    // requests left waiting after this cycle, arrivals not counted
    write_count   = 3'(head_loaded) + 3'(data_count) + 3'(spare_valid);
    queue_waiting = ((read_waiting & ~read_served) != '0) || (write_count > 3'(write_go));
    queue_idle    = !queue_waiting && !host_read && !host_write;
    hold_reply    = read_met[read_pick] && !queue_idle;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_waiting <= '0;
      read_write   <= '0;
      head_loaded  <= 1'b0;
      data_write   <= 1'b0;
      data_read    <= 1'b0;
      data_count   <= '0;
      spare_valid  <= 1'b0;
      queue_error  <= 1'b0;
    end else begin
      read_waiting <= (read_waiting & ~read_served)
                    | (host_read ? (READ_DEPTH'(1) << read_write) : '0);
      read_write   <= read_write + 3'(host_read);

      head_loaded <= (head_loaded && !write_go) || (move_head && !write_go);
      data_write  <= data_write ^ (take_entry || move_spare);
      data_read   <= data_read ^ move_head;
      data_count  <= data_count + 2'(take_entry || move_spare) - 2'(move_head);
      spare_valid <= (spare_valid && !spare_lost && !move_spare) || take_spare;

      queue_error <= write_lost;
    end
  end

  // entry fields, with readbacks cleared from every set once served
  always_ff @(posedge clk) begin
    if (move_head) begin
      head_address  <= data_address[data_read];
      head_blocking <= data_blocking[data_read] & ~read_served;
    end else begin
      head_blocking <= head_blocking & ~read_served;
    end

    // A free entry and the spare take every new write's fields, which match
    // those of a write it merges into.
    for (int j = 0; j < 2; j++) begin
      if (host_write && entry_free && (data_write == 1'(j))) begin
        data_address[j]  <= host_address;
        data_blocking[j] <= read_match & ~read_served;
        data_after[j]    <= 1'b0;
      end else if (move_spare && (data_write == 1'(j))) begin
        data_address[j]  <= spare_address;
        data_blocking[j] <= spare_blocking & ~read_served;
        data_after[j]    <= spare_after || (host_read && (spare_address == host_address));
      end else begin
        data_blocking[j] <= data_blocking[j] & ~read_served;
        if (host_read && (data_address[j] == host_address)) begin
          data_after[j] <= 1'b1;
        end
      end
    end

    if (host_write) begin
      spare_address  <= host_address;
      spare_blocking <= read_match & ~read_served;
      spare_after    <= 1'b0;
    end else begin
      spare_blocking <= spare_blocking & ~read_served;
      if (host_read && (spare_address == host_address)) begin
        spare_after <= 1'b1;
      end
    end
  end

  for (genvar i = 0; i < READ_DEPTH; i++) begin : g_read
    always_ff @(posedge clk) begin
      if (host_read && (read_write == 3'(i))) begin
        read_entry[i] <= '{address: host_address, slot: read_slot};
        read_met[i]   <= queue_waiting;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_data
    logic         data_clk;
    logic [127:0] value;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      ((host_write && (((data_write == 1'(i)) && entry_free) || merge_entry[i]))
                    || (move_spare && (data_write == 1'(i))) || reset),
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
  // it ahead of a readback that met waiting requests. Writes also take any
  // cycle that no envelope word needs, but readbacks wait for the slot.
  always_comb begin
    write_go    = write_ready && (host_slot ? !first_waiting : (!first_pending && !continue_any));
    read_go     = (read_eligible != '0) && host_slot && !write_go;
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
      ram_address = head_loaded ? head_address : data_address[data_read];
    end else if (read_go) begin
      ram_address = read_entry[read_pick].address;
    end else if (first_go) begin
      ram_address = first_head.shape;
    end else begin
      ram_address = word_address[pick_channel];
    end
  end

  sram_256x128 u_envelope_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (write_go),
    .address    (ram_address),
    .load_data  (move_head || (reset && !head_loaded)),
    .write_data (data_entry[data_read]),
    .read_data  (ram_data)
  );

  // ==========================================================================
  // Word and readback outputs
  // ==========================================================================

  logic [3:1]      stage_read;
  logic [3:1][4:0] stage_slot;
  logic [3:1]      stage_hold;
  logic [3:1]      stage_idle;

  // The idle state runs alongside the readbacks, so that it releases held
  // replies only after their words are in the reply FIFO.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_word <= '0;
      stage_read <= '0;
      stage_idle <= '1;
    end else begin
      stage_word <= {stage_word[2:1], first_go || continue_go};
      stage_read <= {stage_read[2:1], read_go};
      stage_idle <= {stage_idle[2:1], queue_idle};
    end
  end

  always_ff @(posedge clk) begin
    stage_first   <= {stage_first[2:1], first_go};
    stage_channel <= {stage_channel[2:1], first_go ? first_head.channel : pick_channel};
    stage_tag     <= {stage_tag[2:1], first_go ? first_head.tag : word_tag[pick_channel]};
    stage_slot    <= {stage_slot[2:1], read_entry[read_pick].slot};
    stage_hold    <= {stage_hold[2:1], hold_reply};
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
  assign read_hold        = stage_hold[3];
  assign read_idle        = stage_idle[3];
  assign read_data        = ram_data;

endmodule
