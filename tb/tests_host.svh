// ============================================================================
// tests_host.svh -- registers, reply port, lane framing and skew
// ============================================================================

  // ==========================================================================
  // Expected replies
  // ==========================================================================

  localparam logic [31:0] STATUS_MASK = 32'hFFC0_FE3F;

  task automatic ask_registers(logic [15:0] address, int count);
    beat_t packet[$];
    reg_read_packet(packet, address, count);
    send(packet);
    for (int i = 0; i < count; i++) begin
      logic [15:0] at = address + 16'(i);
      case (at)
        REG_ID:          expect_word(ID_VALUE, '1, "ID");
        REG_CTRL:        expect_word(32'h0, '1, "CTRL");
        REG_ARM:         expect_word(32'h0, '1, "ARM");
        REG_STATUS:      expect_word(32'h0000_001F, STATUS_MASK, "STATUS");
        REG_ERROR:       expect_word(32'h0, '1, "ERROR");
        REG_TIME:        expect_word('0, '0, "TIME", 1'b1);
        REG_PAGE_LEN0:   expect_word(32'h0000_0123, '1, "PAGE_LEN0");
        REG_PAGE_LEN1:   expect_word(32'h0000_02AB, '1, "PAGE_LEN1");
        REG_READ_INDEX:  expect_word('0, '0, "READ_INDEX");
        REG_SCRATCH:     expect_word(scratch_model, '1, "SCRATCH");
        REG_SYSREF_CTRL: expect_word(32'h1, '1, "SYSREF_CTRL");
        REG_TIME_LOAD:   expect_word(align_time, '1, "TIME_LOAD");
        default:         expect_word(32'h0, '1, $sformatf("unused register %0h", at));
      endcase
    end
  endtask

  task automatic ask_table(int index);
    beat_t packet[$];
    table_read_packet(packet, index);
    send(packet);
    expect_word(table_model[index][31:0], '1, "TABLE_READ low");
    expect_word(table_model[index][63:32], '1, "TABLE_READ high");
  endtask

  task automatic ask_env(int address, int part);
    beat_t packet[$];
    env_read_packet(packet, address, part);
    send(packet);
    for (int i = 0; i < 4; i++)
      expect_word(monitor.env_model[part][address][32*i +: 32], '1, "ENV_READ");
  endtask

  task automatic ask_preset(int index, bit detune);
    beat_t packet[$];
    preset_read_packet(packet, index, detune);
    send(packet);
    expect_word({4'h0, preset_model[detune][index]}, '1, "PRESET_READ");
  endtask

  task automatic collect_replies(string what);
    for (int i = 0; i < 3000 && reply_checks.size() > 0; i++) begin
      check_traffic_replies();
      @(posedge core_clk);
    end
    check_traffic_replies();
    if (reply_checks.size() > 0) begin
      fail($sformatf("%s: %0d reply words missing, first %s", what, reply_checks.size(),
                     reply_checks[0].what));
      reply_checks.delete();
    end
    expect_no_reply(100, what);
  endtask

  task automatic drop_expected(int count);
    repeat (count) void'(reply_checks.pop_back());
  endtask

  // ==========================================================================
  // Registers and replies
  // ==========================================================================

  task automatic setup_reply_data();
    reg_write(REG_PAGE_LEN0, 32'h0000_0123);
    reg_write(REG_PAGE_LEN1, 32'h0000_02AB);
    reg_write(REG_SCRATCH, 32'hCAFE_F00D);
    preset_write(5, 1'b1, 28'h9AB_CDEF);
    env_write(3, 4'b0010, random_word());
    table_write(PAGE_RECORDS + 6, '{{$urandom, $urandom}});
    lanes.wait_drained();
  endtask

  task automatic test_registers();
    logic [31:0] seen;
    beat_t       packet[$];

    begin_test("reply_registers");
    expect_reset_registers("registers after reset", align_time);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_READ_INDEX, 32'h0000_0555);
    reg_write(16'h000C, 32'hFFFF_FFFF);
    expect_reg(REG_ID, ID_VALUE, '1, "ID after a write");
    expect_reg(REG_STATUS, 32'h0000_001F, STATUS_MASK, "STATUS after a write");
    expect_reg(16'h000C, 32'h0, '1, "unused address after a write");
    expect_reg(16'hFFFF, 32'h0, '1, "last address");
    check_time("TIME after a write");

    reg_write(REG_PAGE_LEN0, 32'hFFFF_FFFF);
    expect_reg(REG_PAGE_LEN0, 32'h0000_07FF, 32'h0000_07FF, "PAGE_LEN0 field");
    reg_write(REG_SYSREF_CTRL, 32'h0);
    expect_reg(REG_SYSREF_CTRL, 32'h0, 32'h1, "SYSREF_CTRL cleared");
    reg_write(REG_SYSREF_CTRL, 32'h1);

    // ARM is set by a one and kept by a zero
    reg_write(REG_ARM, 32'h0);
    expect_reg(REG_ARM, 32'h0, 32'h1, "ARM after writing 0");
    reg_write(REG_ARM, 32'h1);
    reg_write(REG_ARM, 32'h0);
    expect_reg(REG_ARM, 32'h1, 32'h1, "ARM after writing 1 then 0");
    expect_reg(REG_STATUS, 32'h0000_009F, 32'h0000_01FF, "STATUS with page 1 armed");

    // sticky flags cleared one at a time, with both pages empty so that the
    // short run plays nothing
    reg_write(REG_PAGE_LEN0, 32'h0);
    packet.push_back(header(4'hF, 28'h0, 28'h0));
    send(packet);
    preset_write(1, 1'b0, 28'h0, 1'b0);
    reg_write(REG_CTRL, 32'h1);
    preset_write(1, 1'b0, 28'h1, 1'b0);
    reg_write(REG_CTRL, 32'h0);
    read_reg(REG_ERROR, seen);
    if (seen !== ((32'h1 << ERR_OPCODE) | (32'h1 << ERR_PRESET_BUSY)))
      fail($sformatf("ERROR shows %s, expected OPCODE PRESET_BUSY", error_names(seen)));
    reg_write(REG_ERROR, 32'h1 << ERR_OPCODE);
    expect_reg(REG_ERROR, 32'h1 << ERR_PRESET_BUSY, '1, "ERROR after clearing OPCODE");
    reg_write(REG_ERROR, 32'hFFFF_FFFF);
    expect_reg(REG_ERROR, 32'h0, '1, "ERROR after clearing all");
    end_test();
  endtask

  // Readbacks of every size with reply_ready low fill the 32 words exactly.
  // One more is dropped whole, then all 32 words leave in order.
  task automatic test_reply_ready_low();
    begin_test("reply_sizes_ready_low");
    setup_reply_data();
    sink.mode = READY_LOW;
    ask_registers(REG_ID, 8);
    ask_registers(REG_CTRL, 7);
    ask_registers(REG_PAGE_LEN0, 6);
    ask_table(PAGE_RECORDS + 6);
    ask_env(3, 1);
    ask_preset(5, 1'b1);
    ask_registers(16'h000C, 4);
    ask_registers(REG_SCRATCH, 1);
    drop_expected(1);
    lanes.wait_drained();
    wait_cycles(300);
    if (sink.words.size() != 0) fail("reply words taken while reply_ready was low");
    sink.mode = READY_HIGH;
    collect_replies("32 words after reply_ready rose");
    expect_errors(16'h1 << ERR_REPLY_DROP, "ERROR after a readback over the limit");
    end_test();
  endtask

  // A readback that finds less free space than its size is dropped whole,
  // and a smaller one after it still fits.
  task automatic test_reply_partial();
    begin_test("reply_over_limit");
    sink.mode = READY_LOW;
    ask_registers(REG_ID, 8);
    ask_registers(REG_ID, 8);
    ask_registers(REG_ID, 8);
    ask_registers(REG_PAGE_LEN0, 5);
    ask_registers(16'h000C, 4);
    drop_expected(4);
    ask_registers(REG_SCRATCH, 3);
    ask_registers(REG_ID, 1);
    drop_expected(1);
    lanes.wait_drained();
    wait_cycles(300);
    sink.mode = READY_HIGH;
    collect_replies("29 plus 3 words");
    expect_errors(16'h1 << ERR_REPLY_DROP, "ERROR after a partly fitting readback");
    end_test();
  endtask

  task automatic test_reply_ready_high();
    begin_test("reply_sizes_ready_high");
    for (int count = 1; count <= 6; count++) ask_registers(REG_ID, count);
    collect_replies("REG_READ 1 to 6");
    ask_registers(REG_CTRL, 7);
    ask_registers(REG_ID, 8);
    ask_table(PAGE_RECORDS + 6);
    ask_env(3, 1);
    ask_preset(5, 1'b1);
    collect_replies("REG_READ 7 and 8 and the table, envelope and preset reads");
    expect_errors(16'h0, "ERROR after readbacks with reply_ready high");
    end_test();
  endtask

  task automatic test_reply_random();
    begin_test("reply_random_ready");
    sink.mode       = READY_RANDOM;
    sink.ready_odds = 30;
    for (int batch = 0; batch < 8; batch++) begin
      int words = 0;
      while (words < 24) begin
        int count = $urandom_range(8, 1);
        ask_registers(16'($urandom_range(12 - count, 0)), count);
        words += count;
      end
      ask_table(PAGE_RECORDS + 6);
      collect_replies($sformatf("batch %0d with random reply_ready", batch));
    end
    sink.mode = READY_HIGH;
    expect_errors(16'h0, "ERROR after random reply_ready");
    end_test();
  endtask

  task automatic run_reply();
    bring_up();
    test_registers();
    test_reply_ready_low();
    test_reply_partial();
    test_reply_ready_high();
    test_reply_random();
    run_queue();
    run_reply_bound();
  endtask

  // ==========================================================================
  // Lane framing
  // ==========================================================================

  task automatic test_lane_words();
    beat_t packet[$];
    beat_t word;

    begin_test("lanes_marker_idle_opcode");
    reg_write(REG_SCRATCH, MARKER_WORD);
    expect_reg(REG_SCRATCH, MARKER_WORD, '1, "marker value as data");
    table_write(PAGE_RECORDS + 40, '{{MARKER_WORD, IDLE_WORD}, {IDLE_WORD, MARKER_WORD}});
    expect_table(PAGE_RECORDS + 40, "marker and idle values in a record");
    expect_table(PAGE_RECORDS + 41, "marker and idle values in a record");
    word = {MARKER_WORD, IDLE_WORD, IDLE_WORD, MARKER_WORD};
    env_write(12, 4'b1000, word);
    expect_env(12, 3, "marker and idle values in an envelope word");

    // idle beats between packets
    for (int i = 0; i < 5; i++) begin
      word = random_word();
      word[31:0] = IDLE_WORD;
      packet.push_back(word);
    end
    reg_write_packet(packet, REG_SCRATCH, 32'h1D1E_0001);
    send(packet);
    scratch_model = 32'h1D1E_0001;
    expect_reg(REG_SCRATCH, scratch_model, '1, "write after idle beats");
    expect_errors(16'h0, "ERROR after idle beats");

    // unknown opcodes, each skipping only its own beat
    for (int code = 0; code < 16; code++) begin
      if (code >= 1 && code <= 9) continue;
      packet = {};
      packet.push_back(header(4'(code), 28'h00_1234, 28'h0));
      reg_write_packet(packet, REG_SCRATCH, 32'h0C0D_E000 | 32'(code));
      send(packet);
      scratch_model = 32'h0C0D_E000 | 32'(code);
      expect_reg(REG_SCRATCH, scratch_model, '1, $sformatf("write after opcode %0h", code));
      expect_errors(16'h1 << ERR_OPCODE, $sformatf("ERROR after opcode %0h", code));
    end
    end_test();
  endtask

  // A one-word slip on a locked lane breaks the marker beat.
  task automatic test_lane_slip();
    begin_test("lanes_slip");
    for (int lane = 0; lane < 4; lane += 2) begin
      lanes.wait_drained();
      wait_cycles(200);
      lanes.delay[lane] = lanes.delay[lane] + 1;
      wait_cycles(400);
      wait_lock($sformatf("relock after a slip on lane %0d", lane));
      expect_errors(16'h1 << ERR_LOCK_LOST, $sformatf("ERROR after a slip on lane %0d", lane));
      table_write(PAGE_RECORDS + 50 + lane, '{{$urandom, $urandom}});
      expect_table(PAGE_RECORDS + 50 + lane, "table round trip after a slip");
    end
    end_test();
  endtask

  // A stopped lane clock leaves the other buffers to fill.
  task automatic test_lane_overflow();
    begin_test("lanes_overflow");
    lanes.wait_drained();
    wait_cycles(100);
    lanes.paused[1] = 1'b1;
    #(40 * LANE_PERIOD_PS / 1000.0);
    lanes.paused[1] = 1'b0;
    wait_cycles(300);
    wait_lock("relock after a lane stall");
    expect_errors(16'h1 << ERR_OVERFLOW, "ERROR after a lane stall",
                  (16'h1 << ERR_LOCK_LOST) | (16'h1 << ERR_SKEW));
    table_write(PAGE_RECORDS + 60, '{{$urandom, $urandom}, {$urandom, $urandom}});
    expect_table(PAGE_RECORDS + 61, "table round trip after a lane stall");
    end_test();
  endtask

  task automatic run_lanes();
    bring_up();
    test_lane_words();
    test_lane_slip();
    test_lane_overflow();
    test_overflow_phases();
  endtask

  // ==========================================================================
  // Lane skew
  // ==========================================================================

  // For a skew that must lock, the lagging lane has the earliest clock
  // phase, so the skew in time is just under the skew in words. For one that
  // must be refused it has the latest, so the skew in time is at least the
  // skew in words. The core phase moves with the offset.
  task automatic set_skew(int lagging, int words, int offset_ps, bit latest = 1'b0);
    for (int n = 0; n < 4; n++) begin
      lanes.delay[n]    = (n == lagging) ? words : 0;
      lanes.phase_ps[n] = offset_ps + ((n == lagging) ? (latest ? 200 : 0) : 40 + 30 * n);
    end
  endtask

  task automatic skew_traffic(string what);
    status_run = 1'b0;
    traffic(cycle + 1500);
    table_write(PAGE_RECORDS + 100, '{{$urandom, $urandom}, {$urandom, $urandom},
                                      {$urandom, $urandom}});
    for (int i = 0; i < 3; i++) expect_table(PAGE_RECORDS + 100 + i, what);
    expect_reg(REG_SCRATCH, scratch_model, '1, what);
  endtask

  task automatic test_skew_locks(int lagging, int offset_ps);
    begin_test($sformatf("skew_8_lane%0d_phase%0d", lagging, offset_ps));
    lanes.flush();
    core_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    set_skew(lagging, MAX_SKEW, offset_ps);
    reset_everything(80, 40);
    sink.clear();
    wait_lock("8 words of skew");
    expect_errors(16'h0, "ERROR after lock with 8 words of skew");
    align_timebase(32'h0000_3000);
    skew_traffic("traffic with 8 words of skew");
    expect_errors(16'h0, "ERROR after traffic with 8 words of skew");
    end_test();
  endtask

  task automatic test_skew_refused(int lagging, int offset_ps);
    beat_t packet[$];
    begin_test($sformatf("skew_9_lane%0d_phase%0d", lagging, offset_ps));
    lanes.flush();
    core_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    set_skew(lagging, MAX_SKEW + 1, offset_ps, 1'b1);
    reset_everything(80, 40);
    sink.clear();
    for (int i = 0; i < 20; i++) begin
      packet = {};
      reg_read_packet(packet, REG_ID, 1);
      reg_write_packet(packet, REG_SCRATCH, 32'h5E00_0000 | 32'(i));
      send(packet);
      wait_cycles(100);
    end
    expect_no_reply(200, "replies with 9 words of skew");

    // The skew goes while the lagging lane is held in reset, because a lane
    // that loses lock outside its reset would set LOCK_LOST.
    lane_rst_n[lagging] = 1'b0;
    lanes.delay[lagging] = 0;
    hold_lane_reset(lagging, LANE_RESET_MIN);
    wait_lock("relock once the skew is removed");
    expect_errors(16'h1 << ERR_SKEW, "ERROR after 9 words of skew", 16'h1 << ERR_OVERFLOW);
    expect_reg(REG_SCRATCH, 32'h0, '1, "SCRATCH untouched by packets under 9 words of skew");
    end_test();
  endtask

  // Lane 0 leaves reset 100 words after the others.
  task automatic test_late_lane();
    begin_test("skew_late_lane0");
    lanes.flush();
    set_skew(0, 0, 200);
    core_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    fork
      hold_core_reset(80);
      hold_lane_reset(1, 40);
      hold_lane_reset(2, 40);
      hold_lane_reset(3, 40);
      hold_lane_reset(0, 140);
    join
    scratch_model = '0;
    sink.clear();
    wait_lock("lane 0 locking 100 words late");
    expect_errors(16'h0, "ERROR after lane 0 locked late");
    align_timebase(32'h0000_3000);
    skew_traffic("traffic after lane 0 locked late");
    expect_errors(16'h0, "ERROR after traffic with lane 0 locked late");
    end_test();
  endtask

  task automatic run_skew();
    bring_up();
    test_skew_locks(0, 100);
    test_skew_locks(3, 437);
    test_skew_refused(0, 100);
    test_skew_refused(3, 437);
    test_late_lane();
  endtask
