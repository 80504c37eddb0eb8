// ============================================================================
// tests_reply_bound.svh -- envelope streams at the reply limit, first reply word
// ============================================================================

  // ==========================================================================
  // Lane setup
  // ==========================================================================

  // Delays and phases change with every reset held, so that no lane loses
  // lock outside its own reset.
  task automatic set_lanes(int delays[4], int phases[4], string what);
    logic [31:0] flags;
    lanes.flush();
    core_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    for (int n = 0; n < 4; n++) begin
      lanes.delay[n]    = delays[n];
      lanes.phase_ps[n] = phases[n];
    end
    reset_everything(80, 40);
    sink.clear();
    last_frame_cycle = 0;
    wait_lock(what);

    // A held marker discarded while the lanes relock is judged by the skew
    // runs, so it is only reported here.
    read_reg(REG_ERROR, flags);
    if (flags !== 32'h0) begin
      $display("%0t NOTE [%s] ERROR shows %s after %s", $time, test_name,
               error_names(flags), what);
      reg_write(REG_ERROR, 32'hFFFF_FFFF);
    end
    align_timebase(32'h0000_4000);
  endtask

  // All four lanes on one clock phase and no word of skew
  task automatic lanes_unskewed(int phase, string what);
    set_lanes('{0, 0, 0, 0}, '{phase, phase, phase, phase}, what);
  endtask

  // Delays of 0 to 8 words and phases within a word period, drawn again
  // until the markers reach the pins at most 8 word periods apart with the
  // wander of both lanes as margin.
  task automatic lanes_skewed(output string text);
    int delays[4];
    int phases[4];
    int early;
    int late;
    do begin
      for (int n = 0; n < 4; n++) begin
        delays[n] = mix_draw(MAX_SKEW + 1);
        phases[n] = 100 + mix_draw(LANE_PERIOD_PS - 200);
      end
      early = LANE_PERIOD_PS * delays[0] + phases[0];
      late  = early;
      for (int n = 1; n < 4; n++) begin
        int at = LANE_PERIOD_PS * delays[n] + phases[n];
        if (at < early) early = at;
        if (at > late)  late  = at;
      end
    end while (late - early > LANE_PERIOD_PS * MAX_SKEW - 100);
    text = $sformatf("delays %0d %0d %0d %0d, phases %0d %0d %0d %0d ps",
                     delays[0], delays[1], delays[2], delays[3],
                     phases[0], phases[1], phases[2], phases[3]);
    set_lanes(delays, phases, $sformatf("lock at %s", text));
  endtask

  // ==========================================================================
  // Envelope stream at the reply limit
  // ==========================================================================

  localparam int STREAM_FIRST   = 'h80;
  localparam int STREAM_WORDS   = 80;
  localparam int STREAM_REPEATS = 2;

  // Common phase of the four lane clocks, in ps. A second stream that
  // starts a round of the load later meets the lanes 480 ps and the markers
  // 45 beats away from where the first met them.
  localparam int STREAM_PHASE   = 1100;

  // Reads back words pipelined under the 32-word limit, with no reply
  // outstanding before.
  task automatic read_words(int part, int first, int count, output beat_t seen[$],
                            input string what);
    int     asked   = 0;
    longint arrived = sink.total_words;
    bit     ok;
    seen = {};
    for (int a = first; a < first + count; a++) begin
      beat_t packet[$];
      while (lanes.beats.size() > 1 ||
             4 * (asked + 1) - int'(sink.total_words - arrived) > REPLY_DEPTH)
        @(posedge core_clk);
      env_read_packet(packet, a, part);
      send(packet);
      asked++;
    end
    sink.wait_words(4 * count, 4000, ok);
    if (!ok)
      fail($sformatf("%s: %0d of %0d reply words arrived", what, sink.words.size(), 4 * count));
    while (sink.words.size() >= 4) begin
      beat_t word;
      for (int i = 0; i < 4; i++) begin
        word[32*i +: 32] = sink.words.pop_front();
        void'(sink.word_cycles.pop_front());
      end
      seen.push_back(word);
    end
    sink.clear();
  endtask

  // Reply words the host has asked for in the case, and those it had
  // received when the case began
  int     room_asked   = 0;
  longint room_arrived = 0;

  function automatic int reply_room();
    return REPLY_DEPTH - (room_asked - int'(sink.total_words - room_arrived));
  endfunction

  // One stream of the host: for each word from the first up, while its room
  // (32 less the reply words asked for and not yet received) is at least
  // four words a readback, that many readbacks of the word and then its
  // write, otherwise the write alone, with no idle beat between packets.
  // Returns the beat of the first readback and of each write.
  task automatic room_stream(int part, int reads, int first, output longint first_beat,
                             output longint write_beat[$]);
    int     groups = 0;
    longint from   = cycle;

    first_beat = -1;
    write_beat = {};
    for (int x = 0; x < STREAM_WORDS; x++) begin
      int address = first + x;
      while (lanes.beats.size() > 1) begin
        poll_replies();
        @(posedge core_clk);
      end
      if (reply_room() >= 4 * reads) begin
        if (first_beat < 0) first_beat = next_beat();
        for (int r = 0; r < reads; r++)
          ask_env_word(address, part, $sformatf("readback %0d of word %02h", r, address));
        room_asked += 4 * reads;
        groups++;
      end
      write_beat.push_back(next_beat());
      env_write(address, 4'(1 << part), random_word());
    end
    lanes.wait_drained();
    $display("%0t NOTE [%s] words %02h to %02h in %0d cycles, %0d with %0d readbacks, %0d written alone",
             $time, test_name, first, first + STREAM_WORDS - 1, cycle - from, groups, reads,
             STREAM_WORDS - groups);
  endtask

  // Six step-0 gates of the partition hold its fetch at three cycles in
  // four from a look-ahead before their first start. From that point in
  // each round of the load, or as soon as the stream before has gone, the
  // host sends one stream over the same words. The load has a round more
  // than the streams, so that it still runs while a slow stream ends late.
  // Every readback must return the word from before its own rewrite, no
  // write may be dropped, and after the streams every word must read back
  // as last written.
  task automatic test_room_stream(int part, int reads);
    int          lost = 0;
    longint      from;
    longint      last;
    longint      first_beat[STREAM_REPEATS];
    longint      write_beat[STREAM_REPEATS][STREAM_WORDS];
    beat_t       written[STREAM_WORDS][STREAM_REPEATS + 1];
    beat_t       seen[$];
    logic [31:0] flags;

    begin_test($sformatf("reply_env_room_stream_r%0d_p%0d", reads, part));
    lanes_unskewed(STREAM_PHASE, "lock with no skew");
    renew_words(part, STREAM_FIRST, STREAM_WORDS);
    for (int x = 0; x < STREAM_WORDS; x++)
      written[x][0] = monitor.env_model[part][STREAM_FIRST + x];
    start_rule_load(part, STREAM_REPEATS + 1, from, last);
    room_asked   = 0;
    room_arrived = sink.total_words;

    for (int k = 0; k < STREAM_REPEATS; k++) begin
      longint beats[$];
      wait_until_cycle(from + longint'(QUEUE_ROUND * k));
      room_stream(part, reads, STREAM_FIRST, first_beat[k], beats);
      for (int x = 0; x < STREAM_WORDS; x++) begin
        write_beat[k][x]  = beats[x];
        written[x][k + 1] = monitor.env_model[part][STREAM_FIRST + x];
      end
    end
    if (cycle > last) fail("streams ran past the last gate of the load");

    wait_until_cycle(last + 100);
    stop_run();
    collect_replies("readbacks ahead of their rewrites");
    check_window("six step-0 gates beside the streams");

    read_reg(REG_ERROR, flags);
    if (flags[ERR_ENV_QUEUE] === 1'b1)
      fail("ERROR shows ENV_QUEUE after the streams, so an envelope write was dropped");
    if (flags !== 32'h0) begin
      if (flags !== (32'h1 << ERR_ENV_QUEUE))
        fail($sformatf("ERROR shows %s after the streams, expected none", error_names(flags)));
      reg_write(REG_ERROR, flags);
    end

    // Each word against its writes, the last first
    read_words(part, STREAM_FIRST, STREAM_WORDS, seen, "readbacks after the streams");
    foreach (seen[x]) begin
      int address = STREAM_FIRST + x;
      int found   = -1;
      for (int k = STREAM_REPEATS; k >= 0 && found < 0; k--)
        if (seen[x] === written[x][k]) found = k;
      if (found == STREAM_REPEATS) continue;
      lost++;
      if (found >= 0)
        fail($sformatf("write of word %02h in stream %0d lost, its header left %0d cycles after the stream's first readback, and the word reads as %s",
                       address, STREAM_REPEATS - 1,
                       beat_left[write_beat[STREAM_REPEATS - 1][x]] - beat_left[first_beat[STREAM_REPEATS - 1]],
                       (found == 0) ? "before the streams" : $sformatf("written in stream %0d", found - 1)));
      else
        fail($sformatf("word %02h reads %h, a value never written", address, seen[x]));
      monitor.env_model[part][address] = seen[x];
    end
    $display("%0t NOTE [%s] %0d of %0d last writes lost", $time, test_name, lost, STREAM_WORDS);
    end_test();
  endtask

  // ==========================================================================
  // First reply word ahead of later readbacks
  // ==========================================================================

  localparam int FIRST_TABLE  = 0;
  localparam int FIRST_PRESET = 1;
  localparam int FIRST_ENV    = 2;

  localparam int FIRST_TRIALS      = 3;
  localparam int FIRST_RULE_TRIALS = 2;
  localparam int FIRST_BURSTS      = 4;
  localparam int FIRST_RECORD      = PAGE_RECORDS + 200;
  localparam int FIRST_LIMIT[3]    = '{25, 25, 29};

  localparam int unsigned FIRST_SEED[7] = '{32'h6A09_E667, 32'hBB67_AE85, 32'h3C6E_F372,
                                            32'h1F83_D9AB, 32'h5BE0_CD19, 32'hCBBB_9D5D,
                                            32'h629A_292A};

  // A lane drives word k of its stream at its edge k + delay, and the pins
  // take that word at the next edge.
  longint take_edge[4] = '{-1, -1, -1, -1};
  real    take_ns[4];

  always @(posedge lane_clk0) if (lanes.edge_count[0] == take_edge[0]) take_ns[0] = $realtime;
  always @(posedge lane_clk1) if (lanes.edge_count[1] == take_edge[1]) take_ns[1] = $realtime;
  always @(posedge lane_clk2) if (lanes.edge_count[2] == take_edge[2]) take_ns[2] = $realtime;
  always @(posedge lane_clk3) if (lanes.edge_count[3] == take_edge[3]) take_ns[3] = $realtime;

  // Sends the readback of the kind and in the next seven beats seven
  // ENV_READs of the partition, with no marker between them, and returns
  // the first reply word's latency in core cycles. The latency runs from
  // the lane clock edge that takes the header at the pins of the latest
  // lane to the core clock edge that puts the word on reply_data with
  // reply_valid, which is where the word leaves. With reply_ready high the
  // host takes it one edge later.
  task automatic first_word_burst(int kind, int part, string what, output real latency);
    beat_t  packet[$];
    longint slot;
    longint word_cycle;
    real    taken = 0.0;
    int     address = mix_draw(64);
    int     index   = mix_draw(PRESETS);
    bit     detune  = mix_draw(2) == 1;
    bit     ok;

    wait_cycles(mix_draw(8));
    while (lanes.beats.size() > 0 || ((lanes.produced + 1) % METAFRAME) == 0 ||
           ((lanes.produced + 1) % METAFRAME) > METAFRAME - 8)
      @(posedge core_clk);

    slot = lanes.produced + 1;
    for (int n = 0; n < 4; n++) begin
      take_ns[n]   = -1.0;
      take_edge[n] = slot + longint'(lanes.delay[n]) + 1;
    end
    case (kind)
      FIRST_TABLE: begin
        table_read_packet(packet, FIRST_RECORD);
        expect_word(table_model[FIRST_RECORD][31:0], '1, $sformatf("%s, TABLE_READ bits 31:0", what));
        expect_word(table_model[FIRST_RECORD][63:32], '1, $sformatf("%s, TABLE_READ bits 63:32", what));
      end
      FIRST_PRESET: begin
        preset_read_packet(packet, index, detune);
        expect_word({4'h0, preset_model[detune][index]}, '1, $sformatf("%s, PRESET_READ", what));
      end
      default: begin
        env_read_packet(packet, address, part);
        for (int i = 0; i < 4; i++)
          expect_word(monitor.env_model[part][address][32*i +: 32], '1,
                      $sformatf("%s, first ENV_READ of word %02h, bits %0d:%0d", what, address,
                                32 * i + 31, 32 * i));
      end
    endcase
    for (int k = 0; k < 7; k++) begin
      int later = mix_draw(64);
      env_read_packet(packet, later, part);
      for (int i = 0; i < 4; i++)
        expect_word(monitor.env_model[part][later][32*i +: 32], '1,
                    $sformatf("%s, later ENV_READ %0d of word %02h, bits %0d:%0d", what, k, later,
                              32 * i + 31, 32 * i));
    end
    send(packet);

    sink.wait_words(1, 1000, ok);
    word_cycle = ok ? sink.word_cycles[0] : cycle;
    drain_replies(what);
    for (int n = 0; n < 4; n++) begin
      if (take_ns[n] < 0.0) fail($sformatf("%s: lane %0d never took the header", what, n));
      if (take_ns[n] > taken) taken = take_ns[n];
    end

    // posedge n of the core clock is at 2n - 1 half periods
    latency = (real'(2 * word_cycle - 1) * real'(half_ps) / 1000.0 - taken) /
              (2.0 * real'(half_ps) / 1000.0);
    if (!ok) begin
      fail($sformatf("%s: no reply word", what));
      latency = 1.0e6;
    end
  endtask

  task automatic test_first_word(int kind, int rule_part = -1);
    string names[3] = '{"table", "preset", "env"};
    string name;
    int    limit = FIRST_LIMIT[kind];
    real   largest = -1.0;
    string where = "";
    int    over = 0;
    int    trials = (rule_part >= 0) ? FIRST_RULE_TRIALS : FIRST_TRIALS;

    if (rule_part >= 0) name = $sformatf("reply_first_word_env_rule_p%0d", rule_part);
    else                name = $sformatf("reply_first_word_%s", names[kind]);
    begin_test(name);
    mix_state = FIRST_SEED[(rule_part >= 0) ? 3 + rule_part : kind];
    if (kind == FIRST_TABLE) table_write(FIRST_RECORD, '{{$urandom, $urandom}});

    // The record must be written before the first reset cuts its packet.
    lanes.wait_drained();
    wait_cycles(50);

    for (int t = 0; t < trials; t++) begin
      string  skew;
      longint from;
      longint last;

      lanes_skewed(skew);
      if (rule_part >= 0) begin
        start_rule_load(rule_part, 1, from, last, 400);
        wait_until_cycle(from);
      end
      for (int b = 0; b < FIRST_BURSTS; b++) begin
        int    part = (rule_part >= 0) ? rule_part : mix_draw(PARTS);
        string what = $sformatf("trial %0d burst %0d, partition %0d", t, b, part);
        real   latency;
        first_word_burst(kind, part, what, latency);
        if (latency > largest) begin
          largest = latency;
          where   = $sformatf("%s, %s", what, skew);
        end
        if (latency > real'(limit)) begin
          over++;
          fail($sformatf("%s: first reply word %.1f core cycles after the header at the pins, bound %0d (%s)",
                         what, latency, limit, skew));
        end
      end
      if (rule_part >= 0) begin
        if (cycle > last) fail("bursts ran past the last gate of the load");
        wait_until_cycle(last + 100);
        stop_run();
        check_window("six step-0 gates beside the readbacks");
      end
      expect_errors(16'h0, $sformatf("ERROR after trial %0d", t));
    end
    $display("%0t NOTE [%s] largest first-word latency %.1f core cycles, bound %0d, %0d of %0d bursts over, at %s",
             $time, test_name, largest, limit, over, trials * FIRST_BURSTS, where);
    end_test();
  endtask

  task automatic run_reply_bound();
    for (int p = 0; p < PARTS; p++) test_room_stream(p, 2);
    for (int p = 0; p < PARTS; p++) test_room_stream(p, 3);
    test_first_word(FIRST_TABLE);
    test_first_word(FIRST_PRESET);
    test_first_word(FIRST_ENV);
    for (int p = 0; p < PARTS; p++) test_first_word(FIRST_ENV, p);
  endtask
