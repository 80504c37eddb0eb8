// ============================================================================
// tests_pages.svh -- page arming, protection, late pages and busy RAMs
// ============================================================================

  task automatic expect_table_busy(int index, string what);
    beat_t packet[$];
    table_read_packet(packet, index);
    send(packet);
    expect_no_reply(300, what);
  endtask

  // Writes to the next page are accepted before it is armed and dropped
  // once it is armed or current.
  task automatic test_page_protect();
    localparam int FIRST  = 3 * CHANNELS;
    localparam int SECOND = 2 * CHANNELS;
    logic [63:0] first_page[$];
    logic [63:0] second_page[$];
    logic [63:0] spare[$];
    logic [23:0] base;
    logic [23:0] last_start;

    begin_test("pages_protect");
    fresh_state();
    base = schedule_base(3000);
    for (int i = 0; i < FIRST; i++)
      first_page.push_back(random_gate(base + 24'(4 * i), i % CHANNELS));
    for (int i = 0; i < SECOND; i++)
      second_page.push_back(random_gate(base + 24'(4 * (FIRST + i)), i % CHANNELS));
    last_start = base + 24'(4 * (FIRST + SECOND - 1));
    for (int i = 0; i < 3; i++) spare.push_back(random_gate(24'h0, i));
    load_page(0, first_page);
    load_page(1, second_page);

    // next page, not yet armed
    table_write(PAGE_RECORDS + 200, spare);
    expect_table(PAGE_RECORDS + 200, "page 1 write before arming");
    lanes.wait_drained();
    if (cycle_at(base) - cycle < 600) fail("pages loaded too late for their first start");
    start_run(0);
    reg_write(REG_ARM, 32'h1);
    expect_records(first_page);
    expect_records(second_page);
    expect_reg(REG_ARM, 32'h1, 32'h1, "ARM reads 1 while armed");

    // armed page and current page
    table_write(PAGE_RECORDS + 201, '{random_gate(24'h0, 5)}, 1'b0);
    expect_table_busy(PAGE_RECORDS + 201, "TABLE_READ of the armed page");
    wait_until_cycle(cycle_at(base));
    table_write(5, '{random_gate(24'h0, 6)}, 1'b0);
    expect_table_busy(5, "TABLE_READ of the current page");
    expect_errors((16'h1 << ERR_PAGE_WRITE) | (16'h1 << ERR_TABLE_BUSY),
                  "ERROR after writes to the armed and current pages");

    // page 1 current, page 0 free again
    wait_status(STATUS_PAGE, 1'b1, 40, "page 1 current");
    expect_reg(REG_ARM, 32'h0, 32'h1, "ARM clear once the armed page is entered");
    table_write(PAGE_RECORDS + 202, '{random_gate(24'h0, 7)}, 1'b0);
    table_write(7, '{random_gate(24'h0, 8)});
    expect_table(7, "page 0 write once it is finished");
    expect_errors(16'h1 << ERR_PAGE_WRITE, "ERROR after a write to the entered page");

    wait_until_cycle(cycle_at(last_start) + 200);
    expect_reg(REG_STATUS, 32'h0000_017F, 32'h0000_01FF, "STATUS waiting at the end of page 1");
    stop_run();
    for (int i = 0; i < 3; i++)
      expect_table(PAGE_RECORDS + 200 + i, "page 1 after the dropped writes");
    check_window("two pages");
    expect_errors(16'h0, "ERROR after two pages");
    end_test();
  endtask

  // The sequencer waits at a page end, and the next page is armed after the
  // starts of its first records, one for every channel, have passed. Each
  // of them starts late, in the second pending entry of its channel, and
  // channels 3 and 17 start in record order.
  task automatic test_late_page();
    logic [63:0] first_page[$];
    logic [63:0] late[$];
    logic [63:0] ontime[$];
    logic [63:0] second_page[$];
    logic [23:0] base;
    logic [23:0] late_start;
    longint      arm_cycle;
    longint      first_late  = -1;
    longint      second_late = -1;

    begin_test("pages_late");
    fresh_state();
    base = schedule_base(2500);
    for (int i = 0; i < CHANNELS; i++)
      first_page.push_back(random_gate(base + 24'(3 * i), i));
    late_start = base + 24'(3 * CHANNELS + 150);
    for (int c = 0; c < CHANNELS; c++)
      late.push_back(make_record(late_start + 24'(2 * c), c, 7 + c % 16, 2, 1, 30 + c % 32,
                                 31 - c % 32, 1'b1, 1'b1, 1'b1));
    for (int i = 0; i < CHANNELS; i++)
      ontime.push_back(random_gate(late_start + 24'(700 + 5 * i), i));
    second_page = late;
    foreach (ontime[i]) second_page.push_back(ontime[i]);
    load_page(0, first_page);
    load_page(1, second_page);
    lanes.wait_drained();
    start_run(0);
    expect_records(first_page);

    wait_until_cycle(cycle_at(base + 24'(3 * CHANNELS)) + 20);
    wait_status(STATUS_WAITING, 1'b1, 20, "waiting at the end of page 0");
    wait_until_cycle(cycle_at(late_start) + 160);
    arm_cycle = cycle;
    reg_write(REG_ARM, 32'h1);
    expect_records(late, 1'b1, 2, arm_cycle);
    expect_records(ontime);
    wait_until_cycle(cycle_at(late_start + 24'(700 + 5 * CHANNELS)) + 200);
    stop_run();
    check_window("late page");

    foreach (monitor.late_events[i]) begin
      if (monitor.late_events[i].group != 2) continue;
      if (monitor.late_events[i].channel == 3)  first_late  = monitor.late_events[i].placed;
      if (monitor.late_events[i].channel == 17) second_late = monitor.late_events[i].placed;
    end
    if (first_late < 0 || second_late < 0 || second_late < first_late)
      fail($sformatf("late records started in cycles %0d and %0d, expected both in record order",
                     first_late, second_late));

    // Records are dispatched in page order and a late one starts 0 to 12
    // cycles after its dispatch, so no late start follows that of a later
    // record by more than 12 cycles.
    foreach (monitor.late_events[i]) begin
      if (monitor.late_events[i].group != 2 || monitor.late_events[i].placed < 0) continue;
      foreach (monitor.late_events[j]) begin
        if (j <= i || monitor.late_events[j].group != 2 || monitor.late_events[j].placed < 0)
          continue;
        if (monitor.late_events[i].placed > monitor.late_events[j].placed + 12)
          fail($sformatf("late record of channel %0d started in cycle %0d, after channel %0d of a later record in %0d",
                         monitor.late_events[i].channel, monitor.late_events[i].placed,
                         monitor.late_events[j].channel, monitor.late_events[j].placed));
      end
    end
    expect_errors(16'h1 << ERR_LATE, "ERROR after a late page");
    end_test();
  endtask

  // A 64-word shape written at the lane rate and preset requests while a
  // page plays one record per cycle on every channel.
  task automatic test_busy_playback();
    localparam int SHAPE_AT = 128;
    logic [63:0] records[$];
    logic [27:0] old_phase;
    logic [23:0] base;
    longint      from;
    real         rate;
    int          low, high;
    beat_t       packet[$];

    begin_test("pages_busy_playback");
    fresh_state();
    base = schedule_base(2500);
    for (int i = 0; i < PAGE_RECORDS; i++)
      records.push_back(random_gate(base + 24'(i), i % CHANNELS, 2, 2, 1));
    load_page(0, records);
    lanes.wait_drained();
    start_run(0);
    expect_records(records);
    from = cycle_at(base);
    wait_until_cycle(from + 20);

    for (int a = SHAPE_AT; a < SHAPE_AT + 64; a++)
      env_write(a, 4'b0101, random_word());
    old_phase = preset_model[0][9];
    preset_write(9, 1'b0, ~old_phase, 1'b0);
    preset_read_packet(packet, 9, 1'b1);
    send(packet);
    lanes.wait_drained();
    if (cycle > cycle_at(base + 24'(PAGE_RECORDS - 1)))
      fail("shape writes outlasted the page");
    wait_until_cycle(cycle_at(base + 24'(PAGE_RECORDS - 1)) + 150);
    expect_no_reply(10, "PRESET_READ while running");
    check_window("playback under host writes");
    measure_starts(from, PAGE_RECORDS, rate, low, high);
    $display("%0t NOTE [%s] records per cycle %0.4f under envelope and preset writes",
             $time, test_name, rate);
    if (rate < 1.0) fail($sformatf("record rate %0.4f under host writes", rate));
    expect_errors(16'h1 << ERR_PRESET_BUSY, "ERROR after host writes during playback");
    stop_run();

    for (int a = SHAPE_AT; a < SHAPE_AT + 64; a++) begin
      expect_env(a, 0, "64-word shape");
      expect_env(a, 2, "64-word shape");
    end
    expect_preset(9, 1'b0, "preset after a rejected write");

    // the new shape played in full
    records = {};
    base = schedule_base(800);
    records.push_back(make_record(base, 2, SHAPE_AT, 64, 0, 9, 9, 1'b1, 1'b1, 1'b1));
    records.push_back(make_record(base + 24'd3, 2 * CPP + 1, SHAPE_AT, 64, 0, 10, 4,
                                  1'b1, 1'b1, 1'b1));
    play_directed(records, base, 600);
    check_window("64-word shape");
    expect_errors(16'h0, "ERROR after the 64-word shape");
    end_test();
  endtask

  // Seven step-0 gates in one partition ask for 7/8 of a word per cycle.
  // That fits while the host is idle, because the fetch then takes the
  // host's cycle as well, but not in the three cycles in four that are left
  // while envelope writes to the partition keep the host cycle in use. The
  // writes start once every gate plays, so the youngest gate, which the
  // fetch serves last, runs short in mid-gate. Each channel of every
  // partition is the youngest twice, the second time a cycle later and with
  // the writes a word earlier, so that its gate runs short at another word
  // and another entry of its continuation FIFO.
  task automatic test_underrun();
    localparam int WORDS  = SHAPES;
    localparam int BLOCK  = 600;
    localparam int BLOCKS = 2 * CHANNELS;
    logic [63:0] records[$];
    logic [31:0] frequency[CHANNELS];
    logic [23:0] base;

    begin_test("pages_underrun");
    fresh_state();
    foreach (frequency[c]) frequency[c] = '0;
    base = schedule_base(3500);
    for (int b = 0; b < BLOCKS; b++)
      for (int x = 0; x < CPP; x++)
        records.push_back(make_record(base + 24'(BLOCK * b + b / CHANNELS
                                                 + 4 * ((x + CPP - 1 - (b / PARTS) % CPP) % CPP)),
                                      (b % PARTS) * CPP + x, 0, WORDS, 0,
                                      $urandom_range(PRESETS - 1, 0),
                                      $urandom_range(PRESETS - 1, 0), 1'b1, 1'b1, 1'b1));
    sort_by_start(records, base);
    load_page(0, records);
    lanes.wait_drained();
    start_run(0);
    foreach (records[i]) begin
      record_t record = records[i];
      monitor.add_short_gate(cycle_at(record.start), record,
                             preset_model[0][record.phase_index],
                             preset_model[1][record.detune_index],
                             frequency[record.channel]);
      frequency[record.channel] = {preset_model[1][record.detune_index], 4'b0};
    end
    for (int b = 0; b < BLOCKS; b++) begin
      longint from = cycle_at(base + 24'(BLOCK * b)) + 40 - 8 * (b / CHANNELS);
      wait_until_cycle(from);
      for (int a = 0; cycle < from + 8 * WORDS; a = (a + 1) % 64) begin
        env_write(128 + a, 4'(1 << (b % PARTS)), random_word());
        while (lanes.beats.size() > 1) @(posedge core_clk);
      end
      lanes.wait_drained();
      wait_cycles(20);
      expect_errors(16'h1 << ERR_UNDERRUN,
                    $sformatf("ERROR after overloading partition %0d", b % PARTS));
    end
    stop_run();
    wait_cycles(START_LATENCY + 20);
    monitor.short_request = 1'b1;
    wait (!monitor.short_request);
    $display("%0t NOTE [%s] %0d of %0d gates ended early", $time, test_name,
             monitor.short_cut, records.size());
    if (monitor.short_cut < BLOCKS)
      fail($sformatf("%0d gates ended early, expected one or more in each of %0d overloads",
                     monitor.short_cut, BLOCKS));
    monitor.forget();
    end_test();
  endtask

  task automatic run_pages();
    prepare_playback();
    test_page_protect();
    test_late_page();
    test_busy_playback();
    test_underrun();
  endtask
