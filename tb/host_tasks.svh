// ============================================================================
// host_tasks.svh -- host access, resets and timebase alignment
// ============================================================================

  // ==========================================================================
  // Host models
  // ==========================================================================

  logic [63:0] table_model  [RECORDS];
  bit          table_known  [RECORDS];
  logic [27:0] preset_model [2][PRESETS];
  bit          preset_known [2][PRESETS];
  logic [31:0] scratch_model = '0;

  longint      align_cycle = 0;
  logic [31:0] align_time  = '0;

  initial begin
    foreach (table_known[i])     table_known[i]     = 1'b0;
    foreach (preset_known[r, i]) preset_known[r][i] = 1'b0;
  end

  function automatic logic [31:0] time_at(longint at);
    return align_time + 32'(at - align_cycle);
  endfunction

  function automatic logic [31:0] time_now();
    return time_at(cycle);
  endfunction

  // Cycle in which the timebase next shows the 24-bit start, taken within
  // half the 24-bit range of the present cycle.
  function automatic longint cycle_at(logic [23:0] start);
    logic [31:0] now   = time_now();
    logic [23:0] delta = start - now[23:0];
    return cycle + longint'($signed(delta));
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(posedge core_clk);
  endtask

  task automatic send(beat_t packet[$]);
    lanes.send(packet);
  endtask

  // ==========================================================================
  // Replies
  // ==========================================================================

  task automatic take_words(int count, output logic [31:0] words[$], input string what);
    bit ok;
    words = {};
    sink.wait_words(count, 4000, ok);
    if (!ok)
      fail($sformatf("%s: %0d of %0d reply words arrived", what, sink.words.size(), count));
    while (words.size() < count && sink.words.size() > 0) begin
      words.push_back(sink.words.pop_front());
      void'(sink.word_cycles.pop_front());
    end
    while (words.size() < count) words.push_back('x);
  endtask

  task automatic expect_no_reply(int wait_count, string what);
    wait_cycles(wait_count);
    if (sink.words.size() != 0) begin
      fail($sformatf("%s: %0d unexpected reply words, first %h", what,
                     sink.words.size(), sink.words[0]));
      sink.clear();
    end
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    beat_t packet[$];
    reg_write_packet(packet, address, data);
    send(packet);
    if (address == REG_SCRATCH) scratch_model = data;
  endtask

  task automatic reg_read(logic [15:0] address, int count, output logic [31:0] words[$]);
    beat_t packet[$];
    reg_read_packet(packet, address, count);
    send(packet);
    take_words(count, words, $sformatf("REG_READ %0h", address));
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] value);
    logic [31:0] words[$];
    reg_read(address, 1, words);
    value = words[0];
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] value,
                            logic [31:0] mask, string what);
    logic [31:0] seen;
    read_reg(address, seen);
    if ((seen & mask) !== (value & mask))
      fail($sformatf("%s: register %0h reads %h, expected %h under mask %h",
                     what, address, seen, value, mask));
  endtask

  // Reads ERROR, compares every flag outside the ignored set and clears
  // whatever was set.
  task automatic expect_errors(logic [15:0] flags, string what,
                               logic [15:0] ignore = 16'h0);
    logic [31:0] seen;
    read_reg(REG_ERROR, seen);
    if ((seen[15:0] & ~ignore) !== (flags & ~ignore) || seen[31:16] !== 16'h0)
      fail($sformatf("%s: ERROR shows %s, expected %s", what,
                     error_names(seen), error_names({16'h0, flags})));
    if (!$isunknown(seen) && seen != 0) reg_write(REG_ERROR, seen);
  endtask

  task automatic check_time(string what);
    longint      asked = cycle;
    logic [31:0] seen;
    read_reg(REG_TIME, seen);
    if ($isunknown(seen) || seen - time_at(asked) > 32'(cycle - asked))
      fail($sformatf("%s: TIME reads %h, expected %h to %h", what, seen,
                     time_at(asked), time_at(cycle)));
  endtask

  task automatic wait_status(int bit_index, bit value, int limit, string what);
    logic [31:0] seen;
    for (int i = 0; i < limit; i++) begin
      read_reg(REG_STATUS, seen);
      if (seen[bit_index] === value) return;
      wait_cycles(50);
    end
    fail($sformatf("%s: STATUS bit %0d never read %0d (last %h)", what, bit_index,
                   value, seen));
  endtask

  // ==========================================================================
  // Tables, envelopes and presets
  // ==========================================================================

  task automatic table_write(int index, logic [63:0] records[$], bit accepted = 1'b1);
    beat_t packet[$];
    table_write_packet(packet, index, records);
    send(packet);
    if (accepted) begin
      foreach (records[i]) begin
        table_model[(index + i) % RECORDS] = records[i];
        table_known[(index + i) % RECORDS] = 1'b1;
      end
    end
  endtask

  task automatic expect_table(int index, string what);
    beat_t       packet[$];
    logic [31:0] words[$];
    table_read_packet(packet, index);
    send(packet);
    take_words(2, words, what);
    if ({words[1], words[0]} !== table_model[index])
      fail($sformatf("%s: record %0d reads %h, expected %h", what, index,
                     {words[1], words[0]}, table_model[index]));
  endtask

  task automatic env_write(int address, logic [3:0] mask, beat_t word);
    beat_t packet[$];
    env_write_packet(packet, address, mask, word);
    send(packet);
    for (int p = 0; p < PARTS; p++) begin
      if (mask[p]) begin
        monitor.env_model[p][address] = word;
        monitor.env_known[p][address] = 1'b1;
      end
    end
  endtask

  task automatic expect_env(int address, int part, string what);
    beat_t       packet[$];
    logic [31:0] words[$];
    env_read_packet(packet, address, part);
    send(packet);
    take_words(4, words, what);
    if ({words[3], words[2], words[1], words[0]} !== monitor.env_model[part][address])
      fail($sformatf("%s: envelope word %0d of partition %0d reads %h, expected %h",
                     what, address, part, {words[3], words[2], words[1], words[0]},
                     monitor.env_model[part][address]));
  endtask

  task automatic preset_write(int index, bit detune, logic [27:0] value,
                              bit accepted = 1'b1);
    beat_t packet[$];
    preset_write_packet(packet, index, detune, value);
    send(packet);
    if (accepted) begin
      preset_model[detune][index] = value;
      preset_known[detune][index] = 1'b1;
    end
  endtask

  task automatic expect_preset(int index, bit detune, string what);
    beat_t       packet[$];
    logic [31:0] words[$];
    preset_read_packet(packet, index, detune);
    send(packet);
    take_words(1, words, what);
    if (words[0] !== {4'h0, preset_model[detune][index]})
      fail($sformatf("%s: preset %0d of RAM %0d reads %h, expected %h", what, index,
                     detune, words[0], {4'h0, preset_model[detune][index]}));
  endtask

  // The frame queue applies at most one broadcast per cycle in queue order,
  // so a broadcast due with or before its predecessor follows it by one cycle.
  longint last_frame_cycle = 0;

  task automatic frame(logic [23:0] start, logic [CHANNELS-1:0] mask, bit detune,
                       logic [31:0] value, bit applied = 1'b1);
    beat_t  packet[$];
    longint due;
    frame_packet(packet, start, mask, detune, value);
    send(packet);
    due = cycle_at(start);
    if (due <= last_frame_cycle) due = last_frame_cycle + 1;
    if (applied) begin
      monitor.add_broadcast(due, mask, detune, value);
      last_frame_cycle = due;
    end
  endtask

  // Registers the starts of records that the sequencer is expected to play
  // at their own times.
  task automatic expect_records(logic [63:0] records[$], bit late = 1'b0,
                                int group = -1, longint earliest = 0);
    foreach (records[i]) begin
      record_t record = records[i];
      if (int'(record.channel) >= CHANNELS) continue;
      monitor.add_start(late ? earliest : cycle_at(record.start), record,
                        preset_model[0][record.phase_index],
                        preset_model[1][record.detune_index], late, group);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic hold_core_reset(int cycles_low);
    core_rst_n = 1'b0;
    #(real'(cycles_low) * 2.0 * real'(half_ps) / 1000.0);
    @(posedge core_clk);
    #0.05 core_rst_n = 1'b1;
  endtask

  task automatic hold_lane_reset(int lane, int cycles_low);
    lane_rst_n[lane] = 1'b0;
    #(real'(cycles_low * LANE_PERIOD_PS) / 1000.0);
    case (lane)
      0: @(posedge lane_clk0);
      1: @(posedge lane_clk1);
      2: @(posedge lane_clk2);
      default: @(posedge lane_clk3);
    endcase
    #0.05 lane_rst_n[lane] = 1'b1;
  endtask

  // All five resets together, each released at its own minimum.
  task automatic reset_everything(int core_cycles = CORE_RESET_MIN,
                                  int lane_cycles = LANE_RESET_MIN);
    lanes.flush();
    fork
      hold_core_reset(core_cycles);
      hold_lane_reset(0, lane_cycles);
      hold_lane_reset(1, lane_cycles);
      hold_lane_reset(2, lane_cycles);
      hold_lane_reset(3, lane_cycles);
    join
    scratch_model = '0;
  endtask

  // Polls ID until the deskew delivers packets again. Every reply seen here
  // must be a poll's, so a header sent before lock shows up as a failure.
  task automatic wait_lock(string what);
    bit ok = 1'b0;
    for (int attempt = 0; attempt < 80 && !ok; attempt++) begin
      beat_t packet[$];
      reg_read_packet(packet, REG_ID, 1);
      send(packet);
      sink.wait_words(1, 250, ok);
    end
    if (!ok) fail($sformatf("%s: no reply, the lanes never locked", what));
    wait_cycles(300);
    while (sink.words.size() > 0) begin
      logic [31:0] word = sink.words.pop_front();
      void'(sink.word_cycles.pop_front());
      if (word !== ID_VALUE)
        fail($sformatf("%s: reply %h that no poll asked for", what, word));
    end
  endtask

  // ==========================================================================
  // Timebase
  // ==========================================================================

  // With a phase given, the pulse is placed so that the timebase is that
  // many cycles past a multiple of 256 from alignment when it is compared.
  task automatic pulse_sysref(output longint sample_cycle, input int phase = -1);
    @(posedge core_clk);
    while (phase >= 0 && ((cycle + 4 - align_cycle) % 256) != phase) @(posedge core_clk);
    sample_cycle = cycle + 2;
    #(DRIVE_NS) sysref = 1'b1;
    @(posedge core_clk);
    #(DRIVE_NS) sysref = 1'b0;
  endtask

  task automatic align_timebase(logic [31:0] value);
    longint sample_cycle;
    reg_write(REG_TIME_LOAD, value);
    expect_reg(REG_TIME_LOAD, value, '1, "TIME_LOAD before sysref");
    pulse_sysref(sample_cycle);
    align_cycle = sample_cycle + 2;
    align_time  = value;
    wait_cycles(4);
    check_time("timebase after sysref");
  endtask

  // A core reset before a playback test clears every phase and frequency,
  // so one test's misses do not carry into the next. The RAMs keep their
  // contents, and the presets are written again all the same.
  task automatic fresh_state(logic [31:0] time_load = 32'h0000_4000);
    logic [31:0] flags;
    lanes.wait_drained();
    wait_cycles(200);
    hold_core_reset(CORE_RESET_MIN + 8);
    sink.clear();
    scratch_model    = '0;
    last_frame_cycle = 0;
    wait_lock("core reset before the test");

    // The search for lock after a core reset can discard a held marker with
    // all four deframers locked. That SKEW is judged by the reset runs, so
    // it is only reported here and cleared.
    read_reg(REG_ERROR, flags);
    if (flags !== 32'h0) begin
      $display("%0t NOTE [%s] ERROR shows %s after the core reset before the test",
               $time, test_name, error_names(flags));
      reg_write(REG_ERROR, 32'hFFFF_FFFF);
    end
    align_timebase(time_load);
    for (int i = 0; i < PRESETS; i++) begin
      preset_write(i, 1'b0, preset_model[0][i]);
      preset_write(i, 1'b1, preset_model[1][i]);
    end
  endtask

  task automatic bring_up(logic [31:0] time_load = 32'h0000_1000);
    sink.mode     = READY_HIGH;
    sink.checking = 1'b1;
    reset_everything(80, 40);
    sink.clear();
    wait_lock("bring-up");
    expect_reg(REG_ID, ID_VALUE, '1, "ID after reset");
    expect_errors(16'h0, "ERROR after reset and lock");
    align_timebase(time_load);
  endtask
