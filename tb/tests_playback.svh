// ============================================================================
// tests_playback.svh -- playback routines, background traffic and workload
// ============================================================================

  localparam int SHAPES = 48;

  // ==========================================================================
  // Presets, shapes and pages
  // ==========================================================================

  task automatic load_presets();
    for (int i = 0; i < PRESETS; i++) begin
      preset_write(i, 1'b0, 28'($urandom));
      preset_write(i, 1'b1, 28'($urandom));
    end
  endtask

  function automatic beat_t random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Shapes differ between partitions, so a gate that reads the wrong
  // envelope RAM shows at the pins.
  task automatic load_shapes(int first = 0, int count = SHAPES);
    for (int a = first; a < first + count; a++)
      for (int p = 0; p < PARTS; p++)
        env_write(a, 4'(1 << p), random_word());
  endtask

  // Continuation words come from the partition's envelope RAM, which gives
  // the channels three cycles in four. Dense schedules therefore use longer
  // steps, so that seven channels never ask for more than half a word per
  // cycle.
  function automatic logic [63:0] random_gate(logic [23:0] start, int channel,
                                              int max_words = 3, int max_step = 2,
                                              int min_step = 0);
    int words = $urandom_range(max_words, 1);
    int step  = $urandom_range(max_step, min_step);
    return make_record(start, channel, $urandom_range(SHAPES - words, 0), words, step,
                       $urandom_range(PRESETS - 1, 0), $urandom_range(PRESETS - 1, 0),
                       1'b1, 1'($urandom_range(1, 0)), 1'($urandom_range(1, 0)));
  endfunction

  task automatic load_page(int page, logic [63:0] records[$]);
    for (int i = 0; i < records.size(); i += 256) begin
      logic [63:0] chunk[$];
      for (int j = i; j < i + 256 && j < records.size(); j++) chunk.push_back(records[j]);
      table_write(page * PAGE_RECORDS + i, chunk);
    end
    reg_write(page ? REG_PAGE_LEN1 : REG_PAGE_LEN0, records.size());
  endtask

  task automatic start_run(int page);
    reg_write(REG_CTRL, 32'h1 | (32'(page) << 1));
  endtask

  task automatic stop_run();
    reg_write(REG_CTRL, 32'h0);
  endtask

  // ==========================================================================
  // Background traffic
  // ==========================================================================

  // Keeps every lane beat busy with single-beat packets, envelope writes to
  // words no gate uses, and optional frame broadcasts. Replies are checked
  // in order as they arrive.
  typedef struct {
    logic [31:0] value;
    logic [31:0] mask;
    bit          is_time;
    longint      sent;
    string       what;
  } reply_check_t;

  reply_check_t reply_checks[$];
  int           frame_every = 0;
  int           env_first   = 128;
  int           env_count   = 128;
  bit           status_run  = 1'b1;

  task automatic expect_word(logic [31:0] value, logic [31:0] mask, string what,
                             bit is_time = 1'b0);
    reply_check_t item;
    item.value   = value;
    item.mask    = mask;
    item.is_time = is_time;
    item.sent    = cycle;
    item.what    = what;
    reply_checks.push_back(item);
  endtask

  task automatic add_traffic_packet();
    beat_t packet[$];
    case ($urandom_range(9, 0))
      0, 1: reg_write(REG_SCRATCH, $urandom);
      2: begin
        reg_read_packet(packet, REG_SCRATCH, 1);
        send(packet);
        expect_word(scratch_model, '1, "SCRATCH in traffic");
      end
      3: begin
        reg_read_packet(packet, REG_STATUS, 1);
        send(packet);
        expect_word({10'h0, 6'h0, 7'h0, 1'b0, 2'b0, status_run, 5'h1F},
                    {10'h3FF, 6'h0, 7'h7F, 1'b0, 2'b0, 1'b1, 5'h1F}, "STATUS in traffic");
      end
      4: begin
        reg_read_packet(packet, REG_TIME, 1);
        send(packet);
        expect_word('0, '0, "TIME in traffic", 1'b1);
      end
      5, 6: env_write(env_first + $urandom_range(env_count - 1, 0),
                      4'($urandom_range(15, 1)), random_word());
      7: begin
        reg_read_packet(packet, REG_ID, 2);
        send(packet);
        expect_word(ID_VALUE, '1, "ID in traffic");
        expect_word({31'h0, status_run}, 32'h1, "CTRL in traffic");
      end
      default: begin
        beat_t beat = random_word();
        beat[31:0] = IDLE_WORD;
        packet.push_back(beat);
        send(packet);
      end
    endcase
  endtask

  task automatic check_traffic_replies();
    while (sink.words.size() > 0) begin
      logic [31:0] word = sink.words.pop_front();
      longint      at   = sink.word_cycles.pop_front();
      if (reply_checks.size() == 0) begin
        fail($sformatf("reply word %h with no request outstanding", word));
      end else begin
        reply_check_t item = reply_checks.pop_front();
        if (item.is_time) begin
          if ($isunknown(word) || word - time_at(item.sent) > 32'(at - item.sent))
            fail($sformatf("TIME in traffic reads %h, expected %h to %h", word,
                           time_at(item.sent), time_at(at)));
        end else if ((word & item.mask) !== (item.value & item.mask)) begin
          fail($sformatf("%s reads %h, expected %h under mask %h", item.what, word,
                         item.value, item.mask));
        end
      end
    end
  endtask

  task automatic traffic(longint end_cycle);
    longint next_frame = cycle + 50;
    while (cycle < end_cycle) begin
      if (frame_every > 0 && cycle >= next_frame && lanes.beats.size() < 4) begin
        logic [31:0] now = time_now();
        frame(now[23:0] + 24'd300, CHANNELS'($urandom) | CHANNELS'(1 << $urandom_range(CHANNELS - 1, 0)),
              1'($urandom_range(1, 0)), $urandom);
        next_frame = cycle + frame_every;
      end
      while (lanes.beats.size() < 3 && reply_checks.size() < 24) add_traffic_packet();
      check_traffic_replies();
      @(posedge core_clk);
    end
    for (int i = 0; i < 2000 && reply_checks.size() > 0; i++) begin
      check_traffic_replies();
      @(posedge core_clk);
    end
    check_traffic_replies();
    if (reply_checks.size() > 0) begin
      fail($sformatf("%0d traffic replies never arrived, first %s", reply_checks.size(),
                     reply_checks[0].what));
      reply_checks.delete();
    end
  endtask

  // ==========================================================================
  // Pin measurements
  // ==========================================================================

  // Records per core cycle over the starts observed at the pins, and the
  // start latency of each, for the starts registered from the cycle given.
  task automatic measure_starts(longint from_cycle, int expected_count,
                                output real rate, output int low, output int high);
    longint first_seen = -1;
    longint last_seen  = -1;
    int     seen       = 0;
    low  = 1 << 30;
    high = -1;
    foreach (monitor.events[i]) begin
      if (monitor.events[i].broadcast || monitor.events[i].placed < from_cycle) continue;
      if (monitor.events[i].latency >= 0) begin
        longint at = monitor.events[i].placed + monitor.events[i].latency;
        seen++;
        if (first_seen < 0 || at < first_seen) first_seen = at;
        if (at > last_seen) last_seen = at;
        if (monitor.events[i].latency < low)  low  = monitor.events[i].latency;
        if (monitor.events[i].latency > high) high = monitor.events[i].latency;
      end
    end
    if (seen != expected_count)
      fail($sformatf("%0d of %0d gate starts seen at the pins", seen, expected_count));
    rate = (seen > 1) ? real'(seen) / real'(last_seen - first_seen + 1) : 0.0;
  endtask

  task automatic check_window(string what);
    wait_cycles(START_LATENCY + 10);
    monitor.check_from    = cycle;
    monitor.check_request = 1'b1;
    wait (!monitor.check_request);
    if (monitor.mismatches != 0)
      fail($sformatf("%s: %0d DAC samples differ from the reference", what,
                     monitor.mismatches));
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  task automatic run_workload();
    localparam int OPENING = 2 * CHANNELS;
    logic [63:0] opening[$];
    logic [63:0] page[$];
    logic [63:0] all[$];
    logic [31:0] now;
    logic [23:0] first_start;
    longint      first_cycle;
    real         rate;
    int          low, high;

    begin_test("workload");
    bring_up(32'h0010_0000);
    load_presets();
    load_shapes();
    lanes.wait_drained();

    // short opening page, then 1024 back-to-back starts
    now         = time_now();
    first_start = now[23:0] + 24'd2600;
    for (int i = 0; i < OPENING + PAGE_RECORDS; i++) begin
      logic [63:0] record = random_gate(first_start + 24'(i), i % CHANNELS, 2, 2, 1);
      if (i < OPENING) opening.push_back(record);
      else          page.push_back(record);
      all.push_back(record);
    end
    load_page(0, opening);
    load_page(1, page);
    reg_write(REG_ARM, 32'h1);
    expect_reg(REG_STATUS, 32'h0000_009F, 32'h0000_01FF, "STATUS with page 1 armed");
    lanes.wait_drained();
    if (cycle_at(first_start) - cycle < 600)
      fail("page load took longer than the time left before the first start");
    wait_until_cycle(cycle_at(first_start) - 500);

    start_run(0);
    expect_records(all);
    first_cycle = cycle_at(first_start + 24'(OPENING));
    frame_every = 150;
    traffic(cycle_at(first_start + 24'(OPENING + PAGE_RECORDS)) + 120);
    frame_every = 0;
    check_window("workload playback");

    measure_starts(first_cycle, PAGE_RECORDS, rate, low, high);
    $display("FIGURE records_per_cycle %0.4f", rate);
    $display("FIGURE start_latency_max %0d", high);
    $display("FIGURE start_latency_min %0d", low);
    if (rate < 1.0) fail($sformatf("record rate %0.4f below one per cycle", rate));
    if (low != START_LATENCY || high != START_LATENCY)
      fail($sformatf("start latency %0d to %0d, expected %0d on every channel", low, high,
                     START_LATENCY));

    // end of page with nothing armed
    expect_reg(REG_STATUS, 32'h0000_017F, 32'h0000_01FF, "STATUS waiting at page end");
    expect_errors(16'h0, "ERROR after workload");
    stop_run();
    for (int i = 0; i < 8; i++) begin
      expect_table($urandom_range(OPENING - 1, 0), "page 0 after playback");
      expect_table(PAGE_RECORDS + $urandom_range(PAGE_RECORDS - 1, 0), "page 1 after playback");
    end
    for (int a = env_first; a < env_first + env_count; a += 5)
      for (int p = 0; p < PARTS; p++)
        if (monitor.env_known[p][a]) expect_env(a, p, "envelope written during playback");
    expect_reg(REG_SCRATCH, scratch_model, '1, "SCRATCH after traffic");
    end_test();
  endtask
