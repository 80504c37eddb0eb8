// ============================================================================
// tests_resets.svh -- core and lane resets, alone and together
// ============================================================================

  // ==========================================================================
  // Reset helpers
  // ==========================================================================

  logic [31:0] scratch_sent[$];
  int          scratch_serial = 0;
  bit          pumping        = 1'b0;

  // Single-beat writes of distinct SCRATCH values keep the lanes busy, so a
  // stale or torn beat after a reset shows up as a value never sent.
  task automatic pump_scratch();
    while (pumping) begin
      if (lanes.beats.size() < 2) begin
        logic [31:0] value = 32'h5C00_0000 | 32'(scratch_serial++);
        reg_write(REG_SCRATCH, value);
        scratch_sent.push_back(value);
      end
      @(posedge core_clk);
    end
  endtask

  task automatic start_pump();
    pumping = 1'b1;
    fork
      pump_scratch();
    join_none
  endtask

  // The pump waits on the clock, so clearing the flag stops it without
  // moving the caller off its chosen reset point.
  task automatic stop_pump();
    pumping = 1'b0;
    lanes.flush();
  endtask

  task automatic expect_scratch_sent(string what);
    logic [31:0] seen;
    bit          known = 1'b0;
    read_reg(REG_SCRATCH, seen);
    foreach (scratch_sent[i]) if (scratch_sent[i] === seen) known = 1'b1;
    if (!known) fail($sformatf("%s: SCRATCH reads %h, a value never sent", what, seen));
    scratch_model = seen;
  endtask

  task automatic wait_lane_edge(int lane);
    case (lane)
      0:       @(posedge lane_clk0);
      1:       @(posedge lane_clk1);
      2:       @(posedge lane_clk2);
      default: @(posedge lane_clk3);
    endcase
  endtask

  // A lane reset at its minimum length, with a header-like word on that lane
  // in the first lane cycle after release.
  task automatic lane_reset_with_access(int lane);
    lane_rst_n[lane] = 1'b0;
    #(real'(LANE_RESET_MIN * LANE_PERIOD_PS) / 1000.0);
    wait_lane_edge(lane);
    #0.05;
    lanes.probe_word[lane]  = {OP_REG_WRITE, 12'hBAD, REG_SCRATCH};
    lanes.probe_armed[lane] = 1'b1;
    lane_rst_n[lane] = 1'b1;
  endtask

  // A core reset at its minimum length. In the first core cycle after
  // release the host raises reply_ready, pulses sysref and has a register
  // read on the lanes.
  task automatic core_reset_with_access(int cycles_low = CORE_RESET_MIN);
    beat_t probe[$];
    sink.mode = READY_LOW;
    hold_core_reset(cycles_low);
    reg_read_packet(probe, REG_SCRATCH, 1);
    lanes.flush();
    lanes.beats.push_front(probe[0]);
    sink.mode = READY_HIGH;
    @(posedge core_clk);
    #(DRIVE_NS) sysref = 1'b1;
    @(posedge core_clk);
    #(DRIVE_NS) sysref = 1'b0;
    scratch_model = '0;
  endtask

  task automatic expect_reset_registers(string what, logic [31:0] time_load = 32'h0);
    logic [31:0] words[$];
    reg_read(REG_ID, 8, words);
    if (words[0] !== ID_VALUE || words[1] !== 32'h0 || words[2] !== 32'h0 ||
        words[4] !== 32'h0 || words[6] !== 32'h0 || words[7] !== 32'h0 ||
        words[3][8:0] !== 9'h01F)
      fail($sformatf("%s: registers 0 to 7 read %p after reset", what, words));
    reg_read(REG_READ_INDEX, 4, words);
    if (words[1] !== 32'h0 || words[2] !== 32'h1 || words[3] !== time_load)
      fail($sformatf("%s: SCRATCH, SYSREF_CTRL, TIME_LOAD read %h %h %h after reset",
                     what, words[1], words[2], words[3]));
  endtask

  // Random lane words, sysref and reply_ready drive the design into an
  // arbitrary state, including whatever the decoder makes of the noise.
  task automatic scramble(int cycles);
    monitor.forget();
    for (int n = 0; n < 4; n++) lanes.garbage[n] = 1'b1;
    sink.mode       = READY_RANDOM;
    sink.checking   = 1'b0;
    repeat (cycles) begin
      @(posedge core_clk);
      #(DRIVE_NS) sysref = ($urandom_range(7, 0) == 0);
    end
    sysref = 1'b0;
    for (int n = 0; n < 4; n++) lanes.garbage[n] = 1'b0;
    foreach (preset_known[r, i]) preset_known[r][i] = 1'b0;
    foreach (table_known[i]) table_known[i] = 1'b0;
    foreach (monitor.env_known[p, a]) monitor.env_known[p][a] = 1'b0;
  endtask

  task automatic short_playback(string what);
    logic [63:0] records[$];
    logic [23:0] base;
    align_timebase(32'h0000_2000);
    load_presets();
    load_shapes(0, 8);
    lanes.wait_drained();
    base = schedule_base(600);
    for (int i = 0; i < CHANNELS; i++)
      records.push_back(make_record(base + 24'(2 * i), i, $urandom_range(5, 0), 2,
                                    $urandom_range(2, 0), i, i, 1'b1, 1'($urandom_range(1, 0)),
                                    1'($urandom_range(1, 0))));
    play_directed(records, base, 300);
    check_window(what);
  endtask

  // ==========================================================================
  // Lane resets
  // ==========================================================================

  task automatic run_reset_lane();
    logic [63:0] records[$];
    logic [23:0] base;

    prepare_playback();
    begin_test("reset_lane_alone");
    base = schedule_base(1500);
    for (int i = 0; i < 500; i++)
      records.push_back(random_gate(base + 24'(10 * i), i % CHANNELS));
    load_page(0, records);
    table_write(PAGE_RECORDS, '{random_gate(24'h0, 1), random_gate(24'h0, 2)});
    lanes.wait_drained();
    start_run(0);
    expect_records(records);
    wait_until_cycle(cycle_at(base));

    for (int lane = 0; lane < 4; lane++) begin
      scratch_sent = {};
      start_pump();
      wait_cycles(100 + $urandom_range(60, 0));
      #($urandom_range(1600, 0) / 1000.0);
      lane_reset_with_access(lane);
      stop_pump();
      wait_lock($sformatf("lane %0d reset", lane));
      expect_scratch_sent($sformatf("lane %0d reset", lane));
      expect_errors(16'h0, $sformatf("ERROR after lane %0d reset", lane));
      table_write(PAGE_RECORDS + 2 * lane, '{random_gate(24'h0, lane), random_gate(24'h0, 9)});
      expect_table(PAGE_RECORDS + 2 * lane, "table round trip after lane reset");
      expect_table(PAGE_RECORDS + 2 * lane + 1, "table round trip after lane reset");
      expect_reg(REG_STATUS, 32'h0000_003F, 32'h0000_003F, "STATUS after lane reset");
    end
    wait_until_cycle(cycle_at(base + 24'd5000) + 100);
    stop_run();
    check_window("playback through lane resets");
    end_test();
    test_lane_reset_after_overflow();
  endtask

  // ==========================================================================
  // Core resets
  // ==========================================================================

  task automatic test_core_idle_random();
    begin_test("reset_core_idle_random");
    scramble(600);
    wait_cycles(300);
    sink.checking = 1'b1;
    core_reset_with_access();
    sink.clear();
    wait_lock("core reset from a random state");
    expect_reset_registers("core reset from a random state");
    expect_errors(16'h0, "ERROR after core reset from a random state");
    end_test();
  endtask

  // Core reset at its minimum length during playback and traffic. Every
  // channel is compared up to the reset, is zero from 16 cycles after it and
  // plays correctly from the first gate after it.
  task automatic test_core_playback();
    logic [63:0] records[$];
    logic [23:0] base;

    begin_test("reset_core_playback");
    prepare_playback();
    base = schedule_base(1500);
    for (int i = 0; i < 300; i++)
      records.push_back(random_gate(base + 24'(3 * i), i % CHANNELS));
    load_page(0, records);
    lanes.wait_drained();
    start_run(0);
    expect_records(records);
    scratch_sent = {};
    start_pump();
    wait_until_cycle(cycle_at(base) + 300 + $urandom_range(100, 0));
    #($urandom_range(677, 0) / 1000.0);
    stop_pump();
    core_reset_with_access();
    wait_lock("core reset during playback");
    expect_reset_registers("core reset during playback");
    expect_errors(16'h0, "ERROR after core reset during playback");
    short_playback("first gates after core reset");
    end_test();
  endtask

  // reply_valid must fall with core_rst_n, before any clock edge.
  task automatic test_core_reply_valid();
    beat_t packet[$];
    begin_test("reset_core_reply_valid");
    sink.mode = READY_LOW;
    reg_read_packet(packet, REG_ID, 8);
    send(packet);
    for (int i = 0; i < 400 && reply_valid !== 1'b1; i++) @(posedge core_clk);
    if (reply_valid !== 1'b1) fail("reply_valid never rose for a held reply");
    wait_cycles(5);
    #(0.1 + $urandom_range(400, 0) / 1000.0);
    core_rst_n = 1'b0;
    #0.02;
    if (reply_valid !== 1'b0) fail("reply_valid still high 20 ps after core_rst_n fell");
    for (int i = 0; i < CORE_RESET_MIN; i++) begin
      @(posedge core_clk);
      if (reply_valid !== 1'b0) fail($sformatf("reply_valid %b in reset cycle %0d", reply_valid, i));
    end
    #0.1;
    @(posedge core_clk);
    #0.05 core_rst_n = 1'b1;
    sink.mode = READY_HIGH;
    sink.clear();
    wait_lock("core reset with a reply held");
    expect_reset_registers("core reset with a reply held");
    end_test();
  endtask

  // Core resets at random phases while table writes and readbacks are in
  // flight: every reply word is a right one, and every record holds either
  // its old or its new value.
  task automatic test_core_random_phase();
    logic [63:0] old_records[$];
    logic [63:0] new_records[$];

    begin_test("reset_core_random_phase");
    for (int i = 0; i < 64; i++) old_records.push_back({$urandom, $urandom});
    table_write(PAGE_RECORDS + 512, old_records);
    expect_table(PAGE_RECORDS + 512 + 63, "last record before the resets");
    for (int round = 0; round < 6; round++) begin
      logic [31:0] words[$];
      beat_t       packet[$];
      new_records = {};
      for (int i = 0; i < 64; i++) new_records.push_back({$urandom, $urandom});
      sink.mode = READY_RANDOM;
      for (int k = 0; k < 6; k++) begin
        packet = {};
        reg_read_packet(packet, REG_ID, 1);
        send(packet);
      end
      packet = {};
      table_write_packet(packet, PAGE_RECORDS + 512, new_records);
      send(packet);
      wait_cycles(20 + $urandom_range(200, 0));
      #($urandom_range(677, 0) / 1000.0);
      core_reset_with_access();
      while (sink.words.size() > 0) begin
        logic [31:0] word = sink.words.pop_front();
        void'(sink.word_cycles.pop_front());
        if (word !== ID_VALUE) fail($sformatf("round %0d: reply word %h, not ID", round, word));
      end
      wait_lock($sformatf("round %0d", round));
      for (int i = 0; i < 64; i += 7) begin
        logic [63:0] seen;
        packet = {};
        table_read_packet(packet, PAGE_RECORDS + 512 + i);
        send(packet);
        take_words(2, words, "record after core reset");
        seen = {words[1], words[0]};
        if (seen !== old_records[i] && seen !== new_records[i])
          fail($sformatf("round %0d: record %0d reads %h, neither %h nor %h", round, i,
                         seen, old_records[i], new_records[i]));
      end
      table_write(PAGE_RECORDS + 512, new_records);
      old_records = new_records;
      expect_errors(16'h0, $sformatf("ERROR after core reset round %0d", round));
    end
    sink.mode = READY_HIGH;
    end_test();
  endtask

  task automatic run_reset_core();
    bring_up();
    test_core_idle_random();
    test_core_playback();
    test_core_reply_valid();
    test_core_random_phase();
    test_core_reset_after_overflow();
  endtask

  // ==========================================================================
  // All resets together
  // ==========================================================================

  task automatic run_reset_all();
    core_rst_n = 1'b1;
    lane_rst_n = 4'hF;
    for (int round = 0; round < 3; round++) begin
      begin_test($sformatf("reset_all_round%0d", round));
      if (round == 1) begin
        logic [63:0] records[$];
        logic [23:0] base;
        prepare_playback();
        base = schedule_base(800);
        for (int i = 0; i < 200; i++)
          records.push_back(random_gate(base + 24'(3 * i), i % CHANNELS));
        load_page(0, records);
        lanes.wait_drained();
        start_run(0);
        expect_records(records);
        wait_until_cycle(cycle_at(base) + 150);
        check_window("playback before the random state");
      end
      scramble(300 + 200 * round);
      sink.mode = READY_HIGH;
      #($urandom_range(1600, 0) / 1000.0);
      reset_everything();
      sink.checking = 1'b1;
      sink.clear();
      wait_lock("all resets at minimum length");
      expect_reset_registers("all resets at minimum length");
      expect_errors(16'h0, "ERROR after all resets");
      if (round == 2) short_playback("playback after all resets");
      end_test();
    end
  endtask

  // ==========================================================================
  // Resets across a pointer transfer
  // ==========================================================================

  // Each reset is asserted at eight points spread over two lane cycles after
  // a lane word is written, which covers every core cycle of the pointer
  // transfer into the core domain.
  task automatic run_reset_transfer();
    bring_up();
    for (int which = 0; which < 5; which++) begin
      int lane = (which == 0) ? 0 : which - 1;
      begin_test((which == 0) ? "reset_transfer_core" :
                 $sformatf("reset_transfer_lane%0d", lane));
      for (int point = 0; point < 8; point++) begin
        string what = $sformatf("point %0d", point);
        scratch_sent = {};
        if (which == 0) reg_write(REG_SCRATCH, 32'h0);
        start_pump();
        wait_cycles(60);
        wait_lane_edge(lane);
        #(0.02 + 0.4 * point);
        if (which == 0) begin
          stop_pump();
          core_reset_with_access();
        end else begin
          lane_reset_with_access(lane);
          stop_pump();
        end
        wait_lock(what);
        if (which == 0) expect_reg(REG_SCRATCH, 32'h0, '1, {what, ": SCRATCH after core reset"});
        else            expect_scratch_sent(what);
        expect_errors(16'h0, {what, ": ERROR"});
        if (point % 4 == 3) begin
          table_write(point, '{{$urandom, $urandom}, {$urandom, $urandom}, {$urandom, $urandom}});
          for (int i = 0; i < 3; i++) expect_table(point + i, {what, ": table round trip"});
        end
      end
      end_test();
    end
  endtask
