// ============================================================================
// tests_gates.svh -- gate starts, spacing, queues, frames and sysref
// ============================================================================

  // ==========================================================================
  // Directed playback
  // ==========================================================================

  // Start of the next directed schedule, far enough ahead for the page load
  // and the run write to land first.
  function automatic logic [23:0] schedule_base(int ahead = 1500);
    logic [31:0] now = time_now();
    return now[23:0] + 24'(ahead);
  endfunction

  function automatic void sort_by_start(ref logic [63:0] records[$],
                                        input logic [23:0] base);
    for (int i = 1; i < records.size(); i++) begin
      logic [63:0] item = records[i];
      int          j    = i;
      while (j > 0 && 24'(records[j - 1][63:40] - base) > 24'(item[63:40] - base)) begin
        records[j] = records[j - 1];
        j--;
      end
      records[j] = item;
    end
  endfunction

  // Loads page 0, starts it and waits until the last start has played out.
  task automatic play_directed(logic [63:0] records[$], logic [23:0] base,
                               int tail = 200);
    logic [23:0] last_start;
    sort_by_start(records, base);
    load_page(0, records);
    lanes.wait_drained();
    if (cycle_at(base) - cycle < 300)
      fail("directed page loaded too late for its first start");
    start_run(0);
    expect_records(records);
    last_start = records[records.size() - 1][63:40];
    wait_until_cycle(cycle_at(last_start) + tail);
    stop_run();
  endtask

  task automatic expect_latency_each(int low, string what);
    foreach (monitor.events[i]) begin
      if (monitor.events[i].broadcast || monitor.events[i].placed < low) continue;
      if (monitor.events[i].latency != START_LATENCY)
        fail($sformatf("%s: channel %0d start of cycle %0d seen after %0d cycles, expected %0d",
                       what, monitor.events[i].channel, monitor.events[i].placed,
                       monitor.events[i].latency, START_LATENCY));
    end
  endtask

  task automatic prepare_playback(logic [31:0] time_load = 32'h0000_4000);
    bring_up(time_load);
    load_presets();
    load_shapes();
    lanes.wait_drained();
  endtask

  // ==========================================================================
  // Gates
  // ==========================================================================

  task automatic test_same_start();
    logic [63:0] records[$];
    logic [23:0] base;
    longint      from;

    begin_test("gates_same_start");
    fresh_state();
    base = schedule_base();
    from = cycle_at(base);
    for (int c = 0; c < CHANNELS; c++)
      records.push_back(random_gate(base, c, 3, 2, 1));
    for (int k = 1; k <= 3; k++)
      records.push_back(random_gate(base + 24'(20 * k), 0, 2, 2, 1));

    // detuning preset loaded at a start, kept by the next gate
    records.push_back(make_record(base + 24'd100, 5, 3, 2, 1, 7, 9, 1'b1, 1'b1, 1'b1));
    records.push_back(make_record(base + 24'd140, 5, 9, 1, 2, 8, 10, 1'b0, 1'b0, 1'b0));
    play_directed(records, base);
    check_window("same start");
    expect_latency_each(from, "same start");
    expect_errors(16'h0, "ERROR after equal starts");
    end_test();
  endtask

  // Back-to-back gates on one channel while the other channels of the
  // partition fetch continuation words.
  task automatic test_tag_offsets();
    logic [63:0] records[$];
    logic [23:0] base;

    begin_test("gates_tag_offsets");
    fresh_state();
    base = schedule_base(2500);
    for (int d = 0; d < 8; d++) begin
      logic [23:0] first  = base + 24'(240 * d);
      int          part   = d % PARTS;
      int          tested = part * CPP + (d % CPP);
      records.push_back(make_record(first, tested, 0, 8, 1, d, d, 1'b1, 1'b1, 1'b1));
      records.push_back(make_record(first + 24'(20 + d), tested, 16 + d, 3, 1, d + 8, d,
                                    1'b1, 1'b0, 1'b0));
      for (int x = 0; x < CPP; x++) begin
        int other = part * CPP + x;
        if (other == tested) continue;
        records.push_back(make_record(first + 24'(1 + x), other, 24 + x, 4, 1, x, x,
                                      1'b1, 1'b1, 1'b0));
        records.push_back(make_record(first + 24'(22 + d + x), other, 30 + x, 4, 1, x + 1,
                                      x, 1'b1, 1'b0, 1'b0));
      end
    end
    play_directed(records, base, 400);
    check_window("gate tags");
    expect_errors(16'h0, "ERROR after gate tag offsets");
    end_test();
  endtask

  // Twenty channels at the minimum spacing fill the look-ahead with two
  // pending commands each, then one short spacing, one third pending
  // command and one channel that does not exist.
  task automatic test_spacing_queue();
    logic [63:0] records[$];
    logic [63:0] all[$];
    logic [63:0] dropped;
    logic [23:0] base;
    logic [23:0] short_at;
    logic [23:0] queue_at;

    begin_test("gates_spacing_queue");
    fresh_state();
    base = schedule_base(2000);
    short_at = base + 24'(MIN_SPACING * 6 + 400);
    queue_at = short_at + 24'd400;
    for (int round = 0; round < 6; round++)
      for (int c = 0; c < MIN_SPACING && c < CHANNELS; c++)
        records.push_back(random_gate(base + 24'(MIN_SPACING * round + c), c, 1, 1, 1));
    records.push_back(random_gate(short_at, CHANNELS - 3, 3, 1));
    records.push_back(random_gate(short_at + 24'd12, CHANNELS - 3, 3, 1));
    records.push_back(make_record(queue_at, CHANNELS - 2, 4, 2, 2, 3, 3, 1'b1, 1'b1, 1'b1));
    records.push_back(make_record(queue_at + 24'd1, CHANNELS - 2, 6, 2, 2, 4, 4, 1'b1, 1'b0, 1'b0));
    dropped = make_record(queue_at + 24'd2, CHANNELS - 2, 8, 2, 2, 5, 5, 1'b1, 1'b1, 1'b1);
    if (CHANNELS < 32)
      records.push_back(make_record(queue_at + 24'd3, CHANNELS, 1, 1, 0, 1, 1, 1'b1, 1'b0, 1'b0));

    all = records;
    all.push_back(dropped);
    sort_by_start(all, base);
    load_page(0, all);
    lanes.wait_drained();
    start_run(0);
    expect_records(records);

    wait_until_cycle(cycle_at(short_at) - 100);
    expect_errors(16'h0, "ERROR after twenty channels at minimum spacing");
    wait_until_cycle(cycle_at(short_at) + 50);
    expect_errors(16'h1 << ERR_SPACING, "ERROR after a 12-cycle spacing");
    wait_until_cycle(cycle_at(queue_at) + 300);
    expect_errors((16'h1 << ERR_SPACING) | (16'h1 << ERR_QUEUE_DROP) |
                  ((CHANNELS < 32) ? (16'h1 << ERR_CHANNEL) : 16'h0),
                  "ERROR after a third pending command");
    stop_run();
    check_window("spacing and queue");
    end_test();
  endtask

  // A late record at the head of the page, then starts across the wrap of
  // the 24-bit start time.
  task automatic test_late_wrap();
    logic [63:0] records[$];
    logic [63:0] late[$];
    logic [63:0] ontime[$];
    logic [31:0] now;
    longint      run_cycle;
    longint      first_late  = -1;
    longint      second_late = -1;

    begin_test("gates_late_wrap");
    fresh_state(32'h12FF_F800);
    now = time_now();
    late.push_back(make_record(now[23:0] - 24'd300, 2, 5, 2, 1, 11, 12, 1'b1, 1'b1, 1'b1));
    late.push_back(make_record(now[23:0] - 24'd299, 9, 6, 2, 1, 13, 14, 1'b1, 1'b1, 1'b1));
    for (int i = 0; i < 12; i++)
      ontime.push_back(random_gate(24'hFFFF80 + 24'(24 * i), (3 * i) % CHANNELS));
    records = late;
    foreach (ontime[i]) records.push_back(ontime[i]);
    load_page(0, records);
    lanes.wait_drained();
    if (cycle_at(24'hFFFF80) - cycle < 400) fail("wrap schedule loaded too late");
    run_cycle = cycle;
    start_run(0);
    expect_records(late, 1'b1, 1, run_cycle);
    expect_records(ontime);
    wait_until_cycle(cycle_at(24'h000200));
    check_time("timebase after the wrap of the start time");
    stop_run();
    check_window("late record and wrap");

    foreach (monitor.late_events[i]) begin
      if (monitor.late_events[i].group != 1) continue;
      if (monitor.late_events[i].channel == 2) first_late = monitor.late_events[i].placed;
      if (monitor.late_events[i].channel == 9) second_late = monitor.late_events[i].placed;
    end
    if (first_late < 0 || second_late < 0 || second_late < first_late)
      fail($sformatf("late records started in cycles %0d and %0d, expected both in record order",
                     first_late, second_late));
    expect_errors(16'h1 << ERR_LATE, "ERROR after a late record");
    end_test();
  endtask

  // Every channel plays a six-word gate, which a shorter gate cuts while
  // words of the first are still on their way, and then one gate at each
  // of the eight steps.
  task automatic test_long_gates();
    logic [63:0] records[$];
    logic [23:0] base;

    begin_test("gates_long_and_cut");
    fresh_state();
    base = schedule_base(2500);
    for (int c = 0; c < CHANNELS; c++) begin
      logic [23:0] first = base + 24'(2 * c);
      int          step  = c % 8;
      int          words = (step > 4) ? 1 : 2;
      records.push_back(make_record(first, c, $urandom_range(SHAPES - 6, 0), 6, 2,
                                    c, 63 - c, 1'b1, 1'b1, 1'($urandom_range(1, 0))));
      records.push_back(make_record(first + 24'(90 + 5 * (c % CPP)), c,
                                    $urandom_range(SHAPES - 4, 0), 4, 1, 63 - c, c,
                                    1'($urandom_range(1, 0)), 1'($urandom_range(1, 0)), 1'b0));
      records.push_back(make_record(first + 24'd400, c, $urandom_range(SHAPES - words, 0),
                                    words, step, c + 1, c + 2, 1'b1, 1'b1, 1'b1));
    end
    play_directed(records, base, 1200);
    check_window("long gates and every step");
    expect_errors(16'h0, "ERROR after long gates and every step");
    end_test();
  endtask

  // A third pending command is dropped in each partition in turn.
  task automatic test_queue_drop_parts();
    logic [63:0] records[$];
    logic [63:0] all[$];
    logic [23:0] base;

    begin_test("gates_queue_drop_parts");
    fresh_state();
    base = schedule_base(2000);
    for (int p = 0; p < PARTS; p++) begin
      int          channel = p * CPP + (2 * p + 1) % CPP;
      logic [23:0] at      = base + 24'(300 * p);
      records.push_back(make_record(at, channel, 2 * p, 2, 2, p, p, 1'b1, 1'b1, 1'b1));
      records.push_back(make_record(at + 24'd1, channel, 2 * p + 1, 2, 2, p + 4, p + 4,
                                    1'b1, 1'b0, 1'b0));
      all.push_back(records[records.size() - 2]);
      all.push_back(records[records.size() - 1]);
      all.push_back(make_record(at + 24'd2, channel, 9, 1, 0, 9, 9, 1'b1, 1'b1, 1'b1));
    end
    load_page(0, all);
    lanes.wait_drained();
    start_run(0);
    expect_records(records);
    for (int p = 0; p < PARTS; p++) begin
      wait_until_cycle(cycle_at(base + 24'(300 * p)) + 100);
      expect_errors((16'h1 << ERR_SPACING) | (16'h1 << ERR_QUEUE_DROP),
                    $sformatf("ERROR after a third pending command in partition %0d", p));
    end
    stop_run();
    check_window("a third pending command in each partition");
    end_test();
  endtask

  task automatic run_gates();
    prepare_playback();
    test_same_start();
    test_tag_offsets();
    test_spacing_queue();
    test_late_wrap();
    test_long_gates();
    test_queue_drop_parts();
  endtask

  // ==========================================================================
  // Frames and sysref
  // ==========================================================================

  task automatic test_broadcasts();
    logic [63:0] records[$];
    logic [23:0] base;

    begin_test("frames_broadcast");
    fresh_state();
    base = schedule_base(2000);
    for (int i = 0; i < 4 * CHANNELS; i++)
      records.push_back(random_gate(base + 24'(6 * i), i % CHANNELS));
    sort_by_start(records, base);
    load_page(0, records);
    lanes.wait_drained();
    start_run(0);
    expect_records(records);
    for (int k = 0; k < 12; k++) begin
      logic [CHANNELS-1:0] mask = CHANNELS'({$urandom, $urandom});
      wait_until_cycle(cycle_at(base) - 200 + 60 * k);
      frame(base + 24'(60 * k - 50), mask, k[0], $urandom);
    end
    wait_until_cycle(cycle_at(base + 24'(6 * 4 * CHANNELS)) + 200);
    stop_run();
    check_window("broadcasts");
    expect_errors(16'h0, "ERROR after broadcasts");
    end_test();
  endtask

  // A record offset with a phase broadcast, and a detuning load with a
  // detuning broadcast, each in one cycle on one channel.
  task automatic test_same_cycle();
    logic [63:0] records[$];
    logic [23:0] base;
    logic [CHANNELS-1:0] one = '0;

    begin_test("frames_same_cycle");
    fresh_state();
    base = schedule_base(1500);
    records.push_back(make_record(base, 4, 2, 2, 1, 20, 21, 1'b1, 1'b0, 1'b0));
    records.push_back(make_record(base + 24'd40, 4, 3, 2, 1, 22, 23, 1'b1, 1'b0, 1'b1));
    records.push_back(make_record(base + 24'd80, 13, 4, 2, 1, 24, 25, 1'b0, 1'b1, 1'b1));
    records.push_back(make_record(base + 24'd120, 13, 5, 2, 1, 26, 27, 1'b1, 1'b1, 1'b0));
    sort_by_start(records, base);
    load_page(0, records);
    lanes.wait_drained();
    start_run(0);
    expect_records(records);
    one[4] = 1'b1;
    frame(base, one | CHANNELS'(3), 1'b0, 32'h1357_9BDF);
    frame(base + 24'd40, one, 1'b0, 32'h8000_0001);
    one = '0;
    one[13] = 1'b1;
    frame(base + 24'd80, one | CHANNELS'(1 << 12), 1'b1, 32'h0123_4567);
    frame(base + 24'd120, one, 1'b1, 32'hFEDC_BA98);
    wait_until_cycle(cycle_at(base + 24'd120) + 300);
    stop_run();
    check_window("same-cycle offsets and loads");
    expect_errors(16'h0, "ERROR after same-cycle frames");
    end_test();
  endtask

  // Five frames queued at once: the fifth finds the queue full.
  task automatic test_frame_drop();
    logic [63:0] records[$];
    logic [23:0] base;

    begin_test("frames_drop");
    fresh_state();
    base = schedule_base(1200);
    for (int c = 0; c < CHANNELS; c++)
      records.push_back(random_gate(base + 24'(c), c));
    load_page(0, records);
    lanes.wait_drained();
    start_run(0);
    expect_records(records);
    for (int k = 0; k < 5; k++)
      frame(base + 24'(10 + k), '1, k[0], 32'h0101_0101 * (k + 1), k < 4);
    wait_until_cycle(cycle_at(base) + 200);
    stop_run();
    check_window("frame queue");
    expect_errors(16'h1 << ERR_FRAME_DROP, "ERROR after five queued frames");
    end_test();
  endtask

  // Sysref during playback is only compared. While stopped with the
  // realignment disabled it changes nothing.
  task automatic test_sysref();
    logic [63:0] records[$];
    logic [23:0] base;
    longint      sample_cycle;

    begin_test("frames_sysref");
    fresh_state();
    base = schedule_base(1500);
    for (int i = 0; i < 3 * CHANNELS; i++)
      records.push_back(random_gate(base + 24'(12 * i), i % CHANNELS));
    load_page(0, records);
    lanes.wait_drained();
    start_run(0);
    expect_records(records);
    wait_until_cycle(cycle_at(base) + 20);

    // in step with the timebase, a multiple of 256 cycles after alignment
    pulse_sysref(sample_cycle, 0);
    wait_cycles(60);
    expect_errors(16'h0, "ERROR after sysref in step during playback");

    // out of step
    pulse_sysref(sample_cycle, 77);
    wait_cycles(60);
    expect_errors(16'h1 << ERR_SYSREF, "ERROR after sysref out of step during playback");
    check_time("timebase after sysref during playback");
    wait_until_cycle(cycle_at(base + 24'(36 * CHANNELS)) + 200);
    stop_run();

    reg_write(REG_SYSREF_CTRL, 32'h0);
    reg_write(REG_TIME_LOAD, 32'h0BAD_0000);
    expect_reg(REG_SYSREF_CTRL, 32'h0, '1, "SYSREF_CTRL cleared");
    pulse_sysref(sample_cycle);
    wait_cycles(10);
    check_time("timebase after sysref with realignment disabled");
    reg_write(REG_SYSREF_CTRL, 32'h1);
    check_window("sysref during playback");
    expect_errors(16'h0, "ERROR after sysref while stopped");
    end_test();
  endtask

  // Entries freed by applied broadcasts are taken again, so three
  // broadcasts that fall due together sit in the queue in an order other
  // than that of their entries.
  task automatic test_frame_reuse();
    logic [63:0] records[$];
    logic [23:0] base;
    logic [23:0] together;

    begin_test("frames_reuse");
    fresh_state();
    base = schedule_base(1500);
    together = base + 24'd140;
    for (int c = 0; c < CHANNELS; c++)
      records.push_back(make_record(base + 24'(2 * c), c, $urandom_range(SHAPES - 6, 0), 6, 2,
                                    $urandom_range(PRESETS - 1, 0), $urandom_range(PRESETS - 1, 0),
                                    1'b1, 1'($urandom_range(1, 0)), 1'($urandom_range(1, 0))));
    load_page(0, records);
    lanes.wait_drained();
    start_run(0);
    expect_records(records);
    frame(base + 24'd40, CHANNELS'({$urandom, $urandom}), 1'b0, $urandom);
    frame(base + 24'd70, CHANNELS'({$urandom, $urandom}), 1'b1, $urandom);
    frame(together, '1, 1'b1, 32'h0400_0000);
    wait_until_cycle(cycle_at(base + 24'd40) + 4);
    frame(together, '1, 1'b1, 32'h2800_0000);
    wait_until_cycle(cycle_at(base + 24'd70) + 4);
    frame(together, '1, 1'b0, 32'h6000_0000);
    wait_until_cycle(cycle_at(base + 24'(2 * CHANNELS + 192)) + 100);
    stop_run();
    check_window("broadcasts due together in reused entries");
    expect_errors(16'h0, "ERROR after broadcasts in reused entries");
    end_test();
  endtask

  task automatic run_frames();
    prepare_playback();
    test_broadcasts();
    test_same_cycle();
    test_frame_drop();
    test_sysref();
    test_frame_reuse();
  endtask
